// ============================================================================
// ciip_planar.sv  Reference substitution, smoothing and planar prediction
// ============================================================================

module ciip_planar
  import ciip_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            copy_valid,
  input  logic                            copy_wlog,
  input  logic                            copy_hlog,
  input  logic [1:0]                      copy_wgt,
  input  logic [6:0]                      copy_avail,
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
  logic    corner_ok;
  logic    left_ok;
  logic    below1_ok;
  logic    below2_ok;
  logic    above_ok;
  logic    right1_ok;
  logic    right2_ok;

  sample_t above_last;
  sample_t right1_first;
  sample_t left_first;
  sample_t below1_last;

  sample_t fill_above;
  sample_t fill_right1;
  sample_t fill_corner;
  sample_t fill_left;
  sample_t fill_below1;

  assign corner_ok    = copy_avail[AV_CORNER];
  assign left_ok      = copy_avail[AV_LEFT];
  assign below1_ok    = copy_avail[AV_BELOW1];
  assign below2_ok    = copy_avail[AV_BELOW2];
  assign above_ok     = copy_avail[AV_ABOVE];
  assign right1_ok    = copy_avail[AV_RIGHT1];
  assign right2_ok    = copy_avail[AV_RIGHT2];

  assign above_last   = copy_wlog ? copy_top[15]  : copy_top[7];
  assign right1_first = copy_wlog ? copy_top[16]  : copy_top[8];
  assign left_first   = copy_hlog ? copy_left[15] : copy_left[7];
  assign below1_last  = copy_hlog ? copy_left[16] : copy_left[8];

  always_comb begin
    if (corner_ok) begin
      fill_above = copy_corner;
    end else if (left_ok) begin
      fill_above = copy_left[0];
    end else if (below1_ok) begin
      fill_above = below1_last;
    end else if (below2_ok) begin
      fill_above = copy_left_far;
    end else if (right1_ok) begin
      fill_above = right1_first;
    end else if (right2_ok) begin
      fill_above = copy_top_far;
    end else begin
      fill_above = MID_GREY;
    end
  end

  assign fill_right1 = above_ok ? above_last : fill_above;

  always_comb begin
    if (left_ok) begin
      fill_corner = copy_left[0];
    end else if (below1_ok) begin
      fill_corner = below1_last;
    end else if (below2_ok) begin
      fill_corner = copy_left_far;
    end else if (above_ok) begin
      fill_corner = copy_top[0];
    end else if (right1_ok) begin
      fill_corner = right1_first;
    end else if (right2_ok) begin
      fill_corner = copy_top_far;
    end else begin
      fill_corner = MID_GREY;
    end
  end

  always_comb begin
    if (below1_ok) begin
      fill_left = below1_last;
    end else if (below2_ok) begin
      fill_left = copy_left_far;
    end else if (corner_ok) begin
      fill_left = copy_corner;
    end else if (above_ok) begin
      fill_left = copy_top[0];
    end else if (right1_ok) begin
      fill_left = right1_first;
    end else if (right2_ok) begin
      fill_left = copy_top_far;
    end else begin
      fill_left = MID_GREY;
    end
  end

  always_comb begin
    if (below2_ok) begin
      fill_below1 = copy_left_far;
    end else if (left_ok) begin
      fill_below1 = left_first;
    end else if (corner_ok) begin
      fill_below1 = copy_corner;
    end else if (above_ok) begin
      fill_below1 = copy_top[0];
    end else if (right1_ok) begin
      fill_below1 = right1_first;
    end else if (right2_ok) begin
      fill_below1 = copy_top_far;
    end else begin
      fill_below1 = MID_GREY;
    end
  end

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
      ref_corner_q <= corner_ok ? copy_corner : fill_corner;
      for (int k = 0; k < 18; k++) begin
        if (k < 8 || (copy_wlog && k < 16)) begin
          ref_top_q[k] <= above_ok ? copy_top[k] : fill_above;
        end else begin
          ref_top_q[k] <= right1_ok ? copy_top[k] : fill_right1;
        end
        if (k < 8 || (copy_hlog && k < 16)) begin
          ref_left_q[k] <= left_ok ? copy_left[k] : fill_left;
        end else begin
          ref_left_q[k] <= below1_ok ? copy_left[k] : fill_below1;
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
  logic                          p1_valid_q;
  logic [LANES-1:0][13:0]        p1_top_term_q;
  logic [LANES-1:0][13:0]        p1_left_term_q;
  logic [LANES-1:0][13:0]        p1_right_term_q;
  logic [13:0]                   p1_below_term_q;
  sample_t [LANES-1:0]           p1_top_q;
  sample_t                       p1_side_q;
  logic [1:0]                    p1_col_q;
  logic [3:0]                    p1_row_q;
  logic                          p1_large_q;
  logic [1:0]                    p1_wgt_q;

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

  always_ff @(posedge clk) begin
    if (active_q) begin
      for (int l = 0; l < LANES; l++) begin
        p1_top_term_q[l]   <= 14'(coef_row_q) * 14'(above_q[l]);
        p1_left_term_q[l]  <= 14'(coef_col_q[l]) * 14'(side_q[0]);
        p1_right_term_q[l] <= 14'(coef_right_q[l]) * 14'(top_right_q);
        p1_top_q[l]        <= above_q[l];
      end
      p1_below_term_q <= 14'(coef_below_q) * 14'(bottom_left_q);
      p1_side_q       <= side_q[0];
      p1_col_q        <= col_q;
      p1_row_q        <= row_q;
      p1_large_q      <= wlog_q | hlog_q;
      p1_wgt_q        <= wgt_q;
    end
  end

  // ==========================================================================
  // Stage 2: planar sum and edge terms
  // ==========================================================================

  // Position-dependent filtering weighs the first six columns and rows with
  // wL = 32 >> x and wT = 32 >> y, so the shifts are 5 - x and 5 - y.
  logic                          p2_valid_q;
  sample_t [LANES-1:0]           p2_planar_q;
  logic [LANES-1:0][15:0]        p2_edge_q;
  logic [LANES-1:0]              p2_left_on_q;
  logic [LANES-1:0][2:0]         p2_left_shift_q;
  logic                          p2_top_on_q;
  logic [2:0]                    p2_top_shift_q;
  logic [1:0]                    p2_wgt_q;

  logic [LANES-1:0][14:0]        planar_sum;
  logic [LANES-1:0][3:0]         column;
  logic [LANES-1:0]              left_on;
  logic                          top_on;
  logic [LANES-1:0][15:0]        edge_sum;

  assign top_on = p1_row_q < 4'd6;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      planar_sum[l] = 15'(p1_top_term_q[l]) + 15'(p1_below_term_q) + 15'(p1_left_term_q[l]) +
                      15'(p1_right_term_q[l]) + (p1_large_q ? 15'd16 : 15'd8);
      column[l]     = {p1_col_q, 2'(l)};
      left_on[l]    = column[l] < 4'd6;
      edge_sum[l]   = (left_on[l] ? 16'(p1_side_q) << (3'd5 - column[l][2:0]) : 16'd0) +
                      (top_on ? 16'(p1_top_q[l]) << (3'd5 - p1_row_q[2:0]) : 16'd0);
    end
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
      for (int l = 0; l < LANES; l++) begin
        p2_planar_q[l]     <= p1_large_q ? planar_sum[l][14:5] : planar_sum[l][13:4];
        p2_edge_q[l]       <= edge_sum[l];
        p2_left_on_q[l]    <= left_on[l];
        p2_left_shift_q[l] <= 3'd5 - column[l][2:0];
      end
      p2_top_on_q    <= top_on;
      p2_top_shift_q <= 3'd5 - p1_row_q[2:0];
      p2_wgt_q       <= p1_wgt_q;
    end
  end

  // ==========================================================================
  // Stage 3: position-dependent filtering
  // ==========================================================================

  // (64 - wL - wT) * P + wL * left + wT * top + 32, taken as
  // 64 * P - wL * P - wT * P plus the edge terms of stage 2
  logic [LANES-1:0][16:0] mixed;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      mixed[l] = {1'b0, p2_planar_q[l], 6'b000000} + 17'(p2_edge_q[l]) + 17'd32 -
                 (p2_left_on_q[l] ? 17'(p2_planar_q[l]) << p2_left_shift_q[l] : 17'd0) -
                 (p2_top_on_q ? 17'(p2_planar_q[l]) << p2_top_shift_q : 17'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pl_valid <= 1'b0;
    end else begin
      pl_valid <= p2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid_q) begin
      for (int l = 0; l < LANES; l++) begin
        pl_data[l] <= mixed[l][15:6];
      end
      pl_wgt <= p2_wgt_q;
    end
  end

  assign busy = ref_valid_q | active_q | p1_valid_q | p2_valid_q | pl_valid;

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
