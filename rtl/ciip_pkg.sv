// ============================================================================
// ciip_pkg.sv  Shared parameters and types of the CIIP evaluator
// ============================================================================

package ciip_pkg;

  // Datapath size
  localparam int LANES      = 4;
  localparam int SAMPLE_W   = 10;
  localparam int RESID_W    = 11;
  localparam int COEF_W     = 16;
  localparam int FE_DELAY   = 6;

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

  // Block sideband of every datapath stream
  typedef struct packed {
    logic       first;
    logic       last;
    logic [2:0] cand;
    logic       wlog;
    logic       hlog;
  } ciip_blk_t;

endpackage
