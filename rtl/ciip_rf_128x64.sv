// ============================================================================
// ciip_rf_128x64.sv  Transpose regfile wrapper on one clock
// ============================================================================

module ciip_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // Scan shift holds both ports idle
  logic read_enable;
  logic write_enable;

  assign read_enable  = rd_en & ~scan_en;
  assign write_enable = wr_en & ~scan_en;

  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
