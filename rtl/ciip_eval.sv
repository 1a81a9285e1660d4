// ============================================================================
// ciip_eval.sv  CIIP evaluator top level
// ============================================================================

module ciip_eval
  import ciip_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // West
  input  logic         org_valid,
  output logic         org_ready,
  input  logic [127:0] org_data,
  input  logic         mrg_valid,
  output logic         mrg_ready,
  input  logic         mrg_last,
  input  logic [127:0] mrg_data,

  // East
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  output logic         cost_valid,
  input  logic         cost_ready,
  output logic [63:0]  cost_data,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic         rec_last,
  output logic [127:0] rec_data,

  // North and south feedthrough
  input  logic         me_n_valid,
  output logic         me_n_ready,
  input  logic [95:0]  me_n_data,
  output logic         me_s_valid,
  input  logic         me_s_ready,
  output logic [95:0]  me_s_data,

  // APB3
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic clk_port;
  logic rst_n_sync;
  logic presetn_sync;
  logic core_rst_n_pclk;
  logic core_rst_n_apb;
  logic regs_rst_n;

  ciip_reset_sync u_rst_core (
    .clk       (clk_port),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_n_sync)
  );

  ciip_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (presetn_sync)
  );

  ciip_reset_sync u_rst_core_apb (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n_pclk)
  );

  // The bridge uses the core reset as data, so it sees it only through
  // plain pclk flops, which change at pclk edges in both directions.
  ciip_sync u_core_rst_sync (
    .clk (pclk),
    .d   (core_rst_n_pclk),
    .q   (core_rst_n_apb)
  );

  // The register file answers APB requests in reset too, so it sees the core
  // reset through plain flops on the ungated branch, and a request is either
  // performed or refused against one view of it.
  ciip_sync u_regs_rst_sync (
    .clk (clk_port),
    .d   (rst_n_sync),
    .q   (regs_rst_n)
  );

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  logic port_en;
  logic en_seq;
  logic en_mem;
  logic en_nbr;
  logic en_blend;
  logic en_fwd;
  logic en_quant;
  logic en_inv;
  logic clk_seq;
  logic clk_mem;
  logic clk_nbr;
  logic clk_blend;
  logic clk_fwd;
  logic clk_quant;
  logic clk_inv;

  ciip_clock_gate g_port (
    .clk       (clk),
    .enable    (port_en),
    .test_mode (test_mode),
    .gated_clk (clk_port)
  );

  ciip_clock_gate g_seq (
    .clk       (clk),
    .enable    (en_seq),
    .test_mode (test_mode),
    .gated_clk (clk_seq)
  );

  ciip_clock_gate g_mem (
    .clk       (clk),
    .enable    (en_mem),
    .test_mode (test_mode),
    .gated_clk (clk_mem)
  );

  ciip_clock_gate g_nbr (
    .clk       (clk),
    .enable    (en_nbr),
    .test_mode (test_mode),
    .gated_clk (clk_nbr)
  );

  ciip_clock_gate g_blend (
    .clk       (clk),
    .enable    (en_blend),
    .test_mode (test_mode),
    .gated_clk (clk_blend)
  );

  ciip_clock_gate g_fwd (
    .clk       (clk),
    .enable    (en_fwd),
    .test_mode (test_mode),
    .gated_clk (clk_fwd)
  );

  ciip_clock_gate g_quant (
    .clk       (clk),
    .enable    (en_quant),
    .test_mode (test_mode),
    .gated_clk (clk_quant)
  );

  ciip_clock_gate g_inv (
    .clk       (clk),
    .enable    (en_inv),
    .test_mode (test_mode),
    .gated_clk (clk_inv)
  );

  // ==========================================================================
  // Gate enables
  // ==========================================================================

  logic cmd_pending;
  logic east_busy;
  logic req_sync;
  logic regs_busy;
  logic west_wake;
  logic west_busy;
  logic seq_busy;
  logic slots_busy;
  logic mem_busy;
  logic fe_busy;
  logic recon_busy;
  logic nbr_unit_busy;
  logic blend_busy;
  logic fwd_busy;
  logic quant_busy;
  logic rate_busy;
  logic inv_busy;
  logic mem_unit_busy;

  assign mem_unit_busy = mem_busy | fe_busy | recon_busy | west_busy;

  ciip_gate_ctrl u_gate_ctrl (
    .clk          (clk),
    .clk_port     (clk_port),
    .rst_n        (rst_n_sync),
    .cmd_pending  (cmd_pending),
    .apb_pending  (req_sync | regs_busy),
    .west_pending (west_wake),
    .seq_busy     (seq_busy | east_busy),
    .slots_busy   (slots_busy),
    .mem_busy     (mem_unit_busy),
    .nbr_busy     (nbr_unit_busy),
    .blend_busy   (blend_busy),
    .fwd_busy     (fwd_busy),
    .quant_busy   (quant_busy | rate_busy),
    .inv_busy     (inv_busy),
    .port_en      (port_en),
    .en_seq       (en_seq),
    .en_mem       (en_mem),
    .en_nbr       (en_nbr),
    .en_blend     (en_blend),
    .en_fwd       (en_fwd),
    .en_quant     (en_quant),
    .en_inv       (en_inv)
  );

  // ==========================================================================
  // East port stage
  // ==========================================================================

  logic         cmd_msg_valid;
  logic [63:0]  cmd_msg;
  logic         cmd_take;
  logic         hold_all;
  logic         hold_desc;
  logic         hold_bhdr;
  logic         hold_region;
  logic         record_valid;
  logic         record_ready;
  logic         record_eval;
  logic [2:0]   record_cand;
  logic [63:0]  record_data;
  logic         cost_sent;
  logic         cost_sent_eval;
  logic [2:0]   cost_sent_cand;
  logic         rod_valid;
  logic         rod_ready;
  logic         rod_last;
  logic [127:0] rod_data;
  logic         rec_done;

  // test_mode opens every gate, so a hand-over counts at every edge then
  logic seq_tick;
  logic mem_tick;

  assign seq_tick = en_seq | test_mode;
  assign mem_tick = en_mem | test_mode;

  ciip_east u_east (
    .clk            (clk_port),
    .rst_n          (rst_n_sync),
    .rst_n_raw      (rst_n),
    .en_seq         (seq_tick),
    .en_mem         (mem_tick),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_msg_valid  (cmd_msg_valid),
    .cmd_msg        (cmd_msg),
    .cmd_take       (cmd_take),
    .hold_all       (hold_all),
    .hold_desc      (hold_desc),
    .hold_bhdr      (hold_bhdr),
    .hold_region    (hold_region),
    .cmd_pending    (cmd_pending),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_eval    (record_eval),
    .record_cand    (record_cand),
    .record_data    (record_data),
    .cost_sent      (cost_sent),
    .cost_sent_eval (cost_sent_eval),
    .cost_sent_cand (cost_sent_cand),
    .cost_valid     (cost_valid),
    .cost_ready     (cost_ready),
    .cost_data      (cost_data),
    .rod_valid      (rod_valid),
    .rod_ready      (rod_ready),
    .rod_last       (rod_last),
    .rod_data       (rod_data),
    .rec_done       (rec_done),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_last       (rec_last),
    .rec_data       (rec_data),
    .busy           (east_busy)
  );

  // ==========================================================================
  // Motion-estimation feedthrough
  // ==========================================================================

  logic        me_north_ready;
  logic        me_north_valid;
  logic        me_middle_ready;
  logic [95:0] me_north_data;
  logic        me_middle_valid;
  logic        me_south_ready;
  logic [95:0] me_middle_data;
  logic        me_south_valid;

  ciip_me_slice u_me_north (
    .clk       (clk_port),
    .rst_n     (rst_n_sync),
    .in_valid  (me_n_valid),
    .in_ready  (me_north_ready),
    .in_data   (me_n_data),
    .out_valid (me_north_valid),
    .out_ready (me_middle_ready),
    .out_data  (me_north_data)
  );

  ciip_me_slice u_me_middle (
    .clk       (clk_port),
    .rst_n     (rst_n_sync),
    .in_valid  (me_north_valid),
    .in_ready  (me_middle_ready),
    .in_data   (me_north_data),
    .out_valid (me_middle_valid),
    .out_ready (me_south_ready),
    .out_data  (me_middle_data)
  );

  ciip_me_slice u_me_south (
    .clk       (clk_port),
    .rst_n     (rst_n_sync),
    .in_valid  (me_middle_valid),
    .in_ready  (me_south_ready),
    .in_data   (me_middle_data),
    .out_valid (me_south_valid),
    .out_ready (me_s_ready),
    .out_data  (me_s_data)
  );

  // The raw reset masks the port handshakes only
  assign me_n_ready = me_north_ready & rst_n;
  assign me_s_valid = me_south_valid & rst_n;

  // ==========================================================================
  // APB bridge and registers
  // ==========================================================================

  logic        req;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  ciip_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn_sync),
    .presetn_raw (presetn),
    .core_rst_n  (core_rst_n_apb),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

  ciip_sync u_req_sync (
    .clk (clk_port),
    .d   (req),
    .q   (req_sync)
  );

  logic [3:0]  status_slots;
  logic [2:0]  status_readouts;
  logic [1:0]  org_full;
  logic        status_busy;
  logic [5:0]  seq_err;
  logic        err_merge;
  logic [8:0]  cfg_qround;
  logic [7:0]  cfg_w_zero;
  logic [7:0]  cfg_w_base;
  logic [7:0]  cfg_w_pos;
  logic [7:0]  cfg_w_sig0;
  logic [7:0]  cfg_w_sig;
  logic [7:0]  cfg_w_gt1;
  logic [7:0]  cfg_w_rem;
  logic [6:0]  lam_idx;
  logic [15:0] lam_val;

  assign status_busy = seq_busy | east_busy | mem_unit_busy | west_wake | nbr_unit_busy |
                       blend_busy | fwd_busy | quant_busy | rate_busy | inv_busy;

  ciip_regs u_regs (
    .clk             (clk_seq),
    .rst_n           (regs_rst_n),
    .req             (req_sync),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .status_slots    (status_slots),
    .status_readouts (status_readouts),
    .status_org_full (org_full),
    .status_busy     (status_busy),
    .err_set         (seq_err | {1'b0, err_merge, 4'd0}),
    .cfg_qround      (cfg_qround),
    .cfg_w_zero      (cfg_w_zero),
    .cfg_w_base      (cfg_w_base),
    .cfg_w_pos       (cfg_w_pos),
    .cfg_w_sig0      (cfg_w_sig0),
    .cfg_w_sig       (cfg_w_sig),
    .cfg_w_gt1       (cfg_w_gt1),
    .cfg_w_rem       (cfg_w_rem),
    .lam_idx         (lam_idx),
    .lam_val         (lam_val),
    .busy            (regs_busy)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic              st_valid;
  logic [2:0]        st_cand;
  logic [3:0]        st_rslot;
  logic [3:0]        st_mblk;
  logic              st_obuf;
  logic [2:0]        st_x8;
  logic [2:0]        st_y8;
  logic              st_wlog;
  logic              st_hlog;
  logic [6:0]        st_avail;
  logic              cm_valid;
  logic [2:0]        cm_cand;
  logic              rg_valid;
  logic [5:0]        rg_xctb;
  logic [5:0]        rg_yctb;
  logic              rg_first;
  logic              bh_valid;
  logic [2:0]        bh_x8;
  logic [2:0]        bh_y8;
  logic [2:0]        bh_w8m1;
  logic [2:0]        bh_h8m1;
  logic              bh_intra;
  logic              bd_valid;
  logic [59:0]       bd_data;
  logic              nbr_busy;
  logic [15:0]       mrg_cnt_done;
  logic [15:0]       mrg_drop_pend;
  logic              mlen_valid;
  logic [2:0]        mlen_cand;
  logic              md_valid;
  logic [3:0]        md_mblk;
  logic              md_lap;
  logic [1:0]        buf_release;
  logic              ro_valid;
  logic [3:0]        ro_rslot;
  logic              ro_wlog;
  logic              ro_hlog;
  logic              done_valid;
  logic [2:0]        done_cand;
  logic [27:0]       done_ssd;
  logic [23:0]       done_wrate;
  logic signed [6:0] ctx_qp    [CAND_SLOTS];
  logic [3:0]        ctx_rslot [CAND_SLOTS];
  logic              ctx_obuf  [CAND_SLOTS];
  logic [2:0]        ctx_x8    [CAND_SLOTS];
  logic [2:0]        ctx_y8    [CAND_SLOTS];
  logic              ctx_wlog  [CAND_SLOTS];
  logic              ctx_hlog  [CAND_SLOTS];
  logic [7:0]        ctx_tag   [CAND_SLOTS];

  ciip_seq u_seq (
    .clk             (clk_seq),
    .rst_n           (rst_n_sync),
    .cmd_msg_valid   (cmd_msg_valid),
    .cmd_msg         (cmd_msg),
    .cmd_take        (cmd_take),
    .hold_all        (hold_all),
    .hold_desc       (hold_desc),
    .hold_bhdr       (hold_bhdr),
    .hold_region     (hold_region),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_eval     (record_eval),
    .record_cand     (record_cand),
    .record_data     (record_data),
    .cost_sent       (cost_sent),
    .cost_sent_eval  (cost_sent_eval),
    .cost_sent_cand  (cost_sent_cand),
    .ro_valid        (ro_valid),
    .ro_rslot        (ro_rslot),
    .ro_wlog         (ro_wlog),
    .ro_hlog         (ro_hlog),
    .rec_done        (rec_done),
    .st_valid        (st_valid),
    .st_cand         (st_cand),
    .st_rslot        (st_rslot),
    .st_mblk         (st_mblk),
    .st_obuf         (st_obuf),
    .st_x8           (st_x8),
    .st_y8           (st_y8),
    .st_wlog         (st_wlog),
    .st_hlog         (st_hlog),
    .st_avail        (st_avail),
    .cm_valid        (cm_valid),
    .cm_cand         (cm_cand),
    .rg_valid        (rg_valid),
    .rg_xctb         (rg_xctb),
    .rg_yctb         (rg_yctb),
    .rg_first        (rg_first),
    .bh_valid        (bh_valid),
    .bh_x8           (bh_x8),
    .bh_y8           (bh_y8),
    .bh_w8m1         (bh_w8m1),
    .bh_h8m1         (bh_h8m1),
    .bh_intra        (bh_intra),
    .bd_valid        (bd_valid),
    .bd_data         (bd_data),
    .nbr_busy        (nbr_busy),
    .org_full        (org_full),
    .mrg_cnt_done    (mrg_cnt_done),
    .mrg_drop_pend   (mrg_drop_pend),
    .mlen_valid      (mlen_valid),
    .mlen_cand       (mlen_cand),
    .md_valid        (md_valid),
    .md_mblk         (md_mblk),
    .md_lap          (md_lap),
    .buf_release     (buf_release),
    .done_valid      (done_valid),
    .done_cand       (done_cand),
    .done_ssd        (done_ssd),
    .done_wrate      (done_wrate),
    .ctx_qp          (ctx_qp),
    .ctx_rslot       (ctx_rslot),
    .ctx_obuf        (ctx_obuf),
    .ctx_x8          (ctx_x8),
    .ctx_y8          (ctx_y8),
    .ctx_wlog        (ctx_wlog),
    .ctx_hlog        (ctx_hlog),
    .ctx_tag         (ctx_tag),
    .status_slots    (status_slots),
    .status_readouts (status_readouts),
    .err_set         (seq_err),
    .slots_busy      (slots_busy),
    .busy            (seq_busy)
  );

  // ==========================================================================
  // West input stage and wide memories
  // ==========================================================================

  logic                           org_wr_valid;
  logic                           org_wr_buf;
  logic [8:0]                     org_wr_word;
  logic [79:0]                    org_wr_data;
  logic                           org_wr_grant;
  logic                           mrg_wr_valid;
  logic [8:0]                     mrg_wr_word;
  logic [79:0]                    mrg_wr_data;
  logic                           mrg_wr_grant;
  logic                           mfree_valid;
  logic [3:0]                     mfree_blk;

  ciip_west u_west (
    .clk_port     (clk_port),
    .clk_mem      (clk_mem),
    .rst_n        (rst_n_sync),
    .rst_n_raw    (rst_n),
    .en_mem_q     (en_mem),
    .test_mode    (test_mode),
    .org_valid    (org_valid),
    .org_ready    (org_ready),
    .org_data     (org_data),
    .mrg_valid    (mrg_valid),
    .mrg_ready    (mrg_ready),
    .mrg_last     (mrg_last),
    .mrg_data     (mrg_data),
    .org_wr_valid (org_wr_valid),
    .org_wr_buf   (org_wr_buf),
    .org_wr_word  (org_wr_word),
    .org_wr_data  (org_wr_data),
    .org_wr_grant (org_wr_grant),
    .mrg_wr_valid (mrg_wr_valid),
    .mrg_wr_word  (mrg_wr_word),
    .mrg_wr_data  (mrg_wr_data),
    .mrg_wr_grant (mrg_wr_grant),
    .buf_release  (buf_release),
    .org_full     (org_full),
    .st_valid     (st_valid),
    .st_cand      (st_cand),
    .st_mblk      (st_mblk),
    .st_wlog      (st_wlog),
    .st_hlog      (st_hlog),
    .mfree_valid  (mfree_valid),
    .mfree_blk    (mfree_blk),
    .md_valid     (md_valid),
    .md_mblk      (md_mblk),
    .md_lap       (md_lap),
    .mrg_cnt_done (mrg_cnt_done),
    .mrg_drop_pend (mrg_drop_pend),
    .mlen_valid   (mlen_valid),
    .mlen_cand    (mlen_cand),
    .err_merge    (err_merge),
    .wake         (west_wake),
    .busy         (west_busy)
  );

  logic                           fe_org_rd;
  logic                           fe_org_buf;
  logic [8:0]                     fe_org_word;
  logic                           fe_mrg_rd;
  logic [8:0]                     fe_mrg_word;
  logic                           fe_org_rvalid;
  logic [79:0]                    fe_org_rdata;
  logic                           fe_mrg_rvalid;
  logic [79:0]                    fe_mrg_rdata;
  logic                           ssd_rd;
  logic                           ssd_rd_buf;
  logic [8:0]                     ssd_rd_word;
  logic                           ssd_rvalid;
  logic [79:0]                    ssd_rdata;
  logic                           stash_valid;
  logic [3:0]                     stash_rslot;
  logic [5:0]                     stash_k;
  logic [LANES-1:0][SAMPLE_W-1:0] stash_data;
  logic                           stash_wr;
  logic                           pred_rd;
  logic [8:0]                     pred_rd_word;
  logic                           pred_rd_grant;
  logic                           pred_rvalid;
  logic [79:0]                    pred_rdata;
  logic                           rec_wr;
  logic [8:0]                     rec_wr_word;
  logic [79:0]                    rec_wr_data;
  logic                           rec_wr_grant;

  ciip_mem u_mem (
    .clk            (clk_mem),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .org_wr_valid   (org_wr_valid),
    .org_wr_buf     (org_wr_buf),
    .org_wr_word    (org_wr_word),
    .org_wr_data    (org_wr_data),
    .org_wr_grant   (org_wr_grant),
    .mrg_wr_valid   (mrg_wr_valid),
    .mrg_wr_word    (mrg_wr_word),
    .mrg_wr_data    (mrg_wr_data),
    .mrg_wr_grant   (mrg_wr_grant),
    .fe_org_rd      (fe_org_rd),
    .fe_org_buf     (fe_org_buf),
    .fe_org_word    (fe_org_word),
    .fe_mrg_rd      (fe_mrg_rd),
    .fe_mrg_word    (fe_mrg_word),
    .fe_org_rvalid  (fe_org_rvalid),
    .fe_org_rdata   (fe_org_rdata),
    .fe_mrg_rvalid  (fe_mrg_rvalid),
    .fe_mrg_rdata   (fe_mrg_rdata),
    .ssd_rd         (ssd_rd),
    .ssd_rd_buf     (ssd_rd_buf),
    .ssd_rd_word    (ssd_rd_word),
    .ssd_rvalid     (ssd_rvalid),
    .ssd_rdata      (ssd_rdata),
    .stash_valid    (stash_valid),
    .stash_rslot    (stash_rslot),
    .stash_k        (stash_k),
    .stash_data     (stash_data),
    .stash_wr       (stash_wr),
    .pred_rd        (pred_rd),
    .pred_rd_word   (pred_rd_word),
    .pred_rd_grant  (pred_rd_grant),
    .pred_rvalid    (pred_rvalid),
    .pred_rdata     (pred_rdata),
    .rec_wr         (rec_wr),
    .rec_wr_word    (rec_wr_word),
    .rec_wr_data    (rec_wr_data),
    .rec_wr_grant   (rec_wr_grant),
    .ro_valid       (ro_valid),
    .ro_rslot       (ro_rslot),
    .ro_wlog        (ro_wlog),
    .ro_hlog        (ro_hlog),
    .rod_valid      (rod_valid),
    .rod_ready      (rod_ready),
    .rod_last       (rod_last),
    .rod_data       (rod_data),
    .busy           (mem_busy)
  );

  logic                           fe_org_valid;
  ciip_blk_t                      fe_org_blk;
  logic [3:0]                     fe_org_rslot;
  logic [5:0]                     fe_org_k;
  logic [LANES-1:0][SAMPLE_W-1:0] fe_org_data;
  logic                           fe_mrg_valid;
  logic [LANES-1:0][SAMPLE_W-1:0] fe_mrg_data;

  ciip_fe_read u_fe_read (
    .clk           (clk_mem),
    .rst_n         (rst_n_sync),
    .st_valid      (st_valid),
    .st_cand       (st_cand),
    .st_rslot      (st_rslot),
    .st_mblk       (st_mblk),
    .st_obuf       (st_obuf),
    .st_x8         (st_x8),
    .st_y8         (st_y8),
    .st_wlog       (st_wlog),
    .st_hlog       (st_hlog),
    .fe_org_rd     (fe_org_rd),
    .fe_org_buf    (fe_org_buf),
    .fe_org_word   (fe_org_word),
    .fe_mrg_rd     (fe_mrg_rd),
    .fe_mrg_word   (fe_mrg_word),
    .fe_org_rvalid (fe_org_rvalid),
    .fe_org_rdata  (fe_org_rdata),
    .fe_mrg_rvalid (fe_mrg_rvalid),
    .fe_mrg_rdata  (fe_mrg_rdata),
    .fe_org_valid  (fe_org_valid),
    .fe_org_blk    (fe_org_blk),
    .fe_org_rslot  (fe_org_rslot),
    .fe_org_k      (fe_org_k),
    .fe_org_data   (fe_org_data),
    .fe_mrg_valid  (fe_mrg_valid),
    .fe_mrg_data   (fe_mrg_data),
    .mfree_valid   (mfree_valid),
    .mfree_blk     (mfree_blk),
    .busy          (fe_busy)
  );

  // ==========================================================================
  // Neighbour store and planar predictor
  // ==========================================================================

  logic                           rb_valid;
  logic [2:0]                     rb_cand;
  logic [3:0]                     rb_row;
  logic [1:0]                     rb_beat;
  logic                           rb_last;
  logic [LANES-1:0][SAMPLE_W-1:0] rb_data;
  logic                           pl_valid;
  logic [LANES-1:0][SAMPLE_W-1:0] pl_data;
  logic [1:0]                     pl_wgt;

  ciip_nbr_store u_nbr (
    .clk      (clk_nbr),
    .rst_n    (rst_n_sync),
    .scan_en  (scan_en),
    .st_valid (st_valid),
    .st_cand  (st_cand),
    .st_x8    (st_x8),
    .st_y8    (st_y8),
    .st_wlog  (st_wlog),
    .st_hlog  (st_hlog),
    .st_avail (st_avail),
    .cm_valid (cm_valid),
    .cm_cand  (cm_cand),
    .rg_valid (rg_valid),
    .rg_xctb  (rg_xctb),
    .rg_yctb  (rg_yctb),
    .rg_first (rg_first),
    .bh_valid (bh_valid),
    .bh_x8    (bh_x8),
    .bh_y8    (bh_y8),
    .bh_w8m1  (bh_w8m1),
    .bh_h8m1  (bh_h8m1),
    .bh_intra (bh_intra),
    .bd_valid (bd_valid),
    .bd_data  (bd_data),
    .nbr_busy (nbr_busy),
    .rb_valid (rb_valid),
    .rb_cand  (rb_cand),
    .rb_row   (rb_row),
    .rb_beat  (rb_beat),
    .rb_last  (rb_last),
    .rb_data  (rb_data),
    .pl_valid (pl_valid),
    .pl_data  (pl_data),
    .pl_wgt   (pl_wgt),
    .busy     (nbr_unit_busy)
  );

  // ==========================================================================
  // Candidate datapath
  // ==========================================================================

  logic                           res_valid;
  ciip_blk_t                      res_blk;
  logic [LANES-1:0][RESID_W-1:0]  res_data;

  ciip_blend u_blend (
    .clk          (clk_blend),
    .rst_n        (rst_n_sync),
    .fe_org_valid (fe_org_valid),
    .fe_org_blk   (fe_org_blk),
    .fe_org_rslot (fe_org_rslot),
    .fe_org_k     (fe_org_k),
    .fe_org_data  (fe_org_data),
    .fe_mrg_valid (fe_mrg_valid),
    .fe_mrg_data  (fe_mrg_data),
    .fe_pl_valid  (pl_valid),
    .fe_pl_data   (pl_data),
    .fe_pl_wgt    (pl_wgt),
    .res_valid    (res_valid),
    .res_blk      (res_blk),
    .res_data     (res_data),
    .stash_valid  (stash_valid),
    .stash_rslot  (stash_rslot),
    .stash_k      (stash_k),
    .stash_data   (stash_data),
    .busy         (blend_busy)
  );

  logic                           coef_valid;
  ciip_blk_t                      coef_blk;
  logic [LANES-1:0][COEF_W-1:0]   coef_data;

  ciip_fwd_xform u_fwd (
    .clk        (clk_fwd),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_blk    (res_blk),
    .res_data   (res_data),
    .coef_valid (coef_valid),
    .coef_blk   (coef_blk),
    .coef_data  (coef_data),
    .busy       (fwd_busy)
  );

  logic                           dq_valid;
  ciip_blk_t                      dq_blk;
  logic [LANES-1:0][COEF_W-1:0]   dq_data;
  logic                           lvl_valid;
  ciip_blk_t                      lvl_blk;
  logic [6:0]                     lvl_qpi;
  logic [LANES-1:0][7:0]          lvl_data;

  ciip_quant u_quant (
    .clk        (clk_quant),
    .rst_n      (rst_n_sync),
    .coef_valid (coef_valid),
    .coef_blk   (coef_blk),
    .coef_data  (coef_data),
    .ctx_qp     (ctx_qp),
    .cfg_qround (cfg_qround),
    .dq_valid   (dq_valid),
    .dq_blk     (dq_blk),
    .dq_data    (dq_data),
    .lvl_valid  (lvl_valid),
    .lvl_blk    (lvl_blk),
    .lvl_qpi    (lvl_qpi),
    .lvl_data   (lvl_data),
    .busy       (quant_busy)
  );

  logic                           rate_valid;
  logic [2:0]                     rate_cand;
  logic [23:0]                    rate_wrate;

  ciip_rate u_rate (
    .clk        (clk_quant),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .lvl_valid  (lvl_valid),
    .lvl_blk    (lvl_blk),
    .lvl_qpi    (lvl_qpi),
    .lvl_data   (lvl_data),
    .cfg_w_zero (cfg_w_zero),
    .cfg_w_base (cfg_w_base),
    .cfg_w_pos  (cfg_w_pos),
    .cfg_w_sig0 (cfg_w_sig0),
    .cfg_w_sig  (cfg_w_sig),
    .cfg_w_gt1  (cfg_w_gt1),
    .cfg_w_rem  (cfg_w_rem),
    .lam_idx    (lam_idx),
    .lam_val    (lam_val),
    .rate_valid (rate_valid),
    .rate_cand  (rate_cand),
    .rate_wrate (rate_wrate),
    .busy       (rate_busy)
  );

  logic                           ires_valid;
  ciip_blk_t                      ires_blk;
  logic [LANES-1:0][COEF_W-1:0]   ires_data;

  ciip_inv_xform u_inv (
    .clk        (clk_inv),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .dq_valid   (dq_valid),
    .dq_blk     (dq_blk),
    .dq_data    (dq_data),
    .ires_valid (ires_valid),
    .ires_blk   (ires_blk),
    .ires_data  (ires_data),
    .busy       (inv_busy)
  );

  ciip_recon u_recon (
    .clk            (clk_mem),
    .rst_n          (rst_n_sync),
    .st_valid       (st_valid),
    .st_cand        (st_cand),
    .ctx_rslot      (ctx_rslot),
    .ctx_obuf       (ctx_obuf),
    .ctx_x8         (ctx_x8),
    .ctx_y8         (ctx_y8),
    .ctx_wlog       (ctx_wlog),
    .ctx_hlog       (ctx_hlog),
    .stash_wr       (stash_wr),
    .pred_rd        (pred_rd),
    .pred_rd_word   (pred_rd_word),
    .pred_rd_grant  (pred_rd_grant),
    .pred_rvalid    (pred_rvalid),
    .pred_rdata     (pred_rdata),
    .ssd_rd         (ssd_rd),
    .ssd_rd_buf     (ssd_rd_buf),
    .ssd_rd_word    (ssd_rd_word),
    .ssd_rvalid     (ssd_rvalid),
    .ssd_rdata      (ssd_rdata),
    .rec_wr         (rec_wr),
    .rec_wr_word    (rec_wr_word),
    .rec_wr_data    (rec_wr_data),
    .rec_wr_grant   (rec_wr_grant),
    .ires_valid     (ires_valid),
    .ires_blk       (ires_blk),
    .ires_data      (ires_data),
    .rate_valid     (rate_valid),
    .rate_cand      (rate_cand),
    .rate_wrate     (rate_wrate),
    .rb_valid       (rb_valid),
    .rb_cand        (rb_cand),
    .rb_row         (rb_row),
    .rb_beat        (rb_beat),
    .rb_last        (rb_last),
    .rb_data        (rb_data),
    .done_valid     (done_valid),
    .done_cand      (done_cand),
    .done_ssd       (done_ssd),
    .done_wrate     (done_wrate),
    .busy           (recon_busy)
  );

endmodule
