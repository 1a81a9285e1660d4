// ============================================================================
// ciip_idct4.sv  Inverse 8/16-point DCT-II, four outputs a cycle
// ============================================================================

module ciip_idct4 #(
  parameter int SUM_W = 26,
  parameter int SHIFT = 7,
  parameter bit CLIP  = 1'b1,
  parameter int TAG_W = 1,
  parameter bit IN_REG = 1'b0,
  parameter bit OUT_REG = 1'b1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      in_valid,
  input  logic                      in_wide,
  input  logic [1:0]                in_phase,
  input  logic [15:0][15:0]         in_vector,
  input  logic [TAG_W-1:0]          in_tag,

  output logic                      out_valid,
  output logic [3:0][15:0]          out_data,
  output logic [TAG_W-1:0]          out_tag,
  output logic                      busy
);

  // Phase p gives the outputs at x = 2p, 2p+1, N-2-2p and N-1-2p (lanes 0
  // to 3), so the first half of the phases covers the first N/4 outputs.
  // Each pair x, N-1-x shares its even part E[x] and odd part O[x].

  // --------------------------------------------------------------------------
  // Constants of the H.266 matrix
  // --------------------------------------------------------------------------

  localparam logic [7:0][6:0] K_ODD  = {7'd9, 7'd25, 7'd43, 7'd57, 7'd70, 7'd80, 7'd87, 7'd90};
  localparam logic [7:0][6:0] K_DUAL = {7'd0, 7'd0, 7'd0, 7'd0, 7'd18, 7'd50, 7'd75, 7'd89};
  localparam logic [7:0][6:0] K_EVEN = {7'd18, 7'd50, 7'd75, 7'd89, 7'd36, 7'd83, 7'd64, 7'd64};
  localparam logic [7:0][6:0] K_HALF = {7'd0, 7'd0, 7'd0, 7'd0, 7'd36, 7'd83, 7'd64, 7'd64};

  // Slots 4 to 7 are zero in the 8-point mode, so the trees keep their
  // 16-point constants in both modes and their rows need no width select.
  localparam logic [7:0][6:0] K_DUAL_TREE = {K_ODD[7:4], K_DUAL[3:0]};
  localparam logic [7:0][6:0] K_HALF_TREE = {K_EVEN[7:4], K_HALF[3:0]};

  // O[x] for 16 points: the odd coefficient and sign at each slot
  localparam int ODD_INDEX [8][8] = '{
    '{ 1,  3,  5,  7,  9, 11, 13, 15},
    '{11,  1,  9, 13,  3,  7, 15,  5},
    '{13,  7,  1,  5, 11, 15,  9,  3},
    '{ 9,  5, 13,  1, 15,  3, 11,  7},
    '{ 7, 11,  3, 15,  1, 13,  5,  9},
    '{ 3,  9, 15, 11,  5,  1,  7, 13},
    '{ 5, 15,  7,  3, 13,  9,  1, 11},
    '{15, 13, 11,  9,  7,  5,  3,  1}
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

  // E[x] for 16 points: slots 64, 64, 83, 36, 89, 75, 50, 18
  localparam int EVEN_INDEX [8][8] = '{
    '{0, 8,  4, 12,  2,  6, 10, 14},
    '{0, 8, 12,  4, 10,  2, 14,  6},
    '{0, 8, 12,  4,  6, 14,  2, 10},
    '{0, 8,  4, 12, 14, 10,  6,  2},
    '{0, 8,  4, 12, 14, 10,  6,  2},
    '{0, 8, 12,  4,  6, 14,  2, 10},
    '{0, 8, 12,  4, 10,  2, 14,  6},
    '{0, 8,  4, 12,  2,  6, 10, 14}
  };

  localparam bit EVEN_NEG [8][8] = '{
    '{0, 0, 0, 0, 0, 0, 0, 0},
    '{0, 1, 1, 0, 1, 0, 1, 1},
    '{0, 1, 0, 1, 1, 0, 0, 0},
    '{0, 0, 1, 1, 1, 0, 1, 0},
    '{0, 0, 1, 1, 0, 1, 0, 1},
    '{0, 1, 0, 1, 0, 1, 1, 1},
    '{0, 1, 1, 0, 0, 1, 0, 0},
    '{0, 0, 0, 0, 1, 1, 1, 1}
  };

  // O[x] for 8 points: slots 89, 75, 50, 18
  localparam int SHORT_ODD_INDEX [4][4] = '{
    '{1, 3, 5, 7},
    '{5, 1, 7, 3},
    '{3, 7, 1, 5},
    '{7, 5, 3, 1}
  };

  localparam bit SHORT_ODD_NEG [4][4] = '{
    '{0, 0, 0, 0},
    '{1, 0, 1, 1},
    '{1, 0, 0, 0},
    '{1, 0, 1, 0}
  };

  // E[x] for 8 points: slots 64, 64, 83, 36
  localparam int SHORT_EVEN_INDEX [4][4] = '{
    '{0, 4, 2, 6},
    '{0, 4, 6, 2},
    '{0, 4, 6, 2},
    '{0, 4, 2, 6}
  };

  localparam bit SHORT_EVEN_NEG [4][4] = '{
    '{0, 0, 0, 0},
    '{0, 1, 1, 0},
    '{0, 1, 0, 1},
    '{0, 0, 1, 1}
  };

  // --------------------------------------------------------------------------
  // Offsets by {wide, phase}: rounding and the K of each negated slot
  // --------------------------------------------------------------------------

  localparam logic [SUM_W-1:0] ROUNDING = SUM_W'(1) << (SHIFT - 1);

  function automatic logic [SUM_W-1:0] offset_odd(input bit wide, input int phase, input int second);
    logic [SUM_W-1:0] total;
    int x;
    total = '0;
    x = 2 * (wide ? phase : phase % 2) + second;
    for (int slot = 0; slot < 8; slot++) begin
      if (wide && ODD_NEG[x][slot]) begin
        total += SUM_W'(K_ODD[slot]);
      end
      if (!wide && slot < 4 && SHORT_ODD_NEG[x][slot]) begin
        total += SUM_W'(K_DUAL[slot]);
      end
    end
    return total;
  endfunction

  function automatic logic [SUM_W-1:0] offset_even(input bit wide, input int phase, input int second);
    logic [SUM_W-1:0] total;
    int x;
    total = ROUNDING;
    x = 2 * (wide ? phase : phase % 2) + second;
    for (int slot = 0; slot < 8; slot++) begin
      if (wide && EVEN_NEG[x][slot]) begin
        total += SUM_W'(K_EVEN[slot]);
      end
      if (!wide && slot < 4 && SHORT_EVEN_NEG[x][slot]) begin
        total += SUM_W'(K_HALF[slot]);
      end
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Slot inputs
  // --------------------------------------------------------------------------

  logic [1:0][7:0][15:0] pick_odd;
  logic [1:0][7:0][15:0] pick_even;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (in_wide) begin
          pick_odd[half][slot]  = in_vector[ODD_INDEX[2 * in_phase + half][slot]];
          pick_even[half][slot] = in_vector[EVEN_INDEX[2 * in_phase + half][slot]];
        end else if (slot < 4) begin
          pick_odd[half][slot]  = in_vector[SHORT_ODD_INDEX[2 * in_phase[0] + half][slot]];
          pick_even[half][slot] = in_vector[SHORT_EVEN_INDEX[2 * in_phase[0] + half][slot]];
        end else begin
          pick_odd[half][slot]  = '0;
          pick_even[half][slot] = '0;
        end
      end
    end
  end

  // Signs and offsets of the selected slots
  logic [2:0]            mode;
  logic [1:0][7:0]       pick_odd_negate;
  logic [1:0][SUM_W-1:0] pick_odd_offset;
  logic [1:0][7:0]       pick_even_negate;
  logic [1:0][SUM_W-1:0] pick_even_offset;

  assign mode = {in_wide, in_phase};

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (in_wide) begin
          pick_odd_negate[half][slot]  = ODD_NEG[2 * in_phase + half][slot];
          pick_even_negate[half][slot] = EVEN_NEG[2 * in_phase + half][slot];
        end else if (slot < 4) begin
          pick_odd_negate[half][slot]  = SHORT_ODD_NEG[2 * in_phase[0] + half][slot];
          pick_even_negate[half][slot] = SHORT_EVEN_NEG[2 * in_phase[0] + half][slot];
        end else begin
          pick_odd_negate[half][slot]  = 1'b0;
          pick_even_negate[half][slot] = 1'b0;
        end
      end
    end

    pick_odd_offset  = '0;
    pick_even_offset = '0;
    for (int index = 0; index < 8; index++) begin
      if (mode == index[2:0]) begin
        for (int half = 0; half < 2; half++) begin
          pick_odd_offset[half]  = offset_odd(1'(index / 4), index % 4, half);
          pick_even_offset[half] = offset_even(1'(index / 4), index % 4, half);
        end
      end
    end
  end

  // Negated slots are complemented ahead of the tree register, so the trees
  // see no sign controls and their negate inputs are tied low.
  logic [1:0][7:0][15:0] pick_odd_signed;
  logic [1:0][7:0][15:0] pick_even_signed;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int slot = 0; slot < 8; slot++) begin
        pick_odd_signed[half][slot]  = pick_odd[half][slot] ^ {16{pick_odd_negate[half][slot]}};
        pick_even_signed[half][slot] = pick_even[half][slot] ^ {16{pick_even_negate[half][slot]}};
      end
    end
  end

  // Optional register between the slot multiplexers and the trees
  logic [1:0][7:0][15:0] odd_value;
  logic [1:0][7:0][15:0] even_value;
  logic [1:0][SUM_W-1:0] odd_offset;
  logic [1:0][SUM_W-1:0] even_offset;
  logic                  tree_valid;
  logic [TAG_W-1:0]      tree_tag;

  localparam int WIDE_COUNT = 8 * 7 + 1;

  logic [1:0][WIDE_COUNT-1:0] odd_wide;
  logic [1:0][WIDE_COUNT-1:0] even_wide;

  if (IN_REG) begin : g_in_reg
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tree_valid <= 1'b0;
      end else begin
        tree_valid <= in_valid;
      end
    end

    // One width flag per product row whose constant bit differs between the
    // two sizes, and one per sign row that differs, so that each flag drives
    // a single 16-bit row. The keep stops synthesis from merging the copies
    // again. Rows with equal bits ignore the flag and get a tie.
    for (genvar half = 0; half < 2; half++) begin : g_wide
      for (genvar index = 0; index < WIDE_COUNT; index++) begin : g_copy
        localparam int SLOT      = (index / 7) % 8;
        localparam int BIT_INDEX = index % 7;
        localparam bit ODD_USED  = index == WIDE_COUNT - 1 ? K_ODD != K_DUAL_TREE
                                                           : K_ODD[SLOT][BIT_INDEX] != K_DUAL_TREE[SLOT][BIT_INDEX];
        localparam bit EVEN_USED = index == WIDE_COUNT - 1 ? K_EVEN != K_HALF_TREE
                                                           : K_EVEN[SLOT][BIT_INDEX] != K_HALF_TREE[SLOT][BIT_INDEX];

        if (ODD_USED) begin : g_odd
          (* keep *) logic copy;

          (* keep *)
          always_ff @(posedge clk) begin
            if (in_valid) begin
              copy <= in_wide;
            end
          end

          assign odd_wide[half][index] = copy;
        end else begin : g_odd_tie
          assign odd_wide[half][index] = 1'b0;
        end

        if (EVEN_USED) begin : g_even
          (* keep *) logic copy;

          (* keep *)
          always_ff @(posedge clk) begin
            if (in_valid) begin
              copy <= in_wide;
            end
          end

          assign even_wide[half][index] = copy;
        end else begin : g_even_tie
          assign even_wide[half][index] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        tree_tag    <= in_tag;
        odd_offset  <= pick_odd_offset;
        even_offset <= pick_even_offset;
        odd_value   <= pick_odd_signed;
        even_value  <= pick_even_signed;
      end
    end
  end else begin : g_in_wire
    assign tree_valid  = in_valid;
    assign odd_wide    = {(2 * WIDE_COUNT){in_wide}};
    assign even_wide   = {(2 * WIDE_COUNT){in_wide}};
    assign tree_tag    = in_tag;
    assign odd_offset  = pick_odd_offset;
    assign even_offset = pick_even_offset;
    assign odd_value   = pick_odd_signed;
    assign even_value  = pick_even_signed;
  end

  // --------------------------------------------------------------------------
  // Product trees
  // --------------------------------------------------------------------------

  logic [1:0][SUM_W-1:0] odd_sum;
  logic [1:0][SUM_W-1:0] odd_carry;
  logic [1:0][SUM_W-1:0] even_sum;
  logic [1:0][SUM_W-1:0] even_carry;

  for (genvar half = 0; half < 2; half++) begin : g_half
    ciip_dct_tree #(
      .SLOTS      (8),
      .IN_W       (16),
      .SUM_W      (SUM_W),
      .K_WIDE     (K_ODD),
      .K_SHORT    (K_DUAL_TREE),
      .WIDE_SPLIT (1'b1)
    ) u_odd (
      .wide   (odd_wide[half]),
      .value  (odd_value[half]),
      .negate ('0),
      .offset (odd_offset[half]),
      .sum    (odd_sum[half]),
      .carry  (odd_carry[half])
    );

    ciip_dct_tree #(
      .SLOTS      (8),
      .IN_W       (16),
      .SUM_W      (SUM_W),
      .K_WIDE     (K_EVEN),
      .K_SHORT    (K_HALF_TREE),
      .WIDE_SPLIT (1'b1)
    ) u_even (
      .wide   (even_wide[half]),
      .value  (even_value[half]),
      .negate ('0),
      .offset (even_offset[half]),
      .sum    (even_sum[half]),
      .carry  (even_carry[half])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1, carry-save odd and even parts
  // --------------------------------------------------------------------------

  logic [1:0][SUM_W-1:0] odd_sum_q;
  logic [1:0][SUM_W-1:0] odd_carry_q;
  logic [1:0][SUM_W-1:0] even_sum_q;
  logic [1:0][SUM_W-1:0] even_carry_q;
  logic                  stage_valid;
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
      stage_tag    <= tree_tag;
      odd_sum_q    <= odd_sum;
      odd_carry_q  <= odd_carry;
      even_sum_q   <= even_sum;
      even_carry_q <= even_carry;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, E + O and E - O
  // --------------------------------------------------------------------------

  // The difference adds the complements of both odd rows and 2.
  localparam int HIGH_W = SUM_W - SHIFT;

  logic [3:0][SUM_W-1:0]  lane_sum;
  logic [3:0][SUM_W-1:0]  lane_carry;
  logic [3:0][HIGH_W-1:0] scaled;
  logic [3:0][15:0]       result;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam int HALF  = (lane == 1 || lane == 2) ? 1 : 0;
    localparam bit MINUS = (lane >= 2);

    logic [4:0][SUM_W-1:0] rows;

    assign rows[0] = even_sum_q[HALF];
    assign rows[1] = even_carry_q[HALF];
    assign rows[2] = odd_sum_q[HALF] ^ {SUM_W{MINUS}};
    assign rows[3] = odd_carry_q[HALF] ^ {SUM_W{MINUS}};
    assign rows[4] = MINUS ? SUM_W'(2) : '0;

    ciip_csa_tree #(
      .ROWS  (5),
      .WIDTH (SUM_W)
    ) u_csa (
      .rows  (rows),
      .sum   (lane_sum[lane]),
      .carry (lane_carry[lane])
    );
  end

  // The final add is a Kogge-Stone prefix adder written out, because the
  // adder that synthesis maps from + comes out as a carry chain here. The
  // bits below SHIFT only reach the result as a carry, and the output
  // register holds the bits above.
  function automatic logic [SUM_W-1:0] prefix_sum(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b);
    logic [SUM_W-1:0] carry_generate;
    logic [SUM_W-1:0] carry_propagate;
    carry_generate  = a & b;
    carry_propagate = a ^ b;
    for (int span = 1; span < SUM_W; span *= 2) begin
      for (int index = SUM_W - 1; index >= span; index--) begin
        carry_generate[index]  = carry_generate[index] | carry_propagate[index] & carry_generate[index - span];
        carry_propagate[index] = carry_propagate[index] & carry_propagate[index - span];
      end
    end
    return (a ^ b) ^ {carry_generate[SUM_W-2:0], 1'b0};
  endfunction

  logic [3:0][HIGH_W-1:0] high_sum;

  for (genvar lane = 0; lane < 4; lane++) begin : g_total
    logic [SUM_W-1:0] total;

    assign total          = prefix_sum(lane_sum[lane], lane_carry[lane]);
    assign high_sum[lane] = total[SUM_W-1:SHIFT];
  end

  if (OUT_REG) begin : g_out_reg
    logic [3:0][HIGH_W-1:0] high_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= stage_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid) begin
        out_tag <= stage_tag;
        high_q  <= high_sum;
      end
    end

    assign scaled = high_q;
  end else begin : g_out_wire
    assign out_valid = stage_valid;
    assign out_tag   = stage_tag;
    assign scaled    = high_sum;
  end

  assign out_data = result;

  // Saturate when the bits above the 16-bit result are not all sign bits
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic all_ones;
      logic all_zeros;
      all_ones  = &scaled[lane][HIGH_W-1:15];
      all_zeros = ~|scaled[lane][HIGH_W-1:15];
      if (CLIP && !scaled[lane][HIGH_W-1] && !all_zeros) begin
        result[lane] = 16'h7fff;
      end else if (CLIP && scaled[lane][HIGH_W-1] && !all_ones) begin
        result[lane] = 16'h8000;
      end else begin
        result[lane] = scaled[lane][15:0];
      end
    end
  end

  assign busy = tree_valid || stage_valid || out_valid;

  // Without the clip, results must fit 16 bits
  always_ff @(posedge clk) begin
    if (rst_n && out_valid && !CLIP) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert ($signed(scaled[lane]) == $signed(HIGH_W'($signed(result[lane]))));
      end
    end
  end

endmodule
