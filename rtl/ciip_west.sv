// ============================================================================
// ciip_west.sv  West port registers and region and merge writes
// ============================================================================

module ciip_west
  import ciip_pkg::*;
(
  input  logic         clk_port,
  input  logic         clk_mem,
  input  logic         rst_n,
  input  logic         rst_n_raw,
  input  logic         en_mem_q,
  input  logic         test_mode,

  // West streams
  input  logic         org_valid,
  output logic         org_ready,
  input  logic [127:0] org_data,
  input  logic         mrg_valid,
  output logic         mrg_ready,
  input  logic         mrg_last,
  input  logic [127:0] mrg_data,

  // Writes into the wide memories
  output logic         org_wr_valid,
  output logic         org_wr_buf,
  output logic [8:0]   org_wr_word,
  output logic [79:0]  org_wr_data,
  input  logic         org_wr_grant,
  output logic         mrg_wr_valid,
  output logic [8:0]   mrg_wr_word,
  output logic [79:0]  mrg_wr_data,
  input  logic         mrg_wr_grant,

  // Region buffers
  input  logic [1:0]   buf_release,
  output logic [1:0]   org_full,

  // Merge ring
  input  logic         st_valid,
  input  logic [2:0]   st_cand,
  input  logic [3:0]   st_mblk,
  input  logic         st_wlog,
  input  logic         st_hlog,
  input  logic         mfree_valid,
  input  logic [3:0]   mfree_blk,
  input  logic         md_valid,
  input  logic [3:0]   md_mblk,
  input  logic         md_lap,
  output logic [15:0]  mrg_cnt_done,
  output logic [15:0]  mrg_drop_pend,
  output logic         mlen_valid,
  output logic [2:0]   mlen_cand,
  output logic         err_merge,

  output logic         wake,
  output logic         busy
);

  function automatic logic [5:0] block_words(input logic wlog, input logic hlog);
    return 6'd8 << ({1'b0, wlog} + {1'b0, hlog});
  endfunction

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        mem_tick;
  logic [79:0] org_samples;
  logic [80:0] mrg_samples;

  // A hand-over into the gated side counts only at an edge that the memory
  // clock gate lets through. A beat that arrives while the gate is closed
  // waits in the port register until the gate has opened.
  assign mem_tick = en_mem_q | test_mode;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      org_samples[10*i +: 10] = org_data[16*i +: 10];
      mrg_samples[10*i +: 10] = mrg_data[16*i +: 10];
    end
    mrg_samples[80] = mrg_last;
  end

  // Original samples
  logic        org_ready_q;
  logic        org_push;
  logic        org_pop;
  logic        org_take;
  logic        org_empty;
  logic [79:0] org_head;
  logic [1:0]  org_count;
  logic [1:0]  org_count_next;

  // The raw reset masks the port signals only. Inside, the synchronized
  // reset is already asserted whenever rst_n is low.
  assign org_ready      = org_ready_q & rst_n_raw;
  assign org_push       = org_valid & org_ready_q;
  assign org_pop        = org_take & mem_tick;
  assign org_count_next = org_count + 2'(org_push) - 2'(org_pop);

  ciip_fifo #(
    .WIDTH (80),
    .DEPTH (2)
  ) u_org_port (
    .clk       (clk_port),
    .rst_n     (rst_n),
    .push      (org_push),
    .push_data (org_samples),
    .pop       (org_pop),
    .head      (org_head),
    .empty     (org_empty),
    .full      (),
    .count     (org_count)
  );

  always_ff @(posedge clk_port) begin
    if (!rst_n)
      org_ready_q <= 1'b0;
    else
      org_ready_q <= (org_count_next < 2'd2);
  end

  // Merge predictions
  logic        mrg_ready_q;
  logic        mrg_push;
  logic        mrg_pop;
  logic        mrg_take;
  logic        mrg_empty;
  logic [80:0] mrg_head;
  logic [1:0]  mrg_count;
  logic [1:0]  mrg_count_next;

  assign mrg_ready      = mrg_ready_q & rst_n_raw;
  assign mrg_push       = mrg_valid & mrg_ready_q;
  assign mrg_pop        = mrg_take & mem_tick;
  assign mrg_count_next = mrg_count + 2'(mrg_push) - 2'(mrg_pop);

  ciip_fifo #(
    .WIDTH (81),
    .DEPTH (2)
  ) u_mrg_port (
    .clk       (clk_port),
    .rst_n     (rst_n),
    .push      (mrg_push),
    .push_data (mrg_samples),
    .pop       (mrg_pop),
    .head      (mrg_head),
    .empty     (mrg_empty),
    .full      (),
    .count     (mrg_count)
  );

  always_ff @(posedge clk_port) begin
    if (!rst_n)
      mrg_ready_q <= 1'b0;
    else
      mrg_ready_q <= (mrg_count_next < 2'd2);
  end

  // ==========================================================================
  // Region buffer writes
  // ==========================================================================

  logic       wbuf_q;
  logic [8:0] wcnt_q;
  logic [1:0] full_q;
  logic [1:0] fill_last_q;

  assign org_wr_valid = ~org_empty & ~full_q[wbuf_q];
  assign org_wr_buf   = wbuf_q;
  assign org_wr_word  = wcnt_q;
  assign org_wr_data  = org_head;
  assign org_take     = org_wr_valid & org_wr_grant;
  assign org_full     = full_q;

  // fill_last_q[b] marks that the next word taken is the last of buffer b,
  // so the grant from the memory unit meets only an AND ahead of the full
  // flags.
  always_ff @(posedge clk_mem) begin
    if (!rst_n) begin
      wbuf_q      <= 1'b0;
      wcnt_q      <= '0;
      full_q      <= '0;
      fill_last_q <= '0;
    end else begin
      if (org_take) begin
        wcnt_q      <= wcnt_q + 9'd1;
        fill_last_q <= {2{wcnt_q == 9'd510}} & {wbuf_q, ~wbuf_q};
        if (fill_last_q != '0)
          wbuf_q <= ~wbuf_q;
      end
      for (int b = 0; b < 2; b++) begin
        if (org_take && fill_last_q[b])
          full_q[b] <= 1'b1;
        else if (buf_release[b])
          full_q[b] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Merge ring writes
  // ==========================================================================

  // A block is occupied from its first beat until the front end has read it
  // or it is dropped. It is done from its last beat until a start claims it.
  // The lap bit (block sequence number bit 4) tells a drop for the data being
  // written from one for the older data that still waits in the same block.
  logic [4:0]       wseq_q;
  logic [3:0]       wblk;
  logic [15:0]      wblk_hot_q;
  logic [5:0]       wbeat_q;
  logic [15:0]      occ_q;
  logic [15:0]      done_q;
  logic [15:0]      lap_q;
  logic [15:0]      drop_q;
  logic [15:0]      drop_lap_q;
  logic [15:0][5:0] len_q;
  logic             mrg_open;
  logic             mrg_in_ring;
  logic             mrg_is_last;
  logic [5:0]       wbeat_inc;

  // Beats past the 32nd of a block are counted but not written
  assign wblk         = wseq_q[3:0];
  assign mrg_open     = (wbeat_q != 6'd0) | ~|(occ_q & wblk_hot_q);
  assign mrg_in_ring  = ~wbeat_q[5];
  assign mrg_is_last  = mrg_head[80];
  assign mrg_wr_valid = ~mrg_empty & mrg_open & mrg_in_ring;
  assign mrg_wr_word  = {wblk, wbeat_q[4:0]};
  assign mrg_wr_data  = mrg_head[79:0];
  assign mrg_take     = ~mrg_empty & mrg_open & (~mrg_in_ring | mrg_wr_grant);
  assign wbeat_inc    = (&wbeat_q) ? wbeat_q : wbeat_q + 6'd1;
  assign mrg_cnt_done = done_q;
  assign mrg_drop_pend = drop_q;

  // Block state
  logic [15:0] occ_next;
  logic [15:0] done_next;
  logic [15:0] lap_next;
  logic [15:0] drop_next;
  logic [15:0] drop_lap_next;
  logic        start_bad;

  always_comb begin
    occ_next      = occ_q;
    done_next     = done_q;
    lap_next      = lap_q;
    drop_next     = drop_q;
    drop_lap_next = drop_lap_q;

    if (st_valid)
      done_next[st_mblk] = 1'b0;

    if (mfree_valid)
      occ_next[mfree_blk] = 1'b0;

    // Drop complete data of the same lap at once, anything else on completion
    if (md_valid) begin
      if (done_q[md_mblk] && lap_q[md_mblk] == md_lap) begin
        occ_next[md_mblk]  = 1'b0;
        done_next[md_mblk] = 1'b0;
      end else begin
        drop_next[md_mblk]     = 1'b1;
        drop_lap_next[md_mblk] = md_lap;
      end
    end

    // The block written is decoded from the one-hot copy of wseq_q[3:0]
    for (int block = 0; block < 16; block++) begin
      if (mrg_take && wblk_hot_q[block]) begin
        occ_next[block] = 1'b1;
        if (mrg_is_last) begin
          lap_next[block] = wseq_q[4];
          if (drop_next[block] && drop_lap_next[block] == wseq_q[4]) begin
            occ_next[block]  = 1'b0;
            drop_next[block] = 1'b0;
          end else begin
            done_next[block] = 1'b1;
          end
        end
      end
    end
  end

  assign start_bad = st_valid & (len_q[st_mblk] != block_words(st_wlog, st_hlog));

  always_ff @(posedge clk_mem) begin
    if (!rst_n) begin
      wseq_q     <= '0;
      wblk_hot_q <= 16'd1;
      wbeat_q    <= '0;
      occ_q      <= '0;
      done_q     <= '0;
      drop_q     <= '0;
      mlen_valid <= 1'b0;
    end else begin
      occ_q      <= occ_next;
      done_q     <= done_next;
      drop_q     <= drop_next;
      mlen_valid <= start_bad;
      if (mrg_take) begin
        if (mrg_is_last) begin
          wseq_q     <= wseq_q + 5'd1;
          wblk_hot_q <= {wblk_hot_q[14:0], wblk_hot_q[15]};
          wbeat_q    <= '0;
        end else begin
          wbeat_q <= wbeat_inc;
        end
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    lap_q      <= lap_next;
    drop_lap_q <= drop_lap_next;
    for (int block = 0; block < 16; block++) begin
      if (mrg_take && mrg_is_last && wblk_hot_q[block])
        len_q[block] <= wbeat_inc;
    end
    if (st_valid)
      mlen_cand <= st_cand;
  end

  // ERROR.MERGE has no other source than the length check at the start
  assign err_merge = mlen_valid;

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign wake = org_wr_valid | (~mrg_empty & mrg_open);
  assign busy = wake | mlen_valid;

  always_ff @(posedge clk_mem) begin
    if (rst_n) begin
      assert (!(st_valid && !done_q[st_mblk]))
        else $error("ciip_west: start with an incomplete merge block");
      assert (!(mfree_valid && !occ_q[mfree_blk]))
        else $error("ciip_west: free of an empty merge block");
      assert (!(md_valid && drop_q[md_mblk] && drop_lap_q[md_mblk] != md_lap))
        else $error("ciip_west: second drop pending on one merge block");
      assert (wblk_hot_q == 16'd1 << wblk)
        else $error("ciip_west: block pointer copies disagree");
      assert (!(|(buf_release & ~full_q)))
        else $error("ciip_west: release of a region buffer that is not full");
      assert (fill_last_q == ({2{&wcnt_q}} & {wbuf_q, ~wbuf_q}))
        else $error("ciip_west: last-word flags out of step");
    end
  end

endmodule
