// ============================================================================
// ciip_fwd_row.sv  Forward row pass into the transpose ring
// ============================================================================

module ciip_fwd_row
  import ciip_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          res_valid,
  input  ciip_blk_t                     res_blk,
  input  logic [LANES-1:0][RESID_W-1:0] res_data,

  // Ring writes, one word a cycle
  output logic                          wr_valid,
  output logic [7:0]                    wr_index,
  output logic [63:0]                   wr_data,
  output logic [3:0]                    wr_seq,
  output logic [3:0]                    wr_row,
  output logic [1:0]                    wr_group,
  output logic [63:0]                   next_wr_data,

  // Words written so far: whole rows, and the first groups of one row
  output logic [3:0]                    done_seq,
  output logic [15:0]                   done_rows,
  output logic [3:0]                    done_row,
  output logic [2:0]                    done_groups,

  // Word entering the engine, written two cycles later
  output logic                          entry_valid,
  output logic [3:0]                    entry_seq,
  output logic [3:0]                    entry_row,
  output logic [1:0]                    entry_group,

  // New block at the engine input
  output logic                          blk_push,
  output logic [3:0]                    blk_seq,
  output logic [7:0]                    blk_base,
  output ciip_blk_t                     blk_info,

  output logic                          busy
);

  localparam int X_W = RESID_W;
  localparam int O_W = RESID_W + 1;
  localparam int V_W = RESID_W + 3;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // The residual stream is registered on entry because it arrives from the
  // blend unit across the die.
  logic                          res_valid_q;
  ciip_blk_t                     res_blk_q;
  logic [LANES-1:0][RESID_W-1:0] res_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      res_blk_q  <= res_blk;
      res_data_q <= res_data;
    end
  end

  // --------------------------------------------------------------------------
  // Input block tracking
  // --------------------------------------------------------------------------

  logic       in_block;
  logic [1:0] in_beat;
  logic [3:0] in_row;
  logic       in_wlog;
  logic       in_hlog;
  logic [3:0] in_seq;
  logic [7:0] in_base;
  logic [7:0] next_base;
  logic [3:0] next_seq;
  logic       beat_wlog;
  logic       beat_hlog;
  logic [1:0] beat_index;
  logic [3:0] beat_row;
  logic [3:0] beat_seq;
  logic [7:0] beat_base;
  logic       row_end;

  // Block fields come from the first beat and hold to the last
  assign beat_wlog  = res_blk_q.first ? res_blk_q.wlog : in_wlog;
  assign beat_hlog  = res_blk_q.first ? res_blk_q.hlog : in_hlog;
  assign beat_index = res_blk_q.first ? 2'd0 : in_beat;
  assign beat_row   = res_blk_q.first ? 4'd0 : in_row;
  assign beat_seq   = res_blk_q.first ? next_seq : in_seq;
  assign beat_base  = res_blk_q.first ? next_base : in_base;
  assign row_end    = res_valid_q && beat_index == (beat_wlog ? 2'd3 : 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block  <= 1'b0;
      in_beat   <= '0;
      in_row    <= '0;
      in_wlog   <= 1'b0;
      in_hlog   <= 1'b0;
      in_seq    <= '0;
      in_base   <= '0;
      next_seq  <= '0;
      next_base <= '0;
    end else if (res_valid_q) begin
      in_block <= !res_blk_q.last;
      in_wlog  <= beat_wlog;
      in_hlog  <= beat_hlog;
      in_seq   <= beat_seq;
      in_base  <= beat_base;
      in_beat  <= row_end ? 2'd0 : beat_index + 2'd1;
      in_row   <= row_end ? beat_row + 4'd1 : beat_row;
      if (res_blk_q.first) begin
        next_seq  <= next_seq + 4'd1;
        next_base <= next_base + {res_blk_q.wlog & res_blk_q.hlog, res_blk_q.wlog ^ res_blk_q.hlog,
                                  !(res_blk_q.wlog | res_blk_q.hlog), 4'd0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row gathering
  // --------------------------------------------------------------------------

  // Beats of a row are contiguous, so a delay line holds the first three
  // beats of a 16-wide row when its fourth arrives.
  logic [LANES-1:0][X_W-1:0] delay_1;
  logic [LANES-1:0][X_W-1:0] delay_2;
  logic [LANES-1:0][X_W-1:0] delay_3;

  always_ff @(posedge clk) begin
    delay_1 <= res_data_q;
    delay_2 <= delay_1;
    delay_3 <= delay_2;
  end

  // Row context carried with the line
  typedef struct packed {
    logic       wide;
    logic       tall;
    logic [2:0] cand;
    logic [3:0] row;
    logic [3:0] seq;
    logic [7:0] base;
  } row_ctx_t;

  row_ctx_t   row_ctx;
  logic [2:0] in_cand;

  assign row_ctx = '{wide: beat_wlog, tall: beat_hlog, cand: res_blk_q.first ? res_blk_q.cand : in_cand,
                     row: beat_row, seq: beat_seq, base: beat_base};

  always_ff @(posedge clk) begin
    if (res_valid_q && res_blk_q.first) begin
      in_cand <= res_blk_q.cand;
    end
  end

  // --------------------------------------------------------------------------
  // Engine schedule
  // --------------------------------------------------------------------------

  // A 16-wide row loads at its last beat. An 8-wide row right behind one
  // finds the engine busy for up to two cycles and waits in pending; the
  // engine is always free again before the next row completes.
  logic                      pend_valid;
  logic [15:0][V_W-1:0]      pend_line;
  row_ctx_t                  pend_ctx;
  logic                      line_valid;
  row_ctx_t                  line_ctx;
  logic [1:0]                line_phase;
  logic                      engine_free;
  logic                      load_row;
  logic                      load_pend;

  assign engine_free = !line_valid || line_phase == (line_ctx.wide ? 2'd3 : 2'd1);
  assign load_row    = row_end && engine_free && (beat_wlog || !pend_valid);
  assign load_pend   = pend_valid && engine_free && !(row_end && beat_wlog);

  // Line state of the next cycle, which also feeds the engine
  logic       line_load;
  logic       next_valid;
  logic [1:0] next_phase;
  row_ctx_t   next_ctx;

  // The phase, context and vector of the next cycle are selected by
  // engine_free rather than by the load, which depends on the incoming beat.
  // They only matter when the line is valid in the next cycle.
  assign line_load  = load_row || load_pend;
  assign next_valid = line_load || line_valid && !engine_free;
  assign next_phase = engine_free ? 2'd0 : line_phase + 2'd1;
  assign next_ctx   = !engine_free ? line_ctx : load_pend ? pend_ctx : row_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      line_valid <= 1'b0;
      line_phase <= '0;
    end else begin
      line_valid <= next_valid;
      line_phase <= next_phase;
      if (row_end && !load_row) begin
        pend_valid <= 1'b1;
      end else if (load_pend) begin
        pend_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_end && !load_row) begin
      pend_ctx <= row_ctx;
    end
  end

  // --------------------------------------------------------------------------
  // Butterflies of the completed row
  // --------------------------------------------------------------------------

  // Both sizes are formed in parallel and chosen after the adders, so the
  // row size and load selects are off the adder path. A row that waits in
  // pending is kept as butterflies.
  function automatic logic [15:0][V_W-1:0] butterfly_16(input logic [15:0][X_W-1:0] row);
    logic signed [V_W-1:0] x [16];
    logic signed [V_W-1:0] b [4];
    logic [15:0][V_W-1:0]  result;
    for (int n = 0; n < 16; n++) begin
      x[n] = V_W'($signed(row[n]));
    end
    for (int n = 0; n < 8; n++) begin
      result[n] = V_W'(x[n] - x[15 - n]);
    end
    for (int n = 0; n < 4; n++) begin
      b[n]          = x[n] + x[15 - n] + x[7 - n] + x[8 + n];
      result[8 + n] = x[n] + x[15 - n] - x[7 - n] - x[8 + n];
    end
    result[12] = b[0] + b[3];
    result[13] = b[1] + b[2];
    result[14] = b[0] - b[3];
    result[15] = b[1] - b[2];
    return result;
  endfunction

  function automatic logic [15:0][V_W-1:0] butterfly_8(input logic [7:0][X_W-1:0] row);
    logic signed [V_W-1:0] x [8];
    logic signed [V_W-1:0] b [4];
    logic [15:0][V_W-1:0]  result;
    result = '0;
    for (int n = 0; n < 8; n++) begin
      x[n] = V_W'($signed(row[n]));
    end
    for (int n = 0; n < 4; n++) begin
      b[n]          = x[n] + x[7 - n];
      result[8 + n] = x[n] - x[7 - n];
    end
    result[12] = b[0] + b[3];
    result[13] = b[1] + b[2];
    result[14] = b[0] - b[3];
    result[15] = b[1] - b[2];
    return result;
  endfunction

  logic [15:0][V_W-1:0] wide_line;
  logic [15:0][V_W-1:0] short_line;
  logic [15:0][V_W-1:0] short_fresh;
  logic [15:0][V_W-1:0] butterfly;
  logic                 fresh_wide;
  logic                 fresh_short;

  assign wide_line  = butterfly_16({res_data_q, delay_1, delay_2, delay_3});
  assign short_line = butterfly_8({res_data_q, delay_1});

  always_ff @(posedge clk) begin
    if (row_end && !load_row) begin
      pend_line <= short_line;
    end
  end

  assign fresh_wide  = load_row && beat_wlog;
  assign fresh_short = line_load && !fresh_wide;
  assign short_fresh = load_pend ? pend_line : short_line;
  assign butterfly   = fresh_wide ? wide_line : short_fresh;

  // Line register, stable for the phases of one row
  logic [7:0][O_W-1:0]   line_odd;
  logic [3:0][O_W:0]     line_c;
  logic [3:0][O_W+1:0]   line_even;

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_ctx <= next_ctx;
      for (int n = 0; n < 8; n++) begin
        line_odd[n] <= butterfly[n][O_W-1:0];
      end
      for (int n = 0; n < 4; n++) begin
        line_c[n]    <= butterfly[8 + n][O_W:0];
        line_even[n] <= butterfly[12 + n][O_W+1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transform and ring address
  // --------------------------------------------------------------------------

  // The engine registers its slot inputs, so a new line goes straight from
  // the butterflies into its phase 0 and later phases come from the line
  // register. This keeps a cycle out of the row pass.
  logic [15:0][V_W-1:0] line_vector;
  logic [7:0]           next_index;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      line_vector[n] = V_W'($signed(line_odd[n]));
    end
    for (int n = 0; n < 4; n++) begin
      line_vector[8 + n]  = V_W'($signed(line_c[n]));
      line_vector[12 + n] = line_even[n];
    end
  end

  // Word (row r, group q) of a block sits at base + q*h + r
  typedef struct packed {
    logic [3:0] seq;
    logic [3:0] row;
    logic [1:0] group;
    logic       first;
    logic       last_group;
    logic [7:0] index;
  } word_tag_t;

  word_tag_t        line_tag;
  word_tag_t        next_tag;
  word_tag_t        out_tag;
  logic             mid_valid;
  logic             out_valid;
  logic [3:0][15:0] out_data;

  assign next_index = next_ctx.base + {4'd0, next_ctx.row}
                      + (next_ctx.tall ? {2'b00, next_phase, 4'd0} : {3'b000, next_phase, 3'd0});

  assign next_tag = '{seq: next_ctx.seq, row: next_ctx.row, group: next_phase,
                      first: next_ctx.row == 4'd0 && next_phase == 2'd0,
                      last_group: next_phase == (next_ctx.wide ? 2'd3 : 2'd1), index: next_index};

  assign line_tag = '{seq: line_ctx.seq, row: line_ctx.row, group: line_phase,
                      first: line_ctx.row == 4'd0 && line_phase == 2'd0, last_group: engine_free,
                      index: '0};

  ciip_fdct4 #(
    .IN_W    (O_W),
    .SUM_W   (21),
    .SHIFT   (5),
    .TAG_W   ($bits(word_tag_t)),
    .OUT_REG (1'b1)
  ) u_fdct (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (next_valid),
    .in_wide            (next_ctx.wide),
    .in_phase           (next_phase),
    .in_vector          (line_vector),
    .in_tag             (next_tag),
    .in_fresh_wide      (fresh_wide),
    .in_fresh_short     (fresh_short),
    .fresh_wide_vector  (wide_line),
    .fresh_short_vector (short_fresh),
    .mid_valid          (mid_valid),
    .mid_tag            (),
    .mid_data           (next_wr_data),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_tag            (out_tag),
    .busy               ()
  );

  assign wr_valid = out_valid;
  assign wr_index = out_tag.index;
  assign wr_data  = out_data;

  assign wr_seq   = out_tag.seq;
  assign wr_row   = out_tag.row;
  assign wr_group = out_tag.group;

  assign entry_valid = line_valid;
  assign entry_seq   = line_tag.seq;
  assign entry_row   = line_tag.row;
  assign entry_group = line_tag.group;

  // Words go out row by row, groups in order within a row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seq    <= 4'hf;
      done_rows   <= '0;
      done_row    <= '0;
      done_groups <= '0;
    end else if (out_valid) begin
      done_seq <= out_tag.seq;
      if (out_tag.first) begin
        done_rows <= '0;
      end
      if (out_tag.last_group) begin
        done_rows[out_tag.row] <= 1'b1;
        done_row               <= out_tag.row + 4'd1;
        done_groups            <= '0;
      end else begin
        done_row    <= out_tag.row;
        done_groups <= {1'b0, out_tag.group} + 3'd1;
      end
    end
  end

  assign blk_push = line_valid && line_tag.first;
  assign blk_seq  = line_ctx.seq;
  assign blk_base = line_ctx.base;

  always_comb begin
    blk_info      = '0;
    blk_info.cand = line_ctx.cand;
    blk_info.wlog = line_ctx.wide;
    blk_info.hlog = line_ctx.tall;
  end

  assign busy = res_valid || res_valid_q || in_block || pend_valid || line_valid || mid_valid || out_valid;

  // --------------------------------------------------------------------------
  // Stream checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(res_valid_q && res_blk_q.first && in_block)) else $error("ciip_fwd_row: block started inside a block");
      assert (!(res_valid_q && !res_blk_q.first && !in_block)) else $error("ciip_fwd_row: beat outside a block");
      assert (!(in_block && !res_valid_q)) else $error("ciip_fwd_row: gap inside a block");
      assert (!(res_valid_q && res_blk_q.last != (row_end && beat_row == (beat_hlog ? 4'd15 : 4'd7))))
        else $error("ciip_fwd_row: last flag not on the last beat");
      assert (!(res_valid_q && !res_blk_q.first && in_block
                && (res_blk_q.wlog != in_wlog || res_blk_q.hlog != in_hlog)))
        else $error("ciip_fwd_row: size changed inside a block");
      assert (!(row_end && beat_wlog && !engine_free)) else $error("ciip_fwd_row: engine busy for a wide row");
    end
  end

endmodule
