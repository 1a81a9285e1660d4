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

  localparam int SUM_W  = SAMPLE_W + 3;
  localparam int DIFF_W = SAMPLE_W + 3;

  // --------------------------------------------------------------------------
  // Weighted prediction, carry-save
  // --------------------------------------------------------------------------

  // Each weight is a three-row sum compressed once, and the weight only
  // selects between the compressed pairs. The rounding 2 is added in the
  // second stage.
  logic [2:0][LANES-1:0][SUM_W-1:0] weight_sum;
  logic [2:0][LANES-1:0][SUM_W-1:0] weight_carry;
  logic                             pred_valid;
  ciip_blk_t                        pred_blk;
  logic [3:0]                       pred_rslot;
  logic [5:0]                       pred_k;
  logic [LANES-1:0][SAMPLE_W-1:0]   pred_org;
  logic [LANES-1:0][SUM_W-1:0]      pred_sum;
  logic [LANES-1:0][SUM_W-1:0]      pred_carry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [SUM_W-1:0] plain;
      logic [SUM_W-1:0] merge;
      logic [2:0][2:0][SUM_W-1:0] term;
      plain = SUM_W'(fe_pl_data[lane]);
      merge = SUM_W'(fe_mrg_data[lane]);
      term[0] = '{merge, merge << 1, plain};
      term[1] = '{'0, merge << 1, plain << 1};
      term[2] = '{merge, plain, plain << 1};
      for (int weight = 0; weight < 3; weight++) begin
        weight_sum[weight][lane]   = term[weight][0] ^ term[weight][1] ^ term[weight][2];
        weight_carry[weight][lane] = SUM_W'({term[weight][0] & term[weight][1]
                                            | term[weight][0] & term[weight][2]
                                            | term[weight][1] & term[weight][2], 1'b0});
      end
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
    case (fe_pl_wgt)
      2'd1: begin
        pred_sum   <= weight_sum[0];
        pred_carry <= weight_carry[0];
      end
      2'd2: begin
        pred_sum   <= weight_sum[1];
        pred_carry <= weight_carry[1];
      end
      default: begin
        pred_sum   <= weight_sum[2];
        pred_carry <= weight_carry[2];
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Residual
  // --------------------------------------------------------------------------

  // org - floor(W / 4) is taken as (4 org - W + 3) >> 2 with W = sum + carry
  // + 2, so the subtraction needs one carry-propagate adder.
  logic [LANES-1:0][DIFF_W-1:0] difference;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [DIFF_W-1:0] scaled;
      logic [DIFF_W-1:0] sum_bar;
      logic [DIFF_W-1:0] carry_bar;
      logic [DIFF_W-1:0] partial;
      logic [DIFF_W-1:0] partial_carry;
      scaled        = DIFF_W'(pred_org[lane]) << 2;
      sum_bar       = ~DIFF_W'(pred_sum[lane]);
      carry_bar     = ~DIFF_W'(pred_carry[lane]);
      partial       = scaled ^ sum_bar ^ carry_bar;
      partial_carry = DIFF_W'({scaled & sum_bar | scaled & carry_bar | sum_bar & carry_bar, 1'b0});
      difference[lane] = partial + partial_carry + DIFF_W'(3);
    end
  end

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
      res_data[lane] <= difference[lane][DIFF_W-1:2];
    end
  end

  // --------------------------------------------------------------------------
  // Stash
  // --------------------------------------------------------------------------

  // The stash is taken beside the residual, so beat k reaches the memory
  // unit in cycle S + 9 + k.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_valid <= 1'b0;
    end else begin
      stash_valid <= pred_valid;
    end
  end

  always_ff @(posedge clk) begin
    stash_rslot <= pred_rslot;
    stash_k     <= pred_k;
    for (int lane = 0; lane < LANES; lane++) begin
      stash_data[lane] <= SAMPLE_W'((pred_sum[lane] + pred_carry[lane] + SUM_W'(2)) >> 2);
    end
  end

  assign busy = pred_valid | res_valid | stash_valid;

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
