// Top registers and configuration decode

module pur_top_regs
  import pur_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Configuration bus
  input  logic                     cmd_valid,
  input  logic                     cmd_write,
  input  logic [AXI_AW-3:0]        cmd_word,
  input  logic [31:0]              cmd_wdata,
  output logic                     resp_valid,
  output logic [31:0]              resp_rdata,

  // Partition windows
  output logic [GROUPS-1:0]        cfg_sel,
  output logic                     cfg_write,
  output logic                     cfg_read,
  output logic [CFG_AW-1:0]        cfg_addr,
  output logic [31:0]              cfg_wdata,
  input  logic [GROUPS*32-1:0]     cfg_rdata,

  // Livetime counters
  output logic                     live_read,
  output logic [7:0]               live_word,
  input  logic [31:0]              live_rdata,
  output logic                     interval,
  input  logic [TAG_W-1:0]         tag,

  // Event path
  input  logic [TS_W-1:0]          timestamp,
  output logic [2:0]               coinc_w,
  output logic [3:0]               spectrum_shift,
  output logic                     spectrum_read_clear,
  input  logic [GROUPS-1:0]        event_drop,
  input  logic [GROUPS-1:0]        spectrum_drop,
  input  logic                     event_sent,
  output logic                     sp_req,
  output logic                     sp_write,
  output logic [10:0]              sp_bin,
  output logic [31:0]              sp_wdata,
  input  logic                     sp_done,
  input  logic [31:0]              sp_rdata
);

  // Top register words
  localparam logic [7:0] WORD_ID = 8'h00;
  localparam logic [7:0] WORD_COINC = 8'h01;
  localparam logic [7:0] WORD_SPECTRUM_CTRL = 8'h02;
  localparam logic [7:0] WORD_INTERVAL = 8'h03;
  localparam logic [7:0] WORD_TIMESTAMP = 8'h04;
  localparam logic [7:0] WORD_EVENT_COUNT = 8'h05;
  localparam logic [5:0] WORD_EVENT_DROPS = 6'h02;
  localparam logic [5:0] WORD_SPECTRUM_DROPS = 6'h03;

  localparam logic [2:0] COINC_RESET = 3'd2;

  // Request stage
  logic              dec_valid;
  logic              dec_write;
  logic              dec_top;
  logic              dec_live;
  logic              dec_group;
  logic              dec_spectrum;
  logic [10:0]       dec_index;
  logic [31:0]       dec_wdata;
  logic [7:0]        dec_word;
  logic [1:0]        dec_group_index;

  // Registers and counters
  logic [31:0]       event_count;
  logic [31:0]       event_drops [GROUPS];
  logic [31:0]       spectrum_drops [GROUPS];
  logic [31:0]       top_rdata;

  // Waits for answers
  logic [1:0]        live_wait;
  logic [3:0]        group_wait;
  logic              spectrum_wait;
  logic [31:0]       group_rdata_q [GROUPS];
  logic              answer_now;

  // Decode the region of a new access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      dec_write <= cmd_write;
      dec_top <= cmd_word[13:8] == 6'h00;
      dec_live <= cmd_word[13:8] == 6'h01;
      dec_group <= cmd_word[13:10] == 4'h1;
      dec_spectrum <= cmd_word[13:11] == 3'b100;
      dec_index <= cmd_word[10:0];
      dec_wdata <= cmd_wdata;
    end
  end

  assign dec_word = dec_index[7:0];
  assign dec_group_index = dec_index[9:8];

  // Write top registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coinc_w <= COINC_RESET;
      spectrum_shift <= '0;
      spectrum_read_clear <= 1'b0;
      interval <= 1'b0;
    end else begin
      interval <= 1'b0;
      if (dec_valid && dec_write && dec_top) begin
        case (dec_word)
          WORD_COINC: begin
            coinc_w <= (dec_wdata[2:0] > 3'(W_MAX)) ? 3'(W_MAX) : dec_wdata[2:0];
          end
          WORD_SPECTRUM_CTRL: begin
            spectrum_shift <= dec_wdata[3:0];
            spectrum_read_clear <= dec_wdata[8];
          end
          WORD_INTERVAL: begin
            interval <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Count sent events
  pur_counter u_event_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (1'b0),
    .step    (event_sent),
    .count   (event_count)
  );

  // Count drops, saturating, cleared by a write. A drop in the cycle of the
  // clearing write is kept as the first count.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_drops
    logic event_clear;
    logic spectrum_clear;

    assign event_clear = dec_valid && dec_write && dec_top
                         && dec_word == {WORD_EVENT_DROPS, 2'(g)};
    assign spectrum_clear = dec_valid && dec_write && dec_top
                            && dec_word == {WORD_SPECTRUM_DROPS, 2'(g)};

    pur_counter #(
      .SATURATE (1'b1)
    ) u_event_drops (
      .clk     (clk),
      .rst_n   (rst_n),
      .restart (event_clear),
      .step    (event_drop[g]),
      .count   (event_drops[g])
    );

    pur_counter #(
      .SATURATE (1'b1)
    ) u_spectrum_drops (
      .clk     (clk),
      .rst_n   (rst_n),
      .restart (spectrum_clear),
      .step    (spectrum_drop[g]),
      .count   (spectrum_drops[g])
    );
  end

  // Select a top register for reading
  always_comb begin
    case (dec_word)
      WORD_ID: top_rdata = {ID_CODE, 8'(GROUPS), 8'(LANES)};
      WORD_COINC: top_rdata = {29'b0, coinc_w};
      WORD_SPECTRUM_CTRL: top_rdata = {23'b0, spectrum_read_clear, 4'b0, spectrum_shift};
      WORD_INTERVAL: top_rdata = {{(32-TAG_W){1'b0}}, tag};
      WORD_TIMESTAMP: top_rdata = timestamp;
      WORD_EVENT_COUNT: top_rdata = event_count;
      default: begin
        if (dec_word[7:2] == WORD_EVENT_DROPS) begin
          top_rdata = event_drops[dec_word[1:0]];
        end else if (dec_word[7:2] == WORD_SPECTRUM_DROPS) begin
          top_rdata = spectrum_drops[dec_word[1:0]];
        end else begin
          top_rdata = '0;
        end
      end
    endcase
  end

  // Read the livetime counters
  assign live_read = dec_valid && dec_live && !dec_write;
  assign live_word = dec_word;

  // Drive the partition windows. A write to a block setting goes to every
  // partition in the same cycle, a read only to the addressed one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sel <= '0;
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        cfg_sel[g] <= dec_valid && dec_group
                      && ((dec_write && dec_word < 8'(BLOCK_WORDS)) || dec_group_index == 2'(g));
      end
      cfg_write <= dec_valid && dec_group && dec_write;
      cfg_read <= dec_valid && dec_group && !dec_write;
    end
  end

  assign cfg_addr = dec_word;
  assign cfg_wdata = dec_wdata;

  // Register the partitions' read data
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_rdata_q[g] <= cfg_rdata[g*32 +: 32];
    end
  end

  // Start a spectrum access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_req <= 1'b0;
    end else begin
      sp_req <= dec_valid && dec_spectrum;
    end
  end

  assign sp_write = dec_write;
  assign sp_bin = dec_index;
  assign sp_wdata = dec_wdata;

  // Track reads that answer later. Partition data is at its pins two cycles
  // after the request and in group_rdata_q a cycle later, so it is taken in
  // the fourth cycle after the request registers load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_wait <= '0;
      group_wait <= '0;
      spectrum_wait <= 1'b0;
    end else begin
      live_wait <= {live_wait[0], live_read};
      group_wait <= {group_wait[2:0], dec_valid && dec_group && !dec_write};
      if (dec_valid && dec_spectrum) begin
        spectrum_wait <= 1'b1;
      end else if (sp_done) begin
        spectrum_wait <= 1'b0;
      end
    end
  end

  // Answer writes outside the spectrum, and top and unused reads, at once
  assign answer_now = dec_valid && !dec_spectrum
                      && (dec_write || !(dec_live || dec_group));

  // Answer the bridge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_rdata <= '0;
    end else begin
      resp_valid <= answer_now || live_wait[1] || group_wait[3]
                    || (spectrum_wait && sp_done);
      if (answer_now) begin
        resp_rdata <= (dec_top && !dec_write) ? top_rdata : '0;
      end else if (live_wait[1]) begin
        resp_rdata <= live_rdata;
      end else if (group_wait[3]) begin
        resp_rdata <= group_rdata_q[dec_group_index];
      end else if (spectrum_wait && sp_done) begin
        resp_rdata <= sp_rdata;
      end
    end
  end

endmodule
