// ============================================================================
// ciip_recon.sv  Reconstruction, in-place write and SSD
// ============================================================================

module ciip_recon
  import ciip_pkg::*;
#(
  // A credit freed at a pop brings its word back 6 cycles later (7 for the
  // original after a front-end conflict). The stream needs that word
  // 2 * credits - 1 cycles after the pop, so four is the least for both.
  // The original has one spare credit.
  parameter int PRED_CREDITS = 4,
  parameter int SSD_CREDITS  = 5
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // Start order and candidate context
  input  logic                           st_valid,
  input  logic [2:0]                     st_cand,
  input  logic [3:0]                     ctx_rslot [CAND_SLOTS],
  input  logic                           ctx_obuf  [CAND_SLOTS],
  input  logic [2:0]                     ctx_x8    [CAND_SLOTS],
  input  logic [2:0]                     ctx_y8    [CAND_SLOTS],
  input  logic                           ctx_wlog  [CAND_SLOTS],
  input  logic                           ctx_hlog  [CAND_SLOTS],

  // Memory
  input  logic                           stash_wr,
  output logic                           pred_rd,
  output logic [8:0]                     pred_rd_word,
  input  logic                           pred_rd_grant,
  input  logic                           pred_rvalid,
  input  logic [79:0]                    pred_rdata,
  output logic                           ssd_rd,
  output logic                           ssd_rd_buf,
  output logic [8:0]                     ssd_rd_word,
  input  logic                           ssd_rvalid,
  input  logic [79:0]                    ssd_rdata,
  output logic                           rec_wr,
  output logic [8:0]                     rec_wr_word,
  output logic [79:0]                    rec_wr_data,
  input  logic                           rec_wr_grant,

  // Residual and rate
  input  logic                           ires_valid,
  input  ciip_blk_t                      ires_blk,
  input  logic [LANES-1:0][COEF_W-1:0]   ires_data,
  input  logic                           rate_valid,
  input  logic [2:0]                     rate_cand,
  input  logic [23:0]                    rate_wrate,

  // Reconstructed beats to the neighbour store
  output logic                           rb_valid,
  output logic [2:0]                     rb_cand,
  output logic [3:0]                     rb_row,
  output logic [1:0]                     rb_beat,
  output logic                           rb_last,
  output logic [LANES-1:0][SAMPLE_W-1:0] rb_data,

  // Candidate result
  output logic                           done_valid,
  output logic [2:0]                     done_cand,
  output logic [27:0]                    done_ssd,
  output logic [23:0]                    done_wrate,

  output logic                           busy
);

  localparam int PRED_W = $clog2(PRED_CREDITS + 1);
  localparam int SSD_W  = $clog2(SSD_CREDITS + 1);

  function automatic logic [4:0] last_word(input logic wlog, input logic hlog);
    return {wlog & hlog, wlog | hlog, 3'b111};
  endfunction

  // ==========================================================================
  // Start order
  // ==========================================================================

  // Blocks leave the inverse transform in start order, so both read engines
  // walk this queue ahead of the residual stream.
  logic [2:0] order_q [CAND_SLOTS];
  logic [3:0] wr_ptr;
  logic [3:0] pred_ptr;
  logic [3:0] ssd_ptr;
  logic [3:0] use_ptr;
  logic       use_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr  <= '0;
      use_ptr <= '0;
    end else begin
      if (st_valid)
        wr_ptr <= wr_ptr + 4'd1;
      if (use_done)
        use_ptr <= use_ptr + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid)
      order_q[wr_ptr[2:0]] <= st_cand;
  end

  // ==========================================================================
  // Prediction prefetch
  // ==========================================================================

  logic [2:0]        pred_cand;
  logic [4:0]        pred_word_q;
  logic [4:0]        pred_limit_q;
  logic              pred_last;
  logic [8:0]        stash_ahead_q;
  logic              stash_any_q;
  logic              pred_take;
  logic [8:0]        stash_ahead_next;
  logic              stash_any_next;
  logic [PRED_W-1:0] pred_out_q;
  logic              pred_pop;

  assign pred_cand    = order_q[pred_ptr[2:0]];
  assign pred_last    = pred_word_q == pred_limit_q;
  assign pred_rd_word = {ctx_rslot[pred_cand], pred_word_q};

  // A prediction word is read only after its stash write
  assign pred_rd = (pred_ptr != wr_ptr) & stash_any_q
                 & (pred_out_q != PRED_W'(PRED_CREDITS));

  // The grant comes back late from the memory unit, so the stash count and
  // its nonzero flag are formed for every step first and the grant only
  // selects. stash_any_q always equals stash_ahead_q != 0.
  assign pred_take = pred_rd & pred_rd_grant;

  always_comb begin
    case ({stash_wr, pred_take})
      2'b10: begin
        stash_ahead_next = stash_ahead_q + 9'd1;
        stash_any_next   = stash_ahead_q != 9'h1ff;
      end
      2'b01: begin
        stash_ahead_next = stash_ahead_q - 9'd1;
        stash_any_next   = stash_ahead_q != 9'd1;
      end
      default: begin
        stash_ahead_next = stash_ahead_q;
        stash_any_next   = stash_any_q;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_ptr      <= '0;
      pred_word_q   <= '0;
      stash_ahead_q <= '0;
      stash_any_q   <= 1'b0;
      pred_out_q    <= '0;
    end else begin
      if (pred_rd & pred_rd_grant) begin
        pred_word_q <= pred_last ? 5'd0 : pred_word_q + 5'd1;
        if (pred_last)
          pred_ptr <= pred_ptr + 4'd1;
      end
      stash_ahead_q <= stash_ahead_next;
      stash_any_q   <= stash_any_next;
      pred_out_q    <= pred_out_q + PRED_W'(pred_rd & pred_rd_grant) - PRED_W'(pred_pop);
    end
  end

  // The last word index is registered from the current pointer, so the bank
  // grant only feeds the word counter. It lags a pointer move by one cycle,
  // which is safe because the counter restarts at 0 and every limit is 7 or
  // more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_limit_q <= 5'd7;
    end else begin
      pred_limit_q <= last_word(ctx_wlog[pred_cand], ctx_hlog[pred_cand]);
    end
  end

  // ==========================================================================
  // Original re-read prefetch
  // ==========================================================================

  logic [2:0]       ssd_cand;
  logic [4:0]       ssd_word_q;
  logic             ssd_wlog;
  logic             ssd_last;
  logic [5:0]       ssd_row;
  logic [SSD_W-1:0] ssd_out_q;
  logic             org_pop;

  assign ssd_cand    = order_q[ssd_ptr[2:0]];
  assign ssd_wlog    = ctx_wlog[ssd_cand];
  assign ssd_last    = (ssd_word_q == last_word(ssd_wlog, ctx_hlog[ssd_cand]));
  assign ssd_row     = {ctx_y8[ssd_cand], 3'b000} + 6'(ssd_wlog ? ssd_word_q[4:1] : ssd_word_q[3:0]);
  assign ssd_rd      = (ssd_ptr != wr_ptr) & (ssd_out_q != SSD_W'(SSD_CREDITS));
  assign ssd_rd_buf  = ctx_obuf[ssd_cand];
  assign ssd_rd_word = {ssd_row, 3'b000} + 9'(ctx_x8[ssd_cand]) + 9'(ssd_wlog & ssd_word_q[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ssd_ptr    <= '0;
      ssd_word_q <= '0;
      ssd_out_q  <= '0;
    end else begin
      if (ssd_rd) begin
        ssd_word_q <= ssd_last ? 5'd0 : ssd_word_q + 5'd1;
        if (ssd_last)
          ssd_ptr <= ssd_ptr + 4'd1;
      end
      ssd_out_q <= ssd_out_q + SSD_W'(ssd_rd) - SSD_W'(org_pop);
    end
  end

  // ==========================================================================
  // Prefetch buffers
  // ==========================================================================

  logic [79:0] pred_head;
  logic        pred_empty;
  logic [79:0] org_head;
  logic        org_empty;

  ciip_fifo #(
    .WIDTH (80),
    .DEPTH (PRED_CREDITS)
  ) u_pred_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (pred_rvalid),
    .push_data (pred_rdata),
    .pop       (pred_pop),
    .head      (pred_head),
    .empty     (pred_empty),
    .full      (),
    .count     ()
  );

  ciip_fifo #(
    .WIDTH (80),
    .DEPTH (SSD_CREDITS)
  ) u_org_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ssd_rvalid),
    .push_data (ssd_rdata),
    .pop       (org_pop),
    .head      (org_head),
    .empty     (org_empty),
    .full      (),
    .count     ()
  );

  // ==========================================================================
  // Reconstruction
  // ==========================================================================

  logic                           in_valid;
  ciip_blk_t                      in_blk;
  logic [5:0]                     in_k;
  logic [LANES-1:0][COEF_W-1:0]   in_res;
  logic [LANES-1:0][SAMPLE_W-1:0] in_pred;
  logic [LANES-1:0][SAMPLE_W-1:0] in_org;
  logic [LANES-1:0][SAMPLE_W-1:0] in_rec;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ires_valid;
  end

  always_ff @(posedge clk) begin
    if (ires_valid) begin
      in_blk <= ires_blk;
      in_res <= ires_data;
      in_k   <= ires_blk.first ? 6'd0 : in_k + 6'd1;
    end
  end

  assign in_pred  = in_k[0] ? pred_head[79:40] : pred_head[39:0];
  assign in_org   = in_k[0] ? org_head[79:40] : org_head[39:0];
  assign pred_pop = in_valid & in_k[0];
  assign org_pop  = in_valid & in_k[0];
  assign use_done = in_valid & in_blk.last;

  // The prediction and original words are taken from the prefetch heads
  // into their own stage, because the head select and the clip adder do
  // not fit one cycle together.
  logic                           j_valid;
  ciip_blk_t                      j_blk;
  logic [5:0]                     j_k;
  logic [3:0]                     j_rslot;
  logic [LANES-1:0][COEF_W-1:0]   j_res;
  logic [LANES-1:0][SAMPLE_W-1:0] j_pred;
  logic [LANES-1:0][SAMPLE_W-1:0] j_org;

  always_ff @(posedge clk) begin
    if (!rst_n)
      j_valid <= 1'b0;
    else
      j_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      j_blk   <= in_blk;
      j_k     <= in_k;
      j_rslot <= ctx_rslot[in_blk.cand];
      j_res   <= in_res;
      j_pred  <= in_pred;
      j_org   <= in_org;
    end
  end

  // rec = Clip3(0, 1023, pred + res)
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [16:0] sum;
      sum = {7'd0, j_pred[l]} + {j_res[l][COEF_W-1], j_res[l]};
      if (sum[16])
        in_rec[l] = '0;
      else if (sum[15:10] != 6'd0)
        in_rec[l] = 10'd1023;
      else
        in_rec[l] = sum[9:0];
    end
  end

  logic                           a_valid;
  ciip_blk_t                      a_blk;
  logic [5:0]                     a_k;
  logic [3:0]                     a_rslot;
  logic [LANES-1:0][SAMPLE_W-1:0] a_rec;
  logic [LANES-1:0][SAMPLE_W-1:0] a_org;

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= j_valid;
  end

  always_ff @(posedge clk) begin
    if (j_valid) begin
      a_blk   <= j_blk;
      a_k     <= j_k;
      a_rslot <= j_rslot;
      a_rec   <= in_rec;
      a_org   <= j_org;
    end
  end

  // ==========================================================================
  // Neighbour beats
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      rb_valid <= 1'b0;
    else
      rb_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      rb_cand <= a_blk.cand;
      rb_row  <= a_blk.wlog ? a_k[5:2] : a_k[4:1];
      rb_beat <= a_blk.wlog ? a_k[1:0] : {1'b0, a_k[0]};
      rb_last <= a_blk.last;
      rb_data <= a_rec;
    end
  end

  // ==========================================================================
  // In-place write
  // ==========================================================================

  logic [LANES-1:0][SAMPLE_W-1:0] write_low_q;
  logic                           write_push;
  logic [89:0]                    write_head;
  logic                           write_empty;
  logic                           write_full;
  logic                           write_last_done;

  always_ff @(posedge clk) begin
    if (a_valid & ~a_k[0])
      write_low_q <= a_rec;
  end

  assign write_push = a_valid & a_k[0];

  ciip_fifo #(
    .WIDTH (90),
    .DEPTH (2)
  ) u_write_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (write_push),
    .push_data ({a_blk.last, a_rslot, a_k[5:1], a_rec, write_low_q}),
    .pop       (rec_wr_grant),
    .head      (write_head),
    .empty     (write_empty),
    .full      (write_full),
    .count     ()
  );

  assign rec_wr          = ~write_empty;
  assign rec_wr_word     = write_head[88:80];
  assign rec_wr_data     = write_head[79:0];
  assign write_last_done = rec_wr_grant & write_head[89];

  // ==========================================================================
  // SSD
  // ==========================================================================

  logic                    b_valid;
  logic                    b_first;
  logic                    b_last;
  logic [2:0]              b_cand;
  logic [LANES-1:0][9:0]   b_diff;
  logic                    c_valid;
  logic                    c_first;
  logic                    c_last;
  logic [2:0]              c_cand;
  logic [LANES-1:0][19:0]  c_square;
  logic [27:0]             acc_q;
  logic [27:0]             acc_base_q;
  logic [27:0]             acc_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  // Difference, square, then sum and accumulate
  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_first <= (a_k == 6'd0);
      b_last  <= a_blk.last;
      b_cand  <= a_blk.cand;
      for (int l = 0; l < LANES; l++)
        b_diff[l] <= a_org[l] >= a_rec[l] ? a_org[l] - a_rec[l] : a_rec[l] - a_org[l];
    end
    if (b_valid) begin
      c_first <= b_first;
      c_last  <= b_last;
      c_cand  <= b_cand;
      for (int l = 0; l < LANES; l++)
        c_square[l] <= 20'(b_diff[l]) * 20'(b_diff[l]);
    end
    if (c_valid)
      acc_q <= acc_next;
  end

  // acc_base_q is acc_q, or zero while stage c holds the first beat of a
  // block. It is formed from the next values of c_first and acc_q, so that
  // the clear sits behind the adder and not in front of it.
  always_ff @(posedge clk) begin
    if (b_valid ? b_first : c_first)
      acc_base_q <= '0;
    else if (c_valid)
      acc_base_q <= acc_next;
    else
      acc_base_q <= acc_q;
  end

  // Written as one sum so that it maps to a single compressor tree
  assign acc_next = acc_base_q + 28'(c_square[0]) + 28'(c_square[1])
                  + 28'(c_square[2]) + 28'(c_square[3]);

  // ==========================================================================
  // Result
  // ==========================================================================

  logic [30:0] ssd_head;
  logic        ssd_empty;
  logic        ssd_full;
  logic [26:0] rate_head;
  logic        rate_empty;
  logic        rate_full;
  logic [2:0]  written_q;
  logic        done_fire;

  ciip_fifo #(
    .WIDTH (31),
    .DEPTH (4)
  ) u_ssd_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (c_valid & c_last),
    .push_data ({c_cand, acc_next}),
    .pop       (done_fire),
    .head      (ssd_head),
    .empty     (ssd_empty),
    .full      (ssd_full),
    .count     ()
  );

  ciip_fifo #(
    .WIDTH (27),
    .DEPTH (4)
  ) u_rate_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rate_valid),
    .push_data ({rate_cand, rate_wrate}),
    .pop       (done_fire),
    .head      (rate_head),
    .empty     (rate_empty),
    .full      (rate_full),
    .count     ()
  );

  // Last writes granted but not yet reported, in candidate order
  assign done_fire = ~ssd_empty & ~rate_empty & (written_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q  <= '0;
      done_valid <= 1'b0;
    end else begin
      written_q  <= written_q + 3'(write_last_done) - 3'(done_fire);
      done_valid <= done_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (done_fire) begin
      done_cand  <= ssd_head[30:28];
      done_ssd   <= ssd_head[27:0];
      done_wrate <= rate_head[23:0];
    end
  end

  // ==========================================================================
  // Activity and checks
  // ==========================================================================

  assign busy = (wr_ptr != use_ptr) | in_valid | j_valid | a_valid | b_valid | c_valid | rb_valid
              | ~write_empty | ~ssd_empty | ~rate_empty | (written_q != 3'd0) | done_valid
              | ~pred_empty | ~org_empty | stash_any_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pred_rd && pred_word_q != 5'd0) || pred_limit_q == last_word(ctx_wlog[pred_cand], ctx_hlog[pred_cand]))
        else $error("ciip_recon: stale prediction word limit");
      assert (!(in_valid && (pred_empty || org_empty)))
        else $error("ciip_recon: prefetch behind the residual stream");
      assert (stash_any_q == (stash_ahead_q != 9'd0))
        else $error("ciip_recon: stash flag out of step");
      assert (!(in_valid && in_blk.first && use_ptr == wr_ptr))
        else $error("ciip_recon: residual block without a start");
      assert (!(in_valid && in_blk.cand != order_q[use_ptr[2:0]]))
        else $error("ciip_recon: residual block out of start order");
      assert (!(in_valid && in_blk.last
                && in_k != {in_blk.wlog & in_blk.hlog, in_blk.wlog | in_blk.hlog, 4'b1111}))
        else $error("ciip_recon: residual block of the wrong length");
      assert (!(st_valid && wr_ptr == {~use_ptr[3], use_ptr[2:0]}))
        else $error("ciip_recon: more starts in flight than candidate slots");
      assert (!(write_push && write_full && !rec_wr_grant))
        else $error("ciip_recon: write queue overflow");
      assert (acc_base_q == (c_first ? 28'd0 : acc_q))
        else $error("ciip_recon: accumulator base out of step");
      assert (!(c_valid && c_last && ssd_full && !done_fire))
        else $error("ciip_recon: result queue overflow");
      assert (!(rate_valid && rate_full && !done_fire))
        else $error("ciip_recon: rate queue overflow");
      assert (!(done_fire && ssd_head[30:28] != rate_head[26:24]))
        else $error("ciip_recon: rate and SSD of different candidates");
    end
  end

endmodule
