// ==================================================================
// pinedale_csi_tb.sv
// Self-checking top-level testbench
// ==================================================================

`timescale 1ns/1ps

module pinedale_csi_tb;

  // ================================================================
  // Sizes and limits
  // ================================================================

  localparam int  COMMAND_LINES  = 4000;
  localparam int  STREAM_LINES   = 300000;
  localparam int  EXPECT_LINES   = 20000;
  localparam int  RECORD_SLOTS   = 16384;
  localparam int  RANK_HISTORY   = 16384;
  localparam int  STREAM_JOBS    = 64;
  localparam int  POLL_LIMIT     = 10000;
  localparam int  APB_WAIT_LIMIT = 1000;

  localparam real WATCHDOG_NS        = 1.5e6;
  localparam real RECORD_TIMEOUT_NS  = 5.0e5;
  localparam real ABORT_TIMEOUT_NS   = 200.0;
  localparam real COMMIT_OVERLAP_NS  = 1.0e6;
  localparam real COMMIT_TRANSFER_NS = 20000.0;
  localparam real COUNTER_REFRESH_NS = 2500.0;
  localparam real APB_PERIOD_NS      = 10.0;
  localparam real TEST_PERIOD_NS     = 10.0;
  localparam real SKEW_NS            = 0.1;
  localparam real APB_SKEW_NS        = 1.0;
  localparam real RESET_FORCE_NS     = 1.0;
  localparam real PLL_STOP_NS        = 40.0;

  localparam logic [11:0] ADDR_CAPABILITY = 12'h004;
  localparam logic [11:0] ADDR_COMMIT     = 12'h00C;
  localparam logic [11:0] ADDR_SCORE_THR  = 12'h014;
  localparam logic [11:0] ADDR_RANK_THR   = 12'h018;
  localparam logic [11:0] ADDR_PLL        = 12'h030;
  localparam logic [11:0] ADDR_COUNTS_1   = 12'h044;

  localparam logic [31:0] RESET_SCORE_THR = 32'h0001_0000;
  localparam logic [15:0] RESET_RANK_THR  = 16'h0400;

  localparam logic [7:0] OP_APB_WRITE      = 8'h01;
  localparam logic [7:0] OP_APB_READ       = 8'h02;
  localparam logic [7:0] OP_STREAM         = 8'h03;
  localparam logic [7:0] OP_WAIT_STREAM    = 8'h04;
  localparam logic [7:0] OP_WAIT_CORE      = 8'h05;
  localparam logic [7:0] OP_WAIT_RECORDS   = 8'h06;
  localparam logic [7:0] OP_RES_READY      = 8'h07;
  localparam logic [7:0] OP_RESET          = 8'h08;
  localparam logic [7:0] OP_WAIT_APB       = 8'h09;
  localparam logic [7:0] OP_POLL           = 8'h0A;
  localparam logic [7:0] OP_MARK_SLOT_END  = 8'h0B;
  localparam logic [7:0] OP_CHECK_RECORDS  = 8'h0C;
  localparam logic [7:0] OP_CLEAR_RECORDS  = 8'h0D;
  localparam logic [7:0] OP_EXPECT_RESTART = 8'h0E;
  localparam logic [7:0] OP_FIGURES        = 8'h0F;
  localparam logic [7:0] OP_STREAM_ABORT   = 8'h10;
  localparam logic [7:0] OP_EXPECT_SILENT  = 8'h11;
  localparam logic [7:0] OP_POLL_ACCEPTED  = 8'h12;
  localparam logic [7:0] OP_END            = 8'hFF;

  // ================================================================
  // Ports of the design
  // ================================================================

  logic          ref_clk     = 1'b0;
  logic          rst_n       = 1'b1;
  logic          test_clk    = 1'b0;
  logic          test_mode   = 1'b0;
  logic          scan_en     = 1'b0;
  logic [63:0]   scan_in     = '0;
  wire  [63:0]   scan_out;
  wire           core_clk_out;

  logic          re_tvalid   = 1'b0;
  wire           re_tready;
  logic [127:0]  re_tdata    = '0;
  logic [10:0]   re_tuser    = '0;
  logic          re_tlast    = 1'b0;

  wire           res_tvalid;
  logic          res_tready  = 1'b1;
  wire  [63:0]   res_tdata;
  wire           res_tlast;

  logic          apb_pclk    = 1'b0;
  logic          apb_presetn = 1'b1;
  logic          apb_psel    = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite  = 1'b0;
  logic [11:0]   apb_paddr   = '0;
  logic [31:0]   apb_pwdata  = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  pinedale_csi dut (
    .ref_clk      (ref_clk),
    .rst_n        (rst_n),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .core_clk_out (core_clk_out),
    .re_tvalid    (re_tvalid),
    .re_tready    (re_tready),
    .re_tdata     (re_tdata),
    .re_tuser     (re_tuser),
    .re_tlast     (re_tlast),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // ================================================================
  // Run state
  // ================================================================

  string        test_name     = "";
  real          ref_period_ns = 8.138;
  int unsigned  random_state  = 32'h1234_5678;
  bit           init_done     = 1'b0;
  int           checks        = 0;
  int           command_index = -1;
  logic [7:0]   command_op    = 8'h00;
  longint       core_cycle    = 0;

  logic [95:0]  command_mem [COMMAND_LINES];
  logic [159:0] stream_mem  [STREAM_LINES];
  logic [79:0]  expect_mem  [EXPECT_LINES];
  longint       stream_handshake_cycle [STREAM_LINES];
  int           stream_loaded = 0;
  int           expect_loaded = 0;

  // ================================================================
  // Failure and random numbers
  // ================================================================

  task automatic fail(input string message);
    $display("BENCH FAIL %s (command %0d, opcode %02h, %0.3f ns)",
             message, command_index, command_op, $realtime);
    $error("%s", message);
    $finish(0);

    // $finish ends the run at the end of the time step, so the caller
    // must not go on meanwhile.
    forever #1000;
  endtask

  // xorshift32, kept in the bench so that runs repeat on every simulator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_ns(input real span_ns);
    return real'(next_random() % 32'd1_000_000) * span_ns / 1.0e6;
  endfunction

  // ================================================================
  // Clocks
  // ================================================================

  initial begin : ref_clock
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text))
      ref_period_ns = period_text.atoreal();
    if (ref_period_ns <= 0.0)
      ref_period_ns = 8.138;
    #(random_ns(ref_period_ns));
    forever #(ref_period_ns / 2.0) ref_clk = ~ref_clk;
  end

  initial begin : apb_clock
    #(random_ns(APB_PERIOD_NS));
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  initial begin : test_clock
    #(random_ns(TEST_PERIOD_NS));
    forever #(TEST_PERIOD_NS / 2.0) test_clk = ~test_clk;
  end

  always @(posedge core_clk_out) core_cycle <= core_cycle + 1;

  // Core clock frequency
  // While the core is up, core_clk_out must run at ref_clk x FBDIV / REFDIV
  // as last programmed, within 1%.
  int unsigned pll_refdiv     = 96;
  int unsigned pll_fbdiv      = 625;
  realtime     core_edge_time = -1.0;

  always @(posedge core_clk_out) begin
    real expected_ns;
    real measured_ns;
    if (core_up && test_mode === 1'b0 && core_edge_time >= 0.0) begin
      expected_ns = ref_period_ns * real'(pll_refdiv) / real'(pll_fbdiv);
      measured_ns = $realtime - core_edge_time;
      if (measured_ns > expected_ns * 1.01 || measured_ns < expected_ns * 0.99)
        fail($sformatf("core_clk_out period %0.4f ns, expected %0.4f ns (REFDIV %0d, FBDIV %0d)",
                       measured_ns, expected_ns, pll_refdiv, pll_fbdiv));
    end
    core_edge_time = core_up ? $realtime : -1.0;
  end

  // ================================================================
  // Configuration seen by the bench
  // ================================================================

  // Pending values follow accepted APB writes, committed values follow
  // accepted commits and the automatic copy when the core comes up.
  logic [15:0] rank_thr_pending   = RESET_RANK_THR;
  logic [15:0] rank_thr_committed = RESET_RANK_THR;
  logic [15:0] rank_thr_previous  = RESET_RANK_THR;
  logic [31:0] score_thr_pending   = RESET_SCORE_THR;
  logic [31:0] score_thr_committed = RESET_SCORE_THR;
  logic [31:0] score_thr_previous  = RESET_SCORE_THR;
  realtime     commit_time = -1.0e9;
  bit          commit_uncertain = 1'b0;
  bit          pll_enabled = 1'b0;

  task automatic commit_config();
    rank_thr_previous   = rank_thr_committed;
    score_thr_previous  = score_thr_committed;
    rank_thr_committed  = rank_thr_pending;
    score_thr_committed = score_thr_pending;
    commit_time         = $realtime;
    commit_uncertain    = 1'b0;
  endtask

  // An APB reset soon after a commit may cancel its transfer, so both
  // values stay acceptable until the next commit.
  function automatic bit previous_config_live();
    return commit_uncertain || ($realtime - commit_time) < COMMIT_OVERLAP_NS;
  endfunction

  // ================================================================
  // Core reset tracking
  // ================================================================

  bit      core_up          = 1'b0;
  bit      core_was_reset   = 1'b1;
  bit      pll_stop_pending = 1'b0;
  bit      restart_pending  = 1'b1;
  bit      restart_expected = 1'b0;
  logic [7:0] next_sequence = 8'd0;
  bit      drop_mode        = 1'b0;
  int      sequence_gaps    = 0;
  realtime last_gap_time    = -1.0e9;

  // Monitor state cleared by a core reset
  int          word_count    = 0;
  bit          hold_pending  = 1'b0;
  bit          rank_open     = 1'b0;

  task automatic core_reset_event();
    restart_pending    = 1'b1;
    next_sequence      = 8'd0;
    sequence_gaps      = 0;
    word_count         = 0;
    hold_pending       = 1'b0;
    rank_open          = 1'b0;
    core_was_reset     = 1'b1;
  endtask

  always @(negedge rst_n) begin
    core_reset_event();
    core_up             = 1'b0;
    pll_enabled         = 1'b0;
    pll_refdiv          = 96;
    pll_fbdiv           = 625;
    pll_stop_pending    = 1'b0;
    rank_thr_pending    = RESET_RANK_THR;
    rank_thr_committed  = RESET_RANK_THR;
    score_thr_pending   = RESET_SCORE_THR;
    score_thr_committed = RESET_SCORE_THR;
    commit_time         = -1.0e9;
    commit_uncertain    = 1'b0;
    if (init_done) begin
      #(RESET_FORCE_NS);
      if (re_tready !== 1'b0 || res_tvalid !== 1'b0)
        fail($sformatf("re_tready %b res_tvalid %b not forced low %0.1f ns after rst_n fell",
                       re_tready, res_tvalid, RESET_FORCE_NS));
    end
  end

  always @(negedge apb_presetn) begin
    rank_thr_pending  = RESET_RANK_THR;
    score_thr_pending = RESET_SCORE_THR;
    if (init_done && rst_n === 1'b1 && $realtime - commit_time < COMMIT_TRANSFER_NS)
      commit_uncertain = 1'b1;
  end

  // re_tready falls only at a core reset, so its falling edge marks the
  // reset for the record rules, and a fall without a cause is an error.
  always @(negedge re_tready) begin
    if (init_done && core_up && rst_n === 1'b1 && !pll_stop_pending)
      fail("re_tready fell while the core was up and configured");
    core_up          = 1'b0;
    pll_stop_pending = 1'b0;
    core_reset_event();
  end

  // The core copies the APB registers when it leaves reset.
  always @(posedge re_tready) begin
    pll_stop_pending = 1'b0;
    if (init_done && rst_n === 1'b1) begin
      core_up = 1'b1;
      if (core_was_reset) commit_config();
      core_was_reset = 1'b0;
    end
  end

  task automatic pll_stop_check();
    pll_stop_pending = 1'b1;
    fork
      begin
        #(PLL_STOP_NS);
        if (re_tready !== 1'b0 || res_tvalid !== 1'b0)
          fail($sformatf("re_tready %b res_tvalid %b not low %0.1f ns after PLL_CONTROL.ENABLE was cleared",
                         re_tready, res_tvalid, PLL_STOP_NS));
      end
    join_none
  endtask

  // ================================================================
  // Always-on port checks
  // ================================================================

  always @(posedge apb_pclk) begin
    if (init_done) begin
      if ($isunknown(apb_pready) || $isunknown(re_tready) || $isunknown(res_tvalid))
        fail($sformatf("unknown value on apb_pready %b, re_tready %b or res_tvalid %b",
                       apb_pready, re_tready, res_tvalid));
    end
  end

  // ================================================================
  // APB reset interval
  // ================================================================

  // PREADY falls at the first apb_pclk edge after either reset falls and
  // rises at the third edge after both are high. Levels are sampled ahead
  // of each edge's effect, so PREADY reads low up to and including the
  // third edge after the release, and the first edge after a fall may
  // read either level. An edge that meets a reset change is not judged.
  realtime reset_change_time   = -1.0;
  realtime reset_fall_time     = -1.0;
  realtime reset_release_time  = -1.0;
  realtime apb_edge_time       = -1.0;
  bit      release_placed      = 1'b0;
  int      edges_after_fall    = 0;
  int      edges_after_release = 0;

  task automatic set_reset(input int which, input logic level);
    reset_change_time = $realtime;
    if (which == 1) rst_n = level;
    else            apb_presetn = level;
    if (level == 1'b0)
      reset_fall_time = $realtime;
    else if (rst_n === 1'b1 && apb_presetn === 1'b1)
      reset_release_time = $realtime;
  endtask

  // Level due at this edge, 2 where either level is allowed. A release
  // that is not placed by the case may be caught one edge early.
  function automatic int pready_due(input bit asserted);
    if (edges_after_fall == 1)                return 2;
    if (asserted || edges_after_release <= 2) return 0;
    if (edges_after_release == 3)             return release_placed ? 0 : 2;
    return 1;
  endfunction

  always @(posedge apb_pclk) begin
    bit    asserted;
    int    due;
    string since;
    if ($realtime != reset_change_time) begin
      asserted = rst_n !== 1'b1 || apb_presetn !== 1'b1;
      edges_after_fall    = (reset_fall_time >= apb_edge_time) ? 1 : edges_after_fall + 1;
      edges_after_release = (reset_release_time >= apb_edge_time) ? 1 : edges_after_release + 1;
      due = pready_due(asserted);
      if (init_done && asserted && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1)
        fail($sformatf("transfer at 0x%03h completed while rst_n %b apb_presetn %b",
                       apb_paddr, rst_n, apb_presetn));
      if (init_done && due != 2 && apb_pready !== 1'(due)) begin
        since = asserted ? $sformatf("%0d after a reset fell", edges_after_fall)
                         : $sformatf("%0d after the reset release", edges_after_release);
        fail($sformatf("apb_pready %b at apb_pclk edge %s, expected %0d", apb_pready, since, due));
      end
    end
    apb_edge_time = $realtime;
  end

  // ================================================================
  // APB master
  // ================================================================

  // With at_once the setup phase starts now, between two rising edges,
  // instead of just after the next one.
  task automatic apb_access(input bit write, input logic [11:0] address,
                            input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic slave_error,
                            input bit at_once = 1'b0);
    int waits;
    if (!at_once) begin
      @(posedge apb_pclk);
      #(APB_SKEW_NS);
    end else if ($realtime == apb_edge_time)
      fail($sformatf("access at 0x%03h started at once on a rising edge of apb_pclk", address));
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? write_data : 32'h0;

    @(posedge apb_pclk);
    #(APB_SKEW_NS);
    apb_penable = 1'b1;

    // Access phase, extended while PREADY is low
    waits = 0;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1) begin
      if (waits == APB_WAIT_LIMIT)
        fail($sformatf("apb_pready %b for %0d cycles in the access phase at 0x%03h",
                       apb_pready, waits, address));
      waits++;
      @(posedge apb_pclk);
    end
    if ($isunknown(apb_pslverr))
      fail($sformatf("unknown apb_pslverr at 0x%03h", address));
    if (!write && !apb_pslverr && $isunknown(apb_prdata))
      fail($sformatf("unknown apb_prdata %h read from 0x%03h", apb_prdata, address));
    read_data   = apb_prdata;
    slave_error = apb_pslverr;

    // Noted at the edge itself, ahead of any effect of the access
    if (write && !slave_error) apb_write_seen(address, write_data);
    if (!write && !slave_error) apb_read_seen(address, read_data);

    #(APB_SKEW_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write_seen(input logic [11:0] address, input logic [31:0] data);
    case ({address[11:2], 2'b00})
      ADDR_RANK_THR:  rank_thr_pending  = data[15:0];
      ADDR_SCORE_THR: score_thr_pending = data;
      ADDR_COMMIT:    if (data[0]) commit_config();
      ADDR_PLL: begin
        if (pll_enabled && !data[0]) pll_stop_check();
        pll_enabled = data[0];
        pll_refdiv  = data[14:8];
        pll_fbdiv   = data[25:16];
      end
      default: ;
    endcase
  endtask

  // Every gap in the sequence numbers must be a dropped record. The
  // counter copy can lag by up to 2 us, so only older gaps are compared.
  task automatic apb_read_seen(input logic [11:0] address, input logic [31:0] data);
    if ({address[11:2], 2'b00} == ADDR_COUNTS_1 &&
        $realtime - last_gap_time > COUNTER_REFRESH_NS &&
        sequence_gaps > int'(data[31:16]))
      fail($sformatf("sequence numbers skipped %0d records, RECORD_DROPS reads %0d",
                     sequence_gaps, data[31:16]));
  endtask

  // ================================================================
  // RE stream sender
  // ================================================================

  int  job_first [STREAM_JOBS];
  int  job_count [STREAM_JOBS];
  int  job_head     = 0;
  int  job_tail     = 0;
  bit  stream_busy  = 1'b0;
  bit  stream_abort = 1'b0;

  initial begin : stream_sender
    int          line;
    int          stop_line;
    int          idle;
    logic [159:0] beat;
    forever begin
      wait (job_head != job_tail);
      line      = job_first[job_head % STREAM_JOBS];
      stop_line = line + job_count[job_head % STREAM_JOBS];
      job_head++;
      stream_busy = 1'b1;
      @(posedge core_clk_out);
      #(SKEW_NS);

      while (line < stop_line && !stream_abort) begin
        beat = stream_mem[line];
        idle = int'(beat[159:144]);
        if (idle != 0) begin
          re_tvalid = 1'b0;
          for (int k = 0; k < idle && !stream_abort; k++) begin
            @(posedge core_clk_out);
            #(SKEW_NS);
          end
          if (stream_abort) break;
        end

        re_tdata  = beat[127:0];
        re_tuser  = beat[138:128];
        re_tlast  = beat[140];
        re_tvalid = 1'b1;

        // STREAM_ABORT clears re_tvalid itself while the core is in reset
        forever begin
          @(posedge core_clk_out);
          if (!re_tvalid) break;
          if (re_tready === 1'b1) begin
            stream_handshake_cycle[line] = core_cycle;
            break;
          end
        end
        #(SKEW_NS);
        line++;
      end

      re_tvalid    = 1'b0;
      stream_abort = 1'b0;
      stream_busy  = 1'b0;
    end
  end

  task automatic stream_start(input int first, input int count);
    if (count <= 0) return;
    if (first < 0 || first + count > stream_loaded)
      fail($sformatf("STREAM lines %0d to %0d outside the %0d lines of stream.hex",
                     first, first + count - 1, stream_loaded));
    if (job_tail - job_head >= STREAM_JOBS)
      fail("too many STREAM commands queued");
    job_first[job_tail % STREAM_JOBS] = first;
    job_count[job_tail % STREAM_JOBS] = count;
    job_tail++;
  endtask

  task automatic stream_stop();
    realtime start;
    job_head = job_tail;
    if (!stream_busy) return;
    stream_abort = 1'b1;

    // A beat cannot complete while the core is in reset, and an idle gap
    // ends at once. The sender leaves its loop at its next clock edge.
    start = $realtime;
    while (stream_busy) begin
      if (!re_tvalid || re_tready !== 1'b1) begin
        re_tvalid   = 1'b0;
        stream_busy = 1'b0;
        return;
      end
      #1;
      if ($realtime - start > ABORT_TIMEOUT_NS)
        fail("STREAM_ABORT: stream sender did not stop");
    end
  endtask

  // ================================================================
  // Result stream ready pattern
  // ================================================================

  int ready_mode   = 0;
  int ready_one_in = 1;

  // The delayed drive is skipped in the fixed modes to save simulation time.
  always @(posedge core_clk_out) begin
    if (ready_mode == 2 || res_tready != (ready_mode == 0)) begin
      #(SKEW_NS);
      case (ready_mode)
        0:       res_tready = 1'b1;
        1:       res_tready = 1'b0;
        default: res_tready = (next_random() % ready_one_in) == 0;
      endcase
    end
  end

  // ================================================================
  // Result stream monitor
  // ================================================================

  logic [63:0] rx_word [RECORD_SLOTS][8];
  realtime     rx_time [RECORD_SLOTS];
  int          rx_count       = 0;
  int          rx_total       = 0;

  logic [63:0] words [8];
  longint      header_cycle   = 0;
  logic [63:0] hold_data      = '0;
  logic        hold_last      = 1'b0;
  bit          silent         = 1'b0;

  longint      rank_header_cycle [RANK_HISTORY];
  longint      rank_end_cycle [RANK_HISTORY];
  bit          rank_starts [RANK_HISTORY];
  bit          rank_ends [RANK_HISTORY];
  int          rank_history = 0;

  logic [6:0]  occasion_slot  = '0;
  logic [2:0]  occasion_cand  = '0;
  logic [2:0]  occasion_ports = '0;
  logic [8:0]  occasion_rbs   = '0;
  logic [8:0]  occasion_rb    = '0;
  int          occasion_seen  = 0;

  always @(posedge core_clk_out) begin
    if (init_done) begin
      if (hold_pending && (res_tvalid !== 1'b1 || res_tdata !== hold_data || res_tlast !== hold_last))
        fail($sformatf("result stream changed while stalled: valid %b data %h last %b, held %h last %b",
                       res_tvalid, res_tdata, res_tlast, hold_data, hold_last));
      hold_pending = res_tvalid === 1'b1 && res_tready === 1'b0;
      hold_data    = res_tdata;
      hold_last    = res_tlast;

      // TLAST is held low whenever TVALID is low (interface 2.5)
      if (res_tvalid !== 1'b1 && res_tlast !== 1'b0)
        fail($sformatf("res_tlast %b while res_tvalid is %b", res_tlast, res_tvalid));

      if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
        if (silent)
          fail($sformatf("record word %h received during EXPECT_SILENT", res_tdata));
        if ($isunknown(res_tdata) || $isunknown(res_tlast))
          fail($sformatf("unknown result word %h last %b", res_tdata, res_tlast));
        if (word_count == 0) header_cycle = core_cycle;
        if (word_count >= 8)
          fail($sformatf("record longer than 8 words, header %h", words[0]));
        words[word_count] = res_tdata;
        word_count++;
        if (res_tlast) begin
          record_done(word_count);
          word_count = 0;
        end
      end
    end
  end

  function automatic int record_words(input logic [3:0] kind);
    case (kind)
      4'd1:    return 4;
      4'd2:    return 5;
      4'd3:    return 8;
      default: return 0;
    endcase
  endfunction

  task automatic record_done(input int length);
    logic [63:0] header;
    logic [3:0]  kind;
    logic [7:0]  sequence_number;
    logic [7:0]  skipped;
    string       where;
    header = words[0];
    kind   = header[63:60];
    sequence_number = header[47:40];
    where  = $sformatf("record %0d (header %h)", rx_total, header);

    // Type and length
    if (record_words(kind) == 0)
      fail($sformatf("%s: illegal record type %0d", where, kind));
    if (int'(header[51:48]) != record_words(kind) - 1)
      fail($sformatf("%s: length field %0d, type %0d needs %0d",
                     where, header[51:48], kind, record_words(kind) - 1));
    if (length != record_words(kind))
      fail($sformatf("%s: %0d words received, type %0d has %0d",
                     where, length, kind, record_words(kind)));

    // Restart flag and sequence number
    if (restart_expected && !header[59])
      fail($sformatf("%s: restart flag expected by EXPECT_RESTART", where));
    restart_expected = 1'b0;
    if (restart_pending) begin
      if (!header[59])
        fail($sformatf("%s: first record after a core reset lacks the restart flag", where));
    end else if (header[59])
      fail($sformatf("%s: restart flag set on a record that is not the first after a core reset", where));
    if (sequence_number != next_sequence) begin
      if (!drop_mode)
        fail($sformatf("%s: sequence number %0d, expected %0d, and the case expects no record drops",
                       where, sequence_number, next_sequence));
      skipped        = sequence_number - next_sequence;
      sequence_gaps += int'(skipped);
      last_gap_time  = $realtime;
    end
    restart_pending = 1'b0;
    next_sequence   = sequence_number + 8'd1;

    // Type rules
    case (kind)
      4'd1: rank_record_rules(where);
      4'd2: detector_record_rules(where);
      4'd3: trs_record_rules(where);
      default: ;
    endcase

    // Store
    if (rx_count >= RECORD_SLOTS)
      fail("record store full");
    for (int w = 0; w < 8; w++) rx_word[rx_count][w] = (w < length) ? words[w] : 64'h0;
    rx_time[rx_count]   = $realtime;
    rx_count++;
    rx_total++;
    checks++;
  endtask

  // ================================================================
  // Rank, detector and TRS rules
  // ================================================================

  function automatic int rank_of(input logic [3:0][31:0] m, input logic [15:0] threshold);
    int count = 0;
    if (m[0] == 0) return 0;
    for (int i = 0; i < 4; i++)
      if ({16'h0, m[i], 16'h0} >= 64'(threshold) * 64'(m[0])) count++;
    return count;
  endfunction

  function automatic logic [31:0] condition_of(input logic [3:0][31:0] m, input int ports);
    logic [63:0] quotient;
    if (m[0] == 0) return 32'h0;
    if (m[ports - 1] == 0) return 32'hFFFF_FFFF;
    quotient = {16'h0, m[0], 16'h0} / 64'(m[ports - 1]);
    return (quotient > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : quotient[31:0];
  endfunction

  task automatic rank_mantissas(input logic [63:0] w1, input logic [63:0] w2, output logic [3:0][31:0] m);
    m[0] = w1[63:32];
    m[1] = w1[31:0];
    m[2] = w2[63:32];
    m[3] = w2[31:0];
  endtask

  function automatic bit rank_fits(input logic [3:0][31:0] m, input int rank);
    if (rank_of(m, rank_thr_committed) == rank) return 1'b1;
    return previous_config_live() && rank_of(m, rank_thr_previous) == rank;
  endfunction

  task automatic rank_record_rules(input string where);
    logic [63:0] header;
    logic [3:0][31:0] m;
    int          ports;
    logic [8:0]  rb;
    logic [8:0]  rbs;
    bit          last;
    header = words[0];
    ports  = int'(header[34:32]);
    rb     = header[24:16];
    last   = header[15];
    rbs    = header[8:0];
    rank_mantissas(words[1], words[2], m);

    // Eigenvalue format
    if (ports != 1 && ports != 2 && ports != 4)
      fail($sformatf("%s: port count %0d", where, ports));
    if (m[0] == 0) begin
      if (m[1] != 0 || m[2] != 0 || m[3] != 0 || words[3] != 64'h0)
        fail($sformatf("%s: m_1 is zero but word 2 %h word 3 %h", where, words[2], words[3]));
    end else if (m[0] < 32'h2000_0000)
      fail($sformatf("%s: m_1 %h not normalized", where, m[0]));
    if (m[0] < m[1] || m[1] < m[2] || m[2] < m[3])
      fail($sformatf("%s: eigenvalues not sorted %h %h %h %h", where, m[0], m[1], m[2], m[3]));

    // Rank and condition number from the record's own mantissas
    if (words[3][63:32] != condition_of(m, ports))
      fail($sformatf("%s: condition number %h, own mantissas give %h",
                     where, words[3][63:32], condition_of(m, ports)));
    if (!rank_fits(m, int'(words[3][2:0])))
      fail($sformatf("%s: rank %0d, own mantissas give %0d at RANK_THRESHOLD %h",
                     where, words[3][2:0], rank_of(m, rank_thr_committed), rank_thr_committed));

    // Occasion order
    if (rbs == 0 || rbs > 273 || rb > 272)
      fail($sformatf("%s: RB index %0d or occasion size %0d out of range", where, rb, rbs));
    if (!rank_open) begin
      occasion_slot  = header[58:52];
      occasion_cand  = header[38:36];
      occasion_ports = header[34:32];
      occasion_rbs   = rbs;
      occasion_seen  = 1;
    end else begin
      if (header[58:52] != occasion_slot || header[38:36] != occasion_cand ||
          header[34:32] != occasion_ports || rbs != occasion_rbs)
        fail($sformatf("%s: occasion fields changed before the last-RB flag", where));
      if (rb <= occasion_rb)
        fail($sformatf("%s: RB index %0d after %0d", where, rb, occasion_rb));
      occasion_seen++;
    end
    occasion_rb = rb;
    if (last && occasion_seen != int'(rbs))
      fail($sformatf("%s: last-RB flag on RB record %0d of an occasion of %0d",
                     where, occasion_seen, rbs));
    if (!last && occasion_seen >= int'(rbs))
      fail($sformatf("%s: record %0d of an occasion of %0d lacks the last-RB flag",
                     where, occasion_seen, rbs));

    // Figures history
    if (rank_history >= RANK_HISTORY)
      fail("rank record history full");
    rank_header_cycle[rank_history] = header_cycle;
    rank_end_cycle[rank_history]    = core_cycle;
    rank_starts[rank_history]       = !rank_open;
    rank_ends[rank_history]         = last;
    rank_history++;
    rank_open = !last;
  endtask

  function automatic bit detector_fits(input logic [7:0] pass, input logic [7:0][31:0] scores,
                                       input logic [31:0] threshold);
    for (int c = 0; c < 8; c++) begin
      if (pass[c] && scores[c] < threshold) return 1'b0;
      if (!pass[c] && threshold != 0 && scores[c] >= threshold) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic detector_record_rules(input string where);
    logic [7:0][31:0] scores;
    logic [7:0]  pass;
    pass = words[0][39:32];
    for (int c = 0; c < 8; c++)
      scores[c] = c[0] ? words[1 + c / 2][63:32] : words[1 + c / 2][31:0];
    if (!detector_fits(pass, scores, score_thr_committed) &&
        !(previous_config_live() && detector_fits(pass, scores, score_thr_previous)))
      fail($sformatf("%s: pass mask %b does not follow the scores at SCORE_THRESHOLD %h",
                     where, pass, score_thr_committed));
  endtask

  // Phase in units of 2^-16 turn, wrapped into [-0.5, 0.5) turn
  function automatic real phase_error(input logic [15:0] phase, input logic [63:0] re, input logic [63:0] im);
    real exact;
    real error;
    if (re == 0 && im == 0) return (phase == 0) ? 0.0 : 1.0e6;
    exact = $atan2(real'($signed(im)), real'($signed(re))) * 65536.0 / (2.0 * 3.14159265358979323846);
    error = real'($signed(phase)) - exact;
    while (error >= 32768.0) error -= 65536.0;
    while (error < -32768.0) error += 65536.0;
    return error;
  endfunction

  task automatic trs_record_rules(input string where);
    real error;
    if (words[0][15:0] != 16'h0)
      fail($sformatf("%s: TRS header bits [15:0] not zero", where));
    for (int w = 1; w <= 6; w++)
      if (words[w][63:47] != {17{words[w][47]}})
        fail($sformatf("%s: word %0d %h is not a sign-extended 48-bit value", where, w, words[w]));
    if (words[7][63:48] != 16'h0)
      fail($sformatf("%s: word 7 bits [63:48] not zero", where));
    for (int s = 0; s < 3; s++) begin
      error = phase_error(words[7][47 - 16 * s -: 16], words[1 + 2 * s], words[2 + 2 * s]);
      if (error > 4.000001 || error < -4.000001)
        fail($sformatf("%s: phase %0d is %h, %0.2f units from the angle of its own sum",
                       where, s, words[7][47 - 16 * s -: 16], error));
    end
  endtask

  // ================================================================
  // Record comparison against expect.hex
  // ================================================================

  int expect_list [3][RECORD_SLOTS];
  int expect_num  [3];
  int rx_list     [3][RECORD_SLOTS];
  int rx_num      [3];

  function automatic string type_name(input int kind);
    case (kind)
      0:       return "rank";
      1:       return "detector";
      default: return "TRS";
    endcase
  endfunction

  function automatic real power_of_two(input int exponent);
    real value = 1.0;
    for (int i = 0; i < exponent; i++) value = value * 2.0;
    return value;
  endfunction

  function automatic real eigenvalue(input logic [31:0] mantissa, input int exponent);
    return real'(mantissa) * power_of_two(exponent);
  endfunction

  task automatic check_records(input int first, input int count);
    int line;
    int start;
    int kind;
    if (first < 0 || first + count > expect_loaded)
      fail($sformatf("CHECK_RECORDS lines %0d to %0d outside the %0d lines of expect.hex",
                     first, first + count - 1, expect_loaded));

    // Split expected records by type
    for (int t = 0; t < 3; t++) begin
      expect_num[t] = 0;
      rx_num[t]     = 0;
    end
    line = first;
    while (line < first + count) begin
      start = line;
      while (line < first + count && !expect_mem[line][64]) line++;
      if (line == first + count)
        fail($sformatf("expect.hex line %0d: record without a last word", start));
      line++;
      kind = int'(expect_mem[start][63:60]) - 1;
      if (kind < 0 || kind > 2 || line - start != record_words(expect_mem[start][63:60]))
        fail($sformatf("expect.hex line %0d: malformed record header %h", start, expect_mem[start][63:0]));
      expect_list[kind][expect_num[kind]] = start;
      expect_num[kind]++;
    end

    // Split received records by type
    for (int r = 0; r < rx_count; r++) begin
      kind = int'(rx_word[r][0][63:60]) - 1;
      rx_list[kind][rx_num[kind]] = r;
      rx_num[kind]++;
    end

    // Compare each type in order
    for (int t = 0; t < 3; t++) begin
      for (int k = 0; k < expect_num[t] && k < rx_num[t]; k++)
        compare_record(t, k, expect_list[t][k], rx_list[t][k]);
      if (expect_num[t] != rx_num[t])
        fail($sformatf("CHECK_RECORDS: %0d %s records expected, %0d received",
                       expect_num[t], type_name(t), rx_num[t]));
    end
    checks++;
  endtask

  task automatic compare_record(input int kind, input int index, input int start, input int r);
    logic [63:0] expected;
    logic [63:0] got;
    logic [63:0] mask;
    logic [3:0]  class_code;
    logic [15:0] phase_got;
    logic [15:0] phase_expected;
    string       where;
    where = $sformatf("%s record %0d (expect line %0d, received record %0d at %0.3f ns)",
                      type_name(kind), index, start, r, rx_time[r]);
    for (int w = 0; w < record_words(4'(kind + 1)); w++) begin
      class_code = expect_mem[start + w][79:76];
      expected   = expect_mem[start + w][63:0];
      got        = rx_word[r][w];
      mask       = (w == 0) ? ~64'h0800_FF00_0000_0000 : ~64'h0;
      case (class_code)
        4'd0:
          if ((got & mask) != (expected & mask))
            fail($sformatf("%s: word %0d expected %h got %h", where, w, expected, got));
        4'd1:
          if (kind != 0 || (w != 1 && w != 2))
            fail($sformatf("%s: class 1 on word %0d", where, w));
          else
            check_eigenvalues(where, start, r, w);
        4'd2:
          if (kind != 0 || w != 3)
            fail($sformatf("%s: class 2 on word %0d", where, w));
          else
            check_rank_word(where, start, r);
        4'd3:
          if (kind != 2 || w != 7)
            fail($sformatf("%s: class 3 on word %0d", where, w));
          else
            for (int s = 0; s < 3; s++) begin
              phase_got      = got[47 - 16 * s -: 16];
              phase_expected = expected[47 - 16 * s -: 16];
              if (16'(phase_got - phase_expected) > 16'd4 && 16'(phase_expected - phase_got) > 16'd4)
                fail($sformatf("%s: word 7 phase %0d expected %h got %h, more than 4 units apart",
                               where, s, phase_expected, phase_got));
            end
        default:
          fail($sformatf("%s: unknown check class %0d on word %0d", where, class_code, w));
      endcase
      if (class_code == 4'd3 && got[63:48] != expected[63:48])
        fail($sformatf("%s: word 7 expected %h got %h", where, expected, got));
    end
    checks++;
  endtask

  // Tolerance 2^-12 lambda_1 + 2^(e+2), with lambda_1 from the model and e
  // from the design
  function automatic real eigen_tolerance(input int start, input int r);
    return eigenvalue(expect_mem[start + 1][63:32], int'(expect_mem[start + 3][13:8])) / 4096.0 +
           power_of_two(int'(rx_word[r][3][13:8]) + 2);
  endfunction

  task automatic check_eigenvalues(input string where, input int start, input int r, input int w);
    real model;
    real measured;
    real tolerance;
    int  model_exponent;
    int  measured_exponent;
    model_exponent  = int'(expect_mem[start + 3][13:8]);
    measured_exponent = int'(rx_word[r][3][13:8]);
    tolerance       = eigen_tolerance(start, r);
    for (int half = 0; half < 2; half++) begin
      model  = eigenvalue(expect_mem[start + w][63 - 32 * half -: 32], model_exponent);
      measured = eigenvalue(rx_word[r][w][63 - 32 * half -: 32], measured_exponent);
      if (measured - model > tolerance || model - measured > tolerance)
        fail($sformatf("%s: lambda_%0d expected %h x 2^%0d got %h x 2^%0d, off by %g, tolerance %g",
                       where, 2 * w - 1 + half,
                       expect_mem[start + w][63 - 32 * half -: 32], model_exponent,
                       rx_word[r][w][63 - 32 * half -: 32], measured_exponent,
                       measured - model, tolerance));
    end
  endtask

  task automatic check_rank_word(input string where, input int start, input int r);
    logic [3:0][31:0] m;
    logic [63:0] expected;
    logic [63:0] got;
    real         tolerance;
    real         lambda_1;
    real         boundary;
    real         lambda;
    bit          ambiguous;
    int          exponent;
    expected = expect_mem[start + 3][63:0];
    got      = rx_word[r][3];
    rank_mantissas(rx_word[r][1], rx_word[r][2], m);

    // Fields other than condition number, exponent and rank are exact
    if ((got & 64'h0000_0000_FFFF_C0F8) != (expected & 64'h0000_0000_FFFF_C0F8))
      fail($sformatf("%s: word 3 expected %h got %h", where, expected, got));
    if (got[63:32] != condition_of(m, int'(rx_word[r][0][34:32])))
      fail($sformatf("%s: condition number %h, own mantissas give %h",
                     where, got[63:32], condition_of(m, int'(rx_word[r][0][34:32]))));
    if (!rank_fits(m, int'(got[2:0])))
      fail($sformatf("%s: rank %0d, own mantissas give %0d", where, got[2:0],
                     rank_of(m, rank_thr_committed)));

    // Rank against the model away from the threshold
    exponent  = int'(expected[13:8]);
    tolerance = eigen_tolerance(start, r);
    lambda_1  = eigenvalue(expect_mem[start + 1][63:32], exponent);
    ambiguous = 1'b0;
    for (int i = 0; i < 4; i++) begin
      lambda = eigenvalue(expect_mem[start + 1 + i / 2][63 - 32 * (i % 2) -: 32], exponent);
      boundary = real'(rank_thr_committed) / 65536.0 * lambda_1;
      if (lambda - boundary <= tolerance && boundary - lambda <= tolerance) ambiguous = 1'b1;
      if (previous_config_live()) begin
        boundary = real'(rank_thr_previous) / 65536.0 * lambda_1;
        if (lambda - boundary <= tolerance && boundary - lambda <= tolerance) ambiguous = 1'b1;
      end
    end
    if (!ambiguous && got[2:0] != expected[2:0])
      fail($sformatf("%s: rank expected %0d got %0d", where, expected[2:0], got[2:0]));
  endtask

  // ================================================================
  // Figures
  // ================================================================

  int mark_line = -1;

  task automatic print_figures();
    logic [31:0] data;
    logic        slave_error;
    longint      mark_cycle;
    longint      longest;
    int          first;
    int          last;

    apb_access(1'b0, ADDR_CAPABILITY, 32'h0, data, slave_error);
    if (slave_error || (data[3:0] != 4'd1 && data[3:0] != 4'd2))
      fail($sformatf("CAPABILITY reads %h, PSLVERR %b", data, slave_error));

    if (mark_line < 0 || stream_handshake_cycle[mark_line] < 0)
      fail("FIGURES: the line marked by MARK_SLOT_END was never sent");
    mark_cycle = stream_handshake_cycle[mark_line];
    first = -1;
    for (int k = 0; k < rank_history && first < 0; k++)
      if (rank_starts[k] && rank_header_cycle[k] > mark_cycle) first = k;
    last = -1;
    for (int k = (first < 0) ? rank_history : first; k < rank_history && last < 0; k++)
      if (rank_ends[k]) last = k;
    if (first < 0 || last < 0)
      fail("FIGURES: no complete occasion of rank records after the marked slot end");
    longest = 0;
    for (int k = first + 1; k <= last; k++)
      if (rank_header_cycle[k] - rank_header_cycle[k - 1] > longest)
        longest = rank_header_cycle[k] - rank_header_cycle[k - 1];

    $display("FIGURE rotation_units %0d", data[3:0]);
    $display("FIGURE rb_cycles %0d", longest);
    $display("FIGURE occasion_cycles %0d", rank_end_cycle[last] - mark_cycle);
    checks++;
  endtask

  // ================================================================
  // Resets
  // ================================================================

  task automatic release_later(input int which, input real delay_ns);
    fork
      begin
        #(delay_ns);
        set_reset(which, 1'b1);
      end
    join_none
  endtask

  // Flags: [0] random release phase, [1] release placed APB_SKEW_NS after
  // a falling edge of apb_pclk, [2] return while the reset is asserted
  task automatic apply_reset(input logic [23:0] which, input logic [31:0] flags, input logic [31:0] hold_ps);
    real hold_ns;
    real release_ns;
    real longest_ns;
    if (which[1:0] == 2'b00 || (flags[0] && flags[1]))
      fail($sformatf("RESET with A = %h, flags %h", which, flags));
    hold_ns = real'(hold_ps) / 1000.0;

    // A placed reset lasts whole apb_pclk periods from just after a falling edge
    release_placed = flags[1];
    if (flags[1]) begin
      @(negedge apb_pclk);
      #(APB_SKEW_NS);
      hold_ns = $ceil(hold_ns / APB_PERIOD_NS) * APB_PERIOD_NS;
    end

    longest_ns = 0.0;
    for (int target = 1; target <= 2; target++) begin
      if (which[target - 1]) begin
        release_ns = hold_ns + (flags[0] ? random_ns(10.0) : 0.0);
        set_reset(target, 1'b0);
        release_later(target, release_ns);
        if (release_ns > longest_ns) longest_ns = release_ns;
      end
    end
    if (flags[2]) return;
    #(longest_ns);
    wait (rst_n === 1'b1 && apb_presetn === 1'b1);
  endtask

  // ================================================================
  // Watchdog
  // ================================================================

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run not finished after %0.0f ns", WATCHDOG_NS));
  end

  // ================================================================
  // Command interpreter
  // ================================================================

  function automatic bit is_filler(input logic [159:0] value, input int width);
    logic [159:0] ones;
    ones = (width == 160) ? {160{1'b1}} : ((160'h1 << width) - 160'h1);
    return $isunknown(value) || value == ones;
  endfunction

  task automatic load_case();
    string       directory;
    string       seed_name;
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");

    // Seed by name, hashed with FNV-1a
    if ($value$plusargs("seed=%s", seed_name)) begin
      seed = 32'h811C_9DC5;
      for (int i = 0; i < seed_name.len(); i++)
        seed = (seed ^ int'(seed_name[i])) * 32'h0100_0193;
      if (seed != 0) random_state = seed;
      $display("seed %s (0x%08h)", seed_name, seed);
    end
    directory = {"tests/cases/", test_name, "/"};

    // Unused lines keep all ones, which no real line holds.
    for (int i = 0; i < COMMAND_LINES; i++) command_mem[i] = {96{1'b1}};
    for (int i = 0; i < STREAM_LINES; i++) begin
      stream_mem[i] = {160{1'b1}};
      stream_handshake_cycle[i] = -1;
    end
    for (int i = 0; i < EXPECT_LINES; i++) expect_mem[i] = {80{1'b1}};
    $readmemh({directory, "commands.hex"}, command_mem);
    $readmemh({directory, "stream.hex"}, stream_mem);
    $readmemh({directory, "expect.hex"}, expect_mem);

    while (stream_loaded < STREAM_LINES && !is_filler(stream_mem[stream_loaded], 160)) stream_loaded++;
    while (expect_loaded < EXPECT_LINES && !is_filler({80'h0, expect_mem[expect_loaded]}, 80))
      expect_loaded++;

    // Gaps in the sequence numbers are allowed only where the case reads RECORD_DROPS.
    for (int i = 0; i < COMMAND_LINES && !is_filler({64'h0, command_mem[i]}, 96); i++)
      if ((command_mem[i][95:88] == OP_APB_READ || command_mem[i][95:88] == OP_POLL ||
           command_mem[i][95:88] == OP_POLL_ACCEPTED) &&
          {command_mem[i][75:66], 2'b00} == ADDR_COUNTS_1 && command_mem[i][63:48] != 16'h0)
        drop_mode = 1'b1;
    $display("case %s: %0d stream lines, %0d expected words, random state %h",
             test_name, stream_loaded, expect_loaded, random_state);
  endtask

  task automatic run_command(input logic [95:0] command);
    logic [7:0]  opcode;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] data;
    logic        slave_error;
    realtime     start;
    int          reads;
    opcode = command[95:88];
    a      = command[87:64];
    b      = command[63:32];
    c      = command[31:0];
    case (opcode)
      OP_APB_WRITE: begin
        apb_access(1'b1, a[11:0], c, data, slave_error, a[17]);
        if (slave_error !== a[16])
          fail($sformatf("APB write of %h to 0x%03h: PSLVERR %b, expected %b", c, a[11:0], slave_error, a[16]));
        checks++;
      end

      OP_APB_READ: begin
        apb_access(1'b0, a[11:0], 32'h0, data, slave_error, a[17]);
        if (slave_error !== a[16])
          fail($sformatf("APB read of 0x%03h: PSLVERR %b, expected %b", a[11:0], slave_error, a[16]));
        if ((data & b) !== (c & b))
          fail($sformatf("APB read of 0x%03h: expected %h under mask %h, got %h", a[11:0], c, b, data));
        checks++;
      end

      OP_STREAM:      stream_start(int'(b), int'(c));
      OP_WAIT_STREAM: wait (job_head == job_tail && !stream_busy);
      OP_WAIT_CORE:   repeat (c) @(posedge core_clk_out);
      OP_WAIT_APB:    repeat (c) @(posedge apb_pclk);

      OP_WAIT_RECORDS: begin
        start = $realtime;
        while (rx_count < int'(c)) begin
          #10;
          if ($realtime - start > RECORD_TIMEOUT_NS)
            fail($sformatf("WAIT_RECORDS: %0d records received, %0d expected", rx_count, c));
        end
      end

      OP_RES_READY: begin
        if (c > 2) fail($sformatf("RES_READY mode %0d", c));
        ready_mode   = int'(c);
        ready_one_in = (b == 0) ? 1 : int'(b);
      end

      OP_RESET: apply_reset(a, b, c);

      OP_POLL: begin
        reads = 0;
        do begin
          if (reads == POLL_LIMIT)
            fail($sformatf("POLL of 0x%03h: %h under mask %h never seen, last read %h", a[11:0], c, b, data));
          apb_access(1'b0, a[11:0], 32'h0, data, slave_error);
          reads++;
        end while ((data & b) !== c);
        checks++;
      end

      // Reads are refused while the core is not ready, so the first one
      // accepted is the first sample of the status after CORE_READY rises.
      OP_POLL_ACCEPTED: begin
        reads = 0;
        do begin
          if (reads == POLL_LIMIT)
            fail($sformatf("POLL_ACCEPTED of 0x%03h: %0d reads, all refused", a[11:0], reads));
          apb_access(1'b0, a[11:0], 32'h0, data, slave_error);
          reads++;
        end while (slave_error);
        if ((data & b) !== (c & b))
          fail($sformatf("POLL_ACCEPTED of 0x%03h: first accepted read %h after %0d refused, expected %h under mask %h",
                         a[11:0], data, reads - 1, c, b));
        checks++;
      end

      OP_MARK_SLOT_END: begin
        if (int'(b) >= stream_loaded) fail($sformatf("MARK_SLOT_END line %0d", b));
        mark_line = int'(b);
      end

      OP_CHECK_RECORDS:  check_records(int'(b), int'(c));
      OP_CLEAR_RECORDS:  rx_count = 0;
      OP_EXPECT_RESTART: restart_expected = 1'b1;
      OP_FIGURES:        print_figures();
      OP_STREAM_ABORT:   stream_stop();

      OP_EXPECT_SILENT: begin
        silent = 1'b1;
        repeat (c) @(posedge core_clk_out);
        silent = 1'b0;
        checks++;
      end

      default: fail($sformatf("unknown opcode %02h", opcode));
    endcase
  endtask

  initial begin : interpreter
    load_case();

    // Initial reset, released at a random phase. Both start high so that
    // the asynchronous clears see a falling edge in every simulator.
    #(1.0 + random_ns(1.0));
    set_reset(1, 1'b0);
    set_reset(2, 1'b0);
    #(120.0 + random_ns(10.0));
    set_reset(1, 1'b1);
    #(random_ns(10.0));
    set_reset(2, 1'b1);
    @(posedge apb_pclk);
    init_done = 1'b1;

    for (int i = 0; i < COMMAND_LINES; i++) begin
      if (is_filler({64'h0, command_mem[i]}, 96))
        fail("commands.hex ends without END");
      command_index = i;
      command_op    = command_mem[i][95:88];
      if (command_op == OP_END) finish_case();
      run_command(command_mem[i]);
    end
    fail("commands.hex has no END within its first lines");
  end

  task automatic finish_case();
    if (checks == 0)
      fail("the case checked nothing");
    $display("case %s: %0d records, %0d checks", test_name, rx_total, checks);
    $display("BENCH PASS");
    $finish(0);
    forever #1000;
  endtask

endmodule
