// ============================================================================
// ciip_quant.sv  Scalar quantizer and dequantizer
// ============================================================================

module ciip_quant
  import ciip_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           coef_valid,
  input  ciip_blk_t                      coef_blk,
  input  logic [LANES-1:0][COEF_W-1:0]   coef_data,

  input  logic signed [6:0]              ctx_qp [CAND_SLOTS],
  input  logic [8:0]                     cfg_qround,

  output logic                           dq_valid,
  output ciip_blk_t                      dq_blk,
  output logic [LANES-1:0][COEF_W-1:0]   dq_data,

  output logic                           lvl_valid,
  output ciip_blk_t                      lvl_blk,
  output logic [6:0]                     lvl_qpi,
  output logic [LANES-1:0][7:0]          lvl_data,

  output logic                           busy
);

  // Scale tables, indexed by rectangular shape and qP % 6
  function automatic logic [14:0] quant_scale(input logic rect, input logic [2:0] rem);
    case ({rect, rem})
      4'h0:    return 15'd26214;
      4'h1:    return 15'd23302;
      4'h2:    return 15'd20560;
      4'h3:    return 15'd18396;
      4'h4:    return 15'd16384;
      4'h5:    return 15'd14564;
      4'h8:    return 15'd18396;
      4'h9:    return 15'd16384;
      4'ha:    return 15'd14564;
      4'hb:    return 15'd13107;
      4'hc:    return 15'd11651;
      default: return 15'd10280;
    endcase
  endfunction

  function automatic logic [6:0] level_scale(input logic rect, input logic [2:0] rem);
    case ({rect, rem})
      4'h0:    return 7'd40;
      4'h1:    return 7'd45;
      4'h2:    return 7'd51;
      4'h3:    return 7'd57;
      4'h4:    return 7'd64;
      4'h5:    return 7'd72;
      4'h8:    return 7'd57;
      4'h9:    return 7'd64;
      4'ha:    return 7'd72;
      4'hb:    return 7'd80;
      4'hc:    return 7'd90;
      default: return 7'd102;
    endcase
  endfunction

  localparam int SUM_W    = 31;
  localparam int LEVEL_W  = 15;
  localparam int SCALED_W = 24;
  localparam int WIDE_W   = 32;

  // --------------------------------------------------------------------------
  // Block parameters from qP and size
  // --------------------------------------------------------------------------

  // per and rem of every candidate slot are registered ahead of use, which
  // keeps the division by 6 off the first-beat path. ctx_qp holds still from
  // the candidate's start, long before its first coefficient.
  logic [3:0]  slot_per [CAND_SLOTS];
  logic [2:0]  slot_rem [CAND_SLOTS];
  logic [6:0]  qp_index [CAND_SLOTS];
  logic [12:0] per_product [CAND_SLOTS];

  always_comb begin
    for (int slot = 0; slot < CAND_SLOTS; slot++) begin
      qp_index[slot]    = 7'(ctx_qp[slot] + 7'sd12);
      per_product[slot] = 13'(qp_index[slot]) * 13'd43;
    end
  end

  // Division by 6 is a multiply by 43/256, which is exact for qP up to 75.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < CAND_SLOTS; slot++) begin
      slot_per[slot] <= per_product[slot][11:8];
      slot_rem[slot] <= 3'(qp_index[slot] - 7'(per_product[slot][11:8]) * 7'd6);
    end
  end

  // qbits - 15 runs from 0 to 13. It is one less for 8x16 and 16x8, as in the
  // VVC test model, because their scale table carries the factor 1/sqrt(2).
  // The dequantizer shift per - bdShift + 4 (-5 to 8) is kept as separate
  // left and right amounts.
  logic [3:0] qp_per;
  logic [2:0] qp_rem;
  logic       size_rect;
  logic       size_both;
  logic [3:0] new_qshift;
  logic [3:0] new_left;
  logic [2:0] new_right;

  always_comb begin
    qp_per     = slot_per[coef_blk.cand];
    qp_rem     = slot_rem[coef_blk.cand];
    size_rect  = coef_blk.wlog ^ coef_blk.hlog;
    size_both  = coef_blk.wlog & coef_blk.hlog;
    new_qshift = qp_per + 4'd1 - 4'(size_both) - 4'(size_rect);
    if (qp_per >= 4'd4 + 4'(size_rect) + 4'(size_both)) begin
      new_left  = qp_per - 4'd4 - 4'(size_rect) - 4'(size_both);
      new_right = 3'd0;
    end else begin
      new_left  = 4'd0;
      new_right = 3'(4'd4 + 4'(size_rect) + 4'(size_both) - qp_per);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: magnitude, parameters sampled at the first beat
  // --------------------------------------------------------------------------

  logic                         abs_valid;
  ciip_blk_t                    abs_blk;
  logic [LANES-1:0][COEF_W-1:0] abs_coef;
  logic [LANES-1:0]             abs_negative;
  logic [27:0]                  blk_offset;
  logic [3:0]                   blk_qshift;
  logic [6:0]                   blk_lscale;
  logic [3:0]                   blk_left;
  logic [2:0]                   blk_right;
  logic [6:0]                   blk_qpi;

  (* keep *) logic [LANES-1:0][14:0] blk_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
    end else begin
      abs_valid <= coef_valid;
    end
  end

  logic [LANES-1:0][COEF_W-1:0] coef_abs;
  logic [LANES-1:0]             coef_negative;
  logic [COEF_W-1:0]            coef_lane;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      coef_lane           = coef_data[lane];
      coef_negative[lane] = coef_lane[COEF_W-1];
      coef_abs[lane]      = coef_negative[lane] ? COEF_W'(-coef_lane) : coef_lane;
    end
  end

  always_ff @(posedge clk) begin
    abs_blk      <= coef_blk;
    abs_negative <= coef_negative;
    abs_coef     <= coef_abs;
    if (coef_valid && coef_blk.first) begin
      blk_offset <= 28'(cfg_qround) << (5'(new_qshift) + 5'd6);
      blk_qshift <= new_qshift;
      blk_lscale <= level_scale(size_rect, qp_rem);
      blk_left   <= new_left;
      blk_right  <= new_right;
      blk_qpi    <= 7'(qp_per) * 7'd6 + 7'(qp_rem);
    end
  end

  // One scale copy per lane, so that each bit selects the rows of a single
  // lane. The keep stops synthesis from merging the copies again.
  logic [14:0] new_scale;

  assign new_scale = quant_scale(size_rect, qp_rem);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_scale
    (* keep *)
    always_ff @(posedge clk) begin
      if (coef_valid && coef_blk.first) begin
        blk_scale[lane] <= new_scale;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: |c| * scale + offset in carry-save form
  // --------------------------------------------------------------------------

  logic [LANES-1:0][SUM_W-1:0] quant_sum;
  logic [LANES-1:0][SUM_W-1:0] quant_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_quant_tree
    logic [15:0][SUM_W-1:0] rows;

    always_comb begin
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        rows[bit_index] = blk_scale[lane][bit_index] ? SUM_W'(abs_coef[lane]) << bit_index : '0;
      end
      rows[15] = SUM_W'(blk_offset);
    end

    ciip_csa_tree #(
      .ROWS  (16),
      .WIDTH (SUM_W)
    ) u_tree (
      .rows  (rows),
      .sum   (quant_sum[lane]),
      .carry (quant_carry[lane])
    );
  end

  logic                        prod_valid;
  ciip_blk_t                   prod_blk;
  logic [LANES-1:0][SUM_W-1:0] prod_sum;
  logic [LANES-1:0][SUM_W-1:0] prod_carry;
  logic [LANES-1:0]            prod_negative;
  logic [3:0]                  prod_qshift;
  logic [6:0]                  prod_lscale;
  logic [3:0]                  prod_left;
  logic [2:0]                  prod_right;
  logic [6:0]                  prod_qpi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= abs_valid;
    end
  end

  always_ff @(posedge clk) begin
    prod_blk      <= abs_blk;
    prod_sum      <= quant_sum;
    prod_carry    <= quant_carry;
    prod_negative <= abs_negative;
    prod_qshift   <= blk_qshift;
    prod_lscale   <= blk_lscale;
    prod_left     <= blk_left;
    prod_right    <= blk_right;
    prod_qpi      <= blk_qpi;
  end

  // --------------------------------------------------------------------------
  // Stage 3: carry propagation, coarse shift by qbits
  // --------------------------------------------------------------------------

  // qbits is at least 15, so bits 14:0 of the sum only reach the level as a
  // carry, which selects between the two upper sums. The shift by
  // qbits - 15 is split into an even amount here and 0 or 1 below, which
  // leaves stage 4 room for the sign.
  logic [LANES-1:0][15:0]       low_sum;
  logic [LANES-1:0][15:0]       upper_plain;
  logic [LANES-1:0][15:0]       upper_plus;
  logic [LANES-1:0][15:0]       upper_total;
  logic                         upper_valid;
  ciip_blk_t                    upper_blk;
  logic [LANES-1:0][15:0]       upper_bits;
  logic                         upper_shift;
  logic [LANES-1:0]             upper_negative;
  logic [6:0]                   upper_lscale;
  logic [3:0]                   upper_left;
  logic [2:0]                   upper_right;
  logic [6:0]                   upper_qpi;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_upper
    assign low_sum[lane]     = 16'(prod_sum[lane][14:0]) + 16'(prod_carry[lane][14:0]);
    assign upper_plain[lane] = prod_sum[lane][SUM_W-1:15] + prod_carry[lane][SUM_W-1:15];
    assign upper_plus[lane]  = prod_sum[lane][SUM_W-1:15] + prod_carry[lane][SUM_W-1:15] + 16'd1;
    assign upper_total[lane] = low_sum[lane][15] ? upper_plus[lane] : upper_plain[lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= prod_valid;
    end
  end

  always_ff @(posedge clk) begin
    upper_blk      <= prod_blk;
    upper_negative <= prod_negative;
    upper_shift    <= prod_qshift[0];
    upper_lscale   <= prod_lscale;
    upper_left     <= prod_left;
    upper_right    <= prod_right;
    upper_qpi      <= prod_qpi;
    for (int lane = 0; lane < LANES; lane++) begin
      upper_bits[lane] <= upper_total[lane] >> {prod_qshift[3:1], 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: level, level * levelScale in carry-save form
  // --------------------------------------------------------------------------

  // The 32767 clamp of the quantizer never acts, because |c| <= 32768 and
  // scale <= 26214 keep the level below 26215 at every qbits.
  //
  // The rounding term enters the tree as a row. For a negative level the row
  // holds -(rounding + 2) and both outputs are inverted before the register,
  // so that their sum below is -(level * levelScale) + rounding.
  logic [SCALED_W-1:0]            rounding;
  logic [LANES-1:0][LEVEL_W-1:0]  level_mag;
  logic [LANES-1:0][7:0]          level_clip;
  logic [LANES-1:0][SCALED_W-1:0] dequant_sum;
  logic [LANES-1:0][SCALED_W-1:0] dequant_carry;

  assign rounding = (upper_right == 3'd0) ? '0 : SCALED_W'(1) << (upper_right - 3'd1);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dequant_tree
    logic [7:0][SCALED_W-1:0] rows;

    assign level_mag[lane]  = LEVEL_W'(upper_bits[lane] >> upper_shift);
    assign level_clip[lane] = (level_mag[lane] > LEVEL_W'(255)) ? 8'hff : 8'(level_mag[lane]);

    always_comb begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        rows[bit_index] = upper_lscale[bit_index] ? SCALED_W'(level_mag[lane]) << bit_index : '0;
      end
      rows[7] = upper_negative[lane] ? SCALED_W'(0) - rounding - SCALED_W'(2) : rounding;
    end

    ciip_csa_tree #(
      .ROWS  (8),
      .WIDTH (SCALED_W)
    ) u_tree (
      .rows  (rows),
      .sum   (dequant_sum[lane]),
      .carry (dequant_carry[lane])
    );
  end

  logic                           level_valid;
  ciip_blk_t                      level_blk;
  logic [6:0]                     level_qpi;
  logic [LANES-1:0][7:0]          level_sat;
  logic [LANES-1:0][SCALED_W-1:0] level_sum;
  logic [LANES-1:0][SCALED_W-1:0] level_carry;
  logic [3:0]                     level_left;
  logic [2:0]                     level_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= upper_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_blk      <= upper_blk;
    level_qpi      <= upper_qpi;
    for (int lane = 0; lane < LANES; lane++) begin
      level_sum[lane]   <= dequant_sum[lane] ^ {SCALED_W{upper_negative[lane]}};
      level_carry[lane] <= dequant_carry[lane] ^ {SCALED_W{upper_negative[lane]}};
    end
    level_left     <= upper_left;
    level_right    <= upper_right;
    level_sat      <= level_clip;
  end

  // Saturated magnitudes for the rate estimate
  assign lvl_valid = level_valid;
  assign lvl_blk   = level_blk;
  assign lvl_qpi   = level_qpi;
  assign lvl_data  = level_sat;

  // --------------------------------------------------------------------------
  // Stage 5: signed level * levelScale + rounding
  // --------------------------------------------------------------------------

  // Carry select on 12-bit halves
  logic [LANES-1:0][12:0]         signed_low;
  logic [LANES-1:0][11:0]         high_plain;
  logic [LANES-1:0][11:0]         high_plus;
  logic [LANES-1:0][11:0]         signed_high;
  logic [LANES-1:0][SCALED_W-1:0] signed_total;
  logic                           scaled_valid;
  ciip_blk_t                      scaled_blk;
  logic [LANES-1:0][SCALED_W-1:0] scaled;
  logic [3:0]                     scaled_left;
  logic [2:0]                     scaled_right;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_signed
    assign signed_low[lane]   = 13'(level_sum[lane][11:0]) + 13'(level_carry[lane][11:0]);
    assign high_plain[lane]   = level_sum[lane][23:12] + level_carry[lane][23:12];
    assign high_plus[lane]    = level_sum[lane][23:12] + level_carry[lane][23:12] + 12'd1;
    assign signed_high[lane]  = signed_low[lane][12] ? high_plus[lane] : high_plain[lane];
    assign signed_total[lane] = {signed_high[lane], signed_low[lane][11:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_blk   <= level_blk;
    scaled_left  <= level_left;
    scaled_right <= level_right;
    scaled       <= signed_total;
  end

  // --------------------------------------------------------------------------
  // Stage 6: shift by per - bdShift + 4 and clip to 16 bits
  // --------------------------------------------------------------------------

  logic signed [WIDE_W-1:0]     widened [LANES];
  logic signed [WIDE_W-1:0]     shifted [LANES];
  logic [LANES-1:0][COEF_W-1:0] clipped;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      widened[lane] = WIDE_W'(signed'(scaled[lane]));
      if (scaled_right != 3'd0) begin
        shifted[lane] = widened[lane] >>> scaled_right;
      end else begin
        shifted[lane] = widened[lane] <<< scaled_left;
      end
      if (shifted[lane] > 32'sd32767) begin
        clipped[lane] = 16'h7fff;
      end else if (shifted[lane] < -32'sd32768) begin
        clipped[lane] = 16'h8000;
      end else begin
        clipped[lane] = COEF_W'(shifted[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_valid <= 1'b0;
    end else begin
      dq_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    dq_blk  <= scaled_blk;
    dq_data <= clipped;
  end

  assign busy = abs_valid | prod_valid | upper_valid | level_valid | scaled_valid | dq_valid;

  // --------------------------------------------------------------------------
  // Input checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(coef_valid && coef_blk.first) || ctx_qp[coef_blk.cand] >= -7'sd12)
        else $error("ciip_quant: qp below -12");
    end
  end

endmodule
