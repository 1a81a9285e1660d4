// ============================================================================
// ciip_fdct4.sv  Forward 8/16-point DCT-II, four outputs a cycle
// ============================================================================

module ciip_fdct4 #(
  parameter int IN_W  = 12,
  parameter int SUM_W = 21,
  parameter int SHIFT = 5,
  parameter int TAG_W = 1,
  parameter bit IN_REG = 1'b0,
  parameter bit OUT_REG = 1'b1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      in_valid,
  input  logic                      in_wide,
  input  logic [1:0]                in_phase,
  input  logic [15:0][IN_W+1:0]     in_vector,
  input  logic [TAG_W-1:0]          in_tag,

  output logic                      mid_valid,
  output logic [TAG_W-1:0]          mid_tag,
  output logic [3:0][15:0]          mid_data,

  output logic                      out_valid,
  output logic [3:0][15:0]          out_data,
  output logic [TAG_W-1:0]          out_tag,
  output logic                      busy
);

  // in_vector holds the butterflies of one line, sign-extended to IN_W+2
  // bits: [0..7] odd differences o, [8..11] the 8-point odd differences c,
  // [12..13] ee0 and ee1, [14..15] eo0 and eo1. Phase q gives the outputs
  // X[4q..4q+3], q = 0..3 for 16 points and 0..1 for 8 points.

  localparam int VEC_W = IN_W + 2;

  localparam int INDEX_O   = 0;
  localparam int INDEX_C   = 8;
  localparam int INDEX_EE0 = 12;
  localparam int INDEX_EE1 = 13;
  localparam int INDEX_EO0 = 14;
  localparam int INDEX_EO1 = 15;

  // --------------------------------------------------------------------------
  // Constants of the H.266 matrix
  // --------------------------------------------------------------------------

  localparam logic [7:0][6:0] K_ODD  = {7'd9, 7'd25, 7'd43, 7'd57, 7'd70, 7'd80, 7'd87, 7'd90};
  localparam logic [7:0][6:0] K_DUAL = {7'd0, 7'd0, 7'd0, 7'd0, 7'd18, 7'd50, 7'd75, 7'd89};
  localparam logic [3:0][6:0] K_EVEN = {7'd18, 7'd50, 7'd75, 7'd89};
  localparam logic [1:0][6:0] K_EO   = {7'd36, 7'd83};
  localparam logic [1:0][6:0] K_EE   = {7'd64, 7'd64};

  // Odd basis k = 2i+1 of 16 points: the o input and sign at each slot
  localparam int ODD_INDEX [8][8] = '{
    '{0, 1, 2, 3, 4, 5, 6, 7},
    '{5, 0, 4, 6, 1, 3, 7, 2},
    '{6, 3, 0, 2, 5, 7, 4, 1},
    '{4, 2, 6, 0, 7, 1, 5, 3},
    '{3, 5, 1, 7, 0, 6, 2, 4},
    '{1, 4, 7, 5, 2, 0, 3, 6},
    '{2, 7, 3, 1, 6, 4, 0, 5},
    '{7, 6, 5, 4, 3, 2, 1, 0}
  };

  localparam bit ODD_NEG [8][8] = '{
    '{0, 0, 0, 0, 0, 0, 0, 0},
    '{1, 0, 1, 1, 0, 1, 1, 0},
    '{0, 1, 0, 1, 0, 0, 1, 0},
    '{0, 1, 1, 0, 1, 1, 0, 0},
    '{0, 1, 1, 0, 0, 0, 1, 1},
    '{1, 1, 1, 0, 0, 0, 0, 0},
    '{0, 0, 1, 1, 1, 0, 0, 0},
    '{1, 0, 1, 0, 1, 0, 1, 0}
  };

  // Odd basis k = 2i+1 of 8 points: the c input and sign at each slot
  localparam int EVEN_INDEX [4][4] = '{
    '{0, 1, 2, 3},
    '{2, 0, 3, 1},
    '{1, 3, 0, 2},
    '{3, 2, 1, 0}
  };

  localparam bit EVEN_NEG [4][4] = '{
    '{0, 0, 0, 0},
    '{1, 0, 1, 1},
    '{1, 0, 0, 0},
    '{1, 0, 1, 0}
  };

  // --------------------------------------------------------------------------
  // Slot selection tables, index {wide, phase}
  // --------------------------------------------------------------------------

  // Rows of ODD_INDEX and EVEN_INDEX used by each tree
  function automatic int odd_row(input int phase, input bit second);
    return second ? 2 * phase + 1 : 2 * phase;
  endfunction

  function automatic int even_row(input bit wide, input int phase);
    return wide ? phase : 2 * (phase % 2);
  endfunction

  function automatic int dual_row(input int phase);
    return 2 * (phase % 2) + 1;
  endfunction

  function automatic bit eo_swap(input bit wide, input int phase);
    return 1'(wide ? phase / 2 : phase % 2);
  endfunction

  function automatic logic [SUM_W-1:0] rounding(input bit wide);
    return SUM_W'(1) << (wide ? SHIFT - 1 : SHIFT - 2);
  endfunction

  function automatic logic [SUM_W-1:0] offset_oa(input bit wide, input int phase);
    logic [SUM_W-1:0] total;
    total = rounding(wide);
    for (int slot = 0; slot < 8; slot++) begin
      if (ODD_NEG[odd_row(phase, 1'b0)][slot]) begin
        total += SUM_W'(K_ODD[slot]);
      end
    end
    return total;
  endfunction

  function automatic logic [SUM_W-1:0] offset_ob(input bit wide, input int phase);
    logic [SUM_W-1:0] total;
    total = rounding(wide);
    for (int slot = 0; slot < 8; slot++) begin
      if (wide && ODD_NEG[odd_row(phase, 1'b1)][slot]) begin
        total += SUM_W'(K_ODD[slot]);
      end
      if (!wide && slot < 4 && EVEN_NEG[dual_row(phase)][slot]) begin
        total += SUM_W'(K_DUAL[slot]);
      end
    end
    return total;
  endfunction

  function automatic logic [SUM_W-1:0] offset_even(input bit wide, input int phase);
    logic [SUM_W-1:0] total;
    total = rounding(wide);
    for (int slot = 0; slot < 4; slot++) begin
      if (EVEN_NEG[even_row(wide, phase)][slot]) begin
        total += SUM_W'(K_EVEN[slot]);
      end
    end
    return total;
  endfunction

  function automatic logic [SUM_W-1:0] offset_eo(input bit wide, input int phase);
    return rounding(wide) + (eo_swap(wide, phase) ? SUM_W'(K_EO[0]) : '0);
  endfunction

  function automatic logic [SUM_W-1:0] offset_ee(input bit wide, input int phase);
    return rounding(wide) + (eo_swap(wide, phase) ? SUM_W'(K_EE[1]) : '0);
  endfunction

  // --------------------------------------------------------------------------
  // Slot inputs
  // --------------------------------------------------------------------------

  localparam int O_W = IN_W;
  localparam int C_W = IN_W + 1;

  logic [7:0][O_W-1:0]   pick_oa;
  logic [7:0][C_W-1:0]   pick_ob;
  logic [3:0][C_W-1:0]   pick_even;
  logic [1:0][VEC_W-1:0] pick_eo;
  logic [1:0][VEC_W-1:0] pick_ee;
  logic                  pick_swap;

  assign pick_swap = in_wide ? in_phase[1] : in_phase[0];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      pick_oa[slot] = O_W'(in_vector[INDEX_O + ODD_INDEX[2 * in_phase][slot]]);
      if (in_wide) begin
        pick_ob[slot] = C_W'(in_vector[INDEX_O + ODD_INDEX[2 * in_phase + 1][slot]]);
      end else if (slot < 4) begin
        pick_ob[slot] = C_W'(in_vector[INDEX_C + EVEN_INDEX[2 * in_phase[0] + 1][slot]]);
      end else begin
        pick_ob[slot] = '0;
      end
    end

    for (int slot = 0; slot < 4; slot++) begin
      pick_even[slot] = C_W'(in_vector[INDEX_C + EVEN_INDEX[in_wide ? in_phase : 2 * in_phase[0]][slot]]);
    end

    pick_eo[0] = pick_swap ? in_vector[INDEX_EO1] : in_vector[INDEX_EO0];
    pick_eo[1] = pick_swap ? in_vector[INDEX_EO0] : in_vector[INDEX_EO1];
    pick_ee[0] = in_vector[INDEX_EE0];
    pick_ee[1] = in_vector[INDEX_EE1];
  end

  // Signs and offsets of the selected slots
  logic [2:0]       mode;
  logic [7:0]       pick_oa_negate;
  logic [SUM_W-1:0] pick_oa_offset;
  logic [7:0]       pick_ob_negate;
  logic [SUM_W-1:0] pick_ob_offset;
  logic [3:0]       pick_even_negate;
  logic [SUM_W-1:0] pick_even_offset;
  logic [1:0]       pick_eo_negate;
  logic [SUM_W-1:0] pick_eo_offset;
  logic [1:0]       pick_ee_negate;
  logic [SUM_W-1:0] pick_ee_offset;

  assign mode = {in_wide, in_phase};

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      pick_oa_negate[slot] = ODD_NEG[2 * in_phase][slot];
      if (in_wide) begin
        pick_ob_negate[slot] = ODD_NEG[2 * in_phase + 1][slot];
      end else if (slot < 4) begin
        pick_ob_negate[slot] = EVEN_NEG[2 * in_phase[0] + 1][slot];
      end else begin
        pick_ob_negate[slot] = 1'b0;
      end
    end

    for (int slot = 0; slot < 4; slot++) begin
      pick_even_negate[slot] = EVEN_NEG[in_wide ? in_phase : 2 * in_phase[0]][slot];
    end

    pick_eo_negate[0] = pick_swap;
    pick_eo_negate[1] = 1'b0;
    pick_ee_negate[0] = 1'b0;
    pick_ee_negate[1] = pick_swap;

    pick_oa_offset   = '0;
    pick_ob_offset   = '0;
    pick_even_offset = '0;
    pick_eo_offset   = '0;
    pick_ee_offset   = '0;
    for (int index = 0; index < 8; index++) begin
      if (mode == index[2:0]) begin
        pick_oa_offset   = offset_oa(1'(index / 4), index % 4);
        pick_ob_offset   = offset_ob(1'(index / 4), index % 4);
        pick_even_offset = offset_even(1'(index / 4), index % 4);
        pick_eo_offset   = offset_eo(1'(index / 4), index % 4);
        pick_ee_offset   = offset_ee(1'(index / 4), index % 4);
      end
    end
  end

  // Optional register between the slot multiplexers and the trees
  logic [7:0][O_W-1:0]   oa_value;
  logic [7:0][C_W-1:0]   ob_value;
  logic [3:0][C_W-1:0]   even_value;
  logic [1:0][VEC_W-1:0] eo_value;
  logic [1:0][VEC_W-1:0] ee_value;
  logic [7:0]            oa_negate;
  logic [SUM_W-1:0]      oa_offset;
  logic [7:0]            ob_negate;
  logic [SUM_W-1:0]      ob_offset;
  logic [3:0]            even_negate;
  logic [SUM_W-1:0]      even_offset;
  logic [1:0]            eo_negate;
  logic [SUM_W-1:0]      eo_offset;
  logic [1:0]            ee_negate;
  logic [SUM_W-1:0]      ee_offset;
  logic                  tree_valid;
  logic                  tree_wide;
  logic [TAG_W-1:0]      tree_tag;

  // Per-lane copies of the stage 1 selects, kept apart in synthesis to split
  // their fan-out over the lane registers
  (* keep *) logic [3:0] lane_wide;
  (* keep *) logic [3:0] lane_swap;

  if (IN_REG) begin : g_in_reg
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tree_valid <= 1'b0;
      end else begin
        tree_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        tree_wide   <= in_wide;
        lane_wide   <= {4{in_wide}};
        lane_swap   <= {4{in_wide && in_phase[0]}};
        tree_tag    <= in_tag;
        oa_negate   <= pick_oa_negate;
        oa_offset   <= pick_oa_offset;
        ob_negate   <= pick_ob_negate;
        ob_offset   <= pick_ob_offset;
        even_negate <= pick_even_negate;
        even_offset <= pick_even_offset;
        eo_negate   <= pick_eo_negate;
        eo_offset   <= pick_eo_offset;
        ee_negate   <= pick_ee_negate;
        ee_offset   <= pick_ee_offset;
        oa_value    <= pick_oa;
        ob_value    <= pick_ob;
        even_value  <= pick_even;
        eo_value    <= pick_eo;
        ee_value    <= pick_ee;
      end
    end
  end else begin : g_in_wire
    assign tree_valid  = in_valid;
    assign tree_wide   = in_wide;
    assign lane_wide   = {4{in_wide}};
    assign lane_swap   = {4{in_wide && in_phase[0]}};
    assign tree_tag    = in_tag;
    assign oa_negate   = pick_oa_negate;
    assign oa_offset   = pick_oa_offset;
    assign ob_negate   = pick_ob_negate;
    assign ob_offset   = pick_ob_offset;
    assign even_negate = pick_even_negate;
    assign even_offset = pick_even_offset;
    assign eo_negate   = pick_eo_negate;
    assign eo_offset   = pick_eo_offset;
    assign ee_negate   = pick_ee_negate;
    assign ee_offset   = pick_ee_offset;
    assign oa_value    = pick_oa;
    assign ob_value    = pick_ob;
    assign even_value  = pick_even;
    assign eo_value    = pick_eo;
    assign ee_value    = pick_ee;
  end

  // --------------------------------------------------------------------------
  // Product trees
  // --------------------------------------------------------------------------

  logic [SUM_W-1:0] oa_sum;
  logic [SUM_W-1:0] oa_carry;
  logic [SUM_W-1:0] ob_sum;
  logic [SUM_W-1:0] ob_carry;
  logic [SUM_W-1:0] even_sum;
  logic [SUM_W-1:0] even_carry;
  logic [SUM_W-1:0] eo_sum;
  logic [SUM_W-1:0] eo_carry;
  logic [SUM_W-1:0] ee_sum;
  logic [SUM_W-1:0] ee_carry;

  ciip_dct_tree #(
    .SLOTS   (8),
    .IN_W    (O_W),
    .SUM_W   (SUM_W),
    .K_WIDE  (K_ODD),
    .K_SHORT (K_ODD)
  ) u_odd_a (
    .wide   (1'b1),
    .value  (oa_value),
    .negate (oa_negate),
    .offset (oa_offset),
    .sum    (oa_sum),
    .carry  (oa_carry)
  );

  ciip_dct_tree #(
    .SLOTS   (8),
    .IN_W    (C_W),
    .SUM_W   (SUM_W),
    .K_WIDE  (K_ODD),
    .K_SHORT (K_DUAL)
  ) u_odd_b (
    .wide   (lane_wide[3]),
    .value  (ob_value),
    .negate (ob_negate),
    .offset (ob_offset),
    .sum    (ob_sum),
    .carry  (ob_carry)
  );

  ciip_dct_tree #(
    .SLOTS   (4),
    .IN_W    (C_W),
    .SUM_W   (SUM_W),
    .K_WIDE  (K_EVEN),
    .K_SHORT (K_EVEN)
  ) u_even (
    .wide   (1'b1),
    .value  (even_value),
    .negate (even_negate),
    .offset (even_offset),
    .sum    (even_sum),
    .carry  (even_carry)
  );

  ciip_dct_tree #(
    .SLOTS   (2),
    .IN_W    (VEC_W),
    .SUM_W   (SUM_W),
    .K_WIDE  (K_EO),
    .K_SHORT (K_EO)
  ) u_eo (
    .wide   (1'b1),
    .value  (eo_value),
    .negate (eo_negate),
    .offset (eo_offset),
    .sum    (eo_sum),
    .carry  (eo_carry)
  );

  ciip_dct_tree #(
    .SLOTS   (2),
    .IN_W    (VEC_W),
    .SUM_W   (SUM_W),
    .K_WIDE  (K_EE),
    .K_SHORT (K_EE)
  ) u_ee (
    .wide   (1'b1),
    .value  (ee_value),
    .negate (ee_negate),
    .offset (ee_offset),
    .sum    (ee_sum),
    .carry  (ee_carry)
  );

  // --------------------------------------------------------------------------
  // Stage 1, carry-save results by lane
  // --------------------------------------------------------------------------

  logic [3:0][SUM_W-1:0] lane_sum;
  logic [3:0][SUM_W-1:0] lane_carry;
  logic                  stage_valid;
  logic                  stage_wide;
  logic [TAG_W-1:0]      stage_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= tree_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid) begin
      stage_wide <= tree_wide;
      stage_tag  <= tree_tag;
      if (lane_swap[0]) begin
        lane_sum[0]   <= eo_sum;
        lane_carry[0] <= eo_carry;
      end else begin
        lane_sum[0]   <= ee_sum;
        lane_carry[0] <= ee_carry;
      end
      if (lane_wide[1]) begin
        lane_sum[1]   <= oa_sum;
        lane_carry[1] <= oa_carry;
      end else begin
        lane_sum[1]   <= even_sum;
        lane_carry[1] <= even_carry;
      end
      if (lane_wide[2]) begin
        lane_sum[2]   <= even_sum;
        lane_carry[2] <= even_carry;
      end else begin
        lane_sum[2]   <= eo_sum;
        lane_carry[2] <= eo_carry;
      end
      lane_sum[3]   <= ob_sum;
      lane_carry[3] <= ob_carry;
    end
  end


  // --------------------------------------------------------------------------
  // Stage 2, carry-propagate and scale
  // --------------------------------------------------------------------------

  logic [3:0][SUM_W-1:0] total;
  logic [3:0][15:0]      result;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      total[lane] = lane_sum[lane] + lane_carry[lane];
      if (stage_wide) begin
        result[lane] = total[lane][SHIFT +: 16];
      end else begin
        result[lane] = total[lane][SHIFT - 1 +: 16];
      end
    end
  end

  // The second-stage result, a cycle ahead of the registered output
  assign mid_valid = stage_valid;
  assign mid_tag   = stage_tag;
  assign mid_data  = result;

  // Without the output register the results leave in the second stage
  if (OUT_REG) begin : g_out_reg
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= stage_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid) begin
        out_tag  <= stage_tag;
        out_data <= result;
      end
    end
  end else begin : g_out_wire
    assign out_valid = stage_valid;
    assign out_tag   = stage_tag;
    assign out_data  = result;
  end

  assign busy = tree_valid || stage_valid || out_valid;

  // Scaled results must fit the 16-bit coefficient
  always_ff @(posedge clk) begin
    if (rst_n && stage_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (stage_wide) begin
          assert ($signed(total[lane]) >>> SHIFT == $signed(SUM_W'($signed(total[lane][SHIFT +: 16]))));
        end else begin
          assert ($signed(total[lane]) >>> (SHIFT - 1) == $signed(SUM_W'($signed(total[lane][SHIFT - 1 +: 16]))));
        end
      end
    end
  end

endmodule
