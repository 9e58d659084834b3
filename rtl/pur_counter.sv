// Wide event counter

module pur_counter #(
  parameter int               WIDTH = 32,
  parameter int               LOW_W = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               SATURATE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             step,
  output logic [WIDTH-1:0] count
);

  logic low_full;
  logic at_limit;
  logic advance;

  assign advance = step && !at_limit;

  // Count in two halves. low_full tells that the lower half is all ones and
  // is kept as a register, so the upper half never waits for the carry
  // through the lower half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= RESET_VALUE;
      low_full <= &RESET_VALUE[LOW_W-1:0];
    end else if (restart) begin
      count <= WIDTH'(step);
      low_full <= 1'b0;
    end else if (advance) begin
      count[LOW_W-1:0] <= count[LOW_W-1:0] + 1'b1;
      low_full <= count[LOW_W-1:0] == {{(LOW_W-1){1'b1}}, 1'b0};
      if (low_full) begin
        count[WIDTH-1:LOW_W] <= count[WIDTH-1:LOW_W] + 1'b1;
      end
    end
  end

  // Stop at all ones, with the upper half's test kept as a register too
  if (SATURATE) begin : gen_limit
    logic high_full;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        high_full <= &RESET_VALUE[WIDTH-1:LOW_W];
      end else if (restart) begin
        high_full <= 1'b0;
      end else if (advance && low_full) begin
        high_full <= count[WIDTH-1:LOW_W] == {{(WIDTH-LOW_W-1){1'b1}}, 1'b0};
      end
    end

    assign at_limit = low_full && high_full;
  end else begin : gen_wrap
    assign at_limit = 1'b0;
  end

endmodule
