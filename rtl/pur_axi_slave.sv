// AXI4-Lite slave

module pur_axi_slave
  import pur_pkg::*;
(
  input  logic              aclk,
  input  logic              rst_n,

  // AXI4-Lite
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_AW-1:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_AW-1:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,

  // Request to the core domain
  output logic              req_toggle,
  output logic              req_write,
  output logic [AXI_AW-3:0] req_word,
  output logic [31:0]       req_wdata,

  // Answer from the core domain
  input  logic              core_reset,
  input  logic              core_busy,
  input  logic              ack_toggle,
  input  logic [31:0]       ack_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    READ_TAKE,
    WAIT,
    WRITE_RESP,
    READ_RESP
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   ack;

  // Follow the acknowledge toggle
  always_ff @(posedge aclk) begin
    ack_seen <= ack_toggle;
  end

  assign ack = ack_toggle ^ ack_seen;

  // Serve one access at a time
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      req_toggle <= 1'b0;
    end else begin
      case (state)
        // Offer ready only to a whole write or to a read, writes first
        IDLE: begin
          if (!core_reset && !core_busy) begin
            if (s_axi_awvalid && s_axi_wvalid) begin
              s_axi_awready <= 1'b1;
              s_axi_wready <= 1'b1;
              state <= WRITE_TAKE;
            end else if (s_axi_arvalid) begin
              s_axi_arready <= 1'b1;
              state <= READ_TAKE;
            end
          end
        end

        // Take the write and refuse partial strobes
        WRITE_TAKE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (s_axi_wstrb != 4'hF || core_reset) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= SLVERR;
            state <= WRITE_RESP;
          end else begin
            req_toggle <= ~req_toggle;
            state <= WAIT;
          end
        end

        // Take the read
        READ_TAKE: begin
          s_axi_arready <= 1'b0;
          if (core_reset) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= '0;
            state <= READ_RESP;
          end else begin
            req_toggle <= ~req_toggle;
            state <= WAIT;
          end
        end

        // Answer from the core, or an error if the core was reset meanwhile
        WAIT: begin
          if (core_reset || ack) begin
            if (req_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= core_reset ? SLVERR : OKAY;
              state <= WRITE_RESP;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= core_reset ? SLVERR : OKAY;
              s_axi_rdata <= core_reset ? '0 : ack_rdata;
              state <= READ_RESP;
            end
          end
        end

        WRITE_RESP: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESP: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the request for the core until it is answered
  always_ff @(posedge aclk) begin
    if (state == WRITE_TAKE) begin
      req_write <= 1'b1;
      req_word <= s_axi_awaddr[AXI_AW-1:2];
      req_wdata <= s_axi_wdata;
    end else if (state == READ_TAKE) begin
      req_write <= 1'b0;
      req_word <= s_axi_araddr[AXI_AW-1:2];
    end
  end

endmodule
