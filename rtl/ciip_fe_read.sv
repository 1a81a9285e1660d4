// ============================================================================
// ciip_fe_read.sv  Front-end reads of original and merge blocks
// ============================================================================

module ciip_fe_read
  import ciip_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Candidate start
  input  logic                           st_valid,
  input  logic [2:0]                     st_cand,
  input  logic [3:0]                     st_rslot,
  input  logic [3:0]                     st_mblk,
  input  logic                           st_obuf,
  input  logic [2:0]                     st_x8,
  input  logic [2:0]                     st_y8,
  input  logic                           st_wlog,
  input  logic                           st_hlog,

  // Memory reads
  output logic                           fe_org_rd,
  output logic                           fe_org_buf,
  output logic [8:0]                     fe_org_word,
  output logic                           fe_mrg_rd,
  output logic [8:0]                     fe_mrg_word,
  input  logic                           fe_org_rvalid,
  input  logic [79:0]                    fe_org_rdata,
  input  logic                           fe_mrg_rvalid,
  input  logic [79:0]                    fe_mrg_rdata,

  // Streams to the blend unit
  output logic                           fe_org_valid,
  output ciip_blk_t                      fe_org_blk,
  output logic [3:0]                     fe_org_rslot,
  output logic [5:0]                     fe_org_k,
  output logic [LANES-1:0][SAMPLE_W-1:0] fe_org_data,
  output logic                           fe_mrg_valid,
  output logic [LANES-1:0][SAMPLE_W-1:0] fe_mrg_data,

  // Merge block release
  output logic                           mfree_valid,
  output logic [3:0]                     mfree_blk,

  output logic                           busy
);

  // Start delay, start register, memory, capture and word register take six cycles
  localparam int LEAD = FE_DELAY - 1;

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic       rq_active;
  logic       rq_phase;
  logic [4:0] rq_word;
  logic [2:0] rq_cand;
  logic [3:0] rq_rslot;
  logic [3:0] rq_mblk;
  logic       rq_obuf;
  logic [2:0] rq_x8;
  logic [2:0] rq_y8;
  logic       rq_wlog;
  logic       rq_hlog;
  logic [4:0] rq_word_last;
  logic [5:0] rq_row;

  assign rq_word_last = {rq_wlog & rq_hlog, rq_wlog | rq_hlog, 3'b111};

  // The requests run one cycle behind the start. With FE_DELAY 7 the word
  // register must still hold word n when beat 2n + 1 leaves.
  logic       start_q;
  logic [2:0] start_cand_q;
  logic [3:0] start_rslot_q;
  logic [3:0] start_mblk_q;
  logic       start_obuf_q;
  logic [2:0] start_x8_q;
  logic [2:0] start_y8_q;
  logic       start_wlog_q;
  logic       start_hlog_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_q <= 1'b0;
    else
      start_q <= st_valid;
  end

  always_ff @(posedge clk) begin
    if (st_valid) begin
      start_cand_q  <= st_cand;
      start_rslot_q <= st_rslot;
      start_mblk_q  <= st_mblk;
      start_obuf_q  <= st_obuf;
      start_x8_q    <= st_x8;
      start_y8_q    <= st_y8;
      start_wlog_q  <= st_wlog;
      start_hlog_q  <= st_hlog;
    end
  end

  // One word every second cycle, from the cycle after the delayed start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_active   <= 1'b0;
      rq_phase    <= 1'b0;
      rq_word     <= '0;
      mfree_valid <= 1'b0;
    end else begin
      mfree_valid <= rq_active & rq_phase & (rq_word == rq_word_last);
      if (start_q) begin
        rq_active <= 1'b1;
        rq_phase  <= 1'b0;
        rq_word   <= '0;
      end else if (rq_active) begin
        rq_phase <= ~rq_phase;
        if (rq_phase) begin
          rq_word <= rq_word + 5'd1;
          if (rq_word == rq_word_last)
            rq_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      rq_cand  <= start_cand_q;
      rq_rslot <= start_rslot_q;
      rq_mblk  <= start_mblk_q;
      rq_obuf  <= start_obuf_q;
      rq_x8    <= start_x8_q;
      rq_y8    <= start_y8_q;
      rq_wlog  <= start_wlog_q;
      rq_hlog  <= start_hlog_q;
    end
    if (rq_active & rq_phase & (rq_word == rq_word_last))
      mfree_blk <= rq_mblk;
  end

  // Region word = row * 8 + column group
  assign rq_row      = {rq_y8, 3'b000} + 6'(rq_wlog ? rq_word[4:1] : rq_word[3:0]);
  assign fe_org_rd   = rq_active & ~rq_phase;
  assign fe_org_buf  = rq_obuf;
  assign fe_org_word = {rq_row, 3'b000} + 9'(rq_x8) + 9'(rq_wlog & rq_word[0]);
  assign fe_mrg_rd   = rq_active & ~rq_phase;
  assign fe_mrg_word = {rq_mblk, rq_word};

  // ==========================================================================
  // Word registers
  // ==========================================================================

  logic [79:0] org_word_q;
  logic [79:0] mrg_word_q;

  always_ff @(posedge clk) begin
    if (fe_org_rvalid)
      org_word_q <= fe_org_rdata;
    if (fe_mrg_rvalid)
      mrg_word_q <= fe_mrg_rdata;
  end

  // ==========================================================================
  // Beat output
  // ==========================================================================

  logic [LEAD-1:0] lead_q;
  logic            ob_active;
  logic [5:0]      ob_k;
  logic [2:0]      ob_cand;
  logic [3:0]      ob_rslot;
  logic            ob_wlog;
  logic            ob_hlog;
  logic            emit;
  logic            emit_first;
  logic [5:0]      emit_k;
  logic [5:0]      emit_k_last;
  logic [2:0]      emit_cand;
  logic [3:0]      emit_rslot;
  logic            emit_wlog;
  logic            emit_hlog;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lead_q <= '0;
    else
      lead_q <= {lead_q[LEAD-2:0], st_valid};
  end

  // Beat 0 takes its fields from the request side, which holds them until
  // the next start at least 16 cycles later
  assign emit_first  = lead_q[LEAD-1];
  assign emit        = emit_first | ob_active;
  assign emit_k      = emit_first ? 6'd0 : ob_k;
  assign emit_cand   = emit_first ? rq_cand : ob_cand;
  assign emit_rslot  = emit_first ? rq_rslot : ob_rslot;
  assign emit_wlog   = emit_first ? rq_wlog : ob_wlog;
  assign emit_hlog   = emit_first ? rq_hlog : ob_hlog;
  assign emit_k_last = {emit_wlog & emit_hlog, emit_wlog | emit_hlog, 4'b1111};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ob_active    <= 1'b0;
      fe_org_valid <= 1'b0;
      fe_mrg_valid <= 1'b0;
    end else begin
      ob_active    <= emit & (emit_k != emit_k_last);
      fe_org_valid <= emit;
      fe_mrg_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      ob_k     <= emit_k + 6'd1;
      ob_cand  <= emit_cand;
      ob_rslot <= emit_rslot;
      ob_wlog  <= emit_wlog;
      ob_hlog  <= emit_hlog;

      fe_org_blk.first <= (emit_k == 6'd0);
      fe_org_blk.last  <= (emit_k == emit_k_last);
      fe_org_blk.cand  <= emit_cand;
      fe_org_blk.wlog  <= emit_wlog;
      fe_org_blk.hlog  <= emit_hlog;
      fe_org_rslot     <= emit_rslot;
      fe_org_k         <= emit_k;
      fe_org_data      <= emit_k[0] ? org_word_q[79:40] : org_word_q[39:0];
      fe_mrg_data      <= emit_k[0] ? mrg_word_q[79:40] : mrg_word_q[39:0];
    end
  end

  // ==========================================================================
  // Activity and checks
  // ==========================================================================

  logic [2:0] rd_pipe_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_pipe_q <= '0;
    else
      rd_pipe_q <= {rd_pipe_q[1:0], fe_org_rd};
  end

  assign busy = start_q | rq_active | (|lead_q) | ob_active | fe_org_valid | mfree_valid | (|rd_pipe_q);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (fe_org_rvalid == rd_pipe_q[2])
        else $error("ciip_fe_read: original word out of its slot");
      assert (fe_mrg_rvalid == rd_pipe_q[2])
        else $error("ciip_fe_read: merge word out of its slot");
      assert (!(start_q && rq_active && !(rq_phase && rq_word == rq_word_last)))
        else $error("ciip_fe_read: start before the previous block is read");
    end
  end

endmodule
