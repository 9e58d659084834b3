// Spectrum

module pur_spectrum
  import pur_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  // sums of committed events
  input  logic [GROUPS-1:0]       push,
  input  logic [GROUPS*SUM_W-1:0] push_sum,
  input  logic [3:0]              spectrum_shift,
  input  logic                    spectrum_read_clear,
  output logic [GROUPS-1:0]       spectrum_drop,
  // bus access
  input  logic                    sp_req,
  input  logic                    sp_write,
  input  logic [BIN_W-1:0]        sp_bin,
  input  logic [31:0]             sp_wdata,
  output logic                    sp_done,
  output logic [31:0]             sp_rdata
);

  localparam int INDEX_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int COUNT_W = $clog2(LANES + 1);
  localparam int GROUP_W = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int BANKS = 4;
  localparam int WORD_W = BIN_W - 3;
  localparam int PAIRS = BANKS / 2;

  // Queue sums, one queue per group
  logic [SUM_W-1:0]   queue_sum [GROUPS][LANES];
  logic [INDEX_W-1:0] queue_head [GROUPS];
  logic [INDEX_W-1:0] queue_tail [GROUPS];
  logic [COUNT_W-1:0] queue_count [GROUPS];
  logic [GROUPS-1:0]  queue_full;
  logic [GROUPS-1:0]  queue_pop;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      queue_full[g] = queue_count[g] == COUNT_W'(LANES);
    end
  end

  logic [GROUPS-1:0] queue_put;

  assign queue_put = push & ~queue_full;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (queue_put[g]) begin
        queue_sum[g][queue_tail[g]] <= push_sum[g*SUM_W +: SUM_W];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_drop <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        queue_head[g] <= '0;
        queue_tail[g] <= '0;
        queue_count[g] <= '0;
      end
    end else begin
      spectrum_drop <= push & queue_full;
      for (int g = 0; g < GROUPS; g++) begin
        if (queue_put[g]) begin
          queue_tail[g] <= (queue_tail[g] == INDEX_W'(LANES - 1)) ? '0 : queue_tail[g] + 1'b1;
        end
        if (queue_pop[g]) begin
          queue_head[g] <= (queue_head[g] == INDEX_W'(LANES - 1)) ? '0 : queue_head[g] + 1'b1;
        end
        queue_count[g] <= queue_count[g] + COUNT_W'(queue_put[g]) - COUNT_W'(queue_pop[g]);
      end
    end
  end

  // Count frames of four cycles (increment read, capture, add, write)
  // The bus uses the memory in the capture and add cycles.
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // Choose the next group in round-robin order
  logic [GROUP_W-1:0] last_group;
  logic               choice_valid;
  logic [GROUP_W-1:0] choice_group;
  logic [BIN_W-1:0]   choice_bin;

  always_comb begin
    choice_valid = 1'b0;
    choice_group = last_group;
    for (int step = GROUPS; step >= 1; step--) begin
      logic [GROUP_W-1:0] g;
      g = GROUP_W'((32'(last_group) + step) % GROUPS);
      if (queue_count[g] != '0) begin
        choice_valid = 1'b1;
        choice_group = g;
      end
    end
  end

  // Map a sum to its bin, negative to bin 0, large to the last bin
  always_comb begin
    logic signed [SUM_W-1:0] sum;
    logic [SUM_W-1:0]        scaled;
    sum = signed'(queue_sum[choice_group][queue_head[choice_group]]);
    scaled = SUM_W'(sum) >> spectrum_shift;
    if (sum < 0) begin
      choice_bin = '0;
    end else if (scaled > SUM_W'(SPECTRUM_BINS - 1)) begin
      choice_bin = BIN_W'(SPECTRUM_BINS - 1);
    end else begin
      choice_bin = scaled[BIN_W-1:0];
    end
  end

  logic               next_valid;
  logic [GROUP_W-1:0] next_group;
  logic [BIN_W-1:0]   next_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_group <= '0;
      next_bin <= '0;
    end else if (phase == 2'd2) begin
      next_valid <= choice_valid;
      next_group <= choice_group;
      next_bin <= choice_bin;
    end
  end

  // Hold the bus request
  logic             bus_pending;
  logic             bus_active;
  logic             bus_write;
  logic             bus_clear;
  logic [BIN_W-1:0] bus_bin;
  logic [31:0]      bus_wdata;

  // Start an increment in cycle 3
  // An increment of the word that a waiting bus access wants is held back
  // one frame, so the access can never be starved.
  logic             increment_start;
  logic             increment_active;
  logic [BIN_W-1:0] increment_bin;

  assign increment_start = phase == 2'd3 && next_valid
                           && !(bus_pending && next_bin[BIN_W-1:1] == bus_bin[BIN_W-1:1]);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      queue_pop[g] = increment_start && next_group == GROUP_W'(g);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_group <= GROUP_W'(GROUPS - 1);
      increment_active <= 1'b0;
      increment_bin <= '0;
    end else if (phase == 2'd3) begin
      increment_active <= increment_start;
      if (increment_start) begin
        last_group <= next_group;
        increment_bin <= next_bin;
      end
    end
  end

  // Bus access in cycle 0, unless the increment holds its word
  logic bus_go;

  assign bus_go = phase == 2'd0 && bus_pending
                  && !(increment_active && increment_bin[BIN_W-1:1] == bus_bin[BIN_W-1:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_pending <= 1'b0;
      bus_active <= 1'b0;
      bus_write <= 1'b0;
      bus_clear <= 1'b0;
      bus_bin <= '0;
      bus_wdata <= '0;
    end else begin
      if (sp_req) begin
        bus_pending <= 1'b1;
        bus_write <= sp_write;
        bus_clear <= spectrum_read_clear;
        bus_bin <= sp_bin;
        bus_wdata <= sp_wdata;
      end else if (bus_go) begin
        bus_pending <= 1'b0;
      end
      if (bus_go) begin
        bus_active <= 1'b1;
      end else if (phase == 2'd3) begin
        bus_active <= 1'b0;
      end
    end
  end

  // Command the banks, one memory access per cycle each
  logic [BANKS-1:0] command_read;
  logic [BANKS-1:0] command_write;
  logic [BANKS-1:0] command_increment;
  logic [BANKS-1:0] take;
  logic [7:0]       command_word;
  logic             command_high;
  logic [31:0]      command_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      // increment read in cycle 3, bus access in cycle 0, clear in cycle 1,
      // increment write in cycle 2
      command_read[b] = (phase == 2'd3 && increment_start && next_bin[BIN_W-1:BIN_W-2] == 2'(b))
                        || (bus_go && !bus_write && bus_bin[BIN_W-1:BIN_W-2] == 2'(b));
      command_write[b] = (bus_go && bus_write && bus_bin[BIN_W-1:BIN_W-2] == 2'(b))
                         || (phase == 2'd1 && bus_active && !bus_write && bus_clear
                             && bus_bin[BIN_W-1:BIN_W-2] == 2'(b));
      command_increment[b] = phase == 2'd2 && increment_active && increment_bin[BIN_W-1:BIN_W-2] == 2'(b);
      take[b] = phase == 2'd3 && bus_active && !bus_write && bus_bin[BIN_W-1:BIN_W-2] == 2'(b);
    end
    case (phase)
      2'd2: begin
        command_word = increment_bin[WORD_W:1];
        command_high = increment_bin[0];
      end
      2'd3: begin
        command_word = next_bin[WORD_W:1];
        command_high = bus_bin[0];
      end
      default: begin
        command_word = bus_bin[WORD_W:1];
        command_high = bus_bin[0];
      end
    endcase
    command_data = (phase == 2'd0) ? bus_wdata : '0;
  end

  // Give each pair of banks its own copy of the shared fields, zero while
  // the pair has no command, so that one pair's fields stay still while the
  // other pair works
  logic [7:0]  pair_word [PAIRS];
  logic        pair_high [PAIRS];
  logic [31:0] pair_data [PAIRS];

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic active;
      active = |(command_read[2*p +: 2] | command_write[2*p +: 2]
                 | command_increment[2*p +: 2] | take[2*p +: 2]);
      pair_word[p] = active ? command_word : '0;
      pair_high[p] = active && command_high;
      pair_data[p] = active ? command_data : '0;
    end
  end

  // Put a slice beside each macro, bins 512b to 512b + 511 in bank b
  logic [31:0] take_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pur_spectrum_bank u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .command_read      (command_read[b]),
      .command_write     (command_write[b]),
      .command_increment (command_increment[b]),
      .command_word      (pair_word[b / 2]),
      .command_high      (pair_high[b / 2]),
      .command_data      (pair_data[b / 2]),
      .take              (take[b]),
      .take_data         (take_data[b])
    );
  end

  // Answer the bus in the cycle after cycle 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_done <= 1'b0;
    end else begin
      sp_done <= phase == 2'd3 && bus_active;
    end
  end

  // Join the answers of each pair first, then the two pairs
  logic [31:0] pair_answer [PAIRS];

  always_comb begin
    sp_rdata = '0;
    for (int p = 0; p < PAIRS; p++) begin
      pair_answer[p] = take_data[2 * p] | take_data[2 * p + 1];
      sp_rdata = sp_rdata | pair_answer[p];
    end
  end

endmodule
