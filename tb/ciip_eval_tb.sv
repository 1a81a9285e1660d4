// ============================================================================
// ciip_eval_tb.sv  Self-checking top-level bench of the CIIP evaluator
// ============================================================================

`timescale 1ns/1ps

module ciip_eval_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int CMD_MAX    = 4096;
  localparam int ORG_MAX    = 4096;
  localparam int MRG_MAX    = 8192;
  localparam int COST_MAX   = 1024;
  localparam int REC_MAX    = 4096;
  localparam int APB_MAX    = 256;
  localparam int SCRIPT_MAX = 4096;

  localparam int     WAIT_LIMIT  = 40000;
  localparam int     APB_LIMIT   = 400;
  localparam longint RUN_LIMIT   = 400000;
  localparam int     ERROR_LIMIT = 10;

  localparam int CANDIDATE_LATENCY_BOUND = 250;
  localparam int COMMIT_LATENCY_BOUND    = 6;
  localparam int CANDIDATE_INTERVAL_16   = 64;
  localparam int LANES                   = 4;

  // Register map
  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR  = 12'h008;
  localparam logic [11:0] REG_QROUND = 12'h00C;
  localparam logic [11:0] REG_RATE0  = 12'h010;
  localparam logic [11:0] REG_RATE1  = 12'h014;
  localparam logic [11:0] REG_LAMBDA = 12'h100;

  localparam logic [31:0] ID_VALUE     = 32'h43494950;
  localparam logic [31:0] QROUND_RESET = 32'd171;
  localparam logic [31:0] RATE0_RESET  = 32'h08042010;
  localparam logic [31:0] RATE1_RESET  = 32'h00101018;

  // Script operations of tests/cases/*/script.hex
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_SEND         = 8'h01;
  localparam logic [7:0] OP_WAIT_COST    = 8'h02;
  localparam logic [7:0] OP_WAIT_REC     = 8'h03;
  localparam logic [7:0] OP_IDLE         = 8'h04;
  localparam logic [7:0] OP_WAIT_ORG     = 8'h05;
  localparam logic [7:0] OP_WAIT_MRG     = 8'h06;
  localparam logic [7:0] OP_ORG_LIMIT    = 8'h07;
  localparam logic [7:0] OP_MRG_LIMIT    = 8'h08;
  localparam logic [7:0] OP_CHECK_ERROR  = 8'h09;
  localparam logic [7:0] OP_CHECK_STATUS = 8'h0A;
  localparam logic [7:0] OP_COST_HOLD    = 8'h0B;
  localparam logic [7:0] OP_REC_HOLD     = 8'h0C;
  localparam logic [7:0] OP_APB_WRITE    = 8'h0D;
  localparam logic [7:0] OP_GROUP        = 8'h0E;
  localparam logic [7:0] OP_CMD_STALL    = 8'h0F;
  localparam logic [7:0] OP_CLEAR_ERROR  = 8'h10;
  localparam logic [7:0] OP_READOUT      = 8'h11;
  localparam logic [7:0] OP_WAIT_APB     = 8'h12;
  localparam logic [7:0] OP_CMD_BURST    = 8'h13;
  localparam logic [7:0] OP_WAIT_OFFER   = 8'h14;
  localparam logic [7:0] OP_CLEAR_SEND   = 8'h15;
  localparam logic [7:0] OP_POST         = 8'h16;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          pclk;
  logic          presetn;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  logic          org_valid;
  logic          org_ready;
  logic [127:0]  org_data;
  logic          mrg_valid;
  logic          mrg_ready;
  logic          mrg_last;
  logic [127:0]  mrg_data;

  logic          cmd_valid;
  logic          cmd_ready;
  logic [63:0]   cmd_data;
  logic          cost_valid;
  logic          cost_ready;
  logic [63:0]   cost_data;
  logic          rec_valid;
  logic          rec_ready;
  logic          rec_last;
  logic [127:0]  rec_data;

  logic          me_n_valid;
  logic          me_n_ready;
  logic [95:0]   me_n_data;
  logic          me_s_valid;
  logic          me_s_ready;
  logic [95:0]   me_s_data;

  logic [11:0]   paddr;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [31:0]   pwdata;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;

  ciip_eval dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .org_valid  (org_valid),
    .org_ready  (org_ready),
    .org_data   (org_data),
    .mrg_valid  (mrg_valid),
    .mrg_ready  (mrg_ready),
    .mrg_last   (mrg_last),
    .mrg_data   (mrg_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .cost_valid (cost_valid),
    .cost_ready (cost_ready),
    .cost_data  (cost_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_last   (rec_last),
    .rec_data   (rec_data),
    .me_n_valid (me_n_valid),
    .me_n_ready (me_n_ready),
    .me_n_data  (me_n_data),
    .me_s_valid (me_s_valid),
    .me_s_ready (me_s_ready),
    .me_s_data  (me_s_data),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  real    clk_high_ns;
  real    clk_low_ns;
  longint cycle;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps   = int'(period_ns * 1000.0);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset so that its edges drift through the core clock cycle.
  initial begin
    pclk = 1'b0;
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  string  test_name;
  int     seed;
  int     error_count;
  string  case_name;

  bit     finished;

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string what);
    if (finished)
      return;
    error_count = error_count + 1;
    $display("ERROR cycle %0d (%0t) [%s] %s", cycle, $time, case_name, what);
    if (error_count >= ERROR_LIMIT)
      finish_bench();
  endtask

  // Watchdog
  always @(posedge clk)
    if (cycle > RUN_LIMIT) begin
      fail("watchdog: run limit reached");
      finish_bench();
    end

  // ==========================================================================
  // Random gaps
  // ==========================================================================

  // Streams: 0 org, 1 mrg, 2 cmd, 3 cost, 4 rec, 5 me_n, 6 me_s, 7 payload
  logic [63:0] rng_state [0:7];
  int          gap_percent;
  bit          bursty;
  int          stall_left [0:7];
  bit          no_gap     [0:7];

  function automatic logic [31:0] random_word(input int stream);
    logic [63:0] state;
    state = rng_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    rng_state[stream] = state;
    return state[63:32];
  endfunction

  function automatic bit stall(input int stream);
    if (no_gap[stream]) begin
      no_gap[stream] = 1'b0;
      return 1'b0;
    end
    if (stall_left[stream] > 0) begin
      stall_left[stream] = stall_left[stream] - 1;
      return 1'b1;
    end
    if (bursty && random_word(stream) % 80 == 0) begin
      stall_left[stream] = 20 + int'(random_word(stream) % 180);
      return 1'b1;
    end
    return int'(random_word(stream) % 100) < gap_percent;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [63:0]  cmd_mem    [0:CMD_MAX-1];
  logic [127:0] org_mem    [0:ORG_MAX-1];
  logic [128:0] mrg_mem    [0:MRG_MAX-1];
  logic [63:0]  cost_mem   [0:COST_MAX-1];
  logic [128:0] rec_mem    [0:REC_MAX-1];
  logic [43:0]  apb_mem    [0:APB_MAX-1];
  logic [63:0]  script_mem [0:SCRIPT_MAX-1];
  logic [31:0]  len_mem    [0:5];

  int cmd_total;
  int org_total;
  int mrg_total;
  int cost_total;
  int rec_total;
  int apb_total;

  // Traffic state
  bit case_live;
  bit abort_case;
  bit apb_init_done;
  bit ports_quiet;
  bit cost_hold;
  int cost_hold_cycles;
  bit rec_hold;

  int cmd_count;
  int cmd_allowed;
  int org_count;
  int org_limit;
  int mrg_count;
  int mrg_limit;
  int cost_count;
  int rec_count;
  int rec_last_count;
  int readouts_issued;

  // Per-descriptor log for the workload figures
  longint desc_accept  [0:COST_MAX-1];
  int     desc_samples [0:COST_MAX-1];
  int     desc_group   [0:COST_MAX-1];
  int     desc_key     [0:COST_MAX-1];
  longint cost_time    [0:COST_MAX-1];
  int     desc_count;
  int     region_count;
  int     figure_group;

  // Messages sent back to back, every one after the second taken at once
  int     burst_left;
  int     burst_sent;
  bit     burst_started;
  int     burst_reported;

  // Message held back until a write to ERROR shows pready
  bit     send_on_pready;

  // Commit latency
  int     readouts_committed;
  bit     commit_pending;
  bit     commit_effective;
  bit     commit_bounded;
  longint commit_time;
  int     commit_latency_max;
  int     commit_count;

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 6; i++)
      len_mem[i] = 32'hFFFF_FFFF;
    $readmemh({dir, "len.hex"}, len_mem);
    cmd_total  = int'(len_mem[0]);
    org_total  = int'(len_mem[1]);
    mrg_total  = int'(len_mem[2]);
    cost_total = int'(len_mem[3]);
    rec_total  = int'(len_mem[4]);
    apb_total  = int'(len_mem[5]);
    if (len_mem[5] == 32'hFFFF_FFFF || cmd_total > CMD_MAX || org_total > ORG_MAX || mrg_total > MRG_MAX ||
        cost_total > COST_MAX || rec_total > REC_MAX || apb_total > APB_MAX) begin
      fail($sformatf("case %s: len.hex missing or too large", name));
      finish_bench();
    end
    if (cmd_total > 0)
      $readmemh({dir, "cmd.hex"}, cmd_mem);
    if (org_total > 0)
      $readmemh({dir, "org.hex"}, org_mem);
    if (mrg_total > 0)
      $readmemh({dir, "mrg.hex"}, mrg_mem);
    if (cost_total > 0)
      $readmemh({dir, "cost.hex"}, cost_mem);
    if (rec_total > 0)
      $readmemh({dir, "rec.hex"}, rec_mem);
    if (apb_total > 0)
      $readmemh({dir, "apb.hex"}, apb_mem);
    for (int i = 0; i < SCRIPT_MAX; i++)
      script_mem[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh({dir, "script.hex"}, script_mem);

    cmd_count          = 0;
    cmd_allowed        = 0;
    org_count          = 0;
    org_limit          = org_total;
    mrg_count          = 0;
    mrg_limit          = mrg_total;
    cost_count         = 0;
    rec_count          = 0;
    rec_last_count     = 0;
    readouts_issued    = 0;
    desc_count         = 0;
    region_count       = 0;
    figure_group       = 0;
    commit_pending     = 1'b0;
    readouts_committed = 0;
    burst_left         = 0;
    burst_started      = 1'b0;
    burst_sent         = 0;
    burst_reported     = -1;
    send_on_pready     = 1'b0;
    cost_hold          = 1'b0;
    cost_hold_cycles   = 0;
    rec_hold           = 1'b0;
    abort_case         = 1'b0;
    apb_init_done      = 1'b0;
    $display("CASE %s: %0d commands, %0d original beats, %0d merge beats, %0d records, %0d read-out beats",
             name, cmd_total, org_total, mrg_total, cost_total, rec_total);
  endtask

  // ==========================================================================
  // West streams
  // ==========================================================================

  always @(posedge clk) begin : org_driver
    if (org_valid && org_ready)
      org_count = org_count + 1;
    if (case_live && org_valid && !org_ready) begin
      // hold the beat
    end else if (case_live && org_count < org_total && org_count < org_limit && !stall(0)) begin
      org_valid <= 1'b1;
      org_data  <= org_mem[org_count];
    end else begin
      org_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin : mrg_driver
    if (mrg_valid && mrg_ready)
      mrg_count = mrg_count + 1;
    if (case_live && mrg_valid && !mrg_ready) begin
      // hold the beat
    end else if (case_live && mrg_count < mrg_total && mrg_count < mrg_limit && !stall(1)) begin
      mrg_valid <= 1'b1;
      mrg_last  <= mrg_mem[mrg_count][128];
      mrg_data  <= mrg_mem[mrg_count][127:0];
    end else begin
      mrg_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  task automatic note_command(input logic [63:0] message);
    case (message[63:61])
      3'd1: region_count = region_count + 1;
      3'd2: begin
        if (desc_count < COST_MAX) begin
          desc_accept[desc_count]  = cycle;
          desc_samples[desc_count] = (message[46] ? 16 : 8) * (message[45] ? 16 : 8);
          desc_group[desc_count]   = figure_group;
          desc_key[desc_count]     = (region_count << 8) | int'({message[52:47], message[46:45]});
        end
        desc_count = desc_count + 1;
      end
      3'd5: begin
        commit_pending   = 1'b1;
        commit_time      = cycle;
        commit_count     = commit_count + 1;
        commit_effective = !message[60] && readouts_committed < readouts_issued;
        if (commit_effective)
          readouts_committed = readouts_committed + 1;
        // A commit may wait at the port while four read-outs are outstanding, so the bound holds
        // only when fewer than four can be.
        commit_bounded = message[60] || (readouts_issued - 1 - rec_last_count < 4);
      end
      default: ;
    endcase
  endtask

  always @(posedge clk) begin : cmd_driver
    if (send_on_pready && psel && penable && pwrite && paddr == REG_ERROR && pready) begin
      send_on_pready = 1'b0;
      no_gap[2]      = 1'b1;
      cmd_allowed    = cmd_allowed + 1;
    end
    if (commit_pending && cmd_ready && rst_n) begin
      int latency;
      latency = int'(cycle - commit_time);
      if (commit_bounded) begin
        if (latency > commit_latency_max)
          commit_latency_max = latency;
        if (latency > COMMIT_LATENCY_BOUND)
          fail($sformatf("commit latency %0d cycles, bound %0d", latency, COMMIT_LATENCY_BOUND));
      end
      // The update of a commit that takes effect cannot be done at the edge that takes the commit.
      if (commit_effective && latency < 2)
        fail($sformatf("cmd_ready high %0d cycle after a commit", latency));
      commit_pending = 1'b0;
    end
    if (burst_started && cmd_valid && !cmd_ready && rst_n && case_live && burst_reported != cmd_count) begin
      fail($sformatf("cmd_ready low with message %0d of a burst offered, none of the hold conditions met", cmd_count));
      burst_reported = cmd_count;
    end
    if (cmd_valid && cmd_ready) begin
      note_command(cmd_data);
      cmd_count = cmd_count + 1;
      // The first message may be held in the port register, and the registered cmd_ready may stay
      // low one cycle longer, so the second may wait too.
      if (burst_left > 0) begin
        burst_left    = burst_left - 1;
        burst_sent    = burst_sent + 1;
        burst_started = burst_left > 0 && burst_sent >= 2;
      end
    end
    if (case_live && cmd_valid && !cmd_ready) begin
      // hold the message
    end else if (case_live && cmd_count < cmd_total && cmd_count < cmd_allowed && (burst_left > 0 || !stall(2))) begin
      cmd_valid <= 1'b1;
      cmd_data  <= cmd_mem[cmd_count];
    end else begin
      cmd_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // East outputs
  // ==========================================================================

  always @(posedge clk) begin : cost_monitor
    if (cost_valid && cost_ready) begin
      logic [63:0] expected;
      if (!case_live || cost_count >= cost_total) begin
        fail($sformatf("unexpected cost record %016h", cost_data));
      end else begin
        expected = cost_mem[cost_count];
        // SSD and rate of a merge block of the wrong length are undefined.
        if (expected[55:52] == 4'd4 ? cost_data[63:52] != expected[63:52] : cost_data != expected)
          fail($sformatf("cost record %0d: expected %016h, seen %016h", cost_count, expected, cost_data));
        cost_time[cost_count] = cycle;
      end
      cost_count = cost_count + 1;
    end
    if (cost_hold_cycles > 0)
      cost_hold_cycles = cost_hold_cycles - 1;
    cost_ready <= !ports_quiet && !cost_hold && cost_hold_cycles == 0 && !stall(3);
  end

  always @(posedge clk) begin : rec_monitor
    if (rec_valid && rec_ready) begin
      logic [128:0] expected;
      if (!case_live || rec_count >= rec_total) begin
        fail($sformatf("unexpected read-out beat %0d %032h", rec_last, rec_data));
      end else begin
        expected = rec_mem[rec_count];
        if ({rec_last, rec_data} != expected)
          fail($sformatf("read-out beat %0d: expected %0d %032h, seen %0d %032h",
                         rec_count, expected[128], expected[127:0], rec_last, rec_data));
      end
      rec_count = rec_count + 1;
      if (rec_last)
        rec_last_count = rec_last_count + 1;
    end
    rec_ready <= !ports_quiet && !rec_hold && !stall(4);
  end

  // ==========================================================================
  // Motion-estimation bus
  // ==========================================================================

  typedef struct packed {
    logic [95:0] data;
    logic [63:0] edge_in;
  } me_beat_t;

  me_beat_t me_queue [$];
  longint   me_last_out;
  int       me_source;      // 0 quiet, 1 random traffic, 2 counted burst
  int       me_sink;        // 0 random, 1 held low, 2 always ready
  int       me_budget;
  int       me_in_count;
  int       me_out_count;

  always @(posedge clk) begin : me_bus
    me_beat_t head;
    longint   earliest;

    // Reset empties the slices
    if (!rst_n) begin
      me_queue.delete();
      me_last_out = -16;
    end

    // South side, exactly three cycles when not held back
    if (me_s_valid && me_s_ready) begin
      if (me_queue.size() == 0) begin
        fail($sformatf("me_s beat %024h with nothing in flight", me_s_data));
      end else begin
        head     = me_queue.pop_front();
        earliest = longint'(head.edge_in) + 3;
        if (me_last_out + 1 > earliest)
          earliest = me_last_out + 1;
        if (head.data != me_s_data)
          fail($sformatf("me_s beat %0d: expected %024h, seen %024h", me_out_count, head.data, me_s_data));
        if (cycle < earliest)
          fail($sformatf("me_s beat %0d left after %0d cycles, earliest %0d", me_out_count,
                         cycle - longint'(head.edge_in), earliest - longint'(head.edge_in)));
        me_last_out = cycle;
      end
      me_out_count = me_out_count + 1;
    end else if (me_s_ready && rst_n && me_queue.size() > 0) begin
      head     = me_queue[0];
      earliest = longint'(head.edge_in) + 3;
      if (me_last_out + 1 > earliest)
        earliest = me_last_out + 1;
      if (cycle >= earliest)
        fail($sformatf("me_s beat %0d not presented %0d cycles after it entered", me_out_count,
                       cycle - longint'(head.edge_in)));
    end

    // North side
    if (me_n_valid && me_n_ready) begin
      me_queue.push_back({me_n_data, 64'(cycle)});
      me_in_count = me_in_count + 1;
    end
    if (me_n_valid && !me_n_ready && !ports_quiet) begin
      // hold the beat
    end else if (!ports_quiet && ((me_source == 1 && !stall(5)) || (me_source == 2 && me_budget > 0))) begin
      me_n_valid <= 1'b1;
      me_n_data  <= {random_word(7), random_word(7), random_word(7)};
      if (me_source == 2)
        me_budget = me_budget - 1;
    end else begin
      me_n_valid <= 1'b0;
    end
    me_s_ready <= !ports_quiet && (me_sink == 2 || (me_sink == 0 && !stall(6)));
  end

  // ==========================================================================
  // Reset masking
  // ==========================================================================

  // Readies and output valids are masked by the raw rst_n, so no port moves while it is low.
  always @(posedge clk)
    if (!rst_n && (org_ready || mrg_ready || cmd_ready || me_n_ready || cost_valid || rec_valid || me_s_valid))
      fail($sformatf("port handshake active while rst_n is low (ready %b%b%b%b valid %b%b%b)",
                     org_ready, mrg_ready, cmd_ready, me_n_ready, cost_valid, rec_valid, me_s_valid));

  // pready may hold for one edge after presetn falls, since the bridge resets synchronously.
  int presetn_low_edges;

  always @(posedge pclk) begin
    if (presetn)
      presetn_low_edges = 0;
    else
      presetn_low_edges = presetn_low_edges + 1;
    if (presetn_low_edges > 2 && pready)
      fail("pready high while presetn is low");
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit apb_busy;

  function automatic string access_name(input bit write);
    string name;
    name = "read";
    if (write)
      name = "write";
    return name;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output bit error_response);
    int waited;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= value;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited = waited + 1;
    end while (!pready && waited < APB_LIMIT);
    if (!pready)
      fail($sformatf("APB %s at %03h: no pready in %0d cycles", access_name(write), address, APB_LIMIT));
    read_value     = prdata;
    error_response = pslverr;
    psel    <= 1'b0;
    penable <= 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit error_expected);
    logic [31:0] ignored;
    bit          error_response;
    apb_access(1'b1, address, value, ignored, error_response);
    if (error_response != error_expected)
      fail($sformatf("APB write %08h to %03h: pslverr %0d, expected %0d", value, address, error_response,
                     error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error_response;
    apb_access(1'b0, address, 32'h0, value, error_response);
    if (error_response)
      fail($sformatf("APB read of %03h: unexpected pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("APB read of %03h: expected %08h (mask %08h), seen %08h", address, expected, mask, value));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] value;
    bit          error_response;
    apb_access(write, address, 32'hFFFF_FFFF, value, error_response);
    if (!error_response || value != 32'h0)
      fail($sformatf("APB %s at %03h: expected pslverr and zero data, seen pslverr %0d data %08h",
                     access_name(write), address, error_response, value));
  endtask

  // Reads ID until the core answers, after a core reset
  task automatic apb_wait_core();
    logic [31:0] value;
    bit          error_response;
    int          tries;
    tries = 0;
    do begin
      apb_access(1'b0, REG_ID, 32'h0, value, error_response);
      if (error_response && value != 32'h0)
        fail($sformatf("APB read of ID in core reset: pslverr with data %08h", value));
      tries = tries + 1;
    end while (error_response && tries < 50);
    if (error_response || value != ID_VALUE)
      fail($sformatf("core does not answer on APB after reset (ID %08h, pslverr %0d)", value, error_response));
  endtask

  // Accesses of a case are not judged once a core reset has stopped the case.
  task automatic case_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit          error_response;
    apb_access(1'b1, address, value, ignored, error_response);
    if (!abort_case && error_response)
      fail($sformatf("APB write %08h to %03h: unexpected pslverr", value, address));
  endtask

  task automatic case_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    bit          error_response;
    apb_access(1'b0, address, 32'h0, value, error_response);
    if (!abort_case && (error_response || (value & mask) != (expected & mask)))
      fail($sformatf("APB read of %03h: expected %08h (mask %08h), seen %08h pslverr %0d", address, expected,
                     mask, value, error_response));
  endtask

  task automatic apb_init();
    for (int i = 0; i < apb_total && !abort_case; i++)
      case_write(apb_mem[i][43:32], apb_mem[i][31:0]);
    apb_init_done = 1'b1;
  endtask

  // Value of a register after the case's own set-up writes
  function automatic logic [31:0] case_register(input logic [11:0] address, input logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    for (int i = 0; i < apb_total; i++)
      if (apb_mem[i][43:32] == address)
        value = apb_mem[i][31:0];
    return value;
  endfunction

  // ==========================================================================
  // Case script
  // ==========================================================================

  task automatic wait_cycles(input longint count);
    for (longint i = 0; i < count && !abort_case; i++)
      @(negedge clk);
  endtask

  task automatic wait_timeout(input string what);
    fail($sformatf("script wait for %s timed out (cmd %0d/%0d, org %0d/%0d, mrg %0d/%0d, cost %0d/%0d, rec %0d/%0d)",
                   what, cmd_count, cmd_allowed, org_count, org_total, mrg_count, mrg_total,
                   cost_count, cost_total, rec_count, rec_total));
    finish_bench();
  endtask

  // Lets the last message reach the registers before a register read
  task automatic settle();
    int waited;
    waited = 0;
    while (!abort_case && (cmd_count < cmd_allowed || !cmd_ready)) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited == WAIT_LIMIT)
        wait_timeout("command port");
    end
    wait_cycles(16);
  endtask

  task automatic run_script();
    int          pc;
    logic [7:0]  op;
    logic [55:0] argument;
    int          waited;
    pc = 0;
    while (!abort_case && !finished) begin
      if (pc >= SCRIPT_MAX) begin
        fail("script runs past its end");
        finish_bench();
      end
      op       = script_mem[pc][63:56];
      argument = script_mem[pc][55:0];
      pc       = pc + 1;
      waited   = 0;
      case (op)
        OP_END:
          break;

        OP_SEND, OP_CMD_BURST: begin
          if (op == OP_CMD_BURST) begin
            burst_left    = int'(argument);
            burst_sent    = 0;
            burst_started = 1'b0;
          end
          cmd_allowed = cmd_allowed + int'(argument);
          while (!abort_case && cmd_count < cmd_allowed) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited == WAIT_LIMIT)
              wait_timeout("commands");
          end
        end

        OP_POST:
          cmd_allowed = cmd_allowed + int'(argument);

        OP_WAIT_COST:
          while (!abort_case && cost_count < int'(argument)) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited == WAIT_LIMIT)
              wait_timeout("cost records");
          end

        OP_WAIT_REC:
          while (!abort_case && rec_count < int'(argument)) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited == WAIT_LIMIT)
              wait_timeout("read-out beats");
          end

        OP_WAIT_ORG:
          while (!abort_case && org_count < int'(argument)) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited == WAIT_LIMIT)
              wait_timeout("original beats");
          end

        OP_WAIT_MRG:
          while (!abort_case && mrg_count < int'(argument)) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited == WAIT_LIMIT)
              wait_timeout("merge beats");
          end

        OP_WAIT_OFFER:
          while (!abort_case && !cost_valid) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited == WAIT_LIMIT)
              wait_timeout("a cost record offered");
          end

        OP_WAIT_APB:
          while (!abort_case && !apb_init_done) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited == WAIT_LIMIT)
              wait_timeout("register set-up");
          end

        OP_IDLE:
          wait_cycles(longint'(argument));

        OP_ORG_LIMIT:
          org_limit = int'(argument);

        OP_MRG_LIMIT:
          mrg_limit = int'(argument);

        // 0 and 1 release and hold, a larger value holds for that many cycles
        OP_COST_HOLD:
          if (argument > 1)
            cost_hold_cycles = int'(argument);
          else
            cost_hold = argument[0];

        OP_REC_HOLD:
          rec_hold = argument[0];

        OP_GROUP:
          figure_group = int'(argument);

        OP_READOUT:
          readouts_issued = readouts_issued + int'(argument);

        OP_CMD_STALL:
          for (int i = 0; i < int'(argument) && !abort_case; i++) begin
            @(negedge clk);
            if (cmd_ready) begin
              fail($sformatf("cmd_ready high %0d cycles after a commit that must wait for a read-out", i + 1));
              break;
            end
          end

        OP_CHECK_ERROR: begin
          settle();
          if (!abort_case)
            case_expect(REG_ERROR, 32'(argument[5:0]), 32'hFFFF_FFFF);
        end

        OP_CHECK_STATUS: begin
          settle();
          if (!abort_case)
            case_expect(REG_STATUS, 32'(argument[16:0]), 32'(argument[48:32]));
        end

        OP_CLEAR_ERROR:
          if (!abort_case)
            case_write(REG_ERROR, 32'(argument[5:0]));

        OP_APB_WRITE:
          if (!abort_case)
            case_write(argument[43:32], argument[31:0]);

        OP_CLEAR_SEND:
          if (!abort_case) begin
            send_on_pready = 1'b1;
            case_write(REG_ERROR, 32'(argument[5:0]));
            if (send_on_pready && !abort_case) begin
              fail("message after the write to ERROR never released");
              send_on_pready = 1'b0;
            end
            while (!abort_case && cmd_count < cmd_allowed) begin
              @(negedge clk);
              waited = waited + 1;
              if (waited == WAIT_LIMIT)
                wait_timeout("commands");
            end
          end

        default: begin
          fail($sformatf("unknown script operation %02h at %0d", op, pc - 1));
          finish_bench();
        end
      endcase
    end
  endtask

  task automatic drain_case();
    int waited;
    waited = 0;
    while (!abort_case && (cmd_count < cmd_total || org_count < org_total || mrg_count < mrg_total ||
                           cost_count < cost_total || rec_count < rec_total)) begin
      if (cmd_allowed < cmd_total) begin
        fail($sformatf("script sends only %0d of %0d commands", cmd_allowed, cmd_total));
        cmd_allowed = cmd_total;
      end
      @(negedge clk);
      waited = waited + 1;
      if (waited == WAIT_LIMIT)
        wait_timeout("the end of the case");
    end
    wait_cycles(40);
  endtask

  // Runs one case from its files on a core fresh from reset. With registers_later the streams start
  // while rst_n is still low and the set-up writes follow once the core answers on APB.
  task automatic run_case(input string name, input bit registers_later);
    load_case(name);
    if (!registers_later)
      apb_init();
    case_live = 1'b1;
    if (registers_later) begin
      fork
        begin
          wait (rst_n);
          apb_wait_core();
          apb_init();
        end
        run_script();
      join
    end else begin
      run_script();
    end
    drain_case();
    if (!abort_case)
      $display("CASE %s: %0d records and %0d read-out beats checked", name, cost_count, rec_count);
    case_live = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_up();
    rst_n   <= 1'b0;
    presetn <= 1'b0;
    repeat (20)
      @(posedge pclk);
    presetn <= 1'b1;
    repeat (32)
      @(negedge clk);
    rst_n = 1'b1;

    // The APB side sees the release through a two-flop synchronizer.
    repeat (4)
      @(posedge pclk);
    wait_cycles(2);
  endtask

  // Core reset at a falling edge, so no handshake is half done at a rising one
  task automatic core_reset_begin();
    @(negedge clk);
    case_live      = 1'b0;
    abort_case     = 1'b1;
    commit_pending = 1'b0;
    burst_left     = 0;
    burst_started  = 1'b0;
    send_on_pready = 1'b0;
    rst_n          = 1'b0;
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic report_figures();
    longint earliest;
    longint earliest_previous;
    int     samples_previous;
    longint latency;
    int     latency_max;
    int     interval_max;
    int     turnaround_max;
    int     cu_index;
    int     counted;
    int     mixed_count;
    longint mixed_cost;
    longint mixed_start;

    latency_max       = 0;
    interval_max      = 0;
    turnaround_max    = 0;
    cu_index          = 0;
    counted           = 0;
    earliest_previous = 0;
    samples_previous  = 0;
    mixed_count       = 0;
    mixed_cost        = 0;
    mixed_start       = 0;

    for (int i = 0; i < desc_count && i < cost_count; i++) begin
      earliest = desc_accept[i];
      if (i > 0 && earliest_previous + longint'(samples_previous) / longint'(LANES) > earliest)
        earliest = earliest_previous + longint'(samples_previous) / longint'(LANES);
      earliest_previous = earliest;
      samples_previous  = desc_samples[i];

      // Candidate latency
      latency = cost_time[i] - earliest;
      if (desc_group[i] != 0 && desc_samples[i] == 256 && cost_mem[i][55:52] == 4'd0) begin
        counted = counted + 1;
        if (int'(latency) > latency_max)
          latency_max = int'(latency);
      end

      // Mixed group: a 16x16 record trails the previous one by at most the block times started between them
      if (desc_group[i] == 2 && desc_samples[i] == 256 && cost_mem[i][55:52] == 4'd0) begin
        if (mixed_count > 0 && cost_time[i] - mixed_cost > earliest - mixed_start)
          fail($sformatf("mixed sizes: record %0d came %0d cycles after the previous 16x16 record, pace %0d",
                         i, cost_time[i] - mixed_cost, earliest - mixed_start));
        mixed_count = mixed_count + 1;
        mixed_cost  = cost_time[i];
        mixed_start = earliest;
      end

      // Interval and turnaround of the dependent CUs
      if (i > 0 && desc_group[i] == 1 && desc_group[i-1] == 1) begin
        if (desc_key[i] == desc_key[i-1]) begin
          if (cu_index >= 1 && int'(cost_time[i] - cost_time[i-1]) > interval_max)
            interval_max = int'(cost_time[i] - cost_time[i-1]);
        end else begin
          cu_index = cu_index + 1;
          if (int'(cost_time[i] - cost_time[i-1]) > turnaround_max)
            turnaround_max = int'(cost_time[i] - cost_time[i-1]);
        end
      end
    end

    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE candidate_interval %0d", interval_max);
    $display("FIGURE candidate_latency %0d", latency_max);
    $display("FIGURE commit_latency %0d", commit_latency_max);
    $display("FIGURE cu_turnaround %0d", turnaround_max);

    if (counted == 0 || cu_index < 2 || mixed_count < 2)
      fail("workload measured nothing");
    if (interval_max > CANDIDATE_INTERVAL_16)
      fail($sformatf("candidate interval %0d cycles, 16x16 pace %0d", interval_max, CANDIDATE_INTERVAL_16));
    if (latency_max > CANDIDATE_LATENCY_BOUND)
      fail($sformatf("candidate latency %0d cycles, bound %0d", latency_max, CANDIDATE_LATENCY_BOUND));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Plain run of one case
  task automatic test_case(input string name);
    power_up();
    run_case(name, 1'b0);
  endtask

  // Sustained workload with every port at full rate. DR-08 (channel at the east macro pins) is covered by
  // the floorplan check in CI and DR-09 (port registers on one gated branch) by the sign-off clocks check,
  // both on the layout. At the ports this run moves every stream and the motion-estimation bus at full
  // rate together, and every read-out beat leaves through the reconstruction macros by the east edge.
  task automatic test_workload();
    me_source = 1;
    me_sink   = 2;
    power_up();
    run_case("workload", 1'b0);
    report_figures();
  endtask

  // Every register, pslverr, reset behaviour of the register file, lambda entries in use
  task automatic test_apb();
    logic [15:0] lambda_pattern [0:75];

    // A beat in a motion-estimation slice may count as busy in STATUS.
    me_source = 0;
    me_sink   = 2;
    power_up();

    // Reset values
    apb_expect(REG_ID,     ID_VALUE,     32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h0,        32'hFFFF_FFFF);
    apb_expect(REG_ERROR,  32'h0,        32'hFFFF_FFFF);
    apb_expect(REG_QROUND, QROUND_RESET, 32'hFFFF_FFFF);
    apb_expect(REG_RATE0,  RATE0_RESET,  32'hFFFF_FFFF);
    apb_expect(REG_RATE1,  RATE1_RESET,  32'hFFFF_FFFF);

    // Field widths
    apb_write(REG_QROUND, 32'hFFFF_FFFF, 1'b0);
    apb_expect(REG_QROUND, 32'h0000_01FF, 32'hFFFF_FFFF);
    apb_write(REG_QROUND, 32'h0000_0000, 1'b0);
    apb_expect(REG_QROUND, 32'h0000_0000, 32'hFFFF_FFFF);
    apb_write(REG_RATE0, 32'hA5C3_E1F7, 1'b0);
    apb_expect(REG_RATE0, 32'hA5C3_E1F7, 32'hFFFF_FFFF);
    apb_write(REG_RATE1, 32'hFFFF_FFFF, 1'b0);
    apb_expect(REG_RATE1, 32'h00FF_FFFF, 32'hFFFF_FFFF);
    apb_write(REG_RATE1, 32'h005A_3C96, 1'b0);
    apb_expect(REG_RATE1, 32'h005A_3C96, 32'hFFFF_FFFF);

    // Read-only and unmapped addresses
    apb_expect_error(1'b1, REG_ID);
    apb_expect_error(1'b1, REG_STATUS);
    apb_expect(REG_ID,     ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h0,    32'hFFFF_FFFF);
    apb_expect_error(1'b0, 12'h018);
    apb_expect_error(1'b1, 12'h018);
    apb_expect_error(1'b0, 12'h0FC);
    apb_expect_error(1'b0, 12'h230);
    apb_expect_error(1'b1, 12'h230);
    apb_expect_error(1'b0, 12'h800);
    apb_expect_error(1'b0, 12'hFFC);
    apb_expect_error(1'b0, 12'h00E);

    // Lambda table, every entry
    for (int i = 0; i < 76; i++) begin
      lambda_pattern[i] = 16'(i * 16'h2F1B + 16'h1357);
      apb_write(REG_LAMBDA + 12'(4 * i), {16'hFFFF, lambda_pattern[i]}, 1'b0);
    end
    for (int i = 0; i < 76; i++)
      apb_expect(REG_LAMBDA + 12'(4 * i), {16'h0, lambda_pattern[i]}, 32'hFFFF_FFFF);
    apb_expect_error(1'b1, REG_LAMBDA + 12'h002);
    apb_expect(REG_LAMBDA, {16'h0, lambda_pattern[0]}, 32'hFFFF_FFFF);

    // Accesses while the core is in reset
    core_reset_begin();
    wait_cycles(40);
    apb_expect_error(1'b0, REG_ID);
    apb_expect_error(1'b1, REG_LAMBDA + 12'd20);
    apb_expect_error(1'b1, REG_QROUND);
    wait_cycles(20);
    core_reset_end();
    apb_wait_core();

    // The core reset clears the registers but keeps the lambda table
    apb_expect(REG_QROUND, QROUND_RESET, 32'hFFFF_FFFF);
    apb_expect(REG_RATE0,  RATE0_RESET,  32'hFFFF_FFFF);
    apb_expect(REG_RATE1,  RATE1_RESET,  32'hFFFF_FFFF);
    for (int i = 0; i < 76; i++)
      apb_expect(REG_LAMBDA + 12'(4 * i), {16'h0, lambda_pattern[i]}, 32'hFFFF_FFFF);

    // An access under presetn gets no pready and leaves the core alone
    apb_presetn_pulse(1'b1, REG_QROUND, 32'h0000_0055);
    apb_expect(REG_QROUND, QROUND_RESET, 32'hFFFF_FFFF);

    // Access from idle
    wait_cycles(600);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

    // Lambda entries at QP -12, -1, 0 and 63 in use, and a saturated rate
    run_case("qp", 1'b0);

    // ERROR bits clear one at a time
    apb_expect(REG_ERROR, 32'h0000_0001, 32'hFFFF_FFFF);
    apb_write(REG_ERROR, 32'h0000_003E, 1'b0);
    apb_expect(REG_ERROR, 32'h0000_0001, 32'hFFFF_FFFF);
    apb_write(REG_ERROR, 32'h0000_0001, 1'b0);
    apb_expect(REG_ERROR, 32'h0000_0000, 32'hFFFF_FFFF);
  endtask

  // Pulses presetn with the APB held, tries an access under it, and reads ID in the first cycle after.
  task automatic apb_presetn_pulse(input bit write, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] read_value;
    bit          error_response;

    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (4)
      @(posedge pclk);

    // Access under presetn
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= value;
    @(posedge pclk);
    penable <= 1'b1;
    repeat (12) begin
      @(posedge pclk);
      if (pready)
        fail("pready during presetn");
    end
    psel    <= 1'b0;
    penable <= 1'b0;
    repeat (8)
      @(posedge pclk);

    // Release with an access already in its set-up phase
    presetn <= 1'b1;
    apb_busy = 1'b0;
    apb_access(1'b0, REG_ID, 32'h0, read_value, error_response);
    if (error_response || read_value != ID_VALUE)
      fail($sformatf("first APB read after presetn: pslverr %0d data %08h", error_response, read_value));
  endtask

  // Full-scale residuals, then a core reset of an idle block with APB and every stream quiet
  task automatic test_extremes();
    power_up();
    run_case("extremes", 1'b0);

    // Registers away from reset, then every gate left to close
    apb_write(REG_QROUND, 32'h0000_0099, 1'b0);
    apb_write(REG_RATE0,  32'h1122_3344, 1'b0);
    apb_write(REG_RATE1,  32'h0055_6677, 1'b0);
    apb_expect(REG_ERROR, 32'h0000_0001, 32'hFFFF_FFFF);
    ports_quiet = 1'b1;
    me_source   = 0;
    wait_cycles(400);

    // No access may reach the core while it is in reset here, because an access opens its gates.
    core_reset_begin();
    wait_cycles(40);
    core_reset_end();
    ports_quiet = 1'b0;
    apb_wait_core();
    apb_expect(REG_QROUND, QROUND_RESET, 32'hFFFF_FFFF);
    apb_expect(REG_RATE0,  RATE0_RESET,  32'hFFFF_FFFF);
    apb_expect(REG_RATE1,  RATE1_RESET,  32'hFFFF_FFFF);
    apb_expect(REG_ERROR,  32'h0,        32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h0,        32'hFFFF_FFFF);

    // Again from that reset, every size in its first block
    me_source = 1;
    run_case("extremes", 1'b0);
  endtask

  // Motion-estimation bus and every input after a long idle period
  task automatic test_idle();
    int crossed;

    gap_percent = 0;
    me_source   = 0;
    me_sink     = 2;
    power_up();
    wait_cycles(500);

    // One beat into an idle block
    crossed   = me_out_count;
    me_source = 2;
    me_budget = 1;
    wait_cycles(12);
    if (me_out_count != crossed + 1)
      fail("first motion-estimation beat after idle did not cross");

    // Beats held at the south edge while the block idles
    me_sink = 1;
    wait_cycles(4);
    me_budget = 5;
    wait_cycles(500);
    if (me_out_count != crossed + 1)
      fail("motion-estimation beats left while me_s_ready was low");
    me_sink = 2;
    wait_cycles(20);
    if (me_out_count != me_in_count || me_queue.size() != 0)
      fail($sformatf("motion-estimation beats lost or duplicated: %0d in, %0d out", me_in_count, me_out_count));

    // APB from idle
    wait_cycles(500);
    apb_expect(REG_ID,     ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h0,    32'hFFFF_FFFF);

    // Streams after idle periods, a read-out held while idle, a commit into an idle block
    run_case("idle", 1'b0);

    // Nothing left to do
    wait_cycles(500);
    apb_expect(REG_STATUS, 32'h0, 32'h0001_007F);
    crossed   = me_out_count;
    me_source = 2;
    me_budget = 1;
    wait_cycles(12);
    if (me_out_count != crossed + 1)
      fail("motion-estimation beat after the case did not cross");
  endtask

  // Scan shift, then a core reset in the middle of traffic, then a fresh case from the first cycle
  task automatic test_reset_core();
    logic [31:0] value;
    bit          error_response;

    power_up();

    // Scan shift with random chain inputs, then a functional reset of both domains
    ports_quiet = 1'b1;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    for (int i = 0; i < 200; i++) begin
      scan_in = 16'(random_word(7));
      @(negedge clk);
    end
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 16'h0;
    ports_quiet = 1'b0;
    power_up();
    run_case("qp", 1'b0);

    // Second case, stopped by rst_n in mid-traffic
    power_up();
    fork
      run_case("sizes", 1'b0);
      begin
        int waited;
        waited = 0;
        @(negedge clk);
        while (cost_count < cost_total / 2 && waited < WAIT_LIMIT) begin
          @(negedge clk);
          waited = waited + 1;
        end
        wait_cycles(longint'(random_word(7) & 32'd63));
        $display("CORE RESET at cycle %0d after %0d records", cycle, cost_count);

        // An access that meets the reset edge may see either state, but must complete.
        fork
          begin
            apb_access(1'b0, REG_ID, 32'h0, value, error_response);
            if (error_response ? value != 32'h0 : value != ID_VALUE)
              fail($sformatf("APB read across the rst_n edge: pslverr %0d data %08h", error_response, value));
          end
          begin
            @(posedge pclk);
            core_reset_begin();
          end
        join
      end
    join

    // Under reset: no handshakes (checked every cycle), pslverr on APB
    wait_cycles(30);
    apb_expect_error(1'b0, REG_ID);
    apb_expect_error(1'b1, REG_RATE0);
    wait_cycles(20);

    // A fresh case presents every stream before the release, and APB reads ID in the first cycle after it
    for (int i = 0; i < 8; i++)
      no_gap[i] = 1'b1;
    me_source = 2;
    me_budget = 1;
    fork
      run_case("corner", 1'b1);
      begin
        wait_cycles(6);
        core_reset_end();
        wait_cycles(100);
        me_source = 1;
      end
    join

    // The write under reset was ignored
    apb_expect(REG_RATE0, case_register(REG_RATE0, RATE0_RESET), 32'hFFFF_FFFF);

    // APB accesses swept across rst_n edges
    test_reset_edges();
  endtask

  // APB reset in mid-traffic, with the core case checked to the end
  task automatic test_reset_apb();
    logic [31:0] qround_expected;

    power_up();
    fork
      run_case("slots", 1'b0);
      begin
        int waited;
        waited = 0;
        @(negedge clk);
        while (cost_count < cost_total / 3 && waited < WAIT_LIMIT) begin
          @(negedge clk);
          waited = waited + 1;
        end
        $display("APB RESET at cycle %0d after %0d records", cycle, cost_count);
        qround_expected = case_register(REG_QROUND, QROUND_RESET);
        apb_presetn_pulse(1'b1, REG_QROUND, qround_expected ^ 32'h0000_0155);
        apb_expect(REG_QROUND, qround_expected, 32'hFFFF_FFFF);
      end
    join
  endtask

  // ==========================================================================
  // APB accesses against rst_n edges
  // ==========================================================================

  localparam real         PCLK_NS       = 10.0;
  localparam int          EDGE_STEPS    = 8;
  localparam int          EDGE_LEAD     = 8;
  localparam int          EDGE_TAIL     = 6;
  localparam logic [31:0] QROUND_WRITE  = 32'd85;
  localparam logic [31:0] QROUND_BEFORE = 32'd240;
  localparam logic [11:0] LAMBDA_LAST   = REG_LAMBDA + 12'd300;
  localparam logic [31:0] LAMBDA_WRITE  = 32'h0000_5A5A;
  localparam logic [31:0] LAMBDA_BEFORE = 32'h0000_A5A5;

  int reset_edge_accesses;
  int reset_edge_refused;
  int reset_edge_performed;
  int reset_edge_misses;

  // Kinds of access: 0 reads ID, 1 writes QROUND, which the reset restores,
  // and 2 writes the last LAMBDA entry, which the reset keeps.
  function automatic string reset_edge_name(input int kind, input real fall_ns, input real rise_ns);
    string name;
    case (kind)
      0:       name = "ID read";
      1:       name = "QROUND write";
      default: name = "LAMBDA write";
    endcase
    return $sformatf("%s, rst_n low from %0.3f to %0.3f ns after E0 (%0.2f clk cycles)", name,
                     fall_ns, rise_ns, (rise_ns - fall_ns) / period_ns);
  endfunction

  task automatic reset_edge_miss(input string what);
    reset_edge_misses = reset_edge_misses + 1;
    fail(what);
  endtask

  // One access started just after the pclk edge E0, with rst_n driven low and high again at fall_ns and
  // rise_ns from E0. The bench starts EDGE_LEAD pclk cycles earlier, so rst_n can also fall before E0.
  task automatic reset_edge_point(input int kind, input real fall_ns, input real rise_ns);
    logic [31:0] value;
    logic [31:0] qround;
    logic [31:0] lambda;
    bit          error_response;
    bit          qround_error;
    real         reference;
    real         lateness;
    string       point;

    point = reset_edge_name(kind, fall_ns, rise_ns);

    // Targets away from the allowed outcomes
    if (kind == 1)
      apb_write(REG_QROUND, QROUND_BEFORE, 1'b0);
    if (kind == 2)
      apb_write(LAMBDA_LAST, LAMBDA_BEFORE, 1'b0);

    // Access and core reset together
    @(posedge pclk);
    reference = $realtime;
    fork
      begin
        repeat (EDGE_LEAD)
          @(posedge pclk);
        lateness = $realtime - reference - real'(EDGE_LEAD) * PCLK_NS;
        if (lateness > 0.001 || lateness < -0.001)
          fail($sformatf("%s: E0 off its planned time by %0.3f ns", point, lateness));
        case (kind)
          0:       apb_access(1'b0, REG_ID, 32'h0, value, error_response);
          1:       apb_access(1'b1, REG_QROUND, QROUND_WRITE, value, error_response);
          default: apb_access(1'b1, LAMBDA_LAST, LAMBDA_WRITE, value, error_response);
        endcase
      end
      begin
        #(real'(EDGE_LEAD) * PCLK_NS + fall_ns);
        rst_n = 1'b0;
        #(rise_ns - fall_ns);
        rst_n = 1'b1;
      end
    join

    reset_edge_accesses = reset_edge_accesses + 1;
    if (error_response)
      reset_edge_refused = reset_edge_refused + 1;
    else
      reset_edge_performed = reset_edge_performed + 1;

    if (kind == 0 && (error_response ? value != 32'h0 : value != ID_VALUE))
      reset_edge_miss($sformatf("%s: pslverr %0d prdata %08h", point, error_response, value));
    if (kind != 0 && error_response && value != 32'h0)
      reset_edge_miss($sformatf("%s: refused with prdata %08h", point, value));

    // Until the bridge sees the release
    apb_wait_core();

    if (kind == 2) begin
      apb_read(LAMBDA_LAST, lambda);
      if (error_response && lambda != LAMBDA_BEFORE)
        reset_edge_miss($sformatf("%s: refused, then LAMBDA %04h", point, lambda));
      else if (!error_response && lambda != LAMBDA_WRITE)
        reset_edge_miss($sformatf("%s: performed, then LAMBDA %04h", point, lambda));
    end

    if (kind == 1) begin
      apb_access(1'b0, REG_QROUND, 32'h0, qround, qround_error);
      if (qround_error)
        reset_edge_miss($sformatf("%s: QROUND read after the reset got pslverr", point));
      else if (error_response && qround != QROUND_RESET)
        reset_edge_miss($sformatf("%s: refused, then QROUND %0d", point, qround));
      else if (!error_response && qround != QROUND_WRITE && qround != QROUND_RESET)
        reset_edge_miss($sformatf("%s: performed, then QROUND %0d", point, qround));
    end
  endtask

  // The fall of rst_n is swept in eighths of a pclk period from EDGE_LEAD cycles before E0, early enough
  // for the bridge to see a 40-cycle reset released before E2, up to E6, where an undisturbed access ends.
  task automatic test_reset_edges();
    int lengths [3];
    real length_ns;
    real fall_ns;

    lengths = '{16, 24, 40};
    case_name = "reset_edges";
    reset_edge_accesses  = 0;
    reset_edge_refused   = 0;
    reset_edge_performed = 0;
    reset_edge_misses    = 0;
    me_source = 0;
    me_sink   = 2;
    power_up();

    // rst_n falls while the acknowledge of a read is in the bridge's synchronizer, which it enters at E3.
    // Every length is run, because a reset of exactly 16 cycles can end before the bridge takes the
    // answer at E5.
    foreach (lengths[i])
      reset_edge_point(0, 30.8, 30.8 + real'(lengths[i]) * period_ns);

    // The core leaves a 16-cycle reset just before E2, while the bridge still sees it in reset.
    reset_edge_point(1, 1.8, 1.8 + 16.0 * period_ns);

    // Sweep
    foreach (lengths[i]) begin
      length_ns = real'(lengths[i]) * period_ns;
      for (int kind = 0; kind < 3; kind++)
        for (int step = -EDGE_STEPS * EDGE_LEAD; step < EDGE_STEPS * EDGE_TAIL; step++) begin
          fall_ns = real'(step) * PCLK_NS / real'(EDGE_STEPS);
          reset_edge_point(kind, fall_ns, fall_ns + length_ns);
        end
    end

    $display("RESET EDGES %0d accesses, %0d refused, %0d performed, %0d missed", reset_edge_accesses,
             reset_edge_refused, reset_edge_performed, reset_edge_misses);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    rst_n       = 1'b0;
    presetn     = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 16'h0;
    org_valid   = 1'b0;
    org_data    = '0;
    mrg_valid   = 1'b0;
    mrg_last    = 1'b0;
    mrg_data    = '0;
    cmd_valid   = 1'b0;
    cmd_data    = '0;
    cost_ready  = 1'b0;
    rec_ready   = 1'b0;
    me_n_valid  = 1'b0;
    me_n_data   = '0;
    me_s_ready  = 1'b0;
    paddr       = '0;
    psel        = 1'b0;
    penable     = 1'b0;
    pwrite      = 1'b0;
    pwdata      = '0;

    error_count        = 0;
    finished           = 1'b0;
    case_name          = "-";
    case_live          = 1'b0;
    abort_case         = 1'b0;
    apb_busy           = 1'b0;
    ports_quiet        = 1'b0;
    cost_hold          = 1'b0;
    cost_hold_cycles   = 0;
    rec_hold           = 1'b0;
    commit_pending     = 1'b0;
    commit_effective   = 1'b0;
    commit_bounded     = 1'b0;
    readouts_committed = 0;
    burst_left         = 0;
    burst_started      = 1'b0;
    burst_sent         = 0;
    burst_reported     = -1;
    send_on_pready     = 1'b0;
    commit_latency_max = 0;
    commit_count       = 0;
    cmd_count          = 0;
    cmd_allowed        = 0;
    cmd_total          = 0;
    org_count          = 0;
    org_total          = 0;
    org_limit          = 0;
    mrg_count          = 0;
    mrg_total          = 0;
    mrg_limit          = 0;
    cost_count         = 0;
    cost_total         = 0;
    rec_count          = 0;
    rec_total          = 0;
    rec_last_count     = 0;
    readouts_issued    = 0;
    desc_count         = 0;
    region_count       = 0;
    figure_group       = 0;
    me_source          = 1;
    me_sink            = 0;
    me_budget          = 0;
    me_in_count        = 0;
    me_out_count       = 0;
    me_last_out        = -16;
    presetn_low_edges  = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "sizes";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int i = 0; i < 8; i++) begin
      rng_state[i]  = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 16) ^ 64'(i * 977 + 1);
      stall_left[i] = 0;
      no_gap[i]     = 1'b0;
    end

    // Gap profile
    bursty      = 1'b0;
    gap_percent = 10;
    if (test_name == "workload")
      gap_percent = 0;
    if (test_name == "stalls") begin
      gap_percent = 45;
      bursty      = seed % 2 == 1;
    end
    $display("TEST %s seed %0d period %0.3f ns gaps %0d%% bursty %0d", test_name, seed, period_ns, gap_percent,
             bursty);

    case (test_name)
      "workload":   test_workload();
      "sizes":      test_case("sizes");
      "errors":     test_case("errors");
      "slots":      test_case("slots");
      "corner":     test_case("corner");
      "apb":        test_apb();
      "idle":       test_idle();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "extremes":   test_extremes();
      "stalls": begin
        if (bursty) begin
          test_case("errors");
          power_up();
          run_case("slots", 1'b0);
        end else begin
          test_case("sizes");
        end
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    // Every motion-estimation beat that entered has left
    me_source = 0;
    me_sink   = 2;
    wait_cycles(20);
    if (me_queue.size() != 0)
      fail($sformatf("%0d motion-estimation beats never left", me_queue.size()));
    $display("ME %0d beats crossed", me_out_count);
    finish_bench();
  end

endmodule
