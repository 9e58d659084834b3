// Trapezoidal energy filter
module pur_trap_filter
  import pur_pkg::*;
(
  input  logic                         clk,
  input  logic                         clk_filter,
  input  logic                         clk_decide,
  input  logic                         rst_n,

  input  logic                         sample,
  input  logic                         read_gap,
  input  logic                         write_due,
  input  logic [SAMPLE_W-1:0]          current_sample,
  input  logic                         first_b,
  input  logic                         mask_rise_b,
  input  logic                         mask_gap_b,

  // Delay line addresses
  input  logic [7:0]                   read_rise_address,
  input  logic [7:0]                   read_gap_address,
  input  logic [7:0]                   write_address,

  output logic signed [TRAP_SUM_W-1:0] trapezoid
);

  localparam int DIFF_W = SAMPLE_W + 1;

  // Hold x(n) for the difference and the write
  logic [SAMPLE_W-1:0] held_sample;

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      held_sample <= '0;
    end else begin
      held_sample <= current_sample;
    end
  end

  // Read x(n-k) in the first cycle of a sample and D(n-k-g) in the second
  logic [7:0] read_address;
  logic       read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_enable <= 1'b0;
    end else begin
      read_address <= sample ? read_rise_address : read_gap_address;
      read_enable <= sample | read_gap;
    end
  end

  // Delay line, word {D(n), x(n)}
  logic [7:0]  write_address_q;
  logic        write_enable;
  logic [31:0] write_word;
  logic [31:0] read_word;
  logic [31:0] unused_word;

  pur_sram_2p u_delay_line (
    .clk          (clk),
    .a_read       (1'b0),
    .a_write      (write_enable),
    .a_address    (write_address_q),
    .a_write_data (write_word),
    .a_read_data  (unused_word),
    .b_read       (read_enable),
    .b_write      (1'b0),
    .b_address    (read_address),
    .b_write_data (32'd0),
    .b_read_data  (read_word)
  );

  // Capture the macro output with no logic in front, it arrives late
  logic [DIFF_W+SAMPLE_W-1:0] read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= read_word[DIFF_W+SAMPLE_W-1:0];
    end
  end

  // Form D(n) = x(n) - x(n-k) in the cycle x(n-k) is held
  logic signed [DIFF_W-1:0] difference;
  logic [SAMPLE_W-1:0]      rise_tap;

  assign rise_tap = mask_rise_b ? '0 : read_q[SAMPLE_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      difference <= $signed({1'b0, held_sample}) - $signed({1'b0, rise_tap});
    end
  end

  // Write the word in the cycle after
  assign write_word = {{(32-DIFF_W-SAMPLE_W){1'b0}}, difference, held_sample};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
      write_enable <= 1'b0;
    end else begin
      write_address_q <= write_address;
      write_enable <= write_due;
    end
  end

  // Accumulate T(n) = T(n-1) + D(n) - D(n-k-g)
  logic signed [DIFF_W-1:0]     gap_tap;
  logic signed [TRAP_SUM_W-1:0] trapezoid_base;

  assign gap_tap = mask_gap_b ? '0 : $signed(read_q[DIFF_W+SAMPLE_W-1:SAMPLE_W]);
  assign trapezoid_base = first_b ? '0 : trapezoid;

  always_ff @(posedge clk_decide or negedge rst_n) begin
    if (!rst_n) begin
      trapezoid <= '0;
    end else begin
      trapezoid <= trapezoid_base + TRAP_SUM_W'(difference) - TRAP_SUM_W'(gap_tap);
    end
  end

endmodule
