// ============================================================================
// ciip_blend.sv  CIIP weighted prediction and residual
// ============================================================================

module ciip_blend
  import ciip_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           fe_org_valid,
  input  ciip_blk_t                      fe_org_blk,
  input  logic [3:0]                     fe_org_rslot,
  input  logic [5:0]                     fe_org_k,
  input  logic [LANES-1:0][SAMPLE_W-1:0] fe_org_data,

  input  logic                           fe_mrg_valid,
  input  logic [LANES-1:0][SAMPLE_W-1:0] fe_mrg_data,

  input  logic                           fe_pl_valid,
  input  logic [LANES-1:0][SAMPLE_W-1:0] fe_pl_data,
  input  logic [1:0]                     fe_pl_wgt,

  output logic                           res_valid,
  output ciip_blk_t                      res_blk,
  output logic [LANES-1:0][RESID_W-1:0]  res_data,

  output logic                           stash_valid,
  output logic [3:0]                     stash_rslot,
  output logic [5:0]                     stash_k,
  output logic [LANES-1:0][SAMPLE_W-1:0] stash_data,

  output logic                           busy
);

  localparam int SUM_W = SAMPLE_W + 2;

  // --------------------------------------------------------------------------
  // Weighted prediction
  // --------------------------------------------------------------------------

  // The three weights are summed side by side and the weight only selects,
  // which keeps its high fanout off the adders.
  logic [LANES-1:0][SUM_W-1:0]    weighted_1;
  logic [LANES-1:0][SUM_W-1:0]    weighted_2;
  logic [LANES-1:0][SUM_W-1:0]    weighted_3;
  logic [LANES-1:0][SUM_W-1:0]    weighted;
  logic [LANES-1:0][SAMPLE_W-1:0] pred_next;
  logic                           pred_valid;
  ciip_blk_t                      pred_blk;
  logic [3:0]                     pred_rslot;
  logic [5:0]                     pred_k;
  logic [LANES-1:0][SAMPLE_W-1:0] pred_org;
  logic [LANES-1:0][SAMPLE_W-1:0] pred_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      weighted_1[lane] = SUM_W'(fe_pl_data[lane]) + (SUM_W'(fe_mrg_data[lane]) << 1)
                       + SUM_W'(fe_mrg_data[lane]) + SUM_W'(2);
      weighted_2[lane] = (SUM_W'(fe_pl_data[lane]) << 1) + (SUM_W'(fe_mrg_data[lane]) << 1) + SUM_W'(2);
      weighted_3[lane] = (SUM_W'(fe_pl_data[lane]) << 1) + SUM_W'(fe_pl_data[lane])
                       + SUM_W'(fe_mrg_data[lane]) + SUM_W'(2);
      case (fe_pl_wgt)
        2'd1:    weighted[lane] = weighted_1[lane];
        2'd2:    weighted[lane] = weighted_2[lane];
        default: weighted[lane] = weighted_3[lane];
      endcase
      pred_next[lane] = SAMPLE_W'(weighted[lane] >> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= fe_org_valid;
    end
  end

  always_ff @(posedge clk) begin
    pred_blk   <= fe_org_blk;
    pred_rslot <= fe_org_rslot;
    pred_k     <= fe_org_k;
    pred_org   <= fe_org_data;
    pred_data  <= pred_next;
  end

  // --------------------------------------------------------------------------
  // Residual
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= pred_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_blk <= pred_blk;
    for (int lane = 0; lane < LANES; lane++) begin
      res_data[lane] <= RESID_W'(pred_org[lane]) - RESID_W'(pred_data[lane]);
    end
  end

  // The stash leaves one cycle ahead of the residual, straight from the
  // prediction register, so the memory unit sees beat k in cycle S + 7 + k.
  assign stash_valid = pred_valid;
  assign stash_rslot = pred_rslot;
  assign stash_k     = pred_k;
  assign stash_data  = pred_data;

  assign busy = pred_valid | res_valid;

  // --------------------------------------------------------------------------
  // Stream alignment checks
  // --------------------------------------------------------------------------

  logic [5:0] beat_last;

  assign beat_last = 6'((16 << (2'(fe_org_blk.wlog) + 2'(fe_org_blk.hlog))) - 1);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (fe_mrg_valid == fe_org_valid && fe_pl_valid == fe_org_valid)
        else $error("ciip_blend: front-end streams are not aligned");
      assert (!fe_pl_valid || fe_pl_wgt != 2'd0)
        else $error("ciip_blend: intra weight 0");
      assert (!fe_org_valid || fe_org_blk.first == (fe_org_k == 6'd0))
        else $error("ciip_blend: first beat does not carry index 0");
      assert (!fe_org_valid || fe_org_blk.last == (fe_org_k == beat_last))
        else $error("ciip_blend: last beat does not carry the last index");
      assert (!fe_org_valid || fe_org_blk.first
              || (pred_valid && fe_org_blk.cand == pred_blk.cand && fe_org_k == pred_k + 6'd1))
        else $error("ciip_blend: beat index out of sequence");
    end
  end

endmodule
