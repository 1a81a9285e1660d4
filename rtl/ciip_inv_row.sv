// ============================================================================
// ciip_inv_row.sv  Inverse row pass from the transpose ring
// ============================================================================

module ciip_inv_row
  import ciip_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Column pass writes and progress
  input  logic                         wr_valid,
  input  logic [63:0]                  wr_data,
  input  logic [3:0]                   wr_seq,
  input  logic [3:0]                   wr_row,
  input  logic [1:0]                   wr_group,
  input  logic [3:0]                   done_seq,
  input  logic [2:0]                   done_groups,
  input  logic [15:0]                  done_rows,
  input  logic                         tile_valid,
  input  logic [3:0]                   tile_seq,
  input  logic [3:0]                   tile_row,
  input  logic [1:0]                   tile_group,

  input  logic                         blk_push,
  input  logic [3:0]                   blk_seq,
  input  logic [7:0]                   blk_base,
  input  ciip_blk_t                    blk_info,

  // Ring read ports, one per regfile
  output logic [1:0]                   rd_en,
  output logic [1:0][6:0]              rd_addr,
  input  logic [1:0][63:0]             rd_data,

  output logic                         ires_valid,
  output ciip_blk_t                    ires_blk,
  output logic [LANES-1:0][COEF_W-1:0] ires_data,

  output logic                         busy
);

  // --------------------------------------------------------------------------
  // Blocks waiting for the row pass
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0] seq;
    logic [7:0] base;
    logic [2:0] cand;
    logic       wlog;
    logic       hlog;
  } blk_desc_t;

  // The second entry is visible, so that a 16-wide block can gather its
  // first row's upper words while the last row of an 8-wide block waits.
  // The queue is a ring with registered copies of its first two entries, so
  // that a pop moves two entries and not the whole store.
  blk_desc_t       desc_in;
  blk_desc_t       desc;
  blk_desc_t       desc_next;
  blk_desc_t [7:0] desc_store;
  logic [2:0]      desc_rd_ptr;
  logic [2:0]      desc_wr_ptr;
  logic [3:0]      desc_count;
  logic            desc_empty;
  logic            desc_pop;

  assign desc_in    = '{seq: blk_seq, base: blk_base, cand: blk_info.cand,
                        wlog: blk_info.wlog, hlog: blk_info.hlog};
  assign desc_empty = desc_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count  <= '0;
      desc_rd_ptr <= '0;
      desc_wr_ptr <= '0;
    end else begin
      desc_count  <= desc_count + 4'(blk_push) - 4'(desc_pop);
      desc_rd_ptr <= desc_rd_ptr + 3'(desc_pop);
      desc_wr_ptr <= desc_wr_ptr + 3'(blk_push);
    end
  end

  always_ff @(posedge clk) begin
    if (blk_push) begin
      desc_store[desc_wr_ptr] <= desc_in;
    end
  end

  // Head copies: a push lands at position desc_count - desc_pop
  always_ff @(posedge clk) begin
    if (desc_pop) begin
      desc      <= (blk_push && desc_count == 4'd1) ? desc_in : desc_next;
      desc_next <= (blk_push && desc_count == 4'd2) ? desc_in : desc_store[desc_rd_ptr + 3'd2];
    end else begin
      if (blk_push && desc_count == 4'd0) begin
        desc <= desc_in;
      end
      if (blk_push && desc_count == 4'd1) begin
        desc_next <= desc_in;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gathering the words of one row
  // --------------------------------------------------------------------------

  // Word m of row y sits at base + y*(w/4) + m, in regfile m % 2. A word is
  // read once written, or taken as the column pass writes it. The last word
  // of a row may still be on its way: the column pass announces it a cycle
  // ahead, and the engine then takes it from the write in its first phase.
  logic             gather_active;
  logic [3:0]       gather_row;
  logic [3:0]       need;
  logic [3:0]       word_mask;
  logic [3:0]       written;
  logic [3:0]       announce;
  logic [3:0]       write_hit;
  logic [3:0]       issue;
  logic [3:0]       waiting;
  logic             gather_done;
  logic             load;
  logic             row_last;
  logic [3:0]       late;
  logic [3:0][63:0] gather;
  logic [3:0][63:0] gather_next;

  assign gather_active = !desc_empty;
  assign word_mask     = desc.wlog ? 4'hf : 4'h3;
  assign row_last      = gather_row == (desc.hlog ? 4'd15 : 4'd7);

  // Words 2 and 3 of the next block's first row, gathered ahead while the
  // last row of an 8-wide block waits for the engine
  logic       ahead_active;
  logic [3:0] ahead_written;
  logic [3:0] ahead_write;
  logic [3:0] ahead_issue;
  logic [1:0] ahead_need;

  assign ahead_active = gather_active && !desc.wlog && row_last && desc_count >= 4'd2 && desc_next.wlog;

  function automatic logic older_than(input logic [3:0] seq);
    return 4'(done_seq - seq) != '0 && 4'(done_seq - seq) < 4'd8;
  endfunction

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      written[word] = older_than(desc.seq) || done_seq == desc.seq
                      && (3'(word) < done_groups || 3'(word) == done_groups && done_rows[gather_row]);
      announce[word] = gather_active && need[word] && word_mask[word] && tile_valid && tile_seq == desc.seq
                       && tile_row == gather_row && tile_group == 2'(word);
      write_hit[word] = gather_active && need[word] && word_mask[word] && wr_valid && wr_seq == desc.seq
                        && wr_row == gather_row && wr_group == 2'(word);
      ahead_written[word] = older_than(desc_next.seq) || done_seq == desc_next.seq
                            && (3'(word) < done_groups || 3'(word) == done_groups && done_rows[0]);
      ahead_write[word] = word >= 2 && ahead_active && ahead_need[word % 2] && wr_valid
                          && wr_seq == desc_next.seq && wr_row == 4'd0 && wr_group == 2'(word);
    end
  end

  // One read per regfile: words 0 and 2 share one, 1 and 3 the other
  always_comb begin
    logic [3:0] candidate;
    candidate   = need & word_mask & written & ~write_hit & ~announce;
    issue       = '0;
    ahead_issue = '0;
    for (int bank = 0; bank < 2; bank++) begin
      if (candidate[bank]) begin
        issue[bank] = gather_active;
      end else if (candidate[bank + 2]) begin
        issue[bank + 2] = gather_active;
      end else if (ahead_active && ahead_need[bank] && ahead_written[bank + 2] && !ahead_write[bank + 2]) begin
        ahead_issue[bank + 2] = 1'b1;
      end
    end
  end

  always_comb begin
    logic [7:0] row_base;
    row_base = desc.base + (desc.wlog ? {2'b00, gather_row, 2'b00} : {3'b000, gather_row, 1'b0});
    for (int bank = 0; bank < 2; bank++) begin
      logic [7:0] index;
      if (ahead_issue[bank + 2]) begin
        index = desc_next.base + 8'(bank + 2);
      end else begin
        index = row_base + (issue[bank + 2] ? 8'(bank + 2) : 8'(bank));
      end
      rd_en[bank]   = issue[bank] || issue[bank + 2] || ahead_issue[bank + 2];
      rd_addr[bank] = index[7:1];
    end
  end

  always_comb begin
    gather_next = gather;
    for (int word = 0; word < 4; word++) begin
      if (write_hit[word] || ahead_write[word]) begin
        gather_next[word] = wr_data;
      end else if (waiting[word]) begin
        gather_next[word] = rd_data[word % 2];
      end
    end
  end

  // Done once every word is in, or one is announced for the next cycle
  assign late        = need & word_mask & ~write_hit;
  assign gather_done = gather_active && (late & ~announce) == '0;

  // Words of the next row written in the cycle this row goes to the engine
  logic       next_valid;
  logic [3:0] next_seq;
  logic [3:0] next_row;
  logic [3:0] next_write;

  assign next_valid = row_last ? desc_count >= 4'd2 : 1'b1;
  assign next_seq   = row_last ? desc_next.seq : desc.seq;
  assign next_row   = row_last ? 4'd0 : gather_row + 4'd1;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      next_write[word] = load && next_valid && wr_valid && wr_seq == next_seq && wr_row == next_row
                         && wr_group == 2'(word);
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      if (next_write[word]) begin
        gather[word] <= wr_data;
      end else begin
        gather[word] <= gather_next[word];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need       <= 4'hf;
      ahead_need <= 2'b11;
      waiting    <= '0;
      gather_row <= '0;
    end else begin
      waiting <= issue | ahead_issue;
      if (!gather_active) begin
        need       <= 4'hf;
        ahead_need <= 2'b11;
        gather_row <= '0;
      end else if (load && row_last) begin
        need       <= {ahead_need & ~ahead_write[3:2] & ~ahead_issue[3:2], 2'b11} & ~next_write;
        ahead_need <= 2'b11;
        gather_row <= '0;
      end else if (load) begin
        need       <= 4'hf & ~next_write;
        gather_row <= gather_row + 4'd1;
      end else begin
        need       <= need & ~write_hit & ~issue;
        ahead_need <= ahead_active ? ahead_need & ~ahead_write[3:2] & ~ahead_issue[3:2] : 2'b11;
      end
    end
  end

  assign desc_pop = load && row_last;

  // --------------------------------------------------------------------------
  // Row engine
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       first;
    logic       last;
    logic       odd;
    logic [2:0] cand;
    logic       wide;
    logic       tall;
  } row_ctx_t;

  logic [3:0][63:0]  line;
  logic [3:0]        line_late;
  logic [3:0]        line_seq;
  logic [3:0]        line_row;
  logic [15:0][15:0] vector;
  row_ctx_t          line_ctx;
  logic              line_valid;
  logic [1:0]        line_phase;
  logic              line_end;
  logic              engine_free;
  logic              parity;

  assign line_end    = line_valid && line_phase == (line_ctx.wide ? 2'd3 : 2'd1);
  assign engine_free = !line_valid || line_end;
  assign load        = gather_done && engine_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_phase <= '0;
      parity     <= 1'b0;
    end else if (load) begin
      line_valid <= 1'b1;
      line_phase <= '0;
      parity     <= !parity;
    end else if (line_valid) begin
      line_valid <= !line_end;
      line_phase <= line_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_late <= '0;
    end else begin
      line_late <= load ? late : '0;
    end
  end

  // A late word is taken from the write in the first phase and kept. The
  // words follow the gather whenever the engine is free, which keeps the late
  // load decision off their enables. The engine reads them only after a load.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      if (engine_free) begin
        line[word] <= gather_next[word];
      end else if (line_late[word]) begin
        line[word] <= wr_data;
      end
    end
    if (load) begin
      line_seq <= desc.seq;
      line_row <= gather_row;
    end
  end

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        vector[4 * word + lane] = line_late[word] ? wr_data[16 * lane +: 16] : line[word][16 * lane +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      line_ctx <= '{first: gather_row == 4'd0, last: row_last, odd: parity, cand: desc.cand,
                    wide: desc.wlog, tall: desc.hlog};
    end
  end

  typedef struct packed {
    logic       first;
    logic       last;
    logic       odd;
    logic [1:0] phase;
    logic [2:0] cand;
    logic       wide;
    logic       tall;
  } row_tag_t;

  row_tag_t         engine_tag;
  logic             out_valid;
  logic [3:0][15:0] out_data;
  row_tag_t         out_tag;
  logic             engine_busy;

  assign engine_tag = '{first: line_ctx.first, last: line_ctx.last, odd: line_ctx.odd, phase: line_phase,
                        cand: line_ctx.cand, wide: line_ctx.wide, tall: line_ctx.tall};

  ciip_idct4 #(
    .SUM_W   (26),
    .SHIFT   (10),
    .CLIP    (1'b0),
    .TAG_W   ($bits(row_tag_t)),
    .IN_REG  (1'b1),
    .OUT_REG (1'b1)
  ) u_idct (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (line_valid),
    .in_wide   (line_ctx.wide),
    .in_phase  (line_phase),
    .in_vector (vector),
    .in_tag    (engine_tag),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_tag   (out_tag),
    .busy      (engine_busy)
  );

  // --------------------------------------------------------------------------
  // Raster order
  // --------------------------------------------------------------------------

  // Phase p gives x = 2p, 2p+1, N-2-2p and N-1-2p. Rows alternate between
  // two buffers. The first beat of a row leaves four cycles after its first
  // phase for both widths, so a change of width never makes rows collide.
  logic [1:0][15:0][15:0] order;

  always_ff @(posedge clk) begin
    if (out_valid) begin
      logic [3:0] last_x;
      logic [3:0] x;
      last_x = out_tag.wide ? 4'd15 : 4'd7;
      x      = {1'b0, out_tag.phase, 1'b0};
      order[out_tag.odd][x] <= out_data[0];
      order[out_tag.odd][x + 4'd1]       <= out_data[1];
      order[out_tag.odd][last_x - x - 4'd1] <= out_data[2];
      order[out_tag.odd][last_x - x]     <= out_data[3];
    end
  end

  logic       emit_valid;
  logic [1:0] emit_beat;
  row_tag_t   emit_tag;
  logic [1:0] delay_valid;
  row_tag_t   delay_tag [2];
  logic       start;
  row_tag_t   start_tag;
  logic       emit_end;

  // Beat 0 leaves in the start cycle, later beats from the emit registers
  assign start     = out_valid && out_tag.wide && out_tag.phase == 2'd3 || delay_valid[1];
  assign start_tag = delay_valid[1] ? delay_tag[1] : out_tag;
  assign emit_end  = emit_valid && emit_beat == (emit_tag.wide ? 2'd3 : 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid  <= 1'b0;
      emit_beat   <= '0;
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[0], out_valid && !out_tag.wide && out_tag.phase == 2'd1};
      if (start) begin
        emit_valid <= 1'b1;
        emit_beat  <= 2'd1;
      end else if (emit_valid) begin
        emit_valid <= !emit_end;
        emit_beat  <= emit_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_tag[0] <= out_tag;
    delay_tag[1] <= delay_tag[0];
    if (start) begin
      emit_tag <= start_tag;
    end
  end

  logic       beat_valid;
  logic [1:0] beat_index;
  row_tag_t   beat_tag;

  always_comb begin
    if (start) begin
      beat_valid = 1'b1;
      beat_index = 2'd0;
      beat_tag   = start_tag;
    end else begin
      beat_valid = emit_valid;
      beat_index = emit_beat;
      beat_tag   = emit_tag;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      ires_data[lane] = order[beat_tag.odd][{beat_index, 2'(lane)}];
    end
    ires_valid     = beat_valid;
    ires_blk       = '0;
    ires_blk.first = beat_tag.first && beat_index == 2'd0;
    ires_blk.last  = beat_tag.last && beat_index == (beat_tag.wide ? 2'd3 : 2'd1);
    ires_blk.cand  = beat_tag.cand;
    ires_blk.wlog  = beat_tag.wide;
    ires_blk.hlog  = beat_tag.tall;
  end

  assign busy = gather_active || line_valid || engine_busy || emit_valid || delay_valid != '0;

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
      assert (ring_words <= 9'd256) else $error("ciip_inv_row: ring overflow");
      assert (!(blk_push && desc_count == 4'd8 && !desc_pop)) else $error("ciip_inv_row: block queue overflow");
      assert (desc_empty || desc == desc_store[desc_rd_ptr]) else $error("ciip_inv_row: queue head out of step");
      assert (desc_count < 4'd2 || desc_next == desc_store[desc_rd_ptr + 3'd1])
        else $error("ciip_inv_row: second queue entry out of step");
      // Rows of a block follow without a gap
      if (line_end && !line_ctx.last) begin
        assert (load) else $error("ciip_inv_row: row late");
      end
      assert (!(start && emit_valid && !emit_end)) else $error("ciip_inv_row: rows overlap");
      if (line_late != '0) begin
        assert (wr_valid && wr_seq == line_seq && wr_row == line_row && line_late == 4'(1) << wr_group)
          else $error("ciip_inv_row: late word missing");
      end
    end
  end

endmodule
