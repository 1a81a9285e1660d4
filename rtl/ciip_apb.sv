// ============================================================================
// ciip_apb.sv  APB3 slave and request handshake, pclk side
// ============================================================================

module ciip_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        presetn_raw,
  input  logic        core_rst_n,

  // APB3
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Four-phase request towards the core clock
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic ack_sync;
  logic pready_q;
  logic access;

  ciip_sync ack_synchronizer (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign access = psel & penable & !pready_q;
  assign pready = pready_q & presetn_raw;

  // Handshake
  // The bridge refuses an access only before it raises the request. A raised
  // request ends only with the core's answer, which is an error in core reset.
  // A new request waits until the acknowledge of the previous one has dropped,
  // which also covers a bridge reset in the middle of an access.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      req      <= 1'b0;
      pready_q <= 1'b0;
      pslverr  <= 1'b0;
      prdata   <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      if (req) begin
        if (ack_sync) begin
          req      <= 1'b0;
          pready_q <= 1'b1;
          pslverr  <= ack_error;
          prdata   <= ack_rdata;
        end
      end else if (access) begin
        if (!core_rst_n) begin
          pready_q <= 1'b1;
          pslverr  <= 1'b1;
          prdata   <= 32'd0;
        end else if (!ack_sync) begin
          req <= 1'b1;
        end
      end
    end
  end

  // Held request fields
  always_ff @(posedge pclk) begin
    if (access && !req && !ack_sync) begin
      req_addr  <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

endmodule
