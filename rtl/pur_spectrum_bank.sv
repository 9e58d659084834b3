// Spectrum bank

module pur_spectrum_bank (
  input  logic        clk,
  input  logic        rst_n,
  // memory command for the next cycle
  input  logic        command_read,
  input  logic        command_write,
  input  logic        command_increment,
  input  logic [7:0]  command_word,
  input  logic        command_high,
  input  logic [31:0] command_data,
  // bus read answer
  input  logic        take,
  output logic [31:0] take_data
);

  logic        bank_read;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [31:0] data_low;
  logic [31:0] data_high;
  logic        bank_high;
  logic        bank_low;
  logic [63:0] read_data;
  logic [63:0] capture;

  // Increment each half beside its own pins, saturating. The write mask
  // passes only the commanded half, so the other result is never written.
  logic [31:0] low_next;
  logic [31:0] high_next;

  assign low_next = (capture[31:0] == '1) ? capture[31:0] : capture[31:0] + 1'b1;
  assign high_next = (capture[63:32] == '1) ? capture[63:32] : capture[63:32] + 1'b1;

  // Register the memory controls beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
      bank_write <= 1'b0;
      bank_address <= '0;
      data_low <= '0;
      data_high <= '0;
      bank_high <= 1'b0;
      bank_low <= 1'b0;
    end else begin
      bank_read <= command_read;
      bank_write <= command_write || command_increment;
      if (command_read || command_write || command_increment) begin
        bank_address <= command_word;
      end
      if (command_write || command_increment) begin
        bank_high <= command_high;
        bank_low <= !command_high;
      end
      if ((command_write || command_increment) && !command_high) begin
        data_low <= command_increment ? low_next : command_data;
      end
      if ((command_write || command_increment) && command_high) begin
        data_high <= command_increment ? high_next : command_data;
      end
    end
  end

  pur_sram_1p u_sram (
    .clk        (clk),
    .read       (bank_read),
    .write      (bank_write),
    .address    (bank_address),
    .write_data ({data_high, data_low}),
    .write_mask ({{32{bank_high}}, {32{bank_low}}}),
    .read_data  (read_data)
  );

  // Capture beside the macro, with no logic in between
  always_ff @(posedge clk) begin
    capture <= read_data;
  end

  // Hold the answer for one cycle and zero otherwise, so that the banks'
  // answers can be joined by OR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_data <= '0;
    end else begin
      take_data <= !take ? '0 : command_high ? capture[63:32] : capture[31:0];
    end
  end

endmodule
