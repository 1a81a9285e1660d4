// ============================================================================
// ciip_seq.sv  Command decode, candidate slots and start scheduling
// ============================================================================

module ciip_seq
  import ciip_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Command register
  input  logic              cmd_msg_valid,
  input  logic [63:0]       cmd_msg,
  output logic              cmd_take,
  output logic              hold_all,
  output logic              hold_desc,
  output logic              hold_bhdr,
  output logic              hold_region,

  // Cost records
  output logic              record_valid,
  input  logic              record_ready,
  output logic              record_eval,
  output logic [2:0]        record_cand,
  output logic [63:0]       record_data,
  input  logic              cost_sent,
  input  logic              cost_sent_eval,
  input  logic [2:0]        cost_sent_cand,

  // Read-outs
  output logic              ro_valid,
  output logic [3:0]        ro_rslot,
  output logic              ro_wlog,
  output logic              ro_hlog,
  input  logic              rec_done,

  // Candidate starts
  output logic              st_valid,
  output logic [2:0]        st_cand,
  output logic [3:0]        st_rslot,
  output logic [3:0]        st_mblk,
  output logic              st_obuf,
  output logic [2:0]        st_x8,
  output logic [2:0]        st_y8,
  output logic              st_wlog,
  output logic              st_hlog,
  output logic [6:0]        st_avail,

  // Neighbour store
  output logic              cm_valid,
  output logic [2:0]        cm_cand,
  output logic              rg_valid,
  output logic [5:0]        rg_xctb,
  output logic [5:0]        rg_yctb,
  output logic              rg_first,
  output logic              bh_valid,
  output logic [2:0]        bh_x8,
  output logic [2:0]        bh_y8,
  output logic [2:0]        bh_w8m1,
  output logic [2:0]        bh_h8m1,
  output logic              bh_intra,
  output logic              bd_valid,
  output logic [59:0]       bd_data,
  input  logic              nbr_busy,

  // Memories
  input  logic [1:0]        org_full,
  input  logic [15:0]       mrg_cnt_done,
  input  logic [15:0]       mrg_drop_pend,
  input  logic              mlen_valid,
  input  logic [2:0]        mlen_cand,
  output logic              md_valid,
  output logic [3:0]        md_mblk,
  output logic              md_lap,
  output logic [1:0]        buf_release,

  // Finished candidates
  input  logic              done_valid,
  input  logic [2:0]        done_cand,
  input  logic [27:0]       done_ssd,
  input  logic [23:0]       done_wrate,

  // Candidate context
  output logic signed [6:0] ctx_qp    [CAND_SLOTS],
  output logic [3:0]        ctx_rslot [CAND_SLOTS],
  output logic              ctx_obuf  [CAND_SLOTS],
  output logic [2:0]        ctx_x8    [CAND_SLOTS],
  output logic [2:0]        ctx_y8    [CAND_SLOTS],
  output logic              ctx_wlog  [CAND_SLOTS],
  output logic              ctx_hlog  [CAND_SLOTS],
  output logic [7:0]        ctx_tag   [CAND_SLOTS],

  // Status
  output logic [3:0]        status_slots,
  output logic [2:0]        status_readouts,
  output logic [5:0]        err_set,
  output logic              slots_busy,
  output logic              busy
);

  localparam logic [1:0] BND_IDLE = 2'd0;
  localparam logic [1:0] BND_DATA = 2'd1;
  localparam logic [1:0] BND_WAIT = 2'd2;

  // ==========================================================================
  // State
  // ==========================================================================

  // Candidate slots
  logic [CAND_SLOTS-1:0] held;
  logic [CAND_SLOTS-1:0] cancelled;
  logic [CAND_SLOTS-1:0] started;
  logic [CAND_SLOTS-1:0] finished;
  logic [CAND_SLOTS-1:0] rec_sent;
  logic [CAND_SLOTS-1:0] merge_bad;
  logic [6:0]            slot_avail [CAND_SLOTS];
  logic [3:0]            slot_mblk  [CAND_SLOTS];
  logic [27:0]           slot_ssd   [CAND_SLOTS];
  logic [23:0]           slot_wrate [CAND_SLOTS];

  // Start queue, descriptor order
  logic [2:0]            start_cand [CAND_SLOTS];
  logic [2:0]            start_rd;
  logic [2:0]            start_wr;
  logic [3:0]            start_count;
  logic                  head_ok_q;
  logic [3:0]            rslot_pick_q;

  // Record-order queue
  logic [7:0]            rq_tag  [REC_QUEUE];
  logic                  rq_imm  [REC_QUEUE];
  logic                  rq_bad  [REC_QUEUE];
  logic [2:0]            rq_cand [REC_QUEUE];
  logic [3:0]            rq_rd;
  logic [3:0]            rq_wr;
  logic [4:0]            rq_count;
  logic [3:0]            rq_rd_next;
  logic [7:0]            rq_head_tag;
  logic                  rq_head_imm;
  logic                  rq_head_bad;
  logic [2:0]            rq_head_cand;

  // Read-out queue
  logic [3:0]            ro_slot [READOUTS];
  logic [1:0]            ro_rd;
  logic [1:0]            ro_wr;
  logic [2:0]            ro_count;

  // Reconstruction slots, merge blocks, records at the east port
  logic [REC_SLOTS-1:0]  rslot_free;
  logic [4:0]            mblk_next;
  logic [1:0]            east_count;

  // Boundary of another mode
  logic [1:0]            bnd_state;
  logic [4:0]            bnd_left;
  logic                  bnd_bad;
  logic [2:0]            bnd_x8;
  logic [2:0]            bnd_y8;
  logic [3:0]            bnd_w8;
  logic [3:0]            bnd_h8;

  // Regions and original buffers
  logic                  region_seen;
  logic                  region_step;
  logic                  cur_obuf;
  logic [1:0]            retiring;
  logic [1:0]            stale;
  logic [3:0]            obuf_count [2];
  logic                  rg_busy;
  logic [1:0]            rg_guard;

  // Commit update and start pacing
  logic [1:0]            cu_count;
  logic                  cm_apply;
  logic                  cm_apply_bnd;
  logic [CAND_SLOTS-1:0] cm_winner;
  logic [5:0]            pace;

  logic                  cu_busy;

  assign cu_busy = cu_count != 2'd0;

  // ==========================================================================
  // Message decode
  // ==========================================================================

  logic [2:0] kind;

  assign kind = cmd_msg[63:61];

  // Descriptor fields
  logic [7:0]        desc_tag;
  logic [2:0]        desc_x8;
  logic [2:0]        desc_y8;
  logic              desc_wlog;
  logic              desc_hlog;
  logic signed [6:0] desc_qp;
  logic [6:0]        desc_avail;

  assign desc_tag   = cmd_msg[60:53];
  assign desc_x8    = cmd_msg[52:50];
  assign desc_y8    = cmd_msg[49:47];
  assign desc_wlog  = cmd_msg[46];
  assign desc_hlog  = cmd_msg[45];
  assign desc_qp    = cmd_msg[44:38];
  assign desc_avail = cmd_msg[37:31];

  // Boundary header fields
  logic [2:0] head_x8;
  logic [2:0] head_y8;
  logic [2:0] head_w8m1;
  logic [2:0] head_h8m1;

  assign head_x8   = cmd_msg[60:58];
  assign head_y8   = cmd_msg[57:55];
  assign head_w8m1 = cmd_msg[54:52];
  assign head_h8m1 = cmd_msg[51:49];

  // Commit fields
  logic       commit_bnd;
  logic [7:0] commit_tag;

  assign commit_bnd = cmd_msg[60];
  assign commit_tag = cmd_msg[59:52];

  // Beats of a boundary, ceil((w + h - 1) / 6) by the sum of the sides
  function automatic logic [4:0] boundary_beats(input logic [2:0] w8m1, input logic [2:0] h8m1);
    logic [3:0] sides;
    sides = {1'b0, w8m1} + {1'b0, h8m1};
    case (sides)
      4'd0:    boundary_beats = 5'd3;
      4'd1:    boundary_beats = 5'd4;
      4'd2:    boundary_beats = 5'd6;
      4'd3:    boundary_beats = 5'd7;
      4'd4:    boundary_beats = 5'd8;
      4'd5:    boundary_beats = 5'd10;
      4'd6:    boundary_beats = 5'd11;
      4'd7:    boundary_beats = 5'd12;
      4'd8:    boundary_beats = 5'd14;
      4'd9:    boundary_beats = 5'd15;
      4'd10:   boundary_beats = 5'd16;
      4'd11:   boundary_beats = 5'd18;
      4'd12:   boundary_beats = 5'd19;
      4'd13:   boundary_beats = 5'd20;
      default: boundary_beats = 5'd22;
    endcase
  endfunction

  // ==========================================================================
  // Decode conditions
  // ==========================================================================

  // A boundary waits for the region load too, which would overwrite it. A
  // descriptor skips the cycle after a region, while the old slots are freed.
  // A descriptor also waits while its ring block still has a drop pending
  // from the previous lap, since one block holds one pending drop.
  logic can_take;
  logic drop_wait;

  assign drop_wait = mrg_drop_pend[mblk_next[3:0]];

  always_comb begin
    case (kind)
      KIND_REGION: can_take = start_count == 4'd0 && !rg_busy && retiring == 2'b00;
      KIND_DESC:   can_take = rq_count != 5'(REC_QUEUE) && !region_step && !drop_wait;
      KIND_BHDR:   can_take = start_count == 4'd0 && !rg_busy;
      KIND_COMMIT: can_take = commit_bnd || ro_count != 3'(READOUTS);
      default:     can_take = 1'b1;
    endcase
  end

  assign cmd_take = cmd_msg_valid & can_take & !cu_busy;

  // ==========================================================================
  // Slot lookups
  // ==========================================================================

  logic [CAND_SLOTS-1:0] live;
  logic [CAND_SLOTS-1:0] tag_hit;
  logic [CAND_SLOTS-1:0] commit_hit;
  logic [2:0]            free_slot;
  logic [2:0]            winner;

  assign live = held & ~cancelled;

  always_comb begin
    for (int c = 0; c < CAND_SLOTS; c++) begin
      tag_hit[c]    = live[c] && ctx_tag[c] == desc_tag;
      commit_hit[c] = live[c] && rec_sent[c] && ctx_tag[c] == commit_tag;
    end
  end

  always_comb begin
    free_slot = 3'd0;
    for (int c = CAND_SLOTS - 1; c >= 0; c--) begin
      if (!held[c])
        free_slot = 3'(c);
    end
  end

  always_comb begin
    winner = 3'd0;
    for (int c = 0; c < CAND_SLOTS; c++) begin
      if (commit_hit[c])
        winner = 3'(c);
    end
  end

  // ==========================================================================
  // Message actions
  // ==========================================================================

  logic       take_region;
  logic       take_desc;
  logic       take_commit;
  logic       do_alloc;
  logic       do_reject;
  logic       reject_bad;
  logic       do_bh;
  logic       do_bd;
  logic       do_commit_cand;
  logic       do_commit_bnd;
  logic [1:0] bnd_state_next;
  logic [4:0] bnd_left_next;
  logic       bnd_bad_next;
  logic       err_kind;
  logic       err_boundary;
  logic       err_commit;
  logic       err_desc;
  logic       err_tag;

  logic desc_qp_bad;
  logic desc_fit_bad;
  logic desc_tag_bad;
  logic head_fits;

  assign desc_qp_bad  = desc_qp < -7'sd12;
  assign desc_fit_bad = (desc_wlog && desc_x8 == 3'd7) || (desc_hlog && desc_y8 == 3'd7);
  assign desc_tag_bad = |tag_hit;
  assign head_fits    = ({1'b0, head_x8} + {1'b0, head_w8m1} <= 4'd7) &&
                        ({1'b0, head_y8} + {1'b0, head_h8m1} <= 4'd7);

  assign take_region = cmd_take && kind == KIND_REGION;
  assign take_desc   = cmd_take && kind == KIND_DESC;
  assign take_commit = cmd_take && kind == KIND_COMMIT;

  always_comb begin
    do_alloc       = 1'b0;
    do_reject      = 1'b0;
    reject_bad     = 1'b0;
    do_bh          = 1'b0;
    do_bd          = 1'b0;
    do_commit_cand = 1'b0;
    do_commit_bnd  = 1'b0;
    err_kind       = 1'b0;
    err_boundary   = 1'b0;
    err_commit     = 1'b0;
    err_desc       = 1'b0;
    err_tag        = 1'b0;
    bnd_state_next = bnd_state;
    bnd_left_next  = bnd_left;
    bnd_bad_next   = bnd_bad;

    if (cmd_take) begin
      // Interrupted boundary
      if (bnd_state == BND_DATA && kind != KIND_BDATA) begin
        err_boundary   = 1'b1;
        bnd_state_next = BND_IDLE;
      end
      if (bnd_state == BND_WAIT && !(kind == KIND_COMMIT && commit_bnd)) begin
        err_boundary   = 1'b1;
        bnd_state_next = BND_IDLE;
      end

      case (kind)
        KIND_REGION: begin
        end

        KIND_DESC: begin
          if (desc_qp_bad || desc_fit_bad || desc_tag_bad) begin
            do_reject  = 1'b1;
            reject_bad = 1'b1;
            err_desc   = 1'b1;
            err_tag    = desc_tag_bad;
          end else if (&held) begin
            do_reject = 1'b1;
          end else begin
            do_alloc = 1'b1;
          end
        end

        // A header that does not fit is still followed by its beats and its
        // commit, which are counted and dropped.
        KIND_BHDR: begin
          bnd_state_next = BND_DATA;
          bnd_left_next  = boundary_beats(head_w8m1, head_h8m1);
          bnd_bad_next   = !head_fits;
          do_bh          = head_fits;
          err_desc       = !head_fits;
        end

        KIND_BDATA: begin
          if (bnd_state == BND_DATA) begin
            do_bd         = !bnd_bad;
            bnd_left_next = bnd_left - 5'd1;
            if (bnd_left == 5'd1)
              bnd_state_next = BND_WAIT;
          end else begin
            err_kind = 1'b1;
          end
        end

        KIND_COMMIT: begin
          if (commit_bnd) begin
            if (bnd_state == BND_WAIT && !bnd_bad)
              do_commit_bnd = 1'b1;
            else
              err_commit = 1'b1;
            bnd_state_next = BND_IDLE;
          end else if (|commit_hit) begin
            do_commit_cand = 1'b1;
          end else begin
            err_commit = 1'b1;
          end
        end

        default: begin
          err_kind = 1'b1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Commit update, second cycle
  // ==========================================================================

  // The commit is decoded in one cycle and its slots are updated in the next,
  // while cmd_ready is still low. Losers are only marked here, and the release
  // rule below frees them one cycle later.
  logic [2:0]            rect_x8;
  logic [2:0]            rect_y8;
  logic [3:0]            rect_w8;
  logic [3:0]            rect_h8;
  logic [3:0]            winner_rslot;
  logic                  winner_wlog;
  logic                  winner_hlog;
  logic [CAND_SLOTS-1:0] overlap;
  logic [CAND_SLOTS-1:0] cancel_now;

  always_comb begin
    rect_x8      = 3'd0;
    rect_y8      = 3'd0;
    winner_rslot = 4'd0;
    winner_wlog  = 1'b0;
    winner_hlog  = 1'b0;
    for (int c = 0; c < CAND_SLOTS; c++) begin
      if (cm_winner[c]) begin
        rect_x8      = rect_x8 | ctx_x8[c];
        rect_y8      = rect_y8 | ctx_y8[c];
        winner_rslot = winner_rslot | ctx_rslot[c];
        winner_wlog  = winner_wlog | ctx_wlog[c];
        winner_hlog  = winner_hlog | ctx_hlog[c];
      end
    end
    rect_w8 = winner_wlog ? 4'd2 : 4'd1;
    rect_h8 = winner_hlog ? 4'd2 : 4'd1;
    if (cm_apply_bnd) begin
      rect_x8 = bnd_x8;
      rect_y8 = bnd_y8;
      rect_w8 = bnd_w8;
      rect_h8 = bnd_h8;
    end
  end

  always_comb begin
    for (int c = 0; c < CAND_SLOTS; c++) begin
      logic [3:0] cand_w8;
      logic [3:0] cand_h8;
      cand_w8    = ctx_wlog[c] ? 4'd2 : 4'd1;
      cand_h8    = ctx_hlog[c] ? 4'd2 : 4'd1;
      overlap[c] = ({1'b0, ctx_x8[c]} < {1'b0, rect_x8} + rect_w8) &&
                   ({1'b0, rect_x8} < {1'b0, ctx_x8[c]} + cand_w8) &&
                   ({1'b0, ctx_y8[c]} < {1'b0, rect_y8} + rect_h8) &&
                   ({1'b0, rect_y8} < {1'b0, ctx_y8[c]} + cand_h8);
      cancel_now[c] = live[c] && !cm_winner[c] && ((cm_apply && overlap[c]) || take_region);
    end
  end

  // ==========================================================================
  // Slot release
  // ==========================================================================

  logic [CAND_SLOTS-1:0] loser_free;
  logic [CAND_SLOTS-1:0] sent_now;
  logic [REC_SLOTS-1:0]  rslot_release;

  always_comb begin
    rslot_release = '0;
    for (int c = 0; c < CAND_SLOTS; c++) begin
      loser_free[c] = held[c] && cancelled[c] && rec_sent[c];
      sent_now[c]   = cost_sent && cost_sent_eval && cost_sent_cand == 3'(c);
      if (loser_free[c])
        rslot_release[ctx_rslot[c]] = 1'b1;
    end
    if (rec_done)
      rslot_release[ro_slot[ro_rd]] = 1'b1;
  end

  // ==========================================================================
  // Candidate starts
  // ==========================================================================

  // The start conditions of the queue head are registered. None of them can
  // turn false in the next cycle except through a start or a commit, which
  // the start itself checks. A descriptor that enters an empty queue has its
  // conditions taken from the decode, so it can start in the next cycle.
  logic [2:0]  head_cand;
  logic        head_obuf;
  logic [3:0]  head_mblk;
  logic        head_ok;
  logic        entry_ok;
  logic        start_now;
  logic [3:0]  rslot_pick;
  logic [5:0]  start_pace;

  assign head_cand = start_cand[start_rd];
  assign head_obuf = ctx_obuf[head_cand];
  assign head_mblk = slot_mblk[head_cand];

  // Buffer and merge conditions are formed for every slot, so the queue
  // head only selects one of them and not a chain of table lookups.
  logic [CAND_SLOTS-1:0] slot_ready;

  always_comb begin
    for (int c = 0; c < CAND_SLOTS; c++) begin
      slot_ready[c] = org_full[ctx_obuf[c]] && !stale[ctx_obuf[c]] && mrg_cnt_done[slot_mblk[c]];
    end
  end

  assign head_ok = start_count != 4'd0 && slot_ready[head_cand] &&
                   |rslot_free && !nbr_busy && !rg_busy;

  assign entry_ok = org_full[cur_obuf] && !stale[cur_obuf] &&
                    mrg_cnt_done[mblk_next[3:0]] &&
                    |rslot_free && !nbr_busy && !rg_busy;

  assign start_now = head_ok_q && pace == 6'd0 && !cu_busy && !take_commit;

  always_comb begin
    rslot_pick = 4'd0;
    for (int r = REC_SLOTS - 1; r >= 0; r--) begin
      if (rslot_free[r])
        rslot_pick = 4'(r);
    end
  end

  // One start per w*h/4 cycles, the front end's pace
  always_comb begin
    case ({ctx_wlog[head_cand], ctx_hlog[head_cand]})
      2'b11:   start_pace = 6'd63;
      2'b00:   start_pace = 6'd15;
      default: start_pace = 6'd31;
    endcase
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  logic        record_pop;
  logic [3:0]  record_status;
  logic        rq_push;

  assign record_valid = rq_count != 5'd0 && (rq_head_imm || finished[rq_head_cand]);
  assign record_pop   = record_valid & record_ready;
  assign record_eval  = !rq_head_imm;
  assign record_cand  = rq_head_cand;
  assign rq_push      = take_desc;

  always_comb begin
    if (rq_head_imm)
      record_status = rq_head_bad ? ST_BAD_DESC : ST_NO_SLOT;
    else if (merge_bad[rq_head_cand])
      record_status = ST_MERGE_LEN;
    else
      record_status = ST_OK;
  end

  always_comb begin
    if (rq_head_imm)
      record_data = {rq_head_tag, record_status, 52'd0};
    else
      record_data = {rq_head_tag, record_status, slot_ssd[rq_head_cand], slot_wrate[rq_head_cand]};
  end

  // ==========================================================================
  // Held-message forecast for the registered cmd_ready
  // ==========================================================================

  // Each flag says whether a message of that kind, sitting in the command
  // register after this edge, could wait there. They may be pessimistic but
  // never optimistic, because the register holds only one message.
  logic [1:0] cu_count_next;

  always_comb begin
    if (take_commit)
      cu_count_next = 2'(CM_UPDATE);
    else if (cu_busy)
      cu_count_next = cu_count - 2'd1;
    else
      cu_count_next = 2'd0;
  end

  assign hold_all    = cu_count_next != 2'd0;
  assign hold_desc   = rq_count + 5'(take_desc) == 5'(REC_QUEUE) || take_region ||
                       mrg_drop_pend[mblk_next[3:0]] || mrg_drop_pend[mblk_next[3:0] + 4'd1];
  assign hold_bhdr   = start_count != 4'd0 || take_desc || rg_busy || take_region;
  assign hold_region = hold_bhdr || retiring != 2'b00;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Slot flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held      <= '0;
      cancelled <= '0;
      started   <= '0;
      finished  <= '0;
      rec_sent  <= '0;
      merge_bad <= '0;
    end else begin
      for (int c = 0; c < CAND_SLOTS; c++) begin
        if (do_alloc && free_slot == 3'(c)) begin
          held[c]      <= 1'b1;
          cancelled[c] <= 1'b0;
          started[c]   <= 1'b0;
          finished[c]  <= 1'b0;
          rec_sent[c]  <= 1'b0;
          merge_bad[c] <= 1'b0;
        end else begin
          if ((cm_apply && cm_winner[c]) || loser_free[c])
            held[c] <= 1'b0;
          if (cancel_now[c])
            cancelled[c] <= 1'b1;
          if (start_now && head_cand == 3'(c))
            started[c] <= 1'b1;
          if (sent_now[c])
            rec_sent[c] <= 1'b1;
          if (done_valid && done_cand == 3'(c))
            finished[c] <= 1'b1;
          if (mlen_valid && mlen_cand == 3'(c))
            merge_bad[c] <= 1'b1;
        end
      end
    end
  end

  // Context. A free slot follows the command register, so the descriptor's
  // fields are in place at its decode without a load enable from the decode.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CAND_SLOTS; c++) begin
      if (!held[c]) begin
        ctx_qp[c]     <= desc_qp;
        ctx_obuf[c]   <= cur_obuf;
        ctx_x8[c]     <= desc_x8;
        ctx_y8[c]     <= desc_y8;
        ctx_wlog[c]   <= desc_wlog;
        ctx_hlog[c]   <= desc_hlog;
        ctx_tag[c]    <= desc_tag;
        slot_avail[c] <= desc_avail;
        slot_mblk[c]  <= mblk_next[3:0];
      end
      if (!started[c])
        ctx_rslot[c] <= rslot_pick_q;
      if (!finished[c]) begin
        slot_ssd[c]   <= done_ssd;
        slot_wrate[c] <= done_wrate;
      end
    end
  end

  // Start queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_rd     <= 3'd0;
      start_wr     <= 3'd0;
      start_count  <= 4'd0;
      head_ok_q    <= 1'b0;
      rslot_pick_q <= 4'd0;
    end else begin
      if (do_alloc)
        start_wr <= start_wr + 3'd1;
      if (start_now)
        start_rd <= start_rd + 3'd1;
      start_count  <= start_count + 4'(do_alloc) - 4'(start_now);
      if (start_count == 4'd0)
        head_ok_q <= do_alloc && entry_ok;
      else
        head_ok_q <= head_ok && !start_now;
      rslot_pick_q <= rslot_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (start_count != 4'(CAND_SLOTS))
      start_cand[start_wr] <= free_slot;
  end

  // Record-order queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_rd    <= 4'd0;
      rq_wr    <= 4'd0;
      rq_count <= 5'd0;
    end else begin
      if (rq_push)
        rq_wr <= rq_wr + 4'd1;
      if (record_pop)
        rq_rd <= rq_rd + 4'd1;
      rq_count <= rq_count + 5'(rq_push) - 5'(record_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rq_count != 5'(REC_QUEUE)) begin
      rq_tag[rq_wr]  <= desc_tag;
      rq_cand[rq_wr] <= free_slot;
      rq_imm[rq_wr]  <= do_reject;
      rq_bad[rq_wr]  <= reject_bad;
    end
  end

  // Head copy. The record pop selects between the current head, the next
  // entry and the entry written in this cycle, so the pop drives only a
  // final 2:1 mux instead of the 16:1 queue read.
  assign rq_rd_next = rq_rd + 4'd1;

  always_ff @(posedge clk) begin
    if (record_pop) begin
      if (rq_count == 5'd1) begin
        rq_head_tag  <= desc_tag;
        rq_head_cand <= free_slot;
        rq_head_imm  <= do_reject;
        rq_head_bad  <= reject_bad;
      end else begin
        rq_head_tag  <= rq_tag[rq_rd_next];
        rq_head_cand <= rq_cand[rq_rd_next];
        rq_head_imm  <= rq_imm[rq_rd_next];
        rq_head_bad  <= rq_bad[rq_rd_next];
      end
    end else if (rq_count == 5'd0) begin
      rq_head_tag  <= desc_tag;
      rq_head_cand <= free_slot;
      rq_head_imm  <= do_reject;
      rq_head_bad  <= reject_bad;
    end
  end

  // Records held by the east port
  always_ff @(posedge clk) begin
    if (!rst_n)
      east_count <= 2'd0;
    else
      east_count <= east_count + 2'(record_pop) - 2'(cost_sent);
  end

  // Read-out queue and reconstruction slots
  logic ro_push;

  assign ro_push = cm_apply & !cm_apply_bnd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_rd      <= 2'd0;
      ro_wr      <= 2'd0;
      ro_count   <= 3'd0;
      rslot_free <= '1;
    end else begin
      if (ro_push)
        ro_wr <= ro_wr + 2'd1;
      if (rec_done)
        ro_rd <= ro_rd + 2'd1;
      ro_count <= ro_count + 3'(ro_push) - 3'(rec_done);
      for (int r = 0; r < REC_SLOTS; r++) begin
        if (start_now && rslot_pick_q == 4'(r))
          rslot_free[r] <= 1'b0;
        else if (rslot_release[r])
          rslot_free[r] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ro_push)
      ro_slot[ro_wr] <= winner_rslot;
  end

  // Commit pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_count     <= 2'd0;
      cm_apply     <= 1'b0;
      cm_apply_bnd <= 1'b0;
      cm_winner    <= '0;
    end else begin
      cu_count     <= cu_count_next;
      cm_apply     <= do_commit_cand | do_commit_bnd;
      cm_apply_bnd <= do_commit_bnd;
      cm_winner    <= do_commit_cand ? commit_hit : '0;
    end
  end

  // Boundary of another mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bnd_state <= BND_IDLE;
      bnd_left  <= 5'd0;
      bnd_bad   <= 1'b0;
    end else begin
      bnd_state <= bnd_state_next;
      bnd_left  <= bnd_left_next;
      bnd_bad   <= bnd_bad_next;
    end
  end

  always_ff @(posedge clk) begin
    if (do_bh) begin
      bnd_x8 <= head_x8;
      bnd_y8 <= head_y8;
      bnd_w8 <= {1'b0, head_w8m1} + 4'd1;
      bnd_h8 <= {1'b0, head_h8m1} + 4'd1;
    end
  end

  // Regions and original buffers
  logic [1:0] release_now;
  logic [1:0] obuf_inc;
  logic [1:0] obuf_dec;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      release_now[b] = retiring[b] && obuf_count[b] == 4'd0 && org_full[b];
      obuf_inc[b]    = do_alloc && cur_obuf == b[0];
      obuf_dec[b]    = done_valid && ctx_obuf[done_cand] == b[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_seen <= 1'b0;
      region_step <= 1'b0;
      cur_obuf    <= 1'b0;
      retiring    <= 2'b00;
      stale       <= 2'b00;
      obuf_count  <= '{4'd0, 4'd0};
      rg_busy     <= 1'b0;
      rg_guard    <= 2'd0;
    end else begin
      region_step <= take_region;
      for (int b = 0; b < 2; b++) begin
        obuf_count[b] <= obuf_count[b] + 4'(obuf_inc[b]) - 4'(obuf_dec[b]);
        if (release_now[b])
          retiring[b] <= 1'b0;
        if (release_now[b])
          stale[b] <= 1'b1;
        else if (!org_full[b])
          stale[b] <= 1'b0;
      end
      if (take_region) begin
        region_seen <= 1'b1;
        cur_obuf    <= cmd_msg[48];
        if (region_seen)
          retiring[cur_obuf] <= 1'b1;
        rg_busy  <= 1'b1;
        rg_guard <= 2'd3;
      end else if (rg_guard != 2'd0) begin
        rg_guard <= rg_guard - 2'd1;
      end else if (!nbr_busy) begin
        rg_busy <= 1'b0;
      end
    end
  end

  // Merge block assignment, one block per descriptor. The extra bit counts
  // laps of the ring, so a drop cannot be applied to the next lap's block.
  always_ff @(posedge clk) begin
    if (!rst_n)
      mblk_next <= 5'd0;
    else if (take_desc)
      mblk_next <= mblk_next + 5'd1;
  end

  // Start pacing
  always_ff @(posedge clk) begin
    if (!rst_n)
      pace <= 6'd0;
    else if (start_now)
      pace <= start_pace;
    else if (pace != 6'd0)
      pace <= pace - 6'd1;
  end

  // ==========================================================================
  // Outputs to the units
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid    <= 1'b0;
      cm_valid    <= 1'b0;
      rg_valid    <= 1'b0;
      bh_valid    <= 1'b0;
      bd_valid    <= 1'b0;
      ro_valid    <= 1'b0;
      md_valid    <= 1'b0;
      buf_release <= 2'b00;
      err_set     <= 6'd0;
    end else begin
      st_valid    <= start_now;
      cm_valid    <= do_commit_cand;
      rg_valid    <= take_region;
      bh_valid    <= do_bh;
      bd_valid    <= do_bd;
      ro_valid    <= ro_push;
      md_valid    <= do_reject;
      buf_release <= release_now;
      err_set[ERR_KIND]     <= err_kind;
      err_set[ERR_BOUNDARY] <= err_boundary;
      err_set[ERR_COMMIT]   <= err_commit;
      err_set[ERR_DESC]     <= err_desc;
      err_set[ERR_MERGE]    <= 1'b0;
      err_set[ERR_TAG]      <= err_tag;
    end
  end

  // Start fields follow the queue head every cycle and are read with st_valid
  always_ff @(posedge clk) begin
    st_cand  <= head_cand;
    st_rslot <= rslot_pick_q;
    st_mblk  <= head_mblk;
    st_obuf  <= head_obuf;
    st_x8    <= ctx_x8[head_cand];
    st_y8    <= ctx_y8[head_cand];
    st_wlog  <= ctx_wlog[head_cand];
    st_hlog  <= ctx_hlog[head_cand];
    st_avail <= slot_avail[head_cand];
  end

  always_ff @(posedge clk) begin
    if (do_commit_cand)
      cm_cand <= winner;
    if (ro_push) begin
      ro_rslot <= winner_rslot;
      ro_wlog  <= winner_wlog;
      ro_hlog  <= winner_hlog;
    end
    if (take_region) begin
      rg_xctb  <= cmd_msg[60:55];
      rg_yctb  <= cmd_msg[54:49];
      rg_first <= !region_seen;
    end
    if (do_bh) begin
      bh_x8    <= head_x8;
      bh_y8    <= head_y8;
      bh_w8m1  <= head_w8m1;
      bh_h8m1  <= head_h8m1;
      bh_intra <= cmd_msg[48];
    end
    if (do_bd)
      bd_data <= cmd_msg[59:0];
    if (do_reject) begin
      md_mblk <= mblk_next[3:0];
      md_lap  <= mblk_next[4];
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_comb begin
    status_slots = 4'd0;
    for (int c = 0; c < CAND_SLOTS; c++)
      status_slots = status_slots + 4'(held[c]);
  end

  assign status_readouts = ro_count;
  assign slots_busy      = |held;

  assign busy = |held || ro_count != 3'd0 || rq_count != 5'd0 || east_count != 2'd0 ||
                cu_busy || cm_apply || rg_busy || region_step || pace != 6'd0 ||
                retiring != 2'b00 || stale != 2'b00;

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(done_valid && !held[done_cand]))
    else $error("ciip_seq: done for a free candidate slot");

  assert property (@(posedge clk) disable iff (!rst_n) !(rec_done && ro_count == 3'd0))
    else $error("ciip_seq: read-out finished with none outstanding");

  assert property (@(posedge clk) disable iff (!rst_n) !(start_now && !rslot_free[rslot_pick_q]))
    else $error("ciip_seq: reconstruction slot taken twice");

  assert property (@(posedge clk) disable iff (!rst_n) !(start_now && start_count == 4'd0))
    else $error("ciip_seq: start with an empty start queue");

  assert property (@(posedge clk) disable iff (!rst_n)
                   rq_count == 5'd0 || {rq_head_tag, rq_head_cand, rq_head_imm, rq_head_bad} ==
                   {rq_tag[rq_rd], rq_cand[rq_rd], rq_imm[rq_rd], rq_bad[rq_rd]})
    else $error("ciip_seq: record queue head copy differs from the queue");

endmodule
