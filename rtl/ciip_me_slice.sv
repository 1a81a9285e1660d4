// ============================================================================
// ciip_me_slice.sv  One station of the motion-estimation feedthrough
// ============================================================================

module ciip_me_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [95:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [95:0] out_data
);

  ciip_skid #(
    .WIDTH (96)
  ) slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
