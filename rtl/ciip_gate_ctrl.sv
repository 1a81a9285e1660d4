// ============================================================================
// ciip_gate_ctrl.sv  Registered enables of the root clock gates
// ============================================================================

module ciip_gate_ctrl (
  input  logic clk,
  input  logic clk_port,
  input  logic rst_n,

  // Work on its way in
  input  logic cmd_pending,
  input  logic apb_pending,
  input  logic west_pending,

  // Units that still hold work
  input  logic seq_busy,
  input  logic slots_busy,
  input  logic mem_busy,
  input  logic nbr_busy,
  input  logic blend_busy,
  input  logic fwd_busy,
  input  logic quant_busy,
  input  logic inv_busy,

  output logic port_en,
  output logic en_seq,
  output logic en_mem,
  output logic en_nbr,
  output logic en_blend,
  output logic en_fwd,
  output logic en_quant,
  output logic en_inv
);

  // port_en sits on the root clock and only reset writes it. A register on the
  // port gate that it enables could never reopen that gate.
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_en <= 1'b1;
  end

  // Every term is a present condition, so a unit that acts at an edge is
  // still clocked at the next one and clears its single-cycle outputs. West
  // traffic opens the sequencer gate too, because a merge block that completes
  // with the wrong length sends its error pulse to the register file.
  logic seq_active;

  assign seq_active = seq_busy | cmd_pending;

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      en_seq   <= 1'b1;
      en_mem   <= 1'b1;
      en_nbr   <= 1'b1;
      en_blend <= 1'b1;
      en_fwd   <= 1'b1;
      en_quant <= 1'b1;
      en_inv   <= 1'b1;
    end else begin
      en_seq   <= seq_active | apb_pending | west_pending;
      en_mem   <= seq_active | mem_busy | west_pending;
      en_nbr   <= seq_active | nbr_busy;
      en_blend <= slots_busy | blend_busy;
      en_fwd   <= slots_busy | fwd_busy;
      en_quant <= slots_busy | quant_busy;
      en_inv   <= slots_busy | inv_busy;
    end
  end

endmodule
