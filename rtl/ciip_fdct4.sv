// ============================================================================
// ciip_fdct4.sv  Forward 8/16-point DCT-II, four outputs a cycle
// ============================================================================

module ciip_fdct4 #(
  parameter int IN_W    = 12,
  parameter int SUM_W   = 21,
  parameter int SHIFT   = 5,
  parameter int TAG_W   = 1,
  parameter bit OUT_REG = 1'b1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      in_valid,
  input  logic                      in_wide,
  input  logic [1:0]                in_phase,
  input  logic [15:0][IN_W+1:0]     in_vector,
  input  logic [TAG_W-1:0]          in_tag,

  // Phase 0 of a new line, taken in place of in_vector
  input  logic                      in_fresh_wide,
  input  logic                      in_fresh_short,
  input  logic [15:0][IN_W+1:0]     fresh_wide_vector,
  input  logic [15:0][IN_W+1:0]     fresh_short_vector,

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

  // The odd tree b holds the 16-point odd constants in slots 0..7 and the
  // 8-point ones in slots 8..11, and the unused half is fed zeros. This keeps
  // the size select out of the tree.
  localparam logic [11:0][6:0] K_OB = {K_DUAL[3:0], K_ODD};

  typedef struct packed {
    logic [7:0][O_W-1:0]   oa;
    logic [11:0][C_W-1:0]  ob;
    logic [3:0][C_W-1:0]   even;
    logic [1:0][VEC_W-1:0] eo;
    logic [1:0][VEC_W-1:0] ee;
  } slots_t;

  // Slot values of one phase, already complemented where the sign is
  // negative, so the trees see no negate select
  function automatic slots_t pick_slots(input logic [15:0][VEC_W-1:0] vector, input logic wide,
                                        input logic [1:0] phase);
    slots_t result;
    logic   swap;
    int     row;
    result = '0;
    swap = wide ? phase[1] : phase[0];

    row = 2 * phase;
    for (int slot = 0; slot < 8; slot++) begin
      result.oa[slot] = O_W'(vector[INDEX_O + ODD_INDEX[row][slot]]) ^ {O_W{ODD_NEG[row][slot]}};
    end

    if (wide) begin
      row = 2 * phase + 1;
      for (int slot = 0; slot < 8; slot++) begin
        result.ob[slot] = C_W'(vector[INDEX_O + ODD_INDEX[row][slot]]) ^ {C_W{ODD_NEG[row][slot]}};
      end
    end else begin
      row = 2 * phase[0] + 1;
      for (int slot = 0; slot < 4; slot++) begin
        result.ob[8 + slot] = C_W'(vector[INDEX_C + EVEN_INDEX[row][slot]]) ^ {C_W{EVEN_NEG[row][slot]}};
      end
    end

    row = wide ? int'(phase) : 2 * int'(phase[0]);
    for (int slot = 0; slot < 4; slot++) begin
      result.even[slot] = C_W'(vector[INDEX_C + EVEN_INDEX[row][slot]]) ^ {C_W{EVEN_NEG[row][slot]}};
    end

    result.eo[0] = swap ? ~vector[INDEX_EO1] : vector[INDEX_EO0];
    result.eo[1] = swap ? vector[INDEX_EO0] : vector[INDEX_EO1];
    result.ee[0] = vector[INDEX_EE0];
    result.ee[1] = swap ? ~vector[INDEX_EE1] : vector[INDEX_EE1];
    return result;
  endfunction

  slots_t pick;

  always_comb begin
    if (in_fresh_wide) begin
      pick = pick_slots(fresh_wide_vector, 1'b1, 2'd0);
    end else if (in_fresh_short) begin
      pick = pick_slots(fresh_short_vector, 1'b0, 2'd0);
    end else begin
      pick = pick_slots(in_vector, in_wide, in_phase);
    end
  end

  // Offsets of the selected slots: rounding plus K for each complemented one
  logic [2:0]       mode;
  logic [SUM_W-1:0] pick_oa_offset;
  logic [SUM_W-1:0] pick_ob_offset;
  logic [SUM_W-1:0] pick_even_offset;
  logic [SUM_W-1:0] pick_eo_offset;
  logic [SUM_W-1:0] pick_ee_offset;

  assign mode = {in_wide, in_phase};

  always_comb begin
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

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------

  slots_t           value;
  logic [SUM_W-1:0] oa_offset;
  logic [SUM_W-1:0] ob_offset;
  logic [SUM_W-1:0] even_offset;
  logic [SUM_W-1:0] eo_offset;
  logic [SUM_W-1:0] ee_offset;
  logic             tree_valid;
  logic             tree_wide;
  logic [TAG_W-1:0] tree_tag;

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
      tree_tag    <= in_tag;
      oa_offset   <= pick_oa_offset;
      ob_offset   <= pick_ob_offset;
      even_offset <= pick_even_offset;
      eo_offset   <= pick_eo_offset;
      ee_offset   <= pick_ee_offset;
      value       <= pick;
    end
  end

  // Lane selects, one register per lane and half. Each copy sits in its own
  // kept process, because synthesis merges equal registers otherwise.
  logic [2:0][1:0] lane_select;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane_select
    for (genvar half = 0; half < 2; half++) begin : g_half
      (* keep *)
      always_ff @(posedge clk) begin
        if (in_valid) begin
          lane_select[lane][half] <= lane == 0 ? in_wide && in_phase[0] : in_wide;
        end
      end
    end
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
    .value  (value.oa),
    .negate ('0),
    .offset (oa_offset),
    .sum    (oa_sum),
    .carry  (oa_carry)
  );

  ciip_dct_tree #(
    .SLOTS   (12),
    .IN_W    (C_W),
    .SUM_W   (SUM_W),
    .K_WIDE  (K_OB),
    .K_SHORT (K_OB)
  ) u_odd_b (
    .wide   (1'b1),
    .value  (value.ob),
    .negate ('0),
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
    .value  (value.even),
    .negate ('0),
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
    .value  (value.eo),
    .negate ('0),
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
    .value  (value.ee),
    .negate ('0),
    .offset (ee_offset),
    .sum    (ee_sum),
    .carry  (ee_carry)
  );

  // --------------------------------------------------------------------------
  // Stage 1, carry-save results by lane
  // --------------------------------------------------------------------------

  logic [3:0][1:0][SUM_W-1:0] lane_pair;
  logic [3:0][SUM_W-1:0]      lane_sum;
  logic [3:0][SUM_W-1:0]      lane_carry;
  logic                       stage_valid;
  logic                       stage_wide;
  logic [TAG_W-1:0]           stage_tag;

  always_comb begin
    lane_pair[0][0] = lane_select[0][0] ? eo_sum : ee_sum;
    lane_pair[0][1] = lane_select[0][1] ? eo_carry : ee_carry;
    lane_pair[1][0] = lane_select[1][0] ? oa_sum : even_sum;
    lane_pair[1][1] = lane_select[1][1] ? oa_carry : even_carry;
    lane_pair[2][0] = lane_select[2][0] ? even_sum : eo_sum;
    lane_pair[2][1] = lane_select[2][1] ? even_carry : eo_carry;
    lane_pair[3][0] = ob_sum;
    lane_pair[3][1] = ob_carry;
  end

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
      for (int lane = 0; lane < 4; lane++) begin
        lane_sum[lane]   <= lane_pair[lane][0];
        lane_carry[lane] <= lane_pair[lane][1];
      end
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

  // A new line starts at phase 0 with its own size
  always_ff @(posedge clk) begin
    if (rst_n && in_valid && (in_fresh_wide || in_fresh_short)) begin
      assert (in_phase == 2'd0 && in_wide == in_fresh_wide && !(in_fresh_wide && in_fresh_short))
        else $error("ciip_fdct4: new line not at phase 0 of its size");
    end
  end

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
