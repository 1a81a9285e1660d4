// ============================================================================
// ciip_sram_256x128.sv  Wrapper of one 256x128 SRAM macro
// ============================================================================

module ciip_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ce_in;
  logic we_in;

  // Scan shift never reaches the array
  assign ce_in = ce & ~scan_en;
  assign we_in = we & ~scan_en;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
