// Pile-up inspector
module pur_inspector (
  input  logic       clk,
  input  logic       rst_n,

  // Sample in the last two stages
  input  logic       prepare,
  input  logic       decide,
  input  logic       candidate,
  input  logic       first_c,
  input  logic       filling_c,

  // Settings
  input  logic       enable,
  input  logic [7:0] peak_offset,
  input  logic [7:0] window,

  // Veto pin, registered here
  input  logic       veto,

  output logic       baseline_update,
  output logic       trig,
  output logic       peak,
  output logic       accept,
  output logic       pileup,
  output logic       live
);

  localparam logic [7:0] SINCE_NONE = 8'hFF;

  // Register veto at the edge
  logic veto_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      veto_q <= 1'b0;
    end else begin
      veto_q <= veto;
    end
  end

  // Samples since the last trigger, saturating
  logic [7:0] since;
  logic       peak_due;
  logic       end_due;

  // Compare in the cycle after each update, ready for the next sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_due <= 1'b0;
      end_due <= 1'b0;
    end else begin
      peak_due <= since == peak_offset;
      end_due <= since == window - 8'd1;
    end
  end

  // Decide trigger and live state one cycle ahead, so that the baseline
  // update is a flip-flop in front of its adder
  logic trigger;
  logic live_now;
  logic eligible;

  assign eligible = enable & ~filling_c & (since >= window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger <= 1'b0;
      live_now <= 1'b0;
      baseline_update <= 1'b0;
    end else if (prepare) begin
      trigger <= candidate & enable & ~filling_c;
      live_now <= eligible;
      baseline_update <= eligible & ~candidate;
    end
  end

  // Event state with an output-coded assignment. The accept and pile-up
  // state bits are the partition output registers themselves.
  logic event_open;
  logic event_clean;
  logic event_vetoed;
  logic vetoed_now;
  logic verdict_due;
  logic clean_verdict;

  assign vetoed_now = event_vetoed | veto_q;
  assign verdict_due = event_open & ~trigger & ~first_c & end_due;
  assign clean_verdict = event_clean & ~vetoed_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      accept <= 1'b0;
      pileup <= 1'b0;
    end else if (decide) begin
      event_open <= trigger | (event_open & ~first_c & ~end_due);
      accept <= verdict_due & clean_verdict;
      pileup <= event_open & (trigger | first_c | (end_due & ~clean_verdict));
    end else begin
      accept <= 1'b0;
      pileup <= 1'b0;
    end
  end

  // Event attributes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_clean <= 1'b0;
      event_vetoed <= 1'b0;
    end else if (decide && trigger) begin
      event_clean <= live_now;
      event_vetoed <= 1'b0;
    end else if (veto_q && event_open) begin
      event_vetoed <= 1'b1;
    end
  end

  // Restart the dead timer at each trigger and clear it at a fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= SINCE_NONE;
    end else if (decide) begin
      if (first_c) begin
        since <= SINCE_NONE;
      end else if (trigger) begin
        since <= 8'd1;
      end else if (since != SINCE_NONE) begin
        since <= since + 8'd1;
      end
    end
  end

  // Strobes for one core cycle, live state for the whole sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig <= 1'b0;
      peak <= 1'b0;
      live <= 1'b0;
    end else if (decide) begin
      trig <= trigger;
      peak <= event_open & ~trigger & ~first_c & peak_due;
      live <= live_now;
    end else begin
      trig <= 1'b0;
      peak <= 1'b0;
    end
  end

endmodule
