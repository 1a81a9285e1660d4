// ============================================================================
// ciip_fwd_col.sv  Forward column pass from the transpose ring
// ============================================================================

module ciip_fwd_col
  import ciip_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Row pass writes, progress, and the word entering its engine
  input  logic                         wr_valid,
  input  logic [63:0]                  wr_data,
  input  logic [3:0]                   wr_seq,
  input  logic [3:0]                   wr_row,
  input  logic [1:0]                   wr_group,
  input  logic [3:0]                   done_seq,
  input  logic [15:0]                  done_rows,
  input  logic [3:0]                   done_row,
  input  logic [2:0]                   done_groups,
  input  logic                         entry_valid,
  input  logic [3:0]                   entry_seq,
  input  logic [3:0]                   entry_row,
  input  logic [1:0]                   entry_group,

  input  logic                         blk_push,
  input  logic [3:0]                   blk_seq,
  input  logic [7:0]                   blk_base,
  input  ciip_blk_t                    blk_info,

  // Ring read ports, one per regfile
  output logic [1:0]                   rd_en,
  output logic [1:0][6:0]              rd_addr,
  input  logic [1:0][63:0]             rd_data,

  output logic                         coef_valid,
  output ciip_blk_t                    coef_blk,
  output logic [LANES-1:0][COEF_W-1:0] coef_data,

  output logic                         busy
);

  localparam int Y_W = 16;
  localparam int O_W = 17;
  localparam int C_W = 18;
  localparam int E_W = 19;

  // --------------------------------------------------------------------------
  // Blocks waiting for the column pass
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0] seq;
    logic [7:0] base;
    logic [2:0] cand;
    logic       wlog;
    logic       hlog;
  } blk_desc_t;

  // Entries shift towards the head, so the head is a register
  blk_desc_t       desc_in;
  blk_desc_t       desc;
  blk_desc_t [7:0] desc_store;
  logic [3:0]      desc_count;
  logic            desc_empty;
  logic            desc_pop;

  assign desc_in    = '{seq: blk_seq, base: blk_base, cand: blk_info.cand,
                        wlog: blk_info.wlog, hlog: blk_info.hlog};
  assign desc       = desc_store[0];
  assign desc_empty = desc_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count <= '0;
    end else begin
      desc_count <= desc_count + 4'(blk_push) - 4'(desc_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (blk_push && 4'(entry) == desc_count - 4'(desc_pop)) begin
        desc_store[entry] <= desc_in;
      end else if (desc_pop && entry < 7) begin
        desc_store[entry] <= desc_store[entry + 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill: rows r and h-1-r arrive together
  // --------------------------------------------------------------------------

  // A pair comes from both regfiles in one read, or as the later row while
  // the row pass writes it, with its partner read two cycles ahead. Read data
  // is registered at the regfiles. Pairs are taken in any order.
  logic        fill_active;
  logic [1:0]  fill_group;
  logic [7:0]  need;
  logic [7:0]  pair_mask;
  logic        fill_done;
  logic        transfer;
  logic        group_last;
  logic        fetch_valid;
  logic        fetch_snoop;
  logic [2:0]  fetch_index;
  logic        capture_valid;
  logic        capture_snoop;
  logic [2:0]  capture_index;

  assign fill_active = !desc_empty;
  assign pair_mask   = desc.hlog ? 8'hff : 8'h0f;
  assign group_last  = fill_group == (desc.wlog ? 2'd3 : 2'd1);
  assign fill_done   = fill_active && (need & pair_mask) == '0 && !fetch_valid;
  assign desc_pop    = transfer && group_last;

  // Rows of the target written to the ring before this cycle
  logic        target_older;
  logic        target_current;
  logic [15:0] readable;

  assign target_older   = 4'(done_seq - desc.seq) != '0 && 4'(done_seq - desc.seq) < 4'd8;
  assign target_current = done_seq == desc.seq;

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      readable[row] = target_older || target_current
                      && (done_rows[row] || 4'(row) == done_row && {1'b0, fill_group} < done_groups);
    end
  end

  logic [3:0] last_row;
  logic       snoop_pair;
  logic [2:0] snoop_index;
  logic [7:0] pair_ready;
  logic [7:0] pair_choice;
  logic [2:0] pair_index;
  logic       read_pair;
  logic       issue;
  logic [2:0] issue_index;

  assign last_row    = desc.hlog ? 4'd15 : 4'd7;
  assign snoop_index = 3'(last_row - entry_row);
  assign snoop_pair  = fill_active && entry_valid && entry_seq == desc.seq && entry_group == fill_group
                       && entry_row > last_row >> 1 && entry_row <= last_row
                       && need[snoop_index] && readable[{1'b0, snoop_index}];

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_ready[pair] = need[pair] && pair_mask[pair] && readable[pair] && readable[last_row - 4'(pair)];
    end
    pair_choice = pair_ready & (~pair_ready + 8'd1);
    pair_index  = '0;
    for (int pair = 0; pair < 8; pair++) begin
      if (pair_choice[pair]) begin
        pair_index = 3'(pair);
      end
    end
  end

  assign read_pair   = fill_active && !snoop_pair && pair_ready != '0;
  assign issue       = snoop_pair || read_pair;
  assign issue_index = snoop_pair ? snoop_index : pair_index;

  // Row r of the block is word base + m*h + r, in regfile r % 2
  logic [7:0] group_base;
  logic [3:0] row_a;
  logic [3:0] row_b;
  logic [7:0] index_a;
  logic [7:0] index_b;

  assign group_base = desc.base + (desc.hlog ? {2'b00, fill_group, 4'd0} : {3'b000, fill_group, 3'd0});

  assign row_a   = {1'b0, issue_index};
  assign row_b   = last_row - row_a;
  assign index_a = group_base + {4'd0, row_a};
  assign index_b = group_base + {4'd0, row_b};

  always_comb begin
    rd_en   = '0;
    rd_addr = '0;
    rd_en[row_a[0]]   = issue;
    rd_addr[row_a[0]] = index_a[7:1];
    rd_en[row_b[0]]   = read_pair;
    rd_addr[row_b[0]] = index_b[7:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need          <= 8'hff;
      fill_group    <= '0;
      fetch_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      fetch_valid   <= issue;
      capture_valid <= fetch_valid;
      if (!fill_active || desc_pop) begin
        need       <= 8'hff;
        fill_group <= '0;
      end else if (transfer) begin
        need       <= 8'hff;
        fill_group <= fill_group + 2'd1;
      end else if (issue) begin
        need[issue_index] <= 1'b0;
      end
    end
  end

  // Registers at the regfile outputs, one per regfile
  logic [1:0][3:0][Y_W-1:0] fetch_bank;

  // Accumulator selects of the pair, decoded a cycle ahead as one-hot masks
  logic [7:0] capture_o_sel;
  logic [3:0] capture_c_sel;
  logic [3:0] capture_d_sel;
  logic [1:0] capture_e_sel;
  logic       capture_c_minus;
  logic       capture_eo_minus;
  logic       capture_tall;

  logic [1:0] c_index;
  logic [1:0] b_index;

  assign c_index = fetch_index[2] ? 2'(7 - fetch_index) : fetch_index[1:0];
  assign b_index = desc.hlog ? c_index : fetch_index[1:0];

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_snoop <= snoop_pair;
      fetch_index <= issue_index;
    end
    if (fetch_valid) begin
      capture_snoop    <= fetch_snoop;
      capture_index    <= fetch_index;
      capture_o_sel    <= 8'(1) << fetch_index;
      capture_c_sel    <= 4'(1) << c_index;
      capture_d_sel    <= 4'(1) << fetch_index[1:0];
      capture_e_sel    <= (b_index == 2'd1 || b_index == 2'd2) ? 2'b10 : 2'b01;
      capture_c_minus  <= fetch_index[2];
      capture_eo_minus <= b_index[1];
      capture_tall     <= desc.hlog;
      fetch_bank       <= rd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Butterfly accumulation
  // --------------------------------------------------------------------------

  // With e = Ya + Yb: o[p] = Ya - Yb, and e adds into one c, one ee and one
  // eo. An 8-point pair gives c[p] = Ya - Yb and adds Ya + Yb into ee and eo.
  logic [3:0][Y_W-1:0] capture_a;
  logic [3:0][Y_W-1:0] capture_b;

  assign capture_a = fetch_bank[capture_index[0]];
  assign capture_b = capture_snoop ? wr_data : fetch_bank[!capture_index[0]];

  logic [3:0][7:0][O_W-1:0] fill_o;
  logic [3:0][3:0][C_W-1:0] fill_c;
  logic [3:0][1:0][E_W-1:0] fill_ee;
  logic [3:0][1:0][E_W-1:0] fill_eo;
  logic [3:0][7:0][O_W-1:0] next_o;
  logic [3:0][3:0][C_W-1:0] next_c;
  logic [3:0][1:0][E_W-1:0] next_ee;
  logic [3:0][1:0][E_W-1:0] next_eo;

  // Every accumulator has its own adder, so the selects act after the sums
  always_comb begin
    next_o  = fill_o;
    next_c  = fill_c;
    next_ee = fill_ee;
    next_eo = fill_eo;
    for (int column = 0; column < 4; column++) begin
      logic signed [E_W-1:0] ya;
      logic signed [E_W-1:0] yb;
      logic signed [E_W-1:0] pair_sum;
      logic signed [E_W-1:0] pair_diff;
      ya        = E_W'($signed(capture_a[column]));
      yb        = E_W'($signed(capture_b[column]));
      pair_sum  = ya + yb;
      pair_diff = ya - yb;
      if (capture_valid) begin
        for (int n = 0; n < 8; n++) begin
          if (capture_tall && capture_o_sel[n]) begin
            next_o[column][n] = O_W'(pair_diff);
          end
        end
        for (int n = 0; n < 4; n++) begin
          if (capture_tall && capture_c_sel[n]) begin
            next_c[column][n] = capture_c_minus ? fill_c[column][n] - C_W'(pair_sum)
                                                : fill_c[column][n] + C_W'(pair_sum);
          end else if (!capture_tall && capture_d_sel[n]) begin
            next_c[column][n] = C_W'(pair_diff);
          end
        end
        for (int n = 0; n < 2; n++) begin
          if (capture_e_sel[n]) begin
            next_ee[column][n] = fill_ee[column][n] + pair_sum;
            next_eo[column][n] = capture_eo_minus ? fill_eo[column][n] - pair_sum
                                                  : fill_eo[column][n] + pair_sum;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_o <= next_o;
    if (transfer || !fill_active) begin
      fill_c  <= '0;
      fill_ee <= '0;
      fill_eo <= '0;
    end else begin
      fill_c  <= next_c;
      fill_ee <= next_ee;
      fill_eo <= next_eo;
    end
  end

  // --------------------------------------------------------------------------
  // Work buffer: one 16-point group, or two 8-point groups
  // --------------------------------------------------------------------------

  // An 8-point group in the high half keeps its c, ee and eo where a
  // 16-point group keeps o.
  typedef struct packed {
    logic       valid;
    logic       tall;
    logic       high;
    logic       first;
    logic       last;
    logic [2:0] cand;
    logic       wide;
  } work_entry_t;

  work_entry_t [1:0] queue;
  work_entry_t       arriving;
  work_entry_t       keep_0;
  work_entry_t       keep_1;
  logic [3:0]        step;
  logic              step_last;
  logic              finish;
  logic              room;
  logic              room_high;

  assign step_last = step == (queue[0].tall ? 4'd15 : 4'd7);
  assign finish    = queue[0].valid && step_last;
  assign keep_0    = finish ? queue[1] : queue[0];
  assign keep_1    = finish ? '0 : queue[1];

  // A 16-point group needs the whole buffer, an 8-point group either half
  always_comb begin
    room_high = keep_0.valid && !keep_0.high;
    if (desc.hlog) begin
      room = !keep_0.valid;
    end else begin
      room = !keep_1.valid && !(keep_0.valid && keep_0.tall);
    end
  end

  assign transfer = fill_done && room;
  assign arriving = '{valid: 1'b1, tall: desc.hlog, high: !desc.hlog && room_high,
                      first: fill_group == 2'd0, last: group_last, cand: desc.cand, wide: desc.wlog};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      step  <= '0;
    end else begin
      queue[0] <= keep_0;
      queue[1] <= keep_1;
      if (transfer) begin
        if (keep_0.valid) begin
          queue[1] <= arriving;
        end else begin
          queue[0] <= arriving;
        end
      end
      step <= (finish || !queue[0].valid) ? '0 : step + 4'd1;
    end
  end

  logic [3:0][7:0][C_W-1:0] work_o;
  logic [3:0][3:0][C_W-1:0] work_c;
  logic [3:0][1:0][E_W-1:0] work_ee;
  logic [3:0][1:0][E_W-1:0] work_eo;
  logic                     load_low;
  logic                     load_high;
  logic                     turn_low;
  logic                     turn_high;

  assign load_low  = transfer && !arriving.high;
  assign load_high = transfer && (arriving.tall || arriving.high);
  assign turn_low  = queue[0].valid && !queue[0].high;
  assign turn_high = queue[0].valid && (queue[0].high || queue[0].tall);

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (load_high) begin
        for (int n = 0; n < 8; n++) begin
          if (arriving.tall) begin
            work_o[column][n] <= C_W'($signed(next_o[column][n]));
          end else if (n < 4) begin
            work_o[column][n] <= next_c[column][n];
          end else begin
            work_o[column][n] <= C_W'(n < 6 ? next_ee[column][n - 4] : next_eo[column][n - 6]);
          end
        end
      end else if (turn_high) begin
        work_o[column] <= work_o[(column + 1) % 4];
      end
      if (load_low) begin
        work_c[column]  <= next_c[column];
        work_ee[column] <= next_ee[column];
        work_eo[column] <= next_eo[column];
      end else if (turn_low) begin
        work_c[column]  <= work_c[(column + 1) % 4];
        work_ee[column] <= work_ee[(column + 1) % 4];
        work_eo[column] <= work_eo[(column + 1) % 4];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transform and corner turn
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0] column;
    logic       first;
    logic       last;
    logic [2:0] cand;
    logic       wide;
    logic       tall;
  } col_tag_t;

  logic [15:0][E_W-1:0] vector;
  col_tag_t             engine_tag;
  logic                 out_valid;
  logic [3:0][15:0]     out_data;
  col_tag_t             out_tag;
  logic                 engine_busy;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      vector[n] = E_W'($signed(work_o[0][n]));
    end
    for (int n = 0; n < 4; n++) begin
      vector[8 + n] = queue[0].high ? E_W'($signed(work_o[0][n])) : E_W'($signed(work_c[0][n]));
    end
    for (int n = 0; n < 2; n++) begin
      vector[12 + n] = queue[0].high ? E_W'($signed(work_o[0][4 + n])) : work_ee[0][n];
      vector[14 + n] = queue[0].high ? E_W'($signed(work_o[0][6 + n])) : work_eo[0][n];
    end
  end

  assign engine_tag = '{column: step[1:0], first: queue[0].first && step == 4'd0,
                        last: queue[0].last && step_last, cand: queue[0].cand,
                        wide: queue[0].wide, tall: queue[0].tall};

  ciip_fdct4 #(
    .IN_W    (O_W),
    .SUM_W   (26),
    .SHIFT   (10),
    .TAG_W   ($bits(col_tag_t)),
    .IN_REG  (1'b1),
    .OUT_REG (1'b0)
  ) u_fdct (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (queue[0].valid),
    .in_wide   (queue[0].tall),
    .in_phase  (step[3:2]),
    .in_vector (vector),
    .in_tag    (engine_tag),
    .mid_valid (),
    .mid_tag   (),
    .mid_data  (),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_tag   (out_tag),
    .busy      (engine_busy)
  );

  logic             turn_valid;
  logic [1:0]       turn_row;
  logic [3:0][15:0] turn_data;

  ciip_xpose4 u_turn (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (out_valid),
    .in_column (out_tag.column),
    .in_data   (out_data),
    .out_valid (turn_valid),
    .out_row   (turn_row),
    .out_data  (turn_data)
  );

  // Context of the tile leaving the corner turn
  logic      tile_start;
  logic      tile_first;
  logic      tile_last;
  ciip_blk_t tile_blk;

  always_ff @(posedge clk) begin
    if (out_valid && out_tag.column == 2'd0) begin
      tile_start <= out_tag.first;
    end
    if (out_valid && out_tag.column == 2'd3) begin
      tile_first <= tile_start;
      tile_last  <= out_tag.last;
      tile_blk   <= '{first: 1'b0, last: 1'b0, cand: out_tag.cand, wlog: out_tag.wide, hlog: out_tag.tall};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= turn_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (turn_valid) begin
      coef_data      <= turn_data;
      coef_blk       <= tile_blk;
      coef_blk.first <= tile_first && turn_row == 2'd0;
      coef_blk.last  <= tile_last && turn_row == 2'd3;
    end
  end

  assign busy = fill_active || queue[0].valid || engine_busy || turn_valid || coef_valid;

  // --------------------------------------------------------------------------
  // Ring occupancy
  // --------------------------------------------------------------------------

  // Words from a block's start until its last words are taken from the ring
  logic [8:0] ring_words;

  function automatic logic [8:0] block_words(input logic wlog, input logic hlog);
    return {2'b00, wlog & hlog, wlog ^ hlog, !(wlog | hlog), 4'd0};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_words <= '0;
    end else begin
      ring_words <= ring_words + (blk_push ? block_words(blk_info.wlog, blk_info.hlog) : '0)
                    - (desc_pop ? block_words(desc.wlog, desc.hlog) : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (ring_words <= 9'd256) else $error("ciip_fwd_col: ring overflow");
      assert (!(blk_push && desc_count == 4'd8 && !desc_pop)) else $error("ciip_fwd_col: block queue overflow");
      // Groups after the first of a block follow without a gap
      if (finish && !queue[0].last) begin
        assert (keep_0.valid || transfer) else $error("ciip_fwd_col: group late");
      end
      if (capture_valid) begin
        assert (capture_tall == desc.hlog) else $error("ciip_fwd_col: block changed under a capture");
      end
      if (capture_valid && capture_snoop) begin
        assert (wr_valid && wr_seq == desc.seq && wr_group == fill_group
                && wr_row == last_row - {1'b0, capture_index})
          else $error("ciip_fwd_col: snooped row missing");
      end
    end
  end

endmodule
