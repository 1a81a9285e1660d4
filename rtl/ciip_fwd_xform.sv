// ============================================================================
// ciip_fwd_xform.sv  Forward DCT-II, rows then columns
// ============================================================================

module ciip_fwd_xform
  import ciip_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          res_valid,
  input  ciip_blk_t                     res_blk,
  input  logic [LANES-1:0][RESID_W-1:0] res_data,

  output logic                          coef_valid,
  output ciip_blk_t                     coef_blk,
  output logic [LANES-1:0][COEF_W-1:0]  coef_data,

  output logic                          busy
);

  // The transpose is a ring of 256 words over two regfiles, word n in
  // regfile n % 2 at address n / 2. A block's words hold four row outputs
  // each and lie in column-group order, so its rows alternate regfiles.

  logic        wr_valid;
  logic [7:0]  wr_index;
  logic [63:0] wr_data;
  logic [63:0] next_wr_data;
  logic [3:0]  done_seq;
  logic [15:0] done_rows;
  logic [3:0]  done_row;
  logic [2:0]  done_groups;
  logic [3:0]  wr_seq;
  logic [3:0]  wr_row;
  logic [1:0]  wr_group;
  logic        entry_valid;
  logic [3:0]  entry_seq;
  logic [3:0]  entry_row;
  logic [1:0]  entry_group;
  logic        blk_push;
  logic [3:0]  blk_seq;
  logic [7:0]  blk_base;
  ciip_blk_t   blk_info;
  logic        row_busy;

  ciip_fwd_row u_row (
    .clk          (clk),
    .rst_n        (rst_n),
    .res_valid    (res_valid),
    .res_blk      (res_blk),
    .res_data     (res_data),
    .wr_valid     (wr_valid),
    .wr_index     (wr_index),
    .wr_data      (wr_data),
    .wr_seq       (wr_seq),
    .wr_row       (wr_row),
    .wr_group     (wr_group),
    .next_wr_data (next_wr_data),
    .done_seq     (done_seq),
    .done_rows    (done_rows),
    .done_row     (done_row),
    .done_groups  (done_groups),
    .entry_valid  (entry_valid),
    .entry_seq    (entry_seq),
    .entry_row    (entry_row),
    .entry_group  (entry_group),
    .blk_push     (blk_push),
    .blk_seq      (blk_seq),
    .blk_base     (blk_base),
    .blk_info     (blk_info),
    .busy         (row_busy)
  );

  // --------------------------------------------------------------------------
  // Transpose ring
  // --------------------------------------------------------------------------

  logic [1:0]       rd_en;
  logic [1:0][6:0]  rd_addr;
  logic [1:0][63:0] rd_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    ciip_rf_128x64 u_rf (
      .clk     (clk),
      .scan_en (scan_en),
      .rd_en   (rd_en[bank]),
      .rd_addr (rd_addr[bank]),
      .rd_data (rd_data[bank]),
      .wr_en   (wr_valid && wr_index[0] == bank[0]),
      .wr_addr (wr_index[7:1]),
      .wr_data (wr_data),
      .wr_mask ({64{1'b1}})
    );
  end

  // --------------------------------------------------------------------------
  // Column pass
  // --------------------------------------------------------------------------

  logic col_busy;

  ciip_fwd_col u_col (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_seq       (wr_seq),
    .wr_row       (wr_row),
    .wr_group     (wr_group),
    .next_wr_data (next_wr_data),
    .done_seq     (done_seq),
    .done_rows    (done_rows),
    .done_row     (done_row),
    .done_groups  (done_groups),
    .entry_valid  (entry_valid),
    .entry_seq    (entry_seq),
    .entry_row    (entry_row),
    .entry_group  (entry_group),
    .blk_push     (blk_push),
    .blk_seq      (blk_seq),
    .blk_base     (blk_base),
    .blk_info     (blk_info),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .coef_valid   (coef_valid),
    .coef_blk     (coef_blk),
    .coef_data    (coef_data),
    .busy         (col_busy)
  );

  assign busy = row_busy || col_busy;

endmodule
