// ============================================================================
// ciip_nbr_store.sv  Neighbour registers, boundary slots and top line
// ============================================================================

module ciip_nbr_store
  import ciip_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            st_valid,
  input  logic [2:0]                      st_cand,
  input  logic [2:0]                      st_x8,
  input  logic [2:0]                      st_y8,
  input  logic                            st_wlog,
  input  logic                            st_hlog,
  input  logic [6:0]                      st_avail,

  input  logic                            cm_valid,
  input  logic [2:0]                      cm_cand,

  input  logic                            rg_valid,
  input  logic [5:0]                      rg_xctb,
  input  logic [5:0]                      rg_yctb,
  input  logic                            rg_first,

  input  logic                            bh_valid,
  input  logic [2:0]                      bh_x8,
  input  logic [2:0]                      bh_y8,
  input  logic [2:0]                      bh_w8m1,
  input  logic [2:0]                      bh_h8m1,
  input  logic                            bh_intra,
  input  logic                            bd_valid,
  input  logic [59:0]                     bd_data,

  input  logic                            rb_valid,
  input  logic [2:0]                      rb_cand,
  input  logic [3:0]                      rb_row,
  input  logic [1:0]                      rb_beat,
  input  logic                            rb_last,
  input  logic [LANES-1:0][SAMPLE_W-1:0]  rb_data,

  output logic                            nbr_busy,
  output logic                            pl_valid,
  output logic [LANES-1:0][SAMPLE_W-1:0]  pl_data,
  output logic [1:0]                      pl_wgt,
  output logic                            busy
);

  localparam int TOP_COLS  = 80;
  localparam int LEFT_ROWS = 64;
  localparam int GRID      = 8;

  localparam int AV_CORNER = 6;
  localparam int AV_LEFT   = 5;
  localparam int AV_BELOW1 = 4;
  localparam int AV_BELOW2 = 3;
  localparam int AV_ABOVE  = 2;
  localparam int AV_RIGHT1 = 1;
  localparam int AV_RIGHT2 = 0;

  typedef logic [SAMPLE_W-1:0] sample_t;
  typedef logic [SAMPLE_W:0]   entry_t;

  // Eight columns of the top row or eight rows of the left column
  typedef struct packed {
    logic             en;
    logic [2:0]       group;
    logic [7:0]       mask;
    sample_t [7:0]    data;
  } chunk_t;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Entries hold {intra flag, sample}. The corner table keeps the sample at
  // every point (8i - 1, 8j - 1) of the region grid. Sample storage has no
  // reset, because a sample is read only after a load, commit or boundary
  // has written it or while the descriptor marks it unavailable.
  entry_t  [TOP_COLS-1:0]              top_q;
  entry_t  [LEFT_ROWS-1:0]             left_q;
  sample_t [GRID-1:0][GRID-1:0]        corner_q;
  sample_t                             saved_q;

  sample_t [CAND_SLOTS-1:0][15:0]      pend_bottom_q;
  sample_t [CAND_SLOTS-1:0][14:0]      pend_right_q;

  logic    [CAND_SLOTS-1:0][2:0]       geo_x8_q;
  logic    [CAND_SLOTS-1:0][2:0]       geo_y8_q;
  logic    [CAND_SLOTS-1:0]            geo_wlog_q;
  logic    [CAND_SLOTS-1:0]            geo_hlog_q;
  logic    [CAND_SLOTS-1:0]            flight_q;

  // ==========================================================================
  // Input stations
  // ==========================================================================

  logic                                st_q;
  logic [2:0]                          st_cand_q;
  logic [2:0]                          st_x8_q;
  logic [2:0]                          st_y8_q;
  logic                                st_wlog_q;
  logic                                st_hlog_q;
  logic [6:0]                          st_avail_q;
  logic [GRID-1:0]                     st_col_q;
  logic [GRID-1:0]                     st_row_q;

  logic                                cm_q;
  logic [CAND_SLOTS-1:0]               cm_slot;
  logic [CAND_SLOTS-1:0]               cm_slot_q;

  logic                                bd_q;

  logic                                rb_q;
  logic [2:0]                          rb_cand_q;
  logic [3:0]                          rb_row_q;
  logic [1:0]                          rb_beat_q;
  logic                                rb_last_q;
  sample_t [LANES-1:0]                 rb_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_q <= 1'b0;
      cm_q <= 1'b0;
      bd_q <= 1'b0;
      rb_q <= 1'b0;
    end else begin
      st_q <= st_valid;
      cm_q <= cm_valid;
      bd_q <= bd_valid;
      rb_q <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid) begin
      st_cand_q  <= st_cand;
      st_x8_q    <= st_x8;
      st_y8_q    <= st_y8;
      st_wlog_q  <= st_wlog;
      st_hlog_q  <= st_hlog;
      st_avail_q <= st_avail;
      for (int i = 0; i < GRID; i++) begin
        st_col_q[i] <= st_x8 == 3'(i);
        st_row_q[i] <= st_y8 == 3'(i);
      end
    end
    if (cm_valid) begin
      cm_slot_q <= cm_slot;
    end
    if (rb_valid) begin
      rb_cand_q <= rb_cand;
      rb_row_q  <= rb_row;
      rb_beat_q <= rb_beat;
      rb_last_q <= rb_last;
      rb_data_q <= rb_data;
    end
  end

  // ==========================================================================
  // Candidate geometry and pending boundaries
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (st_q) begin
      geo_x8_q[st_cand_q]   <= st_x8_q;
      geo_y8_q[st_cand_q]   <= st_y8_q;
      geo_wlog_q[st_cand_q] <= st_wlog_q;
      geo_hlog_q[st_cand_q] <= st_hlog_q;
    end
  end

  // A slot counts as in flight from its start to its last reconstructed beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_q <= '0;
    end else begin
      for (int c = 0; c < CAND_SLOTS; c++) begin
        if (st_q && st_cand_q == 3'(c)) begin
          flight_q[c] <= 1'b1;
        end else if (rb_q && rb_last_q && rb_cand_q == 3'(c)) begin
          flight_q[c] <= 1'b0;
        end
      end
    end
  end

  // Bottom row and right column of each candidate, from its rb beats
  logic rb_wlog;
  logic rb_hlog;
  logic rb_bottom;
  logic rb_right;

  assign rb_wlog   = geo_wlog_q[rb_cand_q];
  assign rb_hlog   = geo_hlog_q[rb_cand_q];
  assign rb_bottom = rb_q && rb_row_q == {rb_hlog, 3'b111};
  assign rb_right  = rb_q && rb_beat_q == {rb_wlog, 1'b1} && !rb_bottom;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CAND_SLOTS; c++) begin
      for (int k = 0; k < 16; k++) begin
        if (rb_bottom && rb_cand_q == 3'(c) && rb_beat_q == 2'(k / 4)) begin
          pend_bottom_q[c][k] <= rb_data_q[k%4];
        end
      end
      for (int k = 0; k < 15; k++) begin
        if (rb_right && rb_cand_q == 3'(c) && rb_row_q == 4'(k)) begin
          pend_right_q[c][k] <= rb_data_q[LANES-1];
        end
      end
    end
  end

  // ==========================================================================
  // Commit
  // ==========================================================================

  // The committed slot's bottom row goes to the top row, its right column
  // (closed by the bottom-right sample) to the left column.
  logic    [2:0]    cm_x8;
  logic    [2:0]    cm_y8;
  logic             cm_wlog;
  logic             cm_hlog;
  sample_t [15:0]   cm_bottom;
  sample_t [14:0]   cm_right;
  sample_t          cm_end;
  chunk_t  [1:0]    cm_top;
  chunk_t  [1:0]    cm_left;

  // The slot is decoded one-hot, so the selects below are AND-OR trees.
  // The geometry is taken at cm_valid to decode the write enables, the
  // samples a cycle later, because the last rb beat of the slot can still
  // be landing in the pending registers at cm_valid.
  logic             cm_x8_odd_q;
  logic             cm_y8_odd_q;
  logic             cm_wlog_q;
  logic             cm_hlog_q;

  always_comb begin
    for (int c = 0; c < CAND_SLOTS; c++) begin
      cm_slot[c] = cm_cand == 3'(c);
    end
    cm_x8     = '0;
    cm_y8     = '0;
    cm_wlog   = 1'b0;
    cm_hlog   = 1'b0;
    cm_bottom = '0;
    cm_right  = '0;
    for (int c = 0; c < CAND_SLOTS; c++) begin
      cm_x8     |= {3{cm_slot[c]}} & geo_x8_q[c];
      cm_y8     |= {3{cm_slot[c]}} & geo_y8_q[c];
      cm_wlog   |= cm_slot[c] & geo_wlog_q[c];
      cm_hlog   |= cm_slot[c] & geo_hlog_q[c];
      cm_bottom |= {16*SAMPLE_W{cm_slot_q[c]}} & pend_bottom_q[c];
      cm_right  |= {15*SAMPLE_W{cm_slot_q[c]}} & pend_right_q[c];
    end
  end

  always_ff @(posedge clk) begin
    if (cm_valid) begin
      cm_x8_odd_q <= cm_x8[0];
      cm_y8_odd_q <= cm_y8[0];
      cm_wlog_q   <= cm_wlog;
      cm_hlog_q   <= cm_hlog;
    end
  end

  assign cm_end = cm_wlog_q ? cm_bottom[15] : cm_bottom[7];

  always_comb begin
    cm_top[0]  = '{en: cm_valid,           group: cm_x8,        mask: 8'hff, data: '0};
    cm_top[1]  = '{en: cm_valid & cm_wlog, group: cm_x8 + 3'd1, mask: 8'hff, data: '0};
    cm_left[0] = '{en: cm_valid,           group: cm_y8,        mask: 8'hff, data: '0};
    cm_left[1] = '{en: cm_valid & cm_hlog, group: cm_y8 + 3'd1, mask: 8'hff, data: '0};
  end

  // Commit samples by group parity
  sample_t [1:0][7:0] cm_top_lane;
  sample_t [1:0][7:0] cm_left_lane;
  sample_t [7:0]      cm_left_low;
  sample_t [7:0]      cm_left_high;

  assign cm_left_low  = {cm_hlog_q ? cm_right[7] : cm_end, cm_right[6:0]};
  assign cm_left_high = {cm_end, cm_right[14:8]};

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      cm_top_lane[parity]  = cm_x8_odd_q == 1'(parity) ? cm_bottom[7:0] : cm_bottom[15:8];
      cm_left_lane[parity] = cm_y8_odd_q == 1'(parity) ? cm_left_low : cm_left_high;
    end
  end

  // ==========================================================================
  // Boundary of another mode
  // ==========================================================================

  // Stream position p runs along the bottom row (p < w) and then down the
  // right column, so p % 8 is the lane in both. A beat of six samples
  // touches at most two chunks, the low one at p / 8 and the next.
  typedef struct packed {
    logic [7:0] low_mask;
    logic [7:0] high_mask;
    logic [7:0] left_low_mask;
    logic [5:0] end_pick;
    logic       end_here;
    logic       top_low_on;
    logic       top_high_on;
    logic       left_low_on;
    logic       left_high_on;
    logic [2:0] top_low_group;
    logic [2:0] top_high_group;
    logic [2:0] left_low_group;
    logic [2:0] left_high_group;
  } bnd_beat_t;

  // Masks, enables and groups of the beat at position pos
  function automatic bnd_beat_t plan_beat(input logic [6:0] pos, input logic [2:0] x8, input logic [2:0] y8,
                                          input logic [3:0] w8, input logic [3:0] h8, input logic [6:0] total);
    bnd_beat_t  beat;
    logic [3:0] low;
    logic [3:0] high;
    logic [6:0] remaining;
    logic [6:0] end_index;
    logic       end_here;
    logic       low_top;
    logic       high_top;
    low       = pos[6:3];
    high      = low + 4'd1;
    remaining = total - pos;
    end_index = {w8, 3'b000} - 7'd1 - pos;
    end_here  = end_index < 7'd6;
    low_top   = low < w8;
    high_top  = high < w8;
    beat      = '0;
    for (int m = 0; m < 6; m++) begin
      logic [3:0] lane;
      lane = 4'(pos[2:0]) + 4'(m);
      if (7'(m) < remaining) begin
        if (lane < 4'd8) begin
          beat.low_mask[lane[2:0]] = 1'b1;
        end else begin
          beat.high_mask[lane[2:0]] = 1'b1;
        end
      end
      beat.end_pick[m] = end_index == 7'(m);
    end
    beat.top_low_on      = low_top && |beat.low_mask;
    beat.top_high_on     = high_top && |beat.high_mask;
    beat.left_high_on    = !high_top && |beat.high_mask;
    beat.top_low_group   = x8 + low[2:0];
    beat.top_high_group  = x8 + high[2:0];
    beat.left_high_group = y8 + 3'(high - w8);
    beat.end_here        = end_here;
    if (end_here) begin
      beat.left_low_on    = 1'b1;
      beat.left_low_group = y8 + 3'(h8 - 4'd1);
      beat.left_low_mask  = 8'h80;
    end else begin
      beat.left_low_on    = !low_top && |beat.low_mask;
      beat.left_low_group = y8 + 3'(low - w8);
      beat.left_low_mask  = beat.low_mask;
    end
    return beat;
  endfunction

  logic [2:0]  bnd_x8_q;
  logic [2:0]  bnd_y8_q;
  logic [3:0]  bnd_w8_q;
  logic [3:0]  bnd_h8_q;
  logic        bnd_intra_q;
  logic [6:0]  bnd_total_q;
  logic [6:0]  bnd_pos_q;
  logic [3:0]  bnd_grid_row_q;
  logic [3:0]  bnd_grid_col_q;
  bnd_beat_t   bnd_beat_q;
  logic [6:0]  bnd_pos_next;
  logic [3:0]  bh_w8;
  logic [3:0]  bh_h8;
  logic [6:0]  bh_total;

  assign bnd_pos_next = bnd_pos_q + 7'd6;
  assign bh_w8        = 4'(bh_w8m1) + 4'd1;
  assign bh_h8        = 4'(bh_h8m1) + 4'd1;
  assign bh_total     = 7'({5'(bh_w8m1) + 5'(bh_h8m1) + 5'd2, 3'b000} - 8'd1);

  // The plan of the next beat is registered with the position, so the
  // position arithmetic stays off the paths to the write enables.
  always_ff @(posedge clk) begin
    if (bh_valid) begin
      bnd_x8_q       <= bh_x8;
      bnd_y8_q       <= bh_y8;
      bnd_w8_q       <= bh_w8;
      bnd_h8_q       <= bh_h8;
      bnd_grid_row_q <= 4'(bh_y8) + bh_h8;
      bnd_grid_col_q <= 4'(bh_x8) + bh_w8;
      bnd_intra_q    <= bh_intra;
      bnd_total_q    <= bh_total;
      bnd_pos_q      <= '0;
      bnd_beat_q     <= plan_beat(7'd0, bh_x8, bh_y8, bh_w8, bh_h8, bh_total);
    end else if (bd_valid) begin
      bnd_pos_q  <= bnd_pos_next;
      bnd_beat_q <= plan_beat(bnd_pos_next, bnd_x8_q, bnd_y8_q, bnd_w8_q, bnd_h8_q, bnd_total_q);
    end
  end

  sample_t [7:0]   low_data;
  sample_t [7:0]   high_data;
  sample_t         bnd_end;
  chunk_t  [1:0]   bnd_top;
  chunk_t  [1:0]   bnd_left;

  always_comb begin
    low_data  = '0;
    high_data = '0;
    bnd_end   = '0;
    for (int m = 0; m < 6; m++) begin
      logic [3:0] lane;
      lane = 4'(bnd_pos_q[2:0]) + 4'(m);
      if (lane < 4'd8) begin
        if (bnd_beat_q.low_mask[lane[2:0]]) begin
          low_data[lane[2:0]] = bd_data[10*m +: SAMPLE_W];
        end
      end else begin
        if (bnd_beat_q.high_mask[lane[2:0]]) begin
          high_data[lane[2:0]] = bd_data[10*m +: SAMPLE_W];
        end
      end
      if (bnd_beat_q.end_pick[m]) begin
        bnd_end = bd_data[10*m +: SAMPLE_W];
      end
    end
  end

  // The last bottom-row sample also closes the left column. Its beat never
  // writes a left chunk in the low half, so it takes that port.
  always_comb begin
    bnd_top[0]  = '{en: bd_valid && bnd_beat_q.top_low_on, group: bnd_beat_q.top_low_group,
                    mask: bnd_beat_q.low_mask, data: low_data};
    bnd_top[1]  = '{en: bd_valid && bnd_beat_q.top_high_on, group: bnd_beat_q.top_high_group,
                    mask: bnd_beat_q.high_mask, data: high_data};
    bnd_left[1] = '{en: bd_valid && bnd_beat_q.left_high_on, group: bnd_beat_q.left_high_group,
                    mask: bnd_beat_q.high_mask, data: high_data};
    bnd_left[0] = '{en: bd_valid && bnd_beat_q.left_low_on, group: bnd_beat_q.left_low_group,
                    mask: bnd_beat_q.left_low_mask,
                    data: bnd_beat_q.end_here ? {bnd_end, 70'd0} : low_data};
  end

  always_ff @(posedge clk) begin
    if (rst_n && bd_valid) begin
      assert (bnd_beat_q == plan_beat(bnd_pos_q, bnd_x8_q, bnd_y8_q, bnd_w8_q, bnd_h8_q, bnd_total_q))
        else $error("ciip_nbr_store: boundary beat plan out of step");
    end
  end

  // ==========================================================================
  // Neighbour register writes
  // ==========================================================================

  chunk_t [1:0]  write_top;
  chunk_t [1:0]  write_left;
  logic          write_flag;
  logic [3:0]    grid_row;
  logic [3:0]    grid_col;

  logic [79:0]             load_we;
  logic [4:0][SAMPLE_W:0]  load_data;
  logic                    load_begin;
  logic                    move_top;
  logic                    set_edges;
  logic                    line_active;

  assign write_top  = cm_valid ? cm_top  : bnd_top;
  assign write_left = cm_valid ? cm_left : bnd_left;
  assign write_flag = cm_valid ? 1'b0 : bnd_intra_q;
  assign grid_row   = cm_valid ? 4'(cm_y8) + (cm_hlog ? 4'd2 : 4'd1) : bnd_grid_row_q;
  assign grid_col   = cm_valid ? 4'(cm_x8) + (cm_wlog ? 4'd2 : 4'd1) : bnd_grid_col_q;

  // The two ports of a side write consecutive groups, or one group in
  // disjoint lanes, so each lane needs one value for even and one for odd
  // groups.
  sample_t [1:0][7:0]  top_lane;
  sample_t [1:0][7:0]  left_lane;
  logic    [GRID-1:0]  grid_row_hit;
  logic    [GRID-1:0]  grid_col_hit;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int l = 0; l < 8; l++) begin
        if (write_top[0].en && write_top[0].group[0] == 1'(parity) && write_top[0].mask[l]) begin
          top_lane[parity][l] = write_top[0].data[l];
        end else begin
          top_lane[parity][l] = write_top[1].data[l];
        end
        if (write_left[0].en && write_left[0].group[0] == 1'(parity) && write_left[0].mask[l]) begin
          left_lane[parity][l] = write_left[0].data[l];
        end else begin
          left_lane[parity][l] = write_left[1].data[l];
        end
      end
    end
  end

  // Commit and boundary writes are decoded into per-entry enables one cycle
  // ahead, so the enables of the gated register banks come from flops.
  logic    [63:0]              top_we_q;
  sample_t [1:0][7:0]          bnd_top_lane_q;
  sample_t [1:0][7:0]          bnd_left_lane_q;
  logic    [LEFT_ROWS-1:0]     left_we_q;
  sample_t [1:0][7:0]          top_lane_q;
  sample_t [1:0][7:0]          left_lane_q;
  logic                        write_flag_q;
  logic    [GRID-1:0][GRID-1:0] corner_row_we_q;
  logic    [GRID-1:0][GRID-1:0] corner_col_we_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_we_q        <= '0;
      left_we_q       <= '0;
      corner_row_we_q <= '0;
      corner_col_we_q <= '0;
    end else begin
      for (int c = 0; c < 64; c++) begin
        top_we_q[c] <= (write_top[0].en && write_top[0].group == 3'(c / 8) && write_top[0].mask[c%8]) ||
                       (write_top[1].en && write_top[1].group == 3'(c / 8) && write_top[1].mask[c%8]);
      end
      for (int r = 0; r < LEFT_ROWS; r++) begin
        left_we_q[r] <= (write_left[0].en && write_left[0].group == 3'(r / 8) && write_left[0].mask[r%8]) ||
                        (write_left[1].en && write_left[1].group == 3'(r / 8) && write_left[1].mask[r%8]);
      end
      for (int i = 0; i < GRID; i++) begin
        for (int j = 0; j < GRID; j++) begin
          corner_row_we_q[i][j] <= i > 0 && j > 0 && grid_row_hit[i] && grid_row == 4'(j);
          corner_col_we_q[i][j] <= i > 0 && j > 0 && !(grid_row_hit[i] && grid_row == 4'(j)) &&
                                   grid_col_hit[j] && grid_col == 4'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bd_valid) begin
      bnd_top_lane_q  <= top_lane;
      bnd_left_lane_q <= left_lane;
    end
    if (cm_valid || bd_valid) begin
      write_flag_q <= write_flag;
    end
  end

  assign top_lane_q  = cm_q ? cm_top_lane : bnd_top_lane_q;
  assign left_lane_q = cm_q ? cm_left_lane : bnd_left_lane_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < TOP_COLS; c++) begin
      if (load_we[c]) begin
        top_q[c] <= load_data[c%5];
      end else if (move_top && c < 16) begin
        top_q[c] <= top_q[c+64];
      end else if (c < 64) begin
        if (top_we_q[c]) begin
          top_q[c] <= {write_flag_q, top_lane_q[(c/8)%2][c%8]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < LEFT_ROWS; r++) begin
      if (left_we_q[r]) begin
        left_q[r] <= {write_flag_q, left_lane_q[(r/8)%2][r%8]};
      end
    end
  end

  // A grid point takes the last sample of the chunk written on its left
  // (same grid row) or above it (same grid column).
  always_comb begin
    for (int k = 0; k < GRID; k++) begin
      grid_row_hit[k] = 1'b0;
      grid_col_hit[k] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        grid_row_hit[k] = grid_row_hit[k] |
                          (write_top[p].en && write_top[p].mask[7] && 4'(write_top[p].group) + 4'd1 == 4'(k));
        grid_col_hit[k] = grid_col_hit[k] |
                          (write_left[p].en && write_left[p].mask[7] && 4'(write_left[p].group) + 4'd1 == 4'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < GRID; i++) begin
      for (int j = 0; j < GRID; j++) begin
        if (i == 0 && j == 0) begin
          if (load_begin) begin
            corner_q[i][j] <= saved_q;
          end
        end else if (j == 0) begin
          if (set_edges) begin
            corner_q[i][j] <= top_q[8*i-1][SAMPLE_W-1:0];
          end
        end else if (i == 0) begin
          if (set_edges) begin
            corner_q[i][j] <= left_q[8*j-1][SAMPLE_W-1:0];
          end
        end else if (corner_row_we_q[i][j]) begin
          corner_q[i][j] <= top_lane_q[(i-1)%2][7];
        end else if (corner_col_we_q[i][j]) begin
          corner_q[i][j] <= left_lane_q[(j-1)%2][7];
        end
      end
    end
  end

  // Column 63 as loaded becomes the next region's corner
  always_ff @(posedge clk) begin
    if (load_we[63]) begin
      saved_q <= load_data[63%5][SAMPLE_W-1:0];
    end
  end

  // ==========================================================================
  // Top-line memories
  // ==========================================================================

  logic [2:0]       sram_ce;
  logic             sram_we;
  logic [7:0]       sram_addr;
  logic [63:0]      sram_wdata;
  logic [2:0][63:0] sram_rdata;

  ciip_line_transfer u_line (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (rg_valid),
    .xctb       (rg_xctb),
    .first      (rg_first),
    .top        (top_q),
    .sram_ce    (sram_ce),
    .sram_we    (sram_we),
    .sram_addr  (sram_addr),
    .sram_wdata (sram_wdata),
    .sram_rdata (sram_rdata),
    .load_we    (load_we),
    .load_data  (load_data),
    .load_begin (load_begin),
    .move_top   (move_top),
    .set_edges  (set_edges),
    .active     (line_active)
  );

  for (genvar m = 0; m < 3; m++) begin : g_line
    ciip_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (sram_ce[m]),
      .we      (sram_we),
      .addr    (sram_addr),
      .wdata   (sram_wdata),
      .rdata   (sram_rdata[m])
    );
  end

  // ==========================================================================
  // Reference copy
  // ==========================================================================

  // The copy is taken in the cycle after st_valid, so a commit or boundary
  // beat presented up to the cycle before st_valid is included.
  sample_t [17:0]      top_pick;
  sample_t [17:0]      left_pick;
  sample_t             top_far_pick;
  sample_t             left_far_pick;
  sample_t             corner_pick;
  logic                top_flag;
  logic                left_flag;
  logic [3:0]          below_row;
  logic [6:0]          avail_eff;
  logic [1:0]          weight;

  always_comb begin
    top_pick      = '0;
    left_pick     = '0;
    top_far_pick  = '0;
    left_far_pick = '0;
    corner_pick   = '0;
    top_flag      = 1'b0;
    left_flag     = 1'b0;
    for (int i = 0; i < GRID; i++) begin
      for (int k = 0; k < 18; k++) begin
        top_pick[k] |= {SAMPLE_W{st_col_q[i]}} & top_q[8*i+k][SAMPLE_W-1:0];
        if (8*i + k < LEFT_ROWS) begin
          left_pick[k] |= {SAMPLE_W{st_row_q[i]}} & left_q[8*i+k][SAMPLE_W-1:0];
        end
      end
      if (8*i + 24 < TOP_COLS) begin
        top_far_pick |= {SAMPLE_W{st_col_q[i]}} & top_q[8*i+24][SAMPLE_W-1:0];
      end
      if (8*i + 24 < LEFT_ROWS) begin
        left_far_pick |= {SAMPLE_W{st_row_q[i]}} & left_q[8*i+24][SAMPLE_W-1:0];
      end
      top_flag |= st_col_q[i] & (st_wlog_q ? top_q[8*i+15][SAMPLE_W] : top_q[8*i+7][SAMPLE_W]);
      if (8*i + 15 < LEFT_ROWS) begin
        left_flag |= st_row_q[i] & (st_hlog_q ? left_q[8*i+15][SAMPLE_W] : left_q[8*i+7][SAMPLE_W]);
      end else begin
        left_flag |= st_row_q[i] & left_q[8*i+7][SAMPLE_W];
      end
      for (int j = 0; j < GRID; j++) begin
        corner_pick |= {SAMPLE_W{st_col_q[i] & st_row_q[j]}} & corner_q[i][j];
      end
    end
  end

  // Below-left rows under the region are never available. The planar unit
  // takes this at st_valid to set up its substitution selects.
  always_comb begin
    below_row            = 4'(st_y8) + (st_hlog ? 4'd2 : 4'd1);
    avail_eff            = st_avail;
    avail_eff[AV_BELOW1] = st_avail[AV_BELOW1] && below_row < 4'd8;
    avail_eff[AV_BELOW2] = st_avail[AV_BELOW2] && st_hlog && below_row < 4'd7;
    avail_eff[AV_RIGHT2] = st_avail[AV_RIGHT2] && st_wlog;
  end

  assign weight = 2'd1 + 2'(st_avail_q[AV_ABOVE] && top_flag) + 2'(st_avail_q[AV_LEFT] && left_flag);

  // ==========================================================================
  // Planar predictor
  // ==========================================================================

  logic planar_busy;

  ciip_planar u_planar (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_valid   (st_valid),
    .start_wlog    (st_wlog),
    .start_hlog    (st_hlog),
    .start_avail   (avail_eff),
    .copy_valid    (st_q),
    .copy_wlog     (st_wlog_q),
    .copy_hlog     (st_hlog_q),
    .copy_wgt      (weight),
    .copy_corner   (corner_pick),
    .copy_top      (top_pick),
    .copy_left     (left_pick),
    .copy_top_far  (top_far_pick),
    .copy_left_far (left_far_pick),
    .pl_valid      (pl_valid),
    .pl_data       (pl_data),
    .pl_wgt        (pl_wgt),
    .busy          (planar_busy)
  );

  assign nbr_busy = line_active;
  assign busy     = st_q | planar_busy | cm_q | bd_q | rb_q | (|flight_q) | line_active;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Commit loop depth. The slot number is registered at the first edge after
  // cm_valid and the registers are written at the second, so nothing else
  // may write them in that cycle, and the next cycle must show the samples.
  logic        cm_seen_q;
  logic [2:0]  cm_seen_x8_q;
  logic [2:0]  cm_seen_y8_q;
  sample_t     cm_seen_top_q;
  sample_t     cm_seen_left_q;

  always_ff @(posedge clk) begin
    cm_seen_q      <= rst_n && cm_q;
    if (cm_valid) begin
      cm_seen_x8_q   <= cm_x8;
      cm_seen_y8_q   <= cm_y8;
    end
    cm_seen_top_q  <= cm_bottom[0];
    cm_seen_left_q <= cm_left_low[0];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (2'(cm_valid) + 2'(rg_valid) + 2'(bh_valid) + 2'(bd_valid) <= 2'd1)
        else $error("commit, region and boundary inputs overlap");
      assert (!(line_active && (cm_valid || bh_valid || bd_valid || rg_valid || st_valid)))
        else $error("input while the top line is transferred");
      if (cm_q) begin
        assert (!bd_q && !line_active) else $error("commit write blocked");
      end
      if (cm_seen_q) begin
        assert (top_q[{cm_seen_x8_q, 3'b000}] == {1'b0, cm_seen_top_q})
          else $error("commit not in the top row two edges after cm_valid");
        assert (left_q[{cm_seen_y8_q, 3'b000}] == {1'b0, cm_seen_left_q})
          else $error("commit not in the left column two edges after cm_valid");
      end
      if (bd_valid && bnd_beat_q.end_here) begin
        assert (!(bnd_pos_q[6:3] >= bnd_w8_q && |bnd_beat_q.low_mask)) else $error("boundary left port used twice");
      end
      if (rb_q && rb_last_q) begin
        assert (rb_bottom && rb_beat_q == {rb_wlog, 1'b1}) else $error("rb_last on a wrong beat");
      end
    end
  end

endmodule
