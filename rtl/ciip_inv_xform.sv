// ============================================================================
// ciip_inv_xform.sv  Inverse DCT-II, columns then rows
// ============================================================================

module ciip_inv_xform
  import ciip_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         dq_valid,
  input  ciip_blk_t                    dq_blk,
  input  logic [LANES-1:0][COEF_W-1:0] dq_data,

  output logic                         ires_valid,
  output ciip_blk_t                    ires_blk,
  output logic [LANES-1:0][COEF_W-1:0] ires_data,

  output logic                         busy
);

  // The transpose is a ring of 256 words over two regfiles, word n in
  // regfile n % 2 at address n / 2. A block's words hold four clipped
  // column outputs each and lie in row order, so its groups alternate
  // regfiles.

  logic        wr_valid;
  logic [7:0]  wr_index;
  logic [63:0] wr_data;
  logic [3:0]  wr_seq;
  logic [3:0]  wr_row;
  logic [1:0]  wr_group;
  logic [3:0]  done_seq;
  logic [2:0]  done_groups;
  logic [15:0] done_rows;
  logic        tile_valid;
  logic [3:0]  tile_seq;
  logic [3:0]  tile_row;
  logic [1:0]  tile_group;
  logic        blk_push;
  logic [3:0]  blk_seq;
  logic [7:0]  blk_base;
  ciip_blk_t   blk_info;
  logic        col_busy;

  ciip_inv_col u_col (
    .clk         (clk),
    .rst_n       (rst_n),
    .dq_valid    (dq_valid),
    .dq_blk      (dq_blk),
    .dq_data     (dq_data),
    .wr_valid    (wr_valid),
    .wr_index    (wr_index),
    .wr_data     (wr_data),
    .wr_seq      (wr_seq),
    .wr_row      (wr_row),
    .wr_group    (wr_group),
    .done_seq    (done_seq),
    .done_groups (done_groups),
    .done_rows   (done_rows),
    .tile_valid    (tile_valid),
    .tile_seq      (tile_seq),
    .tile_row      (tile_row),
    .tile_group    (tile_group),
    .blk_push    (blk_push),
    .blk_seq     (blk_seq),
    .blk_base    (blk_base),
    .blk_info    (blk_info),
    .busy        (col_busy)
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
  // Row pass
  // --------------------------------------------------------------------------

  logic row_busy;

  ciip_inv_row u_row (
    .clk         (clk),
    .rst_n       (rst_n),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_seq      (wr_seq),
    .wr_row      (wr_row),
    .wr_group    (wr_group),
    .done_seq    (done_seq),
    .done_groups (done_groups),
    .done_rows   (done_rows),
    .tile_valid    (tile_valid),
    .tile_seq      (tile_seq),
    .tile_row      (tile_row),
    .tile_group    (tile_group),
    .blk_push    (blk_push),
    .blk_seq     (blk_seq),
    .blk_base    (blk_base),
    .blk_info    (blk_info),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .ires_valid  (ires_valid),
    .ires_blk    (ires_blk),
    .ires_data   (ires_data),
    .busy        (row_busy)
  );

  assign busy = col_busy || row_busy;

endmodule
