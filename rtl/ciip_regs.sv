// ============================================================================
// ciip_regs.sv  Register file and lambda table, core clock side
// ============================================================================

module ciip_regs
  import ciip_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,  // synchronous, from plain flops

  // Request from the bridge, held while req is high
  input  logic        req,
  input  logic [11:0] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  // Status and error sources
  input  logic [3:0]  status_slots,
  input  logic [2:0]  status_readouts,
  input  logic [1:0]  status_org_full,
  input  logic        status_busy,
  input  logic [5:0]  err_set,

  // Configuration
  output logic [8:0]  cfg_qround,
  output logic [7:0]  cfg_w_zero,
  output logic [7:0]  cfg_w_base,
  output logic [7:0]  cfg_w_pos,
  output logic [7:0]  cfg_w_sig0,
  output logic [7:0]  cfg_w_sig,
  output logic [7:0]  cfg_w_gt1,
  output logic [7:0]  cfg_w_rem,

  // Lambda lookup
  input  logic [6:0]  lam_idx,
  output logic [15:0] lam_val,

  output logic        busy
);

  logic [15:0] lambda [LAMBDA_ENTRIES];
  logic [5:0]  error_q;
  logic [31:0] rate0_q;
  logic [23:0] rate1_q;
  logic [8:0]  qround_q;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic        access;
  logic        aligned;
  logic [9:0]  word;
  logic [9:0]  lambda_word;
  logic [6:0]  lambda_index;
  logic        sel_lambda;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;

  assign access       = req & !ack;
  assign aligned      = req_addr[1:0] == 2'b00;
  assign word         = req_addr[11:2];
  assign lambda_word  = word - ADDR_LAMBDA[11:2];
  assign lambda_index = lambda_word[6:0];
  assign sel_lambda   = aligned && word >= ADDR_LAMBDA[11:2] && lambda_word < 10'(LAMBDA_ENTRIES);

  always_comb begin
    mapped     = aligned;
    writable   = 1'b1;
    read_value = 32'd0;
    if (sel_lambda) begin
      read_value = {16'd0, lambda[lambda_index]};
    end else begin
      case (req_addr)
        ADDR_ID: begin
          writable   = 1'b0;
          read_value = ID_VALUE;
        end
        ADDR_STATUS: begin
          writable   = 1'b0;
          read_value = {15'd0, status_busy, 6'd0, status_org_full, 1'b0, status_readouts, status_slots};
        end
        ADDR_ERROR:  read_value = {26'd0, error_q};
        ADDR_QROUND: read_value = {23'd0, qround_q};
        ADDR_RATE0:  read_value = rate0_q;
        ADDR_RATE1:  read_value = {8'd0, rate1_q};
        default:     mapped     = 1'b0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic       write_ok;
  logic [5:0] error_clear;

  assign write_ok    = access & rst_n & req_write & mapped & writable;
  assign error_clear = (write_ok && req_addr == ADDR_ERROR) ? req_wdata[5:0] : 6'd0;

  // Acknowledge, answered in reset too and held until the request drops
  always_ff @(posedge clk) begin
    if (access) begin
      ack       <= 1'b1;
      ack_error <= !rst_n || !mapped || (req_write && !writable);
      ack_rdata <= (rst_n && mapped && !req_write) ? read_value : 32'd0;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q  <= 6'd0;
      qround_q <= QROUND_RESET;
      rate0_q  <= RATE0_RESET;
      rate1_q  <= RATE1_RESET;
    end else begin
      error_q <= (error_q & ~error_clear) | err_set;
      if (write_ok && !sel_lambda && req_addr == ADDR_QROUND)
        qround_q <= req_wdata[8:0];
      if (write_ok && !sel_lambda && req_addr == ADDR_RATE0)
        rate0_q <= req_wdata;
      if (write_ok && !sel_lambda && req_addr == ADDR_RATE1)
        rate1_q <= req_wdata[23:0];
    end
  end

  // Lambda table, no reset
  always_ff @(posedge clk) begin
    if (write_ok && sel_lambda)
      lambda[lambda_index] <= req_wdata[15:0];
  end

  always_ff @(posedge clk) begin
    if (lam_idx < 7'(LAMBDA_ENTRIES))
      lam_val <= lambda[lam_idx];
    else
      lam_val <= 16'd0;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign cfg_qround = qround_q;
  assign cfg_w_zero = rate0_q[7:0];
  assign cfg_w_base = rate0_q[15:8];
  assign cfg_w_pos  = rate0_q[23:16];
  assign cfg_w_sig0 = rate0_q[31:24];
  assign cfg_w_sig  = rate1_q[7:0];
  assign cfg_w_gt1  = rate1_q[15:8];
  assign cfg_w_rem  = rate1_q[23:16];

  assign busy = req | ack;

endmodule
