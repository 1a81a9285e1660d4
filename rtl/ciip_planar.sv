// ============================================================================
// ciip_planar.sv  Reference substitution, smoothing and planar prediction
// ============================================================================

module ciip_planar
  import ciip_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            start_valid,
  input  logic                            start_wlog,
  input  logic                            start_hlog,
  input  logic [6:0]                      start_avail,

  input  logic                            copy_valid,
  input  logic                            copy_wlog,
  input  logic                            copy_hlog,
  input  logic [1:0]                      copy_wgt,
  input  logic [SAMPLE_W-1:0]             copy_corner,
  input  logic [17:0][SAMPLE_W-1:0]       copy_top,
  input  logic [17:0][SAMPLE_W-1:0]       copy_left,
  input  logic [SAMPLE_W-1:0]             copy_top_far,
  input  logic [SAMPLE_W-1:0]             copy_left_far,

  output logic                            pl_valid,
  output logic [LANES-1:0][SAMPLE_W-1:0]  pl_data,
  output logic [1:0]                      pl_wgt,
  output logic                            busy
);

  typedef logic [SAMPLE_W-1:0] sample_t;

  localparam sample_t MID_GREY = sample_t'(1 << (SAMPLE_W - 1));

  // Availability bits, as in the descriptor
  localparam int AV_CORNER = 6;
  localparam int AV_LEFT   = 5;
  localparam int AV_BELOW1 = 4;
  localparam int AV_BELOW2 = 3;
  localparam int AV_ABOVE  = 2;
  localparam int AV_RIGHT1 = 1;
  localparam int AV_RIGHT2 = 0;

  function automatic sample_t smooth(input sample_t previous, input sample_t centre, input sample_t following);
    logic [SAMPLE_W+1:0] sum;
    sum = (SAMPLE_W+2)'(previous) + (SAMPLE_W+2)'({centre, 1'b0}) + (SAMPLE_W+2)'(following) + (SAMPLE_W+2)'(2);
    return sum[SAMPLE_W+1:2];
  endfunction

  // ==========================================================================
  // Substitution
  // ==========================================================================

  // An unavailable segment takes the last sample of the nearest available
  // segment before it in scan order (bottom-left upwards, then left to
  // right along the top), else the first sample of the first available one.
  // The choice depends only on the start fields, so it is made a cycle
  // early and kept as one-hot selects over the source list below.
  localparam int SRC_CORNER   = 0;
  localparam int SRC_LEFT0    = 1;
  localparam int SRC_LEFT7    = 2;
  localparam int SRC_LEFT8    = 3;
  localparam int SRC_LEFT15   = 4;
  localparam int SRC_LEFT16   = 5;
  localparam int SRC_LEFT_FAR = 6;
  localparam int SRC_TOP0     = 7;
  localparam int SRC_TOP7     = 8;
  localparam int SRC_TOP8     = 9;
  localparam int SRC_TOP15    = 10;
  localparam int SRC_TOP16    = 11;
  localparam int SRC_TOP_FAR  = 12;
  localparam int SRC_GREY     = 13;
  localparam int SOURCES      = 14;

  typedef logic [SOURCES-1:0] select_t;

  function automatic select_t one_hot(input int index);
    select_t result;
    result        = '0;
    result[index] = 1'b1;
    return result;
  endfunction

  function automatic sample_t pick(input select_t select, input sample_t [SOURCES-1:0] source);
    sample_t result;
    result = '0;
    for (int i = 0; i < SOURCES; i++) begin
      result |= {SAMPLE_W{select[i]}} & source[i];
    end
    return result;
  endfunction

  logic    corner_ok;
  logic    left_ok;
  logic    below1_ok;
  logic    below2_ok;
  logic    above_ok;
  logic    right1_ok;
  logic    right2_ok;

  int      right1_first;
  int      below1_last;
  int      first_found;
  int      above_from;
  int      right1_from;
  int      corner_from;
  int      left_from;
  int      below1_from;

  assign corner_ok = start_avail[AV_CORNER];
  assign left_ok   = start_avail[AV_LEFT];
  assign below1_ok = start_avail[AV_BELOW1];
  assign below2_ok = start_avail[AV_BELOW2];
  assign above_ok  = start_avail[AV_ABOVE];
  assign right1_ok = start_avail[AV_RIGHT1];
  assign right2_ok = start_avail[AV_RIGHT2];

  always_comb begin
    right1_first = start_wlog ? SRC_TOP16 : SRC_TOP8;
    below1_last  = start_hlog ? SRC_LEFT16 : SRC_LEFT8;

    if (above_ok) begin
      first_found = SRC_TOP0;
    end else if (right1_ok) begin
      first_found = right1_first;
    end else if (right2_ok) begin
      first_found = SRC_TOP_FAR;
    end else begin
      first_found = SRC_GREY;
    end

    if (corner_ok) begin
      above_from = SRC_CORNER;
    end else if (left_ok) begin
      above_from = SRC_LEFT0;
    end else if (below1_ok) begin
      above_from = below1_last;
    end else if (below2_ok) begin
      above_from = SRC_LEFT_FAR;
    end else if (right1_ok) begin
      above_from = right1_first;
    end else if (right2_ok) begin
      above_from = SRC_TOP_FAR;
    end else begin
      above_from = SRC_GREY;
    end

    right1_from = above_ok ? (start_wlog ? SRC_TOP15 : SRC_TOP7) : above_from;

    if (left_ok) begin
      corner_from = SRC_LEFT0;
    end else if (below1_ok) begin
      corner_from = below1_last;
    end else if (below2_ok) begin
      corner_from = SRC_LEFT_FAR;
    end else begin
      corner_from = first_found;
    end

    if (below1_ok) begin
      left_from = below1_last;
    end else if (below2_ok) begin
      left_from = SRC_LEFT_FAR;
    end else if (corner_ok) begin
      left_from = SRC_CORNER;
    end else begin
      left_from = first_found;
    end

    if (below2_ok) begin
      below1_from = SRC_LEFT_FAR;
    end else if (left_ok) begin
      below1_from = start_hlog ? SRC_LEFT15 : SRC_LEFT7;
    end else if (corner_ok) begin
      below1_from = SRC_CORNER;
    end else begin
      below1_from = first_found;
    end
  end

  // Substitution selects
  select_t        above_sel_q;
  select_t        right1_sel_q;
  select_t        corner_sel_q;
  select_t        left_sel_q;
  select_t        below1_sel_q;
  logic           corner_own_q;
  logic [17:0]    top_own_q;
  logic [17:0]    top_far_seg_q;
  logic [17:0]    left_own_q;
  logic [17:0]    left_far_seg_q;

  always_ff @(posedge clk) begin
    if (start_valid) begin
      above_sel_q  <= one_hot(above_from);
      right1_sel_q <= one_hot(right1_from);
      corner_sel_q <= corner_ok ? one_hot(SRC_CORNER) : one_hot(corner_from);
      left_sel_q   <= one_hot(left_from);
      below1_sel_q <= one_hot(below1_from);
      for (int k = 0; k < 18; k++) begin
        top_far_seg_q[k]  <= !(k < 8 || (start_wlog && k < 16));
        left_far_seg_q[k] <= !(k < 8 || (start_hlog && k < 16));
        top_own_q[k]      <= (k < 8 || (start_wlog && k < 16)) ? above_ok : right1_ok;
        left_own_q[k]     <= (k < 8 || (start_hlog && k < 16)) ? left_ok : below1_ok;
      end
    end
  end

  // Reference copy
  sample_t [SOURCES-1:0] source;
  sample_t               fill_above;
  sample_t               fill_right1;
  sample_t               fill_corner;
  sample_t               fill_left;
  sample_t               fill_below1;

  always_comb begin
    source               = '0;
    source[SRC_CORNER]   = copy_corner;
    source[SRC_LEFT0]    = copy_left[0];
    source[SRC_LEFT7]    = copy_left[7];
    source[SRC_LEFT8]    = copy_left[8];
    source[SRC_LEFT15]   = copy_left[15];
    source[SRC_LEFT16]   = copy_left[16];
    source[SRC_LEFT_FAR] = copy_left_far;
    source[SRC_TOP0]     = copy_top[0];
    source[SRC_TOP7]     = copy_top[7];
    source[SRC_TOP8]     = copy_top[8];
    source[SRC_TOP15]    = copy_top[15];
    source[SRC_TOP16]    = copy_top[16];
    source[SRC_TOP_FAR]  = copy_top_far;
    source[SRC_GREY]     = MID_GREY;
  end

  assign fill_above  = pick(above_sel_q, source);
  assign fill_right1 = pick(right1_sel_q, source);
  assign fill_corner = pick(corner_sel_q, source);
  assign fill_left   = pick(left_sel_q, source);
  assign fill_below1 = pick(below1_sel_q, source);

  // Positions 0..w+1 along the top and 0..h+1 down the left are kept
  logic               ref_valid_q;
  logic               ref_wlog_q;
  logic               ref_hlog_q;
  logic [1:0]         ref_wgt_q;
  sample_t            ref_corner_q;
  sample_t [17:0]     ref_top_q;
  sample_t [17:0]     ref_left_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid_q <= 1'b0;
    end else begin
      ref_valid_q <= copy_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_valid) begin
      ref_wlog_q   <= copy_wlog;
      ref_hlog_q   <= copy_hlog;
      ref_wgt_q    <= copy_wgt;
      ref_corner_q <= fill_corner;
      for (int k = 0; k < 18; k++) begin
        if (top_own_q[k]) begin
          ref_top_q[k] <= copy_top[k];
        end else begin
          ref_top_q[k] <= top_far_seg_q[k] ? fill_right1 : fill_above;
        end
        if (left_own_q[k]) begin
          ref_left_q[k] <= copy_left[k];
        end else begin
          ref_left_q[k] <= left_far_seg_q[k] ? fill_below1 : fill_left;
        end
      end
    end
  end

  // ==========================================================================
  // Smoothing
  // ==========================================================================

  sample_t [16:0]     top_smooth;
  sample_t [16:0]     left_smooth;

  always_comb begin
    top_smooth[0]  = smooth(ref_corner_q, ref_top_q[0], ref_top_q[1]);
    left_smooth[0] = smooth(ref_corner_q, ref_left_q[0], ref_left_q[1]);
    for (int k = 1; k < 17; k++) begin
      top_smooth[k]  = smooth(ref_top_q[k-1], ref_top_q[k], ref_top_q[k+1]);
      left_smooth[k] = smooth(ref_left_q[k-1], ref_left_q[k], ref_left_q[k+1]);
    end
  end

  // ==========================================================================
  // Filtered references
  // ==========================================================================

  // The top references rotate by four columns a beat and the left ones
  // move up by one row at every row end, so the lanes read fixed positions.
  sample_t [15:0] above_q;
  sample_t [15:0] side_q;
  sample_t        top_right_q;
  sample_t        bottom_left_q;
  logic           wlog_q;
  logic           hlog_q;
  logic [1:0]     wgt_q;

  logic           active_q;
  logic [3:0]     row_q;
  logic [1:0]     col_q;
  logic [3:0]     last_row;
  logic [1:0]     last_col;
  logic           last_beat;

  assign last_row  = {hlog_q, 3'b111};
  assign last_col  = {wlog_q, 1'b1};
  assign last_beat = row_q == last_row && col_q == last_col;

  always_ff @(posedge clk) begin
    if (ref_valid_q) begin
      above_q       <= top_smooth[15:0];
      side_q        <= left_smooth[15:0];
      top_right_q   <= ref_wlog_q ? top_smooth[16] : top_smooth[8];
      bottom_left_q <= ref_hlog_q ? left_smooth[16] : left_smooth[8];
      wlog_q        <= ref_wlog_q;
      hlog_q        <= ref_hlog_q;
      wgt_q         <= ref_wgt_q;
    end else if (active_q) begin
      for (int k = 0; k < 16; k++) begin
        if (wlog_q) begin
          above_q[k] <= above_q[(k+4)%16];
        end else if (k < 8) begin
          above_q[k] <= above_q[(k+4)%8];
        end
      end
      if (col_q == last_col) begin
        for (int k = 0; k < 15; k++) begin
          side_q[k] <= side_q[k+1];
        end
      end
    end
  end

  // ==========================================================================
  // Beat sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (ref_valid_q) begin
      active_q <= 1'b1;
    end else if (last_beat) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_valid_q) begin
      row_q <= '0;
      col_q <= '0;
    end else if (active_q) begin
      if (col_q == last_col) begin
        col_q <= '0;
        row_q <= row_q + 4'd1;
      end else begin
        col_q <= col_q + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Stage 1: planar products
  // ==========================================================================

  // Divided by min(w, h), with M = max(w, h), the planar sum is
  //   a * top[x] + (M - a) * BL + c * left[y] + (M - c) * TR + M
  // shifted right by log2(M) + 1, where a = (h - 1 - y) * w / min(w, h)
  // and c = (w - 1 - x) * h / min(w, h).
  //
  // The four products and the rounding constant are reduced to a carry-save
  // pair here, so stage 2 starts with one carry-propagate add.
  logic                          p1_valid_q;
  logic [LANES-1:0][14:0]        p1_sum_q;
  logic [LANES-1:0][14:0]        p1_carry_q;
  sample_t [LANES-1:0]           p1_top_q;
  sample_t                       p1_side_q;
  logic                          p1_large_q;
  logic [1:0]                    p1_wgt_q;
  logic [LANES-1:0][5:0]         p1_left_sel_q;
  logic [5:0]                    p1_top_sel_q;

  // Coefficients of the next beat, kept in registers
  logic [3:0]                    coef_row_q;
  logic [4:0]                    coef_below_q;
  logic [LANES-1:0][3:0]         coef_col_q;
  logic [LANES-1:0][4:0]         coef_right_q;
  logic                          step_row;
  logic                          step_col;
  logic                          next_step_row;
  logic                          next_step_col;

  assign step_row      = wlog_q & ~hlog_q;
  assign step_col      = hlog_q & ~wlog_q;
  assign next_step_row = ref_wlog_q & ~ref_hlog_q;
  assign next_step_col = ref_hlog_q & ~ref_wlog_q;

  always_ff @(posedge clk) begin
    if (ref_valid_q) begin
      coef_row_q   <= {ref_hlog_q, 3'b111} << next_step_row;
      coef_below_q <= 5'd1 << next_step_row;
      for (int l = 0; l < LANES; l++) begin
        coef_col_q[l]   <= ({ref_wlog_q, 3'b111} - 4'(l)) << next_step_col;
        coef_right_q[l] <= 5'(l + 1) << next_step_col;
      end
    end else if (active_q) begin
      if (col_q == last_col) begin
        coef_row_q   <= coef_row_q - (4'd1 << step_row);
        coef_below_q <= coef_below_q + (5'd1 << step_row);
        for (int l = 0; l < LANES; l++) begin
          coef_col_q[l]   <= ({wlog_q, 3'b111} - 4'(l)) << step_col;
          coef_right_q[l] <= 5'(l + 1) << step_col;
        end
      end else begin
        for (int l = 0; l < LANES; l++) begin
          coef_col_q[l]   <= coef_col_q[l] - (4'd4 << step_col);
          coef_right_q[l] <= coef_right_q[l] + (5'd4 << step_col);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= active_q;
    end
  end

  // Partial products
  logic [LANES-1:0][18:0][14:0]  product_rows;
  logic [LANES-1:0][14:0]        product_sum;
  logic [LANES-1:0][14:0]        product_carry;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 4; i++) begin
        product_rows[l][i]     = coef_row_q[i]    ? 15'(above_q[l]) << i    : '0;
        product_rows[l][4 + i] = coef_col_q[l][i] ? 15'(side_q[0]) << i    : '0;
      end
      for (int i = 0; i < 5; i++) begin
        product_rows[l][8 + i]  = coef_right_q[l][i] ? 15'(top_right_q) << i   : '0;
        product_rows[l][13 + i] = coef_below_q[i]    ? 15'(bottom_left_q) << i : '0;
      end
      product_rows[l][18] = (wlog_q | hlog_q) ? 15'd16 : 15'd8;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    ciip_csa_tree #(
      .ROWS  (19),
      .WIDTH (15)
    ) u_product_tree (
      .rows  (product_rows[lane]),
      .sum   (product_sum[lane]),
      .carry (product_carry[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (active_q) begin
      for (int l = 0; l < LANES; l++) begin
        p1_sum_q[l]   <= product_sum[l];
        p1_carry_q[l] <= product_carry[l];
        p1_top_q[l]   <= above_q[l];
      end
      p1_side_q       <= side_q[0];
      p1_large_q      <= wlog_q | hlog_q;
      p1_wgt_q        <= wgt_q;
      for (int l = 0; l < LANES; l++) begin
        for (int x = 0; x < 6; x++) begin
          p1_left_sel_q[l][x] <= {col_q, 2'(l)} == 4'(x);
        end
      end
      for (int y = 0; y < 6; y++) begin
        p1_top_sel_q[y] <= row_q == 4'(y);
      end
    end
  end

  // ==========================================================================
  // Stage 2: planar sum and filter rows
  // ==========================================================================

  // Position-dependent filtering weighs the first six columns and rows with
  // wL = 32 >> x and wT = 32 >> y. The positions travel as one-hot selects
  // so that every weight is a plain AND-OR of shifted samples.
  //
  // (64 - wL - wT) * P + wL * left + wT * top + 32 is taken as six rows,
  // 64 * P, -wL * P, -wT * P and the edge terms with the rounding, and
  // reduced to two carry-save pairs, one for the edges and one for the
  // planar terms. The two negations add 2 to the constant.
  logic                          p2_valid_q;
  logic [LANES-1:0][16:0]        p2_edge_sum_q;
  logic [LANES-1:0][16:0]        p2_edge_carry_q;
  logic [LANES-1:0][16:0]        p2_sum_q;
  logic [LANES-1:0][16:0]        p2_carry_q;
  logic [1:0]                    p2_wgt_q;

  logic [LANES-1:0][14:0]        planar_sum;
  sample_t [LANES-1:0]           planar;
  logic [LANES-1:0][15:0]        left_edge;
  logic [LANES-1:0][15:0]        top_edge;
  logic [LANES-1:0][16:0]        left_weighted;
  logic [LANES-1:0][16:0]        top_weighted;
  logic [LANES-1:0][16:0]        edge_sum;
  logic [LANES-1:0][16:0]        edge_carry;
  logic [LANES-1:0][16:0]        filter_sum;
  logic [LANES-1:0][16:0]        filter_carry;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      planar_sum[l]    = p1_sum_q[l] + p1_carry_q[l];
      planar[l]        = p1_large_q ? planar_sum[l][14:5] : planar_sum[l][13:4];
      left_edge[l]     = '0;
      top_edge[l]      = '0;
      left_weighted[l] = '0;
      top_weighted[l]  = '0;
      for (int k = 0; k < 6; k++) begin
        left_edge[l]     |= {16{p1_left_sel_q[l][k]}} & (16'(p1_side_q) << (5 - k));
        top_edge[l]      |= {16{p1_top_sel_q[k]}} & (16'(p1_top_q[l]) << (5 - k));
        left_weighted[l] |= {17{p1_left_sel_q[l][k]}} & (17'(planar[l]) << (5 - k));
        top_weighted[l]  |= {17{p1_top_sel_q[k]}} & (17'(planar[l]) << (5 - k));
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_filter
    ciip_csa_tree #(
      .ROWS  (3),
      .WIDTH (17)
    ) u_edge_tree (
      .rows  ({17'(left_edge[lane]), 17'(top_edge[lane]), 17'd34}),
      .sum   (edge_sum[lane]),
      .carry (edge_carry[lane])
    );

    ciip_csa_tree #(
      .ROWS  (3),
      .WIDTH (17)
    ) u_planar_tree (
      .rows  ({{1'b0, planar[lane], 6'b000000}, ~left_weighted[lane], ~top_weighted[lane]}),
      .sum   (filter_sum[lane]),
      .carry (filter_carry[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid_q <= 1'b0;
    end else begin
      p2_valid_q <= p1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid_q) begin
      p2_edge_sum_q   <= edge_sum;
      p2_edge_carry_q <= edge_carry;
      p2_sum_q        <= filter_sum;
      p2_carry_q      <= filter_carry;
      p2_wgt_q        <= p1_wgt_q;
    end
  end

  // ==========================================================================
  // Stage 3: filter add
  // ==========================================================================

  logic [LANES-1:0][16:0]        mixed_sum;
  logic [LANES-1:0][16:0]        mixed_carry;
  logic [LANES-1:0][16:0]        mixed;
  logic                          p3_valid_q;
  sample_t [LANES-1:0]           p3_data_q;
  logic [1:0]                    p3_wgt_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mixed
    ciip_csa_tree #(
      .ROWS  (4),
      .WIDTH (17)
    ) u_mixed_tree (
      .rows  ({p2_edge_sum_q[lane], p2_edge_carry_q[lane], p2_sum_q[lane], p2_carry_q[lane]}),
      .sum   (mixed_sum[lane]),
      .carry (mixed_carry[lane])
    );
  end

  // Kogge-Stone prefix adder, written out because the adder that synthesis
  // maps from + comes out as a carry chain that does not fit the stage
  function automatic logic [16:0] prefix_sum(input logic [16:0] a, input logic [16:0] b);
    logic [16:0] carry_generate;
    logic [16:0] carry_propagate;
    carry_generate  = a & b;
    carry_propagate = a ^ b;
    for (int span = 1; span < 17; span *= 2) begin
      for (int index = 16; index >= span; index--) begin
        carry_generate[index]  = carry_generate[index] | carry_propagate[index] & carry_generate[index - span];
        carry_propagate[index] = carry_propagate[index] & carry_propagate[index - span];
      end
    end
    return (a ^ b) ^ {carry_generate[15:0], 1'b0};
  endfunction

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      mixed[l] = prefix_sum(mixed_sum[l], mixed_carry[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid_q <= 1'b0;
    end else begin
      p3_valid_q <= p2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid_q) begin
      for (int l = 0; l < LANES; l++) begin
        p3_data_q[l] <= mixed[l][15:6];
      end
      p3_wgt_q <= p2_wgt_q;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The output is registered once more with nothing in front, so the flops
  // can be placed next to the blend unit and the long wire gets its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pl_valid <= 1'b0;
    end else begin
      pl_valid <= p3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p3_valid_q) begin
      pl_data <= p3_data_q;
      pl_wgt  <= p3_wgt_q;
    end
  end

  assign busy = ref_valid_q | active_q | p1_valid_q | p2_valid_q | p3_valid_q | pl_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && ref_valid_q && active_q) begin
      assert (last_beat) else $error("planar start before the previous block ends");
    end
    if (rst_n && p2_valid_q) begin
      for (int l = 0; l < LANES; l++) begin
        assert (mixed[l] < 17'(1024 << 6)) else $error("filtered planar sample out of range in lane %0d", l);
      end
    end
  end

endmodule
