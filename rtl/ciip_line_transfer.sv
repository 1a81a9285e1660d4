// ============================================================================
// ciip_line_transfer.sv  Top-line write-back and load at region start
// ============================================================================

module ciip_line_transfer
  import ciip_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  input  logic [5:0]               xctb,
  input  logic                     first,
  input  logic [79:0][SAMPLE_W:0]  top,

  output logic [2:0]               sram_ce,
  output logic                     sram_we,
  output logic [7:0]               sram_addr,
  output logic [63:0]              sram_wdata,
  input  logic [2:0][63:0]         sram_rdata,

  output logic [79:0]              load_we,
  output logic [4:0][SAMPLE_W:0]   load_data,
  output logic                     load_begin,
  output logic                     move_top,
  output logic                     set_edges,
  output logic                     active
);

  localparam int WORD_W      = 5 * (SAMPLE_W + 1);
  localparam int LAST_REGION = 59;

  typedef logic [4:0][SAMPLE_W:0] word_t;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    PLAN,
    READ_LEFT,
    READ_RIGHT,
    READ_WAIT,
    WRITE,
    LOAD_BEGIN,
    LOAD,
    DRAIN,
    EDGES
  } state_t;

  // Exact for value < 256
  function automatic logic [5:0] div5(input logic [7:0] value);
    logic [15:0] product;
    product = 16'(value) * 16'd205;
    return product[15:10];
  endfunction

  // Exact for value < 64
  function automatic logic [4:0] div3(input logic [5:0] value);
    logic [11:0] product;
    product = 12'(value) * 12'd43;
    return product[11:7];
  endfunction

  state_t      state_q;
  logic [3:0]  count_q;
  logic [3:0]  count_next;
  logic [15:0] count_hot_q;
  logic [4:0]  in_region_q;

  logic [5:0]  x_new_q;
  logic [5:0]  x_prev_q;
  logic        first_q;
  logic        keep_q;

  logic [5:0]  wb_quot_q;
  logic [2:0]  wb_rem_q;
  logic [4:0]  wb_third_q;
  logic [1:0]  wb_mac_q;
  logic [1:0]  right_mac_q;
  logic [7:0]  right_adr_q;

  logic [5:0]  ld_quot_q;
  logic [2:0]  ld_rem_q;
  logic [4:0]  ld_third_q;
  logic [1:0]  ld_mac_q;
  logic [2:0]  shift_q;
  logic [4:0]  arrive_count_q;

  logic [1:0]  walk_mac_q;
  logic [7:0]  walk_adr_q;

  word_t       prev_q;
  word_t [2:0] rd_q;
  logic [2:0]  read_q;
  logic [2:0]  arrive_q;
  logic        fetch_q;
  logic        sram_load_q;

  // --------------------------------------------------------------------------
  // Column group arithmetic
  // --------------------------------------------------------------------------

  // Region x covers columns 64x.. = 5 * (12x + q) + r, with q and r from 4x / 5
  logic [7:0]  wb_value;
  logic [7:0]  ld_value;
  logic [7:0]  wb_adr;
  logic        wb_long;
  logic [1:0]  right_sum;
  logic [7:0]  ld_adr;
  logic [1:0]  ld_mac;
  logic [3:0]  wb_last;
  logic [3:0]  ld_last;

  assign wb_value  = {x_prev_q, 2'b00};
  assign ld_value  = {x_new_q, 2'b00} + 8'd1;
  assign wb_adr    = {x_prev_q, 2'b00} + 8'(wb_third_q);

  // A region that starts at r >= 2 in its group spans 14 groups
  assign wb_long   = wb_rem_q >= 3'd2;
  assign right_sum = wb_mac_q + 2'(wb_long);
  assign wb_last   = wb_long ? 4'd13 : 4'd12;

  always_comb begin
    if (x_new_q == '0) begin
      ld_adr  = '0;
      ld_mac  = '0;
      ld_last = 4'd15;
    end else begin
      ld_adr  = {x_new_q, 2'b00} + 8'd1 + 8'(ld_third_q);
      ld_mac  = ld_mac_q;
      if (x_new_q == 6'(LAST_REGION)) begin
        ld_last = 4'd9;
      end else if (ld_rem_q >= 3'd2) begin
        ld_last = 4'd13;
      end else begin
        ld_last = 4'd12;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SETUP;
          end
        end
        SETUP: begin
          state_q <= PLAN;
        end
        PLAN: begin
          state_q <= first_q ? LOAD_BEGIN : READ_LEFT;
        end
        READ_LEFT: begin
          state_q <= READ_RIGHT;
        end
        READ_RIGHT: begin
          state_q <= READ_WAIT;
        end
        READ_WAIT: begin
          state_q <= WRITE;
        end
        WRITE: begin
          if (count_q == wb_last) begin
            state_q <= LOAD_BEGIN;
          end
        end
        LOAD_BEGIN: begin
          state_q <= LOAD;
        end
        LOAD: begin
          if (count_q == ld_last) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (sram_ce == '0 && read_q == '0 && arrive_q == '0) begin
            state_q <= EDGES;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x_new_q <= xctb;
      first_q <= first;
    end

    if (state_q == SETUP) begin
      wb_quot_q <= div5(wb_value);
      ld_quot_q <= div5(ld_value);
    end

    if (state_q == PLAN) begin
      wb_rem_q   <= 3'(wb_value - 8'(wb_quot_q) * 8'd5);
      ld_rem_q   <= 3'(ld_value - 8'(ld_quot_q) * 8'd5);
      wb_third_q <= div3(wb_quot_q);
      ld_third_q <= div3(ld_quot_q);
      wb_mac_q   <= 2'(wb_quot_q - 6'(div3(wb_quot_q)) * 6'd3);
      ld_mac_q   <= 2'(ld_quot_q - 6'(div3(ld_quot_q)) * 6'd3);
    end

    if (state_q == READ_LEFT) begin
      right_mac_q <= (right_sum == 2'd3) ? 2'd0 : right_sum;
      right_adr_q <= wb_adr + ((right_sum == 2'd3) ? 8'd5 : 8'd4);
    end

    if (state_q == EDGES) begin
      x_prev_q <= x_new_q;
    end
  end

  // --------------------------------------------------------------------------
  // Word counter and group walker
  // --------------------------------------------------------------------------

  always_comb begin
    case (state_q)
      READ_LEFT,
      LOAD_BEGIN: count_next = '0;
      WRITE,
      LOAD:       count_next = count_q + 4'd1;
      default:    count_next = count_q;
    endcase
  end

  always_ff @(posedge clk) begin
    case (state_q)
      READ_LEFT: begin
        walk_mac_q <= wb_mac_q;
        walk_adr_q <= wb_adr;
        count_q    <= '0;
      end
      LOAD_BEGIN: begin
        walk_mac_q <= ld_mac;
        walk_adr_q <= ld_adr;
        count_q    <= '0;
      end
      WRITE,
      LOAD: begin
        count_q <= count_q + 4'd1;
        if (walk_mac_q == 2'd2) begin
          walk_mac_q <= 2'd0;
          walk_adr_q <= walk_adr_q + 8'd1;
        end else begin
          walk_mac_q <= walk_mac_q + 2'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Write-back word
  // --------------------------------------------------------------------------

  // Lane i of word n holds column 5n + i - r of the region. Columns outside
  // 0..63 belong to the neighbouring regions and keep the word read before.
  word_t current;
  word_t old_word;
  word_t write_word;

  logic [9:0][SAMPLE_W:0] window;

  always_comb begin
    current = '0;
    for (int n = 0; n < 13; n++) begin
      current |= {5*(SAMPLE_W+1){count_hot_q[n]}} & top[5*n +: 5];
    end
  end

  assign window   = {current, prev_q};
  assign old_word = count_hot_q[0] ? rd_q[wb_mac_q] : rd_q[right_mac_q];

  // The word decode and the region test are registered from the next count,
  // because count_q fans out to every lane of the write word. wb_rem_q is
  // loaded in PLAN, before the first count of a write-back.
  always_ff @(posedge clk) begin
    count_hot_q <= 16'd1 << count_next;
    for (int i = 0; i < 5; i++) begin
      logic [7:0] column;
      column = 8'({count_next, 2'b00}) + 8'(count_next) + 8'(i) - 8'(wb_rem_q);
      in_region_q[i] <= (count_next != '0 || 3'(i) >= wb_rem_q) && column <= 8'd63;
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_word[i] = window[4'(i) + 4'd5 - 4'(wb_rem_q)];
      if (!in_region_q[i]) begin
        write_word[i] = old_word[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && (state_q == WRITE || state_q == LOAD)) begin
      assert (count_hot_q == 16'd1 << count_q)
        else $error("ciip_line_transfer: count decode out of step");
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == WRITE) begin
      prev_q <= current;
    end
  end

  // --------------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce     <= '0;
      sram_load_q <= 1'b0;
    end else begin
      sram_ce     <= '0;
      sram_load_q <= 1'b0;
      case (state_q)
        READ_LEFT: begin
          sram_ce[wb_mac_q] <= 1'b1;
        end
        READ_RIGHT: begin
          sram_ce[right_mac_q] <= 1'b1;
        end
        WRITE: begin
          sram_ce[walk_mac_q] <= 1'b1;
        end
        LOAD: begin
          sram_ce[walk_mac_q] <= 1'b1;
          sram_load_q         <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state_q)
      READ_LEFT: begin
        sram_we   <= 1'b0;
        sram_addr <= wb_adr;
      end
      READ_RIGHT: begin
        sram_we   <= 1'b0;
        sram_addr <= right_adr_q;
      end
      WRITE: begin
        sram_we    <= 1'b1;
        sram_addr  <= walk_adr_q;
        sram_wdata <= {{(64-WORD_W){1'b0}}, write_word};
      end
      LOAD: begin
        sram_we   <= 1'b0;
        sram_addr <= walk_adr_q;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q   <= '0;
      fetch_q  <= 1'b0;
      arrive_q <= '0;
    end else begin
      read_q   <= sram_ce & {3{~sram_we}};
      fetch_q  <= sram_load_q;
      arrive_q <= read_q & {3{fetch_q}};
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (read_q[m]) begin
        rd_q[m] <= sram_rdata[m][WORD_W-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Load into the top row
  // --------------------------------------------------------------------------

  // Column c of the row sits in load word (c + s + 4) / 5, lane (c + s + 4) % 5,
  // with s = 1 and the count from 1 at x = 0, else s = r and the count from 4.
  word_t arrived;

  always_comb begin
    arrived = '0;
    for (int m = 0; m < 3; m++) begin
      if (arrive_q[m]) begin
        arrived = arrived | rd_q[m];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      logic [3:0] lane;
      lane = 4'(p) + 4'(shift_q) + 4'd4;
      load_data[p] = arrived[(lane >= 4'd10) ? lane - 4'd10 : (lane >= 4'd5) ? lane - 4'd5 : lane];
    end
  end

  logic [17:0] arrive_slot;

  always_comb begin
    for (int k = 0; k < 18; k++) begin
      arrive_slot[k] = (|arrive_q) && arrive_count_q == 5'(k);
    end
    for (int c = 0; c < 80; c++) begin
      logic [3:0] lead;
      lead = 4'(shift_q) + 4'(c % 5);
      if (keep_q && c < 16) begin
        load_we[c] = 1'b0;
      end else if (lead >= 4'd6) begin
        load_we[c] = arrive_slot[c/5+2];
      end else if (lead >= 4'd1) begin
        load_we[c] = arrive_slot[c/5+1];
      end else begin
        load_we[c] = arrive_slot[c/5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == LOAD_BEGIN) begin
      keep_q         <= x_new_q != '0;
      shift_q        <= (x_new_q == '0) ? 3'd1 : ld_rem_q;
      arrive_count_q <= (x_new_q == '0) ? 5'd1 : 5'd4;
    end else if (|arrive_q) begin
      arrive_count_q <= arrive_count_q + 5'd1;
    end
  end

  assign load_begin = state_q == LOAD_BEGIN;
  assign move_top   = load_begin && x_new_q != '0;
  assign set_edges  = state_q == EDGES;
  assign active     = state_q != IDLE;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (state_q == IDLE) else $error("region start while a transfer runs");
      assert (xctb <= 6'(LAST_REGION)) else $error("region x %0d beyond the picture", xctb);
    end
  end

endmodule
