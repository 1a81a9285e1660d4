// ============================================================================
// ciip_pkg.sv  Shared parameters and types of the CIIP evaluator
// ============================================================================

package ciip_pkg;

  // Datapath size
  localparam int LANES      = 4;
  localparam int SAMPLE_W   = 10;
  localparam int RESID_W    = 11;
  localparam int COEF_W     = 16;
  localparam int FE_DELAY   = 7;

  // Slots and rings
  localparam int CAND_SLOTS = 8;
  localparam int REC_SLOTS  = 16;
  localparam int MRG_BLOCKS = 16;
  localparam int READOUTS   = 4;

  // Command kinds
  localparam logic [2:0] KIND_REGION = 3'd1;
  localparam logic [2:0] KIND_DESC   = 3'd2;
  localparam logic [2:0] KIND_BHDR   = 3'd3;
  localparam logic [2:0] KIND_BDATA  = 3'd4;
  localparam logic [2:0] KIND_COMMIT = 3'd5;

  // Cost record status
  localparam logic [3:0] ST_OK        = 4'd0;
  localparam logic [3:0] ST_NO_SLOT   = 4'd1;
  localparam logic [3:0] ST_BAD_DESC  = 4'd3;
  localparam logic [3:0] ST_MERGE_LEN = 4'd4;

  // Error flags
  localparam int ERR_KIND     = 0;
  localparam int ERR_BOUNDARY = 1;
  localparam int ERR_COMMIT   = 2;
  localparam int ERR_DESC     = 3;
  localparam int ERR_MERGE    = 4;
  localparam int ERR_TAG      = 5;

  // Commit loop and queues
  localparam int CM_UPDATE  = 2;
  localparam int COMMIT_MAX = 6;
  localparam int REC_QUEUE  = 16;

  // Register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_ERROR      = 12'h008;
  localparam logic [11:0] ADDR_QROUND     = 12'h00C;
  localparam logic [11:0] ADDR_RATE0      = 12'h010;
  localparam logic [11:0] ADDR_RATE1      = 12'h014;
  localparam logic [11:0] ADDR_LAMBDA     = 12'h100;
  localparam int          LAMBDA_ENTRIES  = 76;
  localparam logic [31:0] ID_VALUE        = 32'h4349_4950;
  localparam logic [8:0]  QROUND_RESET    = 9'd171;
  localparam logic [31:0] RATE0_RESET     = 32'h0804_2010;
  localparam logic [23:0] RATE1_RESET     = 24'h10_1018;

  // Block sideband of every datapath stream
  typedef struct packed {
    logic       first;
    logic       last;
    logic [2:0] cand;
    logic       wlog;
    logic       hlog;
  } ciip_blk_t;

endpackage
