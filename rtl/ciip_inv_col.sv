// ============================================================================
// ciip_inv_col.sv  Inverse column pass into the transpose ring
// ============================================================================

module ciip_inv_col
  import ciip_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         dq_valid,
  input  ciip_blk_t                    dq_blk,
  input  logic [LANES-1:0][COEF_W-1:0] dq_data,

  // Ring writes, one word a cycle from the corner turn
  output logic                         wr_valid,
  output logic [7:0]                   wr_index,
  output logic [63:0]                  wr_data,
  output logic [3:0]                   wr_seq,
  output logic [3:0]                   wr_row,
  output logic [1:0]                   wr_group,

  // Words written before this cycle
  output logic [3:0]                   done_seq,
  output logic [2:0]                   done_groups,
  output logic [15:0]                  done_rows,

  // Tile complete in this cycle: its row 2p is written in the next cycle
  output logic                         tile_valid,
  output logic [3:0]                   tile_seq,
  output logic [3:0]                   tile_row,
  output logic [1:0]                   tile_group,

  // New block
  output logic                         blk_push,
  output logic [3:0]                   blk_seq,
  output logic [7:0]                   blk_base,
  output ciip_blk_t                    blk_info,

  output logic                         busy
);

  // --------------------------------------------------------------------------
  // Input blocks and groups
  // --------------------------------------------------------------------------

  logic       in_block;
  logic [3:0] in_row;
  logic [1:0] in_group;
  logic       in_wlog;
  logic       in_hlog;
  logic [2:0] in_cand;
  logic [3:0] in_seq;
  logic [7:0] in_base;
  logic [3:0] next_seq;
  logic [7:0] next_base;

  logic       beat_wlog;
  logic       beat_hlog;
  logic [2:0] beat_cand;
  logic [3:0] beat_seq;
  logic [7:0] beat_base;
  logic       row_end;
  logic       group_last;
  logic       group_end;
  logic       block_end;

  // The row and group counters are back at zero when a block ends, so the
  // first beat needs no select on them. A group never ends on a first beat,
  // and inside a block every cycle carries a beat, so the end flags come from
  // registers alone and keep the coefficient stream's control off the paths
  // to the fill and work registers.
  assign beat_wlog  = dq_blk.first ? dq_blk.wlog : in_wlog;
  assign beat_hlog  = dq_blk.first ? dq_blk.hlog : in_hlog;
  assign beat_cand  = dq_blk.first ? dq_blk.cand : in_cand;
  assign beat_seq   = dq_blk.first ? next_seq : in_seq;
  assign beat_base  = dq_blk.first ? next_base : in_base;
  assign row_end    = in_row == (in_hlog ? 4'd15 : 4'd7);
  assign group_last = in_group == (in_wlog ? 2'd3 : 2'd1);
  assign group_end  = in_block && row_end;
  assign block_end  = group_end && group_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block  <= 1'b0;
      in_row    <= '0;
      in_group  <= '0;
      in_wlog   <= 1'b0;
      in_hlog   <= 1'b0;
      in_cand   <= '0;
      in_seq    <= '0;
      in_base   <= '0;
      next_seq  <= '0;
      next_base <= '0;
    end else if (dq_valid) begin
      in_block <= !dq_blk.last;
      in_wlog  <= beat_wlog;
      in_hlog  <= beat_hlog;
      in_cand  <= beat_cand;
      in_seq   <= beat_seq;
      in_base  <= beat_base;
      in_row   <= group_end ? 4'd0 : in_row + 4'd1;
      if (block_end) begin
        in_group <= 2'd0;
      end else if (group_end) begin
        in_group <= in_group + 2'd1;
      end
      if (dq_blk.first) begin
        next_seq  <= next_seq + 4'd1;
        next_base <= next_base + {dq_blk.wlog & dq_blk.hlog, dq_blk.wlog ^ dq_blk.hlog,
                                  !(dq_blk.wlog | dq_blk.hlog), 4'd0};
      end
    end
  end

  assign blk_push = dq_valid && dq_blk.first;
  assign blk_seq  = next_seq;
  assign blk_base = next_base;

  always_comb begin
    blk_info      = '0;
    blk_info.cand = dq_blk.cand;
    blk_info.wlog = dq_blk.wlog;
    blk_info.hlog = dq_blk.hlog;
  end

  // --------------------------------------------------------------------------
  // Fill: two halves of eight coefficient rows
  // --------------------------------------------------------------------------

  // Rows go to the halves in turn, eight at a time, so a 16-row group spans
  // both. A half is free again once its group has moved to the processing
  // buffer.
  logic [1:0][7:0][LANES-1:0][COEF_W-1:0] fill;
  logic [1:0][7:0][LANES-1:0][COEF_W-1:0] fill_next;
  logic [1:0]                             fill_used;
  logic                                   write_half;

  typedef struct packed {
    logic       valid;
    logic       tall;
    logic       half;
    logic [1:0] group;
    logic       first;
    logic       last;
    logic [2:0] cand;
    logic       wide;
    logic [3:0] seq;
    logic [7:0] base;
  } group_t;

  group_t ready;
  group_t arriving;

  always_comb begin
    fill_next = fill;
    if (dq_valid) begin
      fill_next[write_half][in_row[2:0]] = dq_data;
    end
  end

  always_ff @(posedge clk) begin
    fill <= fill_next;
  end

  // Group completing with this beat, or the one already waiting
  always_comb begin
    arriving       = '0;
    arriving.valid = group_end;
    arriving.tall  = in_hlog;
    arriving.half  = in_hlog ? !write_half : write_half;
    arriving.group = in_group;
    arriving.first = in_group == 2'd0;
    arriving.last  = block_end;
    arriving.cand  = in_cand;
    arriving.wide  = in_wlog;
    arriving.seq   = in_seq;
    arriving.base  = in_base;
  end

  // --------------------------------------------------------------------------
  // Work buffer and queue
  // --------------------------------------------------------------------------

  // A 16-row group keeps rows 0..7 in half `half`. Groups are processed in
  // arrival order, one 16-row group or two 8-row groups at a time.
  group_t [1:0] queue;
  group_t       keep_0;
  group_t       keep_1;
  group_t       candidate;
  logic [3:0]   step;
  logic         step_last;
  logic         finish;
  logic         take;
  logic [1:0]   proc_free;

  assign candidate = ready.valid ? ready : arriving;
  assign step_last = step == (queue[0].tall ? 4'd15 : 4'd7);
  assign finish    = queue[0].valid && step_last;
  assign keep_0    = finish ? queue[1] : queue[0];
  assign keep_1    = finish ? '0 : queue[1];

  always_comb begin
    proc_free = 2'b11;
    for (int entry = 0; entry < 2; entry++) begin
      group_t held;
      held = entry == 0 ? keep_0 : keep_1;
      if (held.valid) begin
        if (held.tall) begin
          proc_free = 2'b00;
        end else begin
          proc_free[held.half] = 1'b0;
        end
      end
    end
  end

  assign take = candidate.valid && !keep_1.valid
                && (candidate.tall ? proc_free == 2'b11 : proc_free[candidate.half]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue      <= '0;
      step       <= '0;
      ready      <= '0;
      fill_used  <= '0;
      write_half <= 1'b0;
    end else begin
      queue[0] <= keep_0;
      queue[1] <= keep_1;
      if (take) begin
        if (keep_0.valid) begin
          queue[1] <= candidate;
        end else begin
          queue[0] <= candidate;
        end
      end
      step <= (finish || !queue[0].valid) ? '0 : step + 4'd1;

      if (take && ready.valid) begin
        ready <= arriving;
      end else if (!ready.valid && !take) begin
        ready <= arriving;
      end

      if (dq_valid && in_row[2:0] == 3'd7) begin
        write_half <= !write_half;
      end

      // Halves in use from the first row written until the group moves on
      if (dq_valid && in_row[2:0] == 3'd0) begin
        fill_used[write_half] <= 1'b1;
      end
      if (take) begin
        if (candidate.tall) begin
          fill_used <= '0;
        end else begin
          fill_used[candidate.half] <= 1'b0;
        end
        if (dq_valid && in_row[2:0] == 3'd0) begin
          fill_used[write_half] <= 1'b1;
        end
      end
    end
  end

  logic [1:0][7:0][LANES-1:0][COEF_W-1:0] work;
  logic [1:0]                             turn_half;

  // A half that no queued group holds follows the fill buffer, so it holds
  // the group at the edge where the group is taken. This keeps take, which
  // settles late, off the enables of the work registers. The engine reads a
  // half only while a group in it is processed.
  always_comb begin
    turn_half = '0;
    if (queue[0].valid) begin
      if (queue[0].tall) begin
        turn_half = 2'b11;
      end else begin
        turn_half[queue[0].half] = 1'b1;
      end
    end
  end

  // Columns rotate past the engine
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int row = 0; row < 8; row++) begin
        if (proc_free[half]) begin
          work[half][row] <= fill_next[half][row];
        end else if (turn_half[half]) begin
          work[half][row] <= {work[half][row][0], work[half][row][LANES-1:1]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transform and corner turn
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0] column;
    logic [1:0] phase;
    logic [1:0] group;
    logic       tall;
    logic       wide;
    logic [3:0] seq;
    logic [7:0] base;
  } col_tag_t;

  logic [15:0][15:0] vector;
  col_tag_t          engine_tag;
  logic              out_valid;
  logic [3:0][15:0]  out_data;
  col_tag_t          out_tag;
  logic              engine_busy;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      vector[row]     = work[queue[0].half][row][0];
      vector[8 + row] = work[!queue[0].half][row][0];
    end
  end

  assign engine_tag = '{column: step[1:0], phase: step[3:2], group: queue[0].group,
                        tall: queue[0].tall, wide: queue[0].wide, seq: queue[0].seq, base: queue[0].base};

  ciip_idct4 #(
    .SUM_W   (26),
    .SHIFT   (7),
    .CLIP    (1'b1),
    .TAG_W   ($bits(col_tag_t)),
    .IN_REG  (1'b1),
    .OUT_REG (1'b1)
  ) u_idct (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (queue[0].valid),
    .in_wide   (queue[0].tall),
    .in_phase  (step[3:2]),
    .in_vector (vector),
    .in_tag    (engine_tag),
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

  // Rows of phase p: 2p, 2p+1, h-2-2p, h-1-2p
  function automatic logic [3:0] lane_row(input logic [1:0] phase, input logic [1:0] lane, input logic tall);
    logic [3:0] last;
    last = tall ? 4'd15 : 4'd7;
    case (lane)
      2'd0:    return {1'b0, phase, 1'b0};
      2'd1:    return {1'b0, phase, 1'b1};
      2'd2:    return last - {1'b0, phase, 1'b1};
      default: return last - {1'b0, phase, 1'b0};
    endcase
  endfunction

  col_tag_t turn_tag;

  always_ff @(posedge clk) begin
    if (out_valid && out_tag.column == 2'd3) begin
      turn_tag <= out_tag;
    end
  end

  // Word (row y, group m) sits at base + y*(w/4) + m
  logic [3:0] turn_y;
  logic [7:0] turn_index;

  assign turn_y     = lane_row(turn_tag.phase, turn_row, turn_tag.tall);
  assign turn_index = turn_tag.base + {6'd0, turn_tag.group}
                      + (turn_tag.wide ? {2'b00, turn_y, 2'b00} : {3'b000, turn_y, 1'b0});

  assign wr_valid = turn_valid;
  assign wr_index = turn_index;
  assign wr_data  = turn_data;
  assign wr_seq   = turn_tag.seq;
  assign wr_row   = turn_y;
  assign wr_group = turn_tag.group;

  assign tile_valid = out_valid && out_tag.column == 2'd3;
  assign tile_seq   = out_tag.seq;
  assign tile_row   = {1'b0, out_tag.phase, 1'b0};
  assign tile_group = out_tag.group;

  // --------------------------------------------------------------------------
  // Words written so far
  // --------------------------------------------------------------------------

  logic wr_tall;

  assign wr_tall = turn_tag.tall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seq    <= 4'hf;
      done_groups <= '0;
      done_rows   <= '0;
    end else if (wr_valid) begin
      if (wr_seq != done_seq) begin
        done_seq    <= wr_seq;
        done_groups <= '0;
        done_rows   <= 16'(1) << wr_row;
      end else if ((done_rows | 16'(1) << wr_row) == (wr_tall ? 16'hffff : 16'h00ff)) begin
        done_groups <= done_groups + 3'd1;
        done_rows   <= '0;
      end else begin
        done_rows <= done_rows | 16'(1) << wr_row;
      end
    end
  end

  assign busy = dq_valid || in_block || ready.valid || queue[0].valid || engine_busy || turn_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(dq_valid && dq_blk.first && in_block)) else $error("ciip_inv_col: block started inside a block");
      assert (!(dq_valid && dq_blk.first && (in_row != '0 || in_group != '0)))
        else $error("ciip_inv_col: counters not cleared at a block start");
      assert (!(dq_valid && !dq_blk.first && !in_block)) else $error("ciip_inv_col: beat outside a block");
      assert (!(in_block && !dq_valid)) else $error("ciip_inv_col: gap inside a block");
      assert (!(dq_valid && dq_blk.last != block_end)) else $error("ciip_inv_col: last flag not on the last beat");
      assert (!(dq_valid && !dq_blk.first && in_block && (dq_blk.wlog != in_wlog || dq_blk.hlog != in_hlog)))
        else $error("ciip_inv_col: size changed inside a block");
      // A half receives rows only after its previous group has moved on
      assert (!(dq_valid && in_row[2:0] == 3'd0 && fill_used[write_half] && !(take
                && (candidate.tall || candidate.half == write_half))))
        else $error("ciip_inv_col: coefficient buffer overrun");
      assert (!(ready.valid && arriving.valid && !take)) else $error("ciip_inv_col: two groups waiting");
      if (finish && !queue[0].last) begin
        assert (keep_0.valid || take) else $error("ciip_inv_col: group late");
      end
    end
  end

endmodule
