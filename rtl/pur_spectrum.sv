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

  // Register memory controls, one set per macro
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;
  logic [7:0]       bank_address [BANKS];
  logic [31:0]      bank_data [BANKS];
  logic [BANKS-1:0] bank_high;
  logic [BANKS-1:0] bank_low;
  logic [63:0]      bank_capture [BANKS];
  logic [31:0]      increment_value;
  logic [31:0]      increment_next;

  // Increment the held half, saturating
  always_comb begin
    logic [63:0] word;
    word = bank_capture[increment_bin[BIN_W-1:BIN_W-2]];
    increment_value = increment_bin[0] ? word[63:32] : word[31:0];
    increment_next = (increment_value == '1) ? increment_value : increment_value + 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= '0;
      bank_write <= '0;
      bank_high <= '0;
      bank_low <= '0;
      for (int b = 0; b < BANKS; b++) begin
        bank_address[b] <= '0;
        bank_data[b] <= '0;
      end
    end else begin
      bank_read <= '0;
      bank_write <= '0;
      for (int b = 0; b < BANKS; b++) begin
        case (phase)
          // increment read
          2'd3: begin
            if (increment_start && next_bin[BIN_W-1:BIN_W-2] == 2'(b)) begin
              bank_read[b] <= 1'b1;
              bank_address[b] <= next_bin[WORD_W:1];
            end
          end
          // bus read or write
          2'd0: begin
            if (bus_go && bus_bin[BIN_W-1:BIN_W-2] == 2'(b)) begin
              bank_read[b] <= !bus_write;
              bank_write[b] <= bus_write;
              bank_address[b] <= bus_bin[WORD_W:1];
              bank_data[b] <= bus_wdata;
              bank_high[b] <= bus_bin[0];
              bank_low[b] <= !bus_bin[0];
            end
          end
          // clear after a bus read
          2'd1: begin
            if (bus_active && !bus_write && bus_clear && bus_bin[BIN_W-1:BIN_W-2] == 2'(b)) begin
              bank_write[b] <= 1'b1;
              bank_data[b] <= '0;
            end
          end
          // increment write
          default: begin
            if (increment_active && increment_bin[BIN_W-1:BIN_W-2] == 2'(b)) begin
              bank_write[b] <= 1'b1;
              bank_address[b] <= increment_bin[WORD_W:1];
              bank_data[b] <= increment_next;
              bank_high[b] <= increment_bin[0];
              bank_low[b] <= !increment_bin[0];
            end
          end
        endcase
      end
    end
  end

  // Instantiate the memories, bins 512b to 512b + 511 in macro b
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [63:0] read_data;

    pur_sram_1p u_bank (
      .clk        (clk),
      .read       (bank_read[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data ({bank_data[b], bank_data[b]}),
      .write_mask ({{32{bank_high[b]}}, {32{bank_low[b]}}}),
      .read_data  (read_data)
    );

    // Capture beside the macro, with no logic in between
    always_ff @(posedge clk) begin
      bank_capture[b] <= read_data;
    end
  end

  // Answer the bus in cycle 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_done <= 1'b0;
      sp_rdata <= '0;
    end else begin
      sp_done <= phase == 2'd3 && bus_active;
      if (phase == 2'd3 && bus_active && !bus_write) begin
        sp_rdata <= bus_bin[0] ? bank_capture[bus_bin[BIN_W-1:BIN_W-2]][63:32]
                               : bank_capture[bus_bin[BIN_W-1:BIN_W-2]][31:0];
      end
    end
  end

endmodule
