// ============================================================================
// ciip_mem.sv  Wide memories, arbitration and commit read-out
// ============================================================================

module ciip_mem
  import ciip_pkg::*;
#(
  // Must equal the credits of ciip_recon, which never overruns this queue
  parameter int SSD_CREDITS = 5
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // West writes
  input  logic                           org_wr_valid,
  input  logic                           org_wr_buf,
  input  logic [8:0]                     org_wr_word,
  input  logic [79:0]                    org_wr_data,
  output logic                           org_wr_grant,
  input  logic                           mrg_wr_valid,
  input  logic [8:0]                     mrg_wr_word,
  input  logic [79:0]                    mrg_wr_data,
  output logic                           mrg_wr_grant,

  // Front-end reads
  input  logic                           fe_org_rd,
  input  logic                           fe_org_buf,
  input  logic [8:0]                     fe_org_word,
  input  logic                           fe_mrg_rd,
  input  logic [8:0]                     fe_mrg_word,
  output logic                           fe_org_rvalid,
  output logic [79:0]                    fe_org_rdata,
  output logic                           fe_mrg_rvalid,
  output logic [79:0]                    fe_mrg_rdata,

  // Original re-read for the SSD
  input  logic                           ssd_rd,
  input  logic                           ssd_rd_buf,
  input  logic [8:0]                     ssd_rd_word,
  output logic                           ssd_rvalid,
  output logic [79:0]                    ssd_rdata,

  // Prediction stash
  input  logic                           stash_valid,
  input  logic [3:0]                     stash_rslot,
  input  logic [5:0]                     stash_k,
  input  logic [LANES-1:0][SAMPLE_W-1:0] stash_data,
  output logic                           stash_wr,

  // Prediction read and reconstruction write
  input  logic                           pred_rd,
  input  logic [8:0]                     pred_rd_word,
  output logic                           pred_rd_grant,
  output logic                           pred_rvalid,
  output logic [79:0]                    pred_rdata,
  input  logic                           rec_wr,
  input  logic [8:0]                     rec_wr_word,
  input  logic [79:0]                    rec_wr_data,
  output logic                           rec_wr_grant,

  // Commit read-out
  input  logic                           ro_valid,
  input  logic [3:0]                     ro_rslot,
  input  logic                           ro_wlog,
  input  logic                           ro_hlog,
  output logic                           rod_valid,
  input  logic                           rod_ready,
  output logic                           rod_last,
  output logic [127:0]                   rod_data,

  output logic                           busy
);

  // ==========================================================================
  // Prediction stash
  // ==========================================================================

  logic                           stash_q_valid;
  logic [3:0]                     stash_q_rslot;
  logic [5:0]                     stash_q_k;
  logic [LANES-1:0][SAMPLE_W-1:0] stash_q_data;
  logic [LANES-1:0][SAMPLE_W-1:0] stash_low_q;
  logic                           stash_req;
  logic [8:0]                     stash_word;
  logic [79:0]                    stash_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_q_valid <= 1'b0;
      stash_wr      <= 1'b0;
    end else begin
      stash_q_valid <= stash_valid;
      stash_wr      <= stash_req;
    end
  end

  always_ff @(posedge clk) begin
    if (stash_valid) begin
      stash_q_rslot <= stash_rslot;
      stash_q_k     <= stash_k;
      stash_q_data  <= stash_data;
    end
    if (stash_q_valid & ~stash_q_k[0])
      stash_low_q <= stash_q_data;
  end

  // Two beats make a word, written when the odd beat arrives
  assign stash_req   = stash_q_valid & stash_q_k[0];
  assign stash_word  = {stash_q_rslot, stash_q_k[5:1]};
  assign stash_wdata = {stash_q_data, stash_low_q};

  // ==========================================================================
  // SSD re-read queue
  // ==========================================================================

  logic [9:0] ssd_head;
  logic       ssd_empty;
  logic       ssd_full;
  logic       ssd_grant;

  ciip_fifo #(
    .WIDTH (10),
    .DEPTH (SSD_CREDITS)
  ) u_ssd_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ssd_rd),
    .push_data ({ssd_rd_buf, ssd_rd_word}),
    .pop       (ssd_grant),
    .head      (ssd_head),
    .empty     (ssd_empty),
    .full      (ssd_full),
    .count     ()
  );

  // ==========================================================================
  // Read-out requests
  // ==========================================================================

  logic [5:0] ro_head;
  logic       ro_empty;
  logic       ro_full;
  logic [4:0] ro_word_q;
  logic [4:0] ro_word_last;
  logic [1:0] ro_out_q;
  logic       ro_rd;
  logic       ro_grant;
  logic       ro_last;
  logic       rod_empty;
  logic       rod_pop;

  ciip_fifo #(
    .WIDTH (6),
    .DEPTH (READOUTS)
  ) u_ro_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ro_valid),
    .push_data ({ro_rslot, ro_wlog, ro_hlog}),
    .pop       (ro_grant & ro_last),
    .head      (ro_head),
    .empty     (ro_empty),
    .full      (ro_full),
    .count     ()
  );

  assign ro_word_last = {ro_head[1] & ro_head[0], ro_head[1] | ro_head[0], 3'b111};
  assign ro_last      = (ro_word_q == ro_word_last);

  // Two words in flight or waiting at the port at most
  assign ro_rd = ~ro_empty & (ro_out_q < 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_word_q <= '0;
      ro_out_q  <= '0;
    end else begin
      if (ro_grant)
        ro_word_q <= ro_last ? 5'd0 : ro_word_q + 5'd1;
      ro_out_q <= ro_out_q + ro_grant - rod_pop;
    end
  end

  // ==========================================================================
  // Original region banks: front end, then SSD re-read, then west
  // ==========================================================================

  logic [3:0]       org_fe_hit;
  logic [3:0]       org_ssd_hit;
  logic [3:0]       org_west_hit;
  logic [3:0]       org_cap_valid;
  logic [3:0]       org_cap_tag;
  logic [3:0][79:0] org_cap_data;
  logic [3:0]       org_busy;

  for (genvar i = 0; i < 4; i++) begin : g_org
    logic [7:0] addr;

    assign org_fe_hit[i]   = fe_org_rd & ({fe_org_buf, fe_org_word[0]} == 2'(i));
    assign org_ssd_hit[i]  = ~ssd_empty & ({ssd_head[9], ssd_head[0]} == 2'(i)) & ~org_fe_hit[i];
    assign org_west_hit[i] = org_wr_valid & ({org_wr_buf, org_wr_word[0]} == 2'(i))
                           & ~org_fe_hit[i] & ~org_ssd_hit[i];

    always_comb begin
      if (org_fe_hit[i])
        addr = fe_org_word[8:1];
      else if (org_ssd_hit[i])
        addr = ssd_head[8:1];
      else
        addr = org_wr_word[8:1];
    end

    ciip_mem_bank #(
      .TAG_W (1)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .rd        (org_fe_hit[i] | org_ssd_hit[i]),
      .wr        (org_west_hit[i]),
      .tag       (org_ssd_hit[i]),
      .addr      (addr),
      .wdata     (org_wr_data),
      .cap_valid (org_cap_valid[i]),
      .cap_tag   (org_cap_tag[i]),
      .cap_data  (org_cap_data[i]),
      .busy      (org_busy[i])
    );
  end

  assign ssd_grant    = |org_ssd_hit;
  assign org_wr_grant = |org_west_hit;

  // ==========================================================================
  // Merge ring banks: front end, then west
  // ==========================================================================

  logic [1:0]       mrg_fe_hit;
  logic [1:0]       mrg_west_hit;
  logic [1:0]       mrg_cap_valid;
  logic [1:0]       mrg_cap_tag;
  logic [1:0][79:0] mrg_cap_data;
  logic [1:0]       mrg_busy;

  for (genvar i = 0; i < 2; i++) begin : g_mrg
    assign mrg_fe_hit[i]   = fe_mrg_rd & (fe_mrg_word[0] == 1'(i));
    assign mrg_west_hit[i] = mrg_wr_valid & (mrg_wr_word[0] == 1'(i)) & ~mrg_fe_hit[i];

    ciip_mem_bank #(
      .TAG_W (1)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .rd        (mrg_fe_hit[i]),
      .wr        (mrg_west_hit[i]),
      .tag       (1'b0),
      .addr      (mrg_fe_hit[i] ? fe_mrg_word[8:1] : mrg_wr_word[8:1]),
      .wdata     (mrg_wr_data),
      .cap_valid (mrg_cap_valid[i]),
      .cap_tag   (mrg_cap_tag[i]),
      .cap_data  (mrg_cap_data[i]),
      .busy      (mrg_busy[i])
    );
  end

  assign mrg_wr_grant = |mrg_west_hit;

  // ==========================================================================
  // Reconstruction banks: stash, prediction read, reconstruction write,
  // read-out
  // ==========================================================================

  logic [1:0]            rec_stash_hit;
  logic [1:0]            rec_write_hit;
  logic [1:0]            rec_pred_hit;
  logic [1:0]            rec_ro_hit;
  logic [1:0]            rec_cap_valid;
  logic [1:0][1:0]       rec_cap_tag;
  logic [1:0][79:0]      rec_cap_data;
  logic [1:0]            rec_busy;

  for (genvar i = 0; i < 2; i++) begin : g_rec
    logic [7:0]  addr;
    logic [79:0] wdata;

    // The prediction read goes before the write queue because its prefetch
    // has the least slack of the three pipeline streams.
    assign rec_stash_hit[i] = stash_req & (stash_word[0] == 1'(i));
    assign rec_pred_hit[i]  = pred_rd & (pred_rd_word[0] == 1'(i)) & ~rec_stash_hit[i];
    assign rec_write_hit[i] = rec_wr & (rec_wr_word[0] == 1'(i))
                            & ~rec_stash_hit[i] & ~rec_pred_hit[i];
    assign rec_ro_hit[i]    = ro_rd & (ro_word_q[0] == 1'(i))
                            & ~rec_stash_hit[i] & ~rec_write_hit[i] & ~rec_pred_hit[i];

    always_comb begin
      if (rec_stash_hit[i])
        addr = stash_word[8:1];
      else if (rec_pred_hit[i])
        addr = pred_rd_word[8:1];
      else if (rec_write_hit[i])
        addr = rec_wr_word[8:1];
      else
        addr = {ro_head[5:2], ro_word_q[4:1]};
    end

    assign wdata = rec_stash_hit[i] ? stash_wdata : rec_wr_data;

    ciip_mem_bank #(
      .TAG_W (2)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .rd        (rec_pred_hit[i] | rec_ro_hit[i]),
      .wr        (rec_stash_hit[i] | rec_write_hit[i]),
      .tag       ({ro_last, rec_ro_hit[i]}),
      .addr      (addr),
      .wdata     (wdata),
      .cap_valid (rec_cap_valid[i]),
      .cap_tag   (rec_cap_tag[i]),
      .cap_data  (rec_cap_data[i]),
      .busy      (rec_busy[i])
    );
  end

  assign rec_wr_grant  = |rec_write_hit;
  assign pred_rd_grant = |rec_pred_hit;
  assign ro_grant      = |rec_ro_hit;

  // ==========================================================================
  // Read returns
  // ==========================================================================

  logic        ro_cap_valid;
  logic        ro_cap_last;
  logic [79:0] ro_cap_data;

  always_comb begin
    fe_org_rvalid = 1'b0;
    fe_org_rdata  = '0;
    ssd_rvalid    = 1'b0;
    ssd_rdata     = '0;
    for (int i = 0; i < 4; i++) begin
      if (org_cap_valid[i] & ~org_cap_tag[i]) begin
        fe_org_rvalid = 1'b1;
        fe_org_rdata  = fe_org_rdata | org_cap_data[i];
      end
      if (org_cap_valid[i] & org_cap_tag[i]) begin
        ssd_rvalid = 1'b1;
        ssd_rdata  = ssd_rdata | org_cap_data[i];
      end
    end
  end

  assign fe_mrg_rvalid = |mrg_cap_valid;
  assign fe_mrg_rdata  = (mrg_cap_valid[0] ? mrg_cap_data[0] : 80'd0)
                       | (mrg_cap_valid[1] ? mrg_cap_data[1] : 80'd0);

  always_comb begin
    pred_rvalid  = 1'b0;
    pred_rdata   = '0;
    ro_cap_valid = 1'b0;
    ro_cap_last  = 1'b0;
    ro_cap_data  = '0;
    for (int i = 0; i < 2; i++) begin
      if (rec_cap_valid[i] & ~rec_cap_tag[i][0]) begin
        pred_rvalid = 1'b1;
        pred_rdata  = pred_rdata | rec_cap_data[i];
      end
      if (rec_cap_valid[i] & rec_cap_tag[i][0]) begin
        ro_cap_valid = 1'b1;
        ro_cap_last  = ro_cap_last | rec_cap_tag[i][1];
        ro_cap_data  = ro_cap_data | rec_cap_data[i];
      end
    end
  end

  // ==========================================================================
  // Read-out port
  // ==========================================================================

  logic [80:0] rod_head;

  ciip_fifo #(
    .WIDTH (81),
    .DEPTH (2)
  ) u_rod_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ro_cap_valid),
    .push_data ({ro_cap_last, ro_cap_data}),
    .pop       (rod_pop),
    .head      (rod_head),
    .empty     (rod_empty),
    .full      (),
    .count     ()
  );

  assign rod_valid = ~rod_empty;
  assign rod_last  = rod_head[80];
  assign rod_pop   = rod_valid & rod_ready;

  always_comb begin
    rod_data = '0;
    for (int i = 0; i < 8; i++)
      rod_data[16*i +: 10] = rod_head[10*i +: 10];
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = (|org_busy) | (|mrg_busy) | (|rec_busy)
              | stash_q_valid | stash_wr
              | ~ssd_empty
              | ~ro_empty | (ro_out_q != 2'd0);

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic       stash_prev_valid;
  logic [3:0] stash_prev_rslot;
  logic [5:0] stash_prev_k;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_prev_valid <= 1'b0;
    end else if (stash_q_valid) begin
      stash_prev_valid <= 1'b1;
      stash_prev_rslot <= stash_q_rslot;
      stash_prev_k     <= stash_q_k;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(stash_req && !(stash_prev_valid && stash_prev_rslot == stash_q_rslot
                               && stash_prev_k == stash_q_k - 6'd1)))
        else $error("ciip_mem: odd stash beat without its even beat");
      assert (!(ssd_rd && ssd_full && !ssd_grant))
        else $error("ciip_mem: SSD re-read queue overflow");
      assert (!(ro_valid && ro_full && !(ro_grant && ro_last)))
        else $error("ciip_mem: read-out queue overflow");
    end
  end

endmodule
