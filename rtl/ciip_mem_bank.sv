// ============================================================================
// ciip_mem_bank.sv  One 256x128 macro with its pin-edge registers
// ============================================================================

module ciip_mem_bank #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             rd,
  input  logic             wr,
  input  logic [TAG_W-1:0] tag,
  input  logic [7:0]       addr,
  input  logic [79:0]      wdata,
  output logic             cap_valid,
  output logic [TAG_W-1:0] cap_tag,
  output logic [79:0]      cap_data,
  output logic             busy
);

  logic             ce_q;
  logic             we_q;
  logic [TAG_W-1:0] tag_q;
  logic [7:0]       addr_q;
  logic [79:0]      wdata_q;
  logic             read_q;
  logic [TAG_W-1:0] read_tag_q;
  logic [127:0]     macro_wdata;
  logic [127:0]     macro_rdata;

  // --------------------------------------------------------------------------
  // Write and address registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= rd | wr;
      we_q <= wr;
    end
  end

  always_ff @(posedge clk) begin
    if (rd | wr) begin
      addr_q <= addr;
      tag_q  <= tag;
    end
    if (wr)
      wdata_q <= wdata;
  end

  // Samples in 16-bit containers
  always_comb begin
    macro_wdata = '0;
    for (int i = 0; i < 8; i++)
      macro_wdata[16*i +: 10] = wdata_q[10*i +: 10];
  end

  ciip_sram_256x128 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_q),
    .we      (we_q),
    .addr    (addr_q),
    .wdata   (macro_wdata),
    .rdata   (macro_rdata)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q    <= 1'b0;
      cap_valid <= 1'b0;
    end else begin
      read_q    <= ce_q & ~we_q;
      cap_valid <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_q & ~we_q)
      read_tag_q <= tag_q;
    if (read_q) begin
      cap_tag <= read_tag_q;
      for (int i = 0; i < 8; i++)
        cap_data[10*i +: 10] <= macro_rdata[16*i +: 10];
    end
  end

  assign busy = ce_q | read_q | cap_valid;

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(rd && wr)) else $error("ciip_mem_bank: read and write in one cycle");
  end

endmodule
