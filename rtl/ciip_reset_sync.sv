// ============================================================================
// ciip_reset_sync.sv  Reset synchronizer, asynchronous assertion
// ============================================================================

module ciip_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      rst_n_out   <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_n_out   <= first_stage;
    end
  end

endmodule
