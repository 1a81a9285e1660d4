// ============================================================================
// ciip_east.sv  East port registers for commands, costs and reconstruction
// ============================================================================

module ciip_east
  import ciip_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_raw,
  input  logic         en_seq,
  input  logic         en_mem,

  // Command port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  // Command register towards the sequencer
  output logic         cmd_msg_valid,
  output logic [63:0]  cmd_msg,
  input  logic         cmd_take,
  input  logic         hold_all,
  input  logic         hold_desc,
  input  logic         hold_bhdr,
  input  logic         hold_region,
  output logic         cmd_pending,

  // Records from the sequencer
  input  logic         record_valid,
  output logic         record_ready,
  input  logic         record_eval,
  input  logic [2:0]   record_cand,
  input  logic [63:0]  record_data,
  output logic         cost_sent,
  output logic         cost_sent_eval,
  output logic [2:0]   cost_sent_cand,

  // Cost port
  output logic         cost_valid,
  input  logic         cost_ready,
  output logic [63:0]  cost_data,

  // Read-out stream from the memories
  input  logic         rod_valid,
  output logic         rod_ready,
  input  logic         rod_last,
  input  logic [127:0] rod_data,
  output logic         rec_done,

  // Reconstruction port
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic         rec_last,
  output logic [127:0] rec_data,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  logic ready_q;
  logic cmd_fire;
  logic take;
  logic ready_if_fire;
  logic ready_if_kept;

  // The raw reset masks the port signals only. Inside, the synchronized
  // reset is already asserted whenever rst_n is low.
  assign cmd_ready   = ready_q & rst_n_raw;
  assign cmd_fire    = cmd_valid & ready_q;
  assign take        = cmd_msg_valid & cmd_take & en_seq;
  assign cmd_pending = cmd_msg_valid | cmd_fire;

  // The ready is registered, so it is computed for the message that the
  // register will hold after this edge. A commit always drops it, because the
  // commit update follows its decode. The port's own valid only selects
  // between the two cases at the end.
  function automatic logic kind_holds(input logic [2:0] kind, input logic desc, input logic bhdr,
                                      input logic region);
    case (kind)
      KIND_COMMIT: kind_holds = 1'b1;
      KIND_DESC:   kind_holds = desc;
      KIND_BHDR:   kind_holds = bhdr;
      KIND_REGION: kind_holds = region;
      default:     kind_holds = 1'b0;
    endcase
  endfunction

  assign ready_if_fire = !hold_all && !kind_holds(cmd_data[63:61], hold_desc, hold_bhdr, hold_region);
  assign ready_if_kept = !hold_all &&
                         !(cmd_msg_valid && !take &&
                           kind_holds(cmd_msg[63:61], hold_desc, hold_bhdr, hold_region));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_msg_valid <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      cmd_msg_valid <= cmd_fire | (cmd_msg_valid & !take);
      ready_q       <= cmd_fire ? ready_if_fire : ready_if_kept;
    end
  end

  // The register follows the port while it is free or being emptied
  always_ff @(posedge clk) begin
    if (!cmd_msg_valid || take)
      cmd_msg <= cmd_data;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(cmd_fire && cmd_msg_valid && !take))
    else $error("ciip_east: command accepted over a message that was not decoded");

  // --------------------------------------------------------------------------
  // Commit loop check
  // --------------------------------------------------------------------------

  // Counts from the commit's transfer to the next edge with cmd_ready high. A
  // commit that waits in the register for a free read-out is not timed.
  logic [2:0] commit_age;

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_age <= 3'd0;
    else if (cmd_fire && cmd_data[63:61] == KIND_COMMIT)
      commit_age <= 3'd1;
    else if (commit_age == 3'd1 && cmd_msg_valid && !take)
      commit_age <= 3'd0;
    else if (commit_age != 3'd0 && cmd_ready)
      commit_age <= 3'd0;
    else if (commit_age != 3'd0 && commit_age != 3'd7)
      commit_age <= commit_age + 3'd1;
  end

  assert property (@(posedge clk) disable iff (!rst_n) commit_age <= 3'(COMMIT_MAX))
    else $error("ciip_east: commit latency above %0d cycles", COMMIT_MAX);

  // --------------------------------------------------------------------------
  // Cost output register
  // --------------------------------------------------------------------------

  logic        cost_out_valid;
  logic        cost_out_eval;
  logic [2:0]  cost_out_cand;

  ciip_skid #(
    .WIDTH (68)
  ) cost_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (record_valid & en_seq),
    .in_ready  (record_ready),
    .in_data   ({record_eval, record_cand, record_data}),
    .out_valid (cost_out_valid),
    .out_ready (cost_ready),
    .out_data  ({cost_out_eval, cost_out_cand, cost_data})
  );

  assign cost_valid     = cost_out_valid & rst_n_raw;
  assign cost_sent      = cost_out_valid & cost_ready;
  assign cost_sent_eval = cost_out_eval;
  assign cost_sent_cand = cost_out_cand;

  // --------------------------------------------------------------------------
  // Reconstruction output register
  // --------------------------------------------------------------------------

  logic rec_out_valid;
  logic rec_out_last;

  ciip_skid #(
    .WIDTH (129)
  ) rec_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rod_valid & en_mem),
    .in_ready  (rod_ready),
    .in_data   ({rod_last, rod_data}),
    .out_valid (rec_out_valid),
    .out_ready (rec_ready),
    .out_data  ({rec_out_last, rec_data})
  );

  // The slice entries have no reset, so an empty slice shows last low.
  assign rec_valid = rec_out_valid & rst_n_raw;
  assign rec_last  = rec_out_last & rec_out_valid;
  assign rec_done  = rec_out_valid & rec_ready & rec_out_last;

  assign busy = cmd_msg_valid | cost_out_valid | rec_out_valid;

endmodule
