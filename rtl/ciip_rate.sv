// ============================================================================
// ciip_rate.sv  Level statistics and lambda-weighted rate
// ============================================================================

module ciip_rate
  import ciip_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  lvl_valid,
  input  ciip_blk_t             lvl_blk,
  input  logic [6:0]            lvl_qpi,
  input  logic [LANES-1:0][7:0] lvl_data,

  input  logic [7:0]            cfg_w_zero,
  input  logic [7:0]            cfg_w_base,
  input  logic [7:0]            cfg_w_pos,
  input  logic [7:0]            cfg_w_sig0,
  input  logic [7:0]            cfg_w_sig,
  input  logic [7:0]            cfg_w_gt1,
  input  logic [7:0]            cfg_w_rem,

  output logic [6:0]            lam_idx,
  input  logic [15:0]           lam_val,

  output logic                  rate_valid,
  output logic [2:0]            rate_cand,
  output logic [23:0]           rate_wrate,

  output logic                  busy
);

  // A coefficient group row is one beat, which ties this unit to four lanes.
  // Group g of the ring sits at address g of both macros, rows 0 and 1 in the
  // low macro and rows 2 and 3 in the high one.

  localparam int QUEUE = 4;

  // Column and row of a position in the up-right diagonal scan of a 4x4 group
  function automatic logic [3:0] scan_cell(input int pos);
    case (pos)
      0:       return {2'd0, 2'd0};
      1:       return {2'd1, 2'd0};
      2:       return {2'd0, 2'd1};
      3:       return {2'd2, 2'd0};
      4:       return {2'd1, 2'd1};
      5:       return {2'd0, 2'd2};
      6:       return {2'd3, 2'd0};
      7:       return {2'd2, 2'd1};
      8:       return {2'd1, 2'd2};
      9:       return {2'd0, 2'd3};
      10:      return {2'd3, 2'd1};
      11:      return {2'd2, 2'd2};
      12:      return {2'd1, 2'd3};
      13:      return {2'd3, 2'd2};
      14:      return {2'd2, 2'd3};
      default: return {2'd3, 2'd3};
    endcase
  endfunction

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [3:0] group;
    logic [1:0] slot;
  } walk_tag_t;

  // Arrival position of the group at a scan index. 8x8 and 16x8 blocks
  // arrive in scan order already.
  function automatic logic [3:0] group_offset(input logic wlog, input logic hlog, input logic [3:0] group);
    if (wlog && hlog) begin
      case (group)
        4'd2:    return 4'd4;
        4'd3:    return 4'd2;
        4'd4:    return 4'd5;
        4'd5:    return 4'd8;
        4'd6:    return 4'd3;
        4'd7:    return 4'd6;
        4'd8:    return 4'd9;
        4'd9:    return 4'd12;
        4'd10:   return 4'd7;
        4'd11:   return 4'd10;
        4'd12:   return 4'd13;
        4'd13:   return 4'd11;
        default: return group;
      endcase
    end
    if (hlog) begin
      case (group)
        4'd2:    return 4'd4;
        4'd3:    return 4'd2;
        4'd4:    return 4'd5;
        4'd5:    return 4'd3;
        default: return group;
      endcase
    end
    return group;
  endfunction

  // --------------------------------------------------------------------------
  // Block queue
  // --------------------------------------------------------------------------

  // An entry is taken at a block's first level and freed when its rate
  // leaves. Four entries of at most 16 groups never fill the 128-group ring,
  // so a write cannot overrun a group that is still to be read.
  logic [2:0] push_ptr;
  logic [2:0] walk_ptr;
  logic [2:0] out_ptr;
  logic [6:0] entry_base [QUEUE];
  logic       entry_wlog [QUEUE];
  logic       entry_hlog [QUEUE];
  logic [2:0] entry_cand [QUEUE];
  logic [6:0] entry_qpi  [QUEUE];

  // --------------------------------------------------------------------------
  // Level writes
  // --------------------------------------------------------------------------

  logic             in_block;
  logic [1:0]       row_count;
  logic [1:0]       write_row;
  logic             write_now;
  logic [6:0]       write_addr;
  logic [3:0][31:0] level_rows;

  assign write_row = lvl_blk.first ? 2'd0 : row_count;
  assign write_now = lvl_valid && write_row == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block   <= 1'b0;
      row_count  <= 2'd0;
      write_addr <= 7'd0;
      push_ptr   <= 3'd0;
    end else if (lvl_valid) begin
      in_block  <= !lvl_blk.last;
      row_count <= write_row + 2'd1;
      if (write_now) begin
        write_addr <= write_addr + 7'd1;
      end
      if (lvl_blk.last) begin
        push_ptr <= push_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lvl_valid) begin
      level_rows[write_row] <= lvl_data;
    end
    if (lvl_valid && lvl_blk.first) begin
      entry_base[push_ptr[1:0]] <= write_addr;
      entry_wlog[push_ptr[1:0]] <= lvl_blk.wlog;
      entry_hlog[push_ptr[1:0]] <= lvl_blk.hlog;
      entry_cand[push_ptr[1:0]] <= lvl_blk.cand;
      entry_qpi[push_ptr[1:0]]  <= lvl_qpi;
    end
  end

  // --------------------------------------------------------------------------
  // Reverse scan reads
  // --------------------------------------------------------------------------

  // A group write takes both macros in the cycle after its fourth row and
  // reads take the other cycles, so the walk loses at most one cycle in four
  // and never stalls the level stream.
  logic       walk_pending;
  logic       walk_started;
  logic [1:0] walk_slot;
  logic [3:0] walk_group_next;
  logic [3:0] walk_offset_next;
  logic [3:0] walk_group_first;
  logic [3:0] walk_group;
  logic [3:0] walk_offset;
  logic       read_now;
  logic [6:0] read_addr;

  // The arrival position of the next group is registered with the group, so
  // walk_started only picks between two ready offsets ahead of the address
  // adder. The first group of a walk, the highest, sits at its own position.
  assign walk_slot        = walk_ptr[1:0];
  assign walk_pending     = walk_ptr != push_ptr;
  assign walk_group_first = 4'((4 << (2'(entry_wlog[walk_slot]) + 2'(entry_hlog[walk_slot]))) - 1);
  assign walk_group       = walk_started ? walk_group_next : walk_group_first;
  assign walk_offset      = walk_started ? walk_offset_next : walk_group_first;
  assign read_now         = walk_pending && !write_now;
  assign read_addr        = entry_base[walk_slot] + 7'(walk_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_ptr     <= 3'd0;
      walk_started <= 1'b0;
    end else if (read_now) begin
      if (walk_group == 4'd0) begin
        walk_ptr     <= walk_ptr + 3'd1;
        walk_started <= 1'b0;
      end else begin
        walk_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      walk_group_next  <= walk_group - 4'd1;
      walk_offset_next <= group_offset(entry_wlog[walk_slot], entry_hlog[walk_slot], walk_group - 4'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Level macros
  // --------------------------------------------------------------------------

  logic         mem_ce;
  logic         mem_we;
  logic [6:0]   mem_addr;
  logic [63:0]  rdata_low;
  logic [63:0]  rdata_high;
  logic [127:0] group_data;
  walk_tag_t    access_tag;
  walk_tag_t    read_tag;
  walk_tag_t    capture_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce      <= 1'b0;
      mem_we      <= 1'b0;
      access_tag  <= '0;
      read_tag    <= '0;
      capture_tag <= '0;
    end else begin
      mem_ce           <= write_now | read_now;
      mem_we           <= write_now;
      access_tag.valid <= read_now;
      access_tag.first <= !walk_started;
      access_tag.last  <= walk_group == 4'd0;
      access_tag.group <= walk_group;
      access_tag.slot  <= walk_slot;
      read_tag         <= access_tag;
      capture_tag      <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= write_now ? write_addr : read_addr;
  end

  ciip_sram_128x64 u_level_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   ({level_rows[1], level_rows[0]}),
    .rdata   (rdata_low)
  );

  ciip_sram_128x64 u_level_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   ({level_rows[3], level_rows[2]}),
    .rdata   (rdata_high)
  );

  always_ff @(posedge clk) begin
    group_data <= {rdata_high, rdata_low};
  end

  // --------------------------------------------------------------------------
  // Walk stage A: scan positions 15 to 8
  // --------------------------------------------------------------------------

  logic [15:0][7:0] scan_level;
  logic [3:0]       upper_nonzero;
  logic [3:0]       upper_above1;
  logic [2:0]       upper_top;
  logic [7:0][7:0]  upper_quotient;
  logic [7:0][2:0]  upper_fixed;
  logic [4:0]       upper_rice;

  always_comb begin
    for (int pos = 0; pos < 16; pos++) begin
      scan_level[pos] = group_data[int'(scan_cell(pos)) * 8 +: 8];
    end
    upper_nonzero = '0;
    upper_above1  = '0;
    upper_top     = '0;
    for (int pos = 0; pos < 8; pos++) begin
      upper_nonzero = upper_nonzero + 4'(scan_level[pos + 8] != 8'd0);
      upper_above1  = upper_above1  + 4'(scan_level[pos + 8] >= 8'd2);
      if (scan_level[pos + 8] != 8'd0) begin
        upper_top = 3'(pos);
      end
    end
  end

  ciip_rate_chain u_chain_upper (
    .level    (scan_level[15:8]),
    .rice_in  (5'b00001),
    .quotient (upper_quotient),
    .fixed    (upper_fixed),
    .rice_out (upper_rice)
  );

  walk_tag_t       a_tag;
  logic [7:0][7:0] a_quotient;
  logic [7:0][2:0] a_fixed;
  logic [4:0]      a_rice;
  logic [7:0][7:0] a_level;
  logic [3:0]      a_nonzero;
  logic [3:0]      a_above1;
  logic [2:0]      a_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_tag <= '0;
    end else begin
      a_tag <= capture_tag;
    end
  end

  always_ff @(posedge clk) begin
    a_quotient <= upper_quotient;
    a_fixed    <= upper_fixed;
    a_rice     <= upper_rice;
    a_level    <= scan_level[7:0];
    a_nonzero  <= upper_nonzero;
    a_above1   <= upper_above1;
    a_top      <= upper_top;
  end

  // --------------------------------------------------------------------------
  // Walk stage B: scan positions 7 to 0
  // --------------------------------------------------------------------------

  logic [7:0][7:0]  lower_quotient;
  logic [7:0][2:0]  lower_fixed;
  logic [15:0][9:0] upper_rows;
  logic [9:0]       upper_sum;
  logic [9:0]       upper_carry;
  logic [4:0]       group_nonzero;
  logic [4:0]       group_above1;
  logic [2:0]       lower_top;

  ciip_rate_chain u_chain_lower (
    .level    (a_level),
    .rice_in  (a_rice),
    .quotient (lower_quotient),
    .fixed    (lower_fixed),
    .rice_out ()
  );

  always_comb begin
    for (int pos = 0; pos < 8; pos++) begin
      upper_rows[2 * pos]     = 10'(a_quotient[pos]);
      upper_rows[2 * pos + 1] = 10'(a_fixed[pos]);
    end
    group_nonzero = 5'(a_nonzero);
    group_above1  = 5'(a_above1);
    lower_top     = '0;
    for (int pos = 0; pos < 8; pos++) begin
      group_nonzero = group_nonzero + 5'(a_level[pos] != 8'd0);
      group_above1  = group_above1  + 5'(a_level[pos] >= 8'd2);
      if (a_level[pos] != 8'd0) begin
        lower_top = 3'(pos);
      end
    end
  end

  ciip_csa_tree #(
    .ROWS  (16),
    .WIDTH (10)
  ) u_upper_tree (
    .rows  (upper_rows),
    .sum   (upper_sum),
    .carry (upper_carry)
  );

  walk_tag_t       b_tag;
  logic [7:0][7:0] b_quotient;
  logic [7:0][2:0] b_fixed;
  logic [9:0]      b_upper_sum;
  logic [9:0]      b_upper_carry;
  logic [4:0]      b_nonzero;
  logic [4:0]      b_above1;
  logic [3:0]      b_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_tag <= '0;
    end else begin
      b_tag <= a_tag;
    end
  end

  always_ff @(posedge clk) begin
    b_quotient    <= lower_quotient;
    b_fixed       <= lower_fixed;
    b_upper_sum   <= upper_sum;
    b_upper_carry <= upper_carry;
    b_nonzero     <= group_nonzero;
    b_above1      <= group_above1;
    b_top         <= (a_nonzero != 4'd0) ? {1'b1, a_top} : {1'b0, lower_top};
  end

  // --------------------------------------------------------------------------
  // Walk stage C: remainder bits of the group
  // --------------------------------------------------------------------------

  logic [17:0][9:0] group_rows;
  logic [9:0]       group_sum;
  logic [9:0]       group_carry;

  always_comb begin
    for (int pos = 0; pos < 8; pos++) begin
      group_rows[2 * pos]     = 10'(b_quotient[pos]);
      group_rows[2 * pos + 1] = 10'(b_fixed[pos]);
    end
    group_rows[16] = b_upper_sum;
    group_rows[17] = b_upper_carry;
  end

  ciip_csa_tree #(
    .ROWS  (18),
    .WIDTH (10)
  ) u_group_tree (
    .rows  (group_rows),
    .sum   (group_sum),
    .carry (group_carry)
  );

  walk_tag_t  c_tag;
  logic [9:0] c_sum;
  logic [9:0] c_carry;
  logic [4:0] c_nonzero;
  logic [4:0] c_above1;
  logic [3:0] c_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_tag <= '0;
    end else begin
      c_tag <= b_tag;
    end
  end

  always_ff @(posedge clk) begin
    c_sum     <= group_sum;
    c_carry   <= group_carry;
    c_nonzero <= b_nonzero;
    c_above1  <= b_above1;
    c_top     <= b_top;
  end

  // --------------------------------------------------------------------------
  // Walk stage D: block totals
  // --------------------------------------------------------------------------

  // Counting per group gives the totals of a position-by-position walk. Ahead
  // of the first nonzero level every level is zero, so only the zeros of the
  // group that holds it are counted below its top position.
  logic        found_before;
  logic        group_any;
  logic [4:0]  zero_add;
  logic        stat_found;
  logic [8:0]  stat_pos;
  logic [8:0]  stat_zero;
  logic [8:0]  stat_sig;
  logic [8:0]  stat_above1;
  logic [13:0] stat_rem;
  (* keep *) logic stat_done;
  logic [1:0]  stat_slot;

  logic [4:0]  stat_done_term;
  logic [3:0]  stat_done_rows;

  always_comb begin
    found_before = !c_tag.first && stat_found;
    group_any    = c_nonzero != 5'd0;
    if (found_before) begin
      zero_add = 5'd16 - c_nonzero;
    end else if (group_any) begin
      zero_add = 5'(c_top) + 5'd1 - c_nonzero;
    end else begin
      zero_add = 5'd0;
    end
  end

  // Copies of stat_done for the selects ahead of the rate tree, one per
  // weight term and two per feedback row, so that each drives about a dozen
  // selects. stat_done itself keeps the register loads. The keep stops
  // synthesis from merging the copies again.
  for (genvar copy = 0; copy < 9; copy++) begin : g_done_copy
    (* keep *) logic done_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_copy <= 1'b0;
      end else begin
        done_copy <= c_tag.valid && c_tag.last;
      end
    end

    if (copy < 5) begin : g_term_copy
      assign stat_done_term[copy] = done_copy;
    end else begin : g_rows_copy
      assign stat_done_rows[copy - 5] = done_copy;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_done <= 1'b0;
    end else begin
      stat_done <= c_tag.valid && c_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lam_idx <= 7'd0;
    end else if (c_tag.valid && c_tag.last) begin
      lam_idx <= entry_qpi[c_tag.slot];
    end
  end

  always_ff @(posedge clk) begin
    stat_slot <= c_tag.slot;
    if (c_tag.valid) begin
      stat_found  <= found_before || group_any;
      stat_zero   <= (c_tag.first ? 9'd0  : stat_zero)   + 9'(zero_add);
      stat_sig    <= (c_tag.first ? 9'd0  : stat_sig)    + 9'(c_nonzero);
      stat_above1 <= (c_tag.first ? 9'd0  : stat_above1) + 9'(c_above1);
      stat_rem    <= (c_tag.first ? 14'd0 : stat_rem)    + 14'(c_sum) + 14'(c_carry);
      if (!found_before && group_any) begin
        stat_pos <= 9'({c_tag.group, c_top}) + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rate sum, two weight bits a cycle
  // --------------------------------------------------------------------------

  // The weights are registered here because their APB registers sit across
  // the die. They and the counts are copied when a block completes, so an APB
  // write during the four cycles of a pass cannot mix two weight sets. Blocks
  // complete at least four cycles apart, which is the length of one pass.
  localparam int RATE_W = 22;

  logic [7:0]              weight_zero;
  logic [7:0]              weight_base;
  logic [4:0][7:0]         weight_terms;
  logic [4:0][13:0]        block_counts;
  logic [4:0][13:0]        engine_term;
  logic [4:0][1:0]         engine_bits;
  logic [11:0][RATE_W-1:0] engine_rows;
  logic [RATE_W-1:0]       engine_sum_next;
  logic [RATE_W-1:0]       engine_carry_next;
  logic [1:0]              engine_left;
  logic [4:0][13:0]        engine_counts;
  logic [4:0][5:0]         engine_weights;
  logic [4:0][5:0]         weight_low;
  logic [7:0]              engine_base;
  logic [7:0]              engine_zero;
  logic                    engine_found;
  logic [1:0]              engine_slot;
  logic [15:0]             engine_lambda;
  logic [RATE_W-1:0]       engine_sum;
  logic [RATE_W-1:0]       engine_carry;

  always_ff @(posedge clk) begin
    weight_zero  <= cfg_w_zero;
    weight_base  <= cfg_w_base;
    weight_terms <= {cfg_w_rem, cfg_w_gt1, cfg_w_sig, cfg_w_sig0, cfg_w_pos};
  end

  assign block_counts = {14'(stat_rem), 14'(stat_above1), 14'(stat_sig), 14'(stat_zero), 14'(stat_pos)};

  // Feedback rows, cleared in the first pass of a block
  for (genvar bit_index = 0; bit_index < RATE_W; bit_index++) begin : g_feedback
    localparam int COPY = 2 * bit_index / RATE_W;

    if (bit_index < 2) begin : g_zero
      assign engine_rows[10][bit_index] = 1'b0;
      assign engine_rows[11][bit_index] = 1'b0;
    end else begin : g_shift
      assign engine_rows[10][bit_index] = !stat_done_rows[COPY] && engine_sum[bit_index - 2];
      assign engine_rows[11][bit_index] = !stat_done_rows[2 + COPY] && engine_carry[bit_index - 2];
    end
  end

  for (genvar term = 0; term < 5; term++) begin : g_term
    assign weight_low[term]          = weight_terms[term][5:0];
    assign engine_term[term]         = stat_done_term[term] ? block_counts[term]      : engine_counts[term];
    assign engine_bits[term]         = stat_done_term[term] ? weight_terms[term][7:6] : engine_weights[term][5:4];
    assign engine_rows[2 * term]     = engine_bits[term][1] ? RATE_W'(engine_term[term]) << 1 : '0;
    assign engine_rows[2 * term + 1] = engine_bits[term][0] ? RATE_W'(engine_term[term])      : '0;
  end

  ciip_csa_tree #(
    .ROWS  (12),
    .WIDTH (RATE_W)
  ) u_engine_tree (
    .rows  (engine_rows),
    .sum   (engine_sum_next),
    .carry (engine_carry_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_left <= 2'd0;
    end else if (stat_done) begin
      engine_left <= 2'd3;
    end else if (engine_left != 2'd0) begin
      engine_left <= engine_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    engine_sum   <= engine_sum_next;
    engine_carry <= engine_carry_next;
    if (stat_done) begin
      engine_counts  <= block_counts;
      engine_weights <= weight_low;
      engine_base    <= weight_base;
      engine_zero    <= weight_zero;
      engine_found   <= stat_found;
      engine_slot    <= stat_slot;
    end else begin
      for (int term = 0; term < 5; term++) begin
        engine_weights[term] <= engine_weights[term] << 2;
      end
    end
    if (engine_left == 2'd3) begin
      engine_lambda <= lam_val;
    end
  end

  // lam_idx was set with the block totals and lam_val answers one cycle
  // later, so the lambda copied above belongs to the block in the engine.
  // The final rate add is split at bit 11 over two cycles. The low half takes
  // the base weight as a third operand, so it can carry up to two into the
  // high half.
  localparam int LOW_W  = 11;
  localparam int HIGH_W = RATE_W - LOW_W;

  logic              sum_start;
  logic              split_valid;
  logic              sum_valid;
  logic [1:0]        split_slot;
  logic [1:0]        sum_slot;
  logic [LOW_W+1:0]  split_low;
  logic [HIGH_W-1:0] split_high_sum;
  logic [HIGH_W-1:0] split_high_carry;
  logic [15:0]       split_lambda;
  logic [15:0]       sum_lambda;
  logic [RATE_W-1:0] rate_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_start   <= 1'b0;
      split_valid <= 1'b0;
      sum_valid   <= 1'b0;
    end else begin
      sum_start   <= engine_left == 2'd1;
      split_valid <= sum_start;
      sum_valid   <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_slot   <= engine_slot;
    split_lambda <= engine_lambda;
    if (engine_found) begin
      split_low        <= (LOW_W+2)'(engine_sum[LOW_W-1:0]) + (LOW_W+2)'(engine_carry[LOW_W-1:0]) + (LOW_W+2)'(engine_base);
      split_high_sum   <= engine_sum[RATE_W-1:LOW_W];
      split_high_carry <= engine_carry[RATE_W-1:LOW_W];
    end else begin
      split_low        <= (LOW_W+2)'(engine_zero);
      split_high_sum   <= '0;
      split_high_carry <= '0;
    end
  end

  always_ff @(posedge clk) begin
    sum_slot   <= split_slot;
    sum_lambda <= split_lambda;
    rate_sum   <= {split_high_sum + split_high_carry + HIGH_W'(split_low[LOW_W+1:LOW_W]), split_low[LOW_W-1:0]};
  end

  // --------------------------------------------------------------------------
  // Lambda product and rounding
  // --------------------------------------------------------------------------

  // The seventeen rows are reduced in two halves to four rows, registered,
  // and then to two.
  localparam int WEIGHTED_W = 38;

  logic [16:0][WEIGHTED_W-1:0] lambda_rows;
  logic [3:0][WEIGHTED_W-1:0]  part_rows_next;
  logic [3:0][WEIGHTED_W-1:0]  part_rows;
  logic                        part_valid;
  logic [1:0]                  part_slot;
  logic [WEIGHTED_W-1:0]       lambda_sum_next;
  logic [WEIGHTED_W-1:0]       lambda_carry_next;
  logic                        lambda_valid;
  logic [1:0]                  lambda_slot;
  logic [WEIGHTED_W-1:0]       lambda_sum;
  logic [WEIGHTED_W-1:0]       lambda_carry;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      lambda_rows[bit_index] = sum_lambda[bit_index] ? WEIGHTED_W'(rate_sum) << bit_index : '0;
    end
    lambda_rows[16] = WEIGHTED_W'(128);
  end

  ciip_csa_tree #(
    .ROWS  (8),
    .WIDTH (WEIGHTED_W)
  ) u_lambda_low_tree (
    .rows  (lambda_rows[7:0]),
    .sum   (part_rows_next[0]),
    .carry (part_rows_next[1])
  );

  ciip_csa_tree #(
    .ROWS  (9),
    .WIDTH (WEIGHTED_W)
  ) u_lambda_high_tree (
    .rows  (lambda_rows[16:8]),
    .sum   (part_rows_next[2]),
    .carry (part_rows_next[3])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_slot <= sum_slot;
    part_rows <= part_rows_next;
  end

  ciip_csa_tree #(
    .ROWS  (4),
    .WIDTH (WEIGHTED_W)
  ) u_lambda_tree (
    .rows  (part_rows),
    .sum   (lambda_sum_next),
    .carry (lambda_carry_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lambda_valid <= 1'b0;
    end else begin
      lambda_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    lambda_slot  <= part_slot;
    lambda_sum   <= lambda_sum_next;
    lambda_carry <= lambda_carry_next;
  end

  logic [WEIGHTED_W-1:0] weighted;
  logic                  weighted_valid;
  logic [1:0]            weighted_slot;
  logic [29:0]           weighted_high;

  assign weighted = lambda_sum + lambda_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weighted_valid <= 1'b0;
    end else begin
      weighted_valid <= lambda_valid;
    end
  end

  always_ff @(posedge clk) begin
    weighted_slot <= lambda_slot;
    weighted_high <= weighted[WEIGHTED_W-1:8];
  end

  // --------------------------------------------------------------------------
  // Saturation and output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
      out_ptr    <= 3'd0;
    end else begin
      rate_valid <= weighted_valid;
      if (weighted_valid) begin
        out_ptr <= out_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rate_cand <= entry_cand[weighted_slot];
    if (|weighted_high[29:24]) begin
      rate_wrate <= 24'hffffff;
    end else begin
      rate_wrate <= weighted_high[23:0];
    end
  end

  assign busy = in_block | (push_ptr != out_ptr) | rate_valid;

  // --------------------------------------------------------------------------
  // Stream and queue checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!lvl_valid || lvl_blk.first || in_block)
        else $error("ciip_rate: level beat outside a block");
      assert (!(lvl_valid && lvl_blk.first) || !in_block)
        else $error("ciip_rate: block starts before the previous one ended");
      assert (!(lvl_valid && lvl_blk.last) || write_row == 2'd3)
        else $error("ciip_rate: block ends inside a coefficient group");
      assert (!(lvl_valid && lvl_blk.first) || 3'(push_ptr - out_ptr) != 3'(QUEUE))
        else $error("ciip_rate: block queue overflow");
      assert (!weighted_valid || weighted_slot == out_ptr[1:0])
        else $error("ciip_rate: rate out of order");
      assert (!stat_done || engine_left == 2'd0)
        else $error("ciip_rate: rate engine still busy");
      assert (!walk_started
              || walk_offset_next == group_offset(entry_wlog[walk_slot], entry_hlog[walk_slot], walk_group_next))
        else $error("ciip_rate: walk offset out of step");
      assert (walk_group_first == group_offset(entry_wlog[walk_slot], entry_hlog[walk_slot], walk_group_first))
        else $error("ciip_rate: first group moved by the scan order");
    end
  end

endmodule
