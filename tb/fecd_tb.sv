// =============================================================================
// fecd_tb.sv: self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

`ifndef FECD_DUT
`define FECD_DUT fecd
`endif

module fecd_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int MAX_WORDS     = 4096;
  localparam int MAX_OUTPUTS   = 4096;
  localparam int MAX_BLOCKS    = 40;
  localparam int WORD_DELAY    = 419;
  localparam int DEINT_DELAY   = 98;
  localparam int LATENCY_BOUND = 490;
  localparam int SYNC_MARGIN   = 16;

  // rst_n is moved at least this far from any clock edge, so that no edge
  // samples it inside its setup and hold window
  localparam real EDGE_MARGIN_NS = 0.01;

  // A slice that counted rows before its first row_start would be at step 0
  // when it arrives after this many leading words, and would not restart
  localparam int LEAD_WORDS    = 30;

  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_PARAMS   = 8'h01;
  localparam logic [7:0] ADDR_CONTROL  = 8'h02;
  localparam logic [7:0] ADDR_COMMAND  = 8'h03;
  localparam logic [7:0] ADDR_APPLIED  = 8'h04;
  localparam logic [7:0] ADDR_STATUS   = 8'h05;
  localparam logic [7:0] ADDR_COUNTERS = 8'h08;

  localparam logic [31:0] ID_VALUE        = 32'h4645_4344;
  localparam logic [31:0] PARAMS_VALUE    = 32'h0000_4083;
  localparam logic [31:0] CONTROL_DEFAULT = 32'h0000_0103;
  localparam logic [31:0] CONTROL_LEVEL0  = 32'h0000_0100;
  localparam logic [31:0] CONTROL_OFF     = 32'h0000_0003;

  localparam logic [31:0] COMMAND_APPLY    = 32'h1;
  localparam logic [31:0] COMMAND_CLEAR    = 32'h2;
  localparam logic [31:0] COMMAND_SNAPSHOT = 32'h4;

  localparam int STATUS_BUSY    = 0;
  localparam int STATUS_WAITING = 2;

  localparam int PATTERN_NINE      = 0;
  localparam int PATTERN_LINE      = 1;
  localparam int PATTERN_RANDOM    = 2;
  localparam int PATTERN_CLUSTERED = 3;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic          clk         = 1'b0;
  logic          rst_n       = 1'b1;
  logic          in_valid    = 1'b0;
  logic          in_start    = 1'b0;
  logic [1023:0] in_data     = '0;
  logic          out_valid;
  logic          out_start;
  logic [255:0]  out_data;
  logic          st_valid;
  logic [11:0]   st_corrected;
  logic          st_uncorrected;
  logic          st_sync;
  logic          wb_clk_i    = 1'b0;
  logic          wb_rst_i    = 1'b0;
  logic          wb_cyc_i    = 1'b0;
  logic          wb_stb_i    = 1'b0;
  logic          wb_we_i     = 1'b0;
  logic [7:0]    wb_adr_i    = '0;
  logic [3:0]    wb_sel_i    = '0;
  logic [31:0]   wb_dat_i    = '0;
  logic [31:0]   wb_dat_o;
  logic          wb_ack_o;
  logic          scan_en     = 1'b0;
  logic          test_mode   = 1'b0;
  logic [19:0]   scan_in     = '0;
  logic [19:0]   scan_out;

  `FECD_DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_data       (out_data),
    .st_valid       (st_valid),
    .st_corrected   (st_corrected),
    .st_uncorrected (st_uncorrected),
    .st_sync        (st_sync),
    .wb_clk_i       (wb_clk_i),
    .wb_rst_i       (wb_rst_i),
    .wb_cyc_i       (wb_cyc_i),
    .wb_stb_i       (wb_stb_i),
    .wb_we_i        (wb_we_i),
    .wb_adr_i       (wb_adr_i),
    .wb_sel_i       (wb_sel_i),
    .wb_dat_i       (wb_dat_i),
    .wb_dat_o       (wb_dat_o),
    .wb_ack_o       (wb_ack_o),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int wishbone_failures;

  fecd_tb_wishbone_monitor u_wishbone_monitor (
    .wb_clk_i (wb_clk_i),
    .wb_rst_i (wb_rst_i),
    .wb_cyc_i (wb_cyc_i),
    .wb_stb_i (wb_stb_i),
    .wb_ack_o (wb_ack_o),
    .wb_dat_o (wb_dat_o),
    .failures (wishbone_failures)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  string test_name       = "workload";
  string case_dir        = "tests/cases";
  real   clk_period_ns   = 1.0;
  real   wb_period_ns    = 10.0;
  real   wb_phase_ns     = 3.3;
  int    seed            = 1;
  int    watchdog_cycles = 300000;
  int    failures        = 0;

  logic [63:0] test_random   = 64'h0;
  logic [63:0] driver_random = 64'h0;

  function automatic logic [63:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = next_random(test_random);
    return int'(value[31:0] % 32'(limit));
  endfunction

  // Whether time t keeps EDGE_MARGIN_NS from every edge of both clocks
  function automatic logic clear_of_edges(input real t);
    real clk_half;
    real wb_half;
    real from_clk;
    real from_wb;
    clk_half = clk_period_ns / 2.0;
    wb_half  = wb_period_ns / 2.0;
    from_clk = t - clk_half * $floor(t / clk_half);
    from_wb  = (t - wb_phase_ns) - wb_half * $floor((t - wb_phase_ns) / wb_half);
    return from_clk > EDGE_MARGIN_NS && from_clk < clk_half - EDGE_MARGIN_NS
        && from_wb > EDGE_MARGIN_NS && from_wb < wb_half - EDGE_MARGIN_NS;
  endfunction

  // Random offset from base, in whole picoseconds from low to below high,
  // that lands clear of every clock edge
  function automatic real edge_free_offset(input real base, input real low, input real high);
    real offset;
    do begin
      offset = low + real'(random_below(int'((high - low) * 1000.0))) / 1000.0;
    end while (!clear_of_edges(base + offset));
    return offset;
  endfunction

  // Moves rst_n, a few picoseconds late where now is too close to an edge
  task automatic set_rst_n(input logic level);
    while (!clear_of_edges($realtime)) begin
      #(EDGE_MARGIN_NS);
    end
    rst_n = level;
  endtask

  task automatic fail(input string message);
    failures++;
    if (failures <= 25) begin
      $display("BENCH FAIL %0t: %s", $realtime, message);
    end
    if (failures == 25) begin
      $display("BENCH FAIL: later failures are counted only");
    end
  endtask

  task automatic finish_run();
    int total;
    total = failures + wishbone_failures;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", total);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and cycle count
  // ---------------------------------------------------------------------------

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [1027:0] in_words [MAX_WORDS];
  int            in_count = 0;
  logic [259:0]  expect_words [MAX_OUTPUTS];
  int            expect_count = 0;
  logic [35:0]   expect_counters [6];
  logic [31:0]   snapshot_counts [6];

  string counter_names [6] = '{"CNT_CORRECTED", "CNT_UNCORR", "CNT_CANCELLED",
                               "CNT_HELD", "CNT_RESTARTS", "CNT_BLOCKS"};

  task automatic load_input(input string case_name);
    for (int i = 0; i < MAX_WORDS; i++) begin
      in_words[i] = {4'hF, 1024'h0};
    end
    $readmemh({case_dir, "/", case_name, "/input.hex"}, in_words);
    in_count = 0;
    while (in_count < MAX_WORDS && in_words[in_count][1027:1024] != 4'hF) begin
      in_count++;
    end
    if (in_count == 0) begin
      fail({"no input words in ", case_dir, "/", case_name, "/input.hex"});
    end
  endtask

  task automatic load_expect(input string case_name, input string suffix);
    for (int i = 0; i < MAX_OUTPUTS; i++) begin
      expect_words[i] = {4'hF, 256'h0};
    end
    $readmemh({case_dir, "/", case_name, "/expect_", suffix, ".hex"}, expect_words);
    expect_count = 0;
    while (expect_count < MAX_OUTPUTS && expect_words[expect_count][259:256] != 4'hF) begin
      expect_count++;
    end
    for (int i = 0; i < 6; i++) begin
      expect_counters[i] = 36'hF_0000_0000;
    end
    $readmemh({case_dir, "/", case_name, "/counters_", suffix, ".hex"}, expect_counters);
    for (int i = 0; i < 6; i++) begin
      if (expect_counters[i][35:32] != 4'h0) begin
        fail({"counters file incomplete: ", case_dir, "/", case_name, "/counters_", suffix, ".hex"});
        break;
      end
    end
  endtask

  // First word after first_word whose in_start is off the 64-word cadence
  function automatic int find_restart(input int first_word, input int end_word);
    for (int n = first_word + 1; n < end_word; n++) begin
      if (in_words[n][1024] && ((n - first_word) % 64) != 0) begin
        return n;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Input driver
  // ---------------------------------------------------------------------------

  logic traffic_on       = 1'b0;
  logic filler_mode      = 1'b0;
  logic force_start_word = 1'b0;
  logic junk_in_idle     = 1'b1;
  logic filler_starts    = 1'b0;
  logic live_slot        = 1'b0;
  int   pattern_kind     = PATTERN_NINE;
  int   pattern_phase    = 0;
  int   feed_next        = 0;
  int   feed_end         = 0;
  int   lead_left        = 0;
  int   presented_index  = -1;

  logic [27:0] pattern_history = '0;
  logic        cluster_valid   = 1'b0;
  int          cluster_left    = 0;

  function automatic logic [1023:0] random_word();
    logic [1023:0] value;
    for (int i = 0; i < 16; i++) begin
      value[64*i +: 64] = next_random(driver_random);
    end
    return value;
  endfunction

  function automatic logic pattern_slot();
    logic        valid;
    logic [63:0] draw;
    valid = 1'b1;
    draw  = next_random(driver_random);
    case (pattern_kind)
      PATTERN_NINE: begin
        valid = (pattern_phase % 10) != 9;
      end
      PATTERN_LINE: begin
        valid = (pattern_phase % 28) >= 3;
      end
      PATTERN_RANDOM: begin
        valid = !($countones(pattern_history[26:0]) < 3 && draw[2:0] == 3'd0);
      end
      PATTERN_CLUSTERED: begin
        if (cluster_left == 0) begin
          cluster_valid = !cluster_valid;
          cluster_left  = cluster_valid ? 20 + int'(draw[40:32] % 9'd300) : 4 + int'(draw[40:32] % 9'd150);
        end
        cluster_left--;
        valid = cluster_valid && draw[3:0] != 4'd0;
      end
      default: begin
        valid = 1'b1;
      end
    endcase
    pattern_history = {pattern_history[26:0], !valid};
    pattern_phase++;
    return valid;
  endfunction

  always @(posedge clk) begin
    logic          slot;
    logic [1023:0] junk;
    slot = 1'b0;
    if (traffic_on) begin
      slot = pattern_slot();
    end
    live_slot <= traffic_on && (filler_mode || feed_next < feed_end);
    if (force_start_word) begin
      force_start_word = 1'b0;
      in_valid        <= 1'b1;
      in_start        <= 1'b1;
      in_data         <= random_word();
      presented_index <= -1;
    end else if (slot && filler_mode) begin
      in_valid        <= 1'b1;
      in_start        <= (filler_starts || !rst_n) && driver_random[5];
      in_data         <= random_word();
      presented_index <= -1;
    end else if (slot && lead_left > 0 && feed_next < feed_end) begin
      in_valid        <= 1'b1;
      in_start        <= 1'b0;
      in_data         <= random_word();
      presented_index <= -1;
      lead_left        = lead_left - 1;
    end else if (slot && feed_next < feed_end) begin
      in_valid        <= 1'b1;
      in_start        <= in_words[feed_next][1024];
      in_data         <= in_words[feed_next][1023:0];
      presented_index <= feed_next;
      feed_next        = feed_next + 1;
    end else begin
      in_valid        <= 1'b0;
      presented_index <= -1;
      if (junk_in_idle) begin
        junk = random_word();
        in_start <= junk[0];
        in_data  <= junk;
      end else begin
        in_start <= 1'b0;
      end
    end
  end

  // Gearbox rule on the stimulus: at most three idle cycles in any 28
  logic        gearbox_check   = 1'b0;
  logic        gearbox_active  = 1'b0;
  logic [27:0] gearbox_history = '0;

  always @(negedge clk) begin
    if (gearbox_check && live_slot) begin
      if (!gearbox_active) begin
        gearbox_history = '0;
        gearbox_active  = 1'b1;
      end
      gearbox_history = {gearbox_history[26:0], !in_valid};
      if ($countones(gearbox_history) > 3) begin
        fail("stimulus breaks the gearbox rule (more than three idle cycles in 28)");
      end
    end else begin
      gearbox_active = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output, status and timing monitor
  // ---------------------------------------------------------------------------

  int in_cycle  [MAX_WORDS];
  int out_cycle [MAX_OUTPUTS];

  logic core_armed        = 1'b0;
  int   segment_first     = -1;
  int   segment_restart   = -1;
  int   segment_switch    = MAX_OUTPUTS;
  int   last_fed          = -1;
  int   out_index         = 0;
  int   block_rows        = 0;
  int   fixed_cycles      = -1;
  int   status_cycles     = -1;
  int   status_source     = -1;
  int   latency_max       = 0;
  int   mismatches        = 0;
  int   sync_failures     = 0;
  int   release_cycle     = 0;
  int   corrected_sum     = 0;
  int   uncorrected_flags = 0;
  int   blocks_seen       = 0;
  int   restarts_expected = 0;

  task automatic clear_word_cycles();
    for (int i = 0; i < MAX_WORDS; i++) begin
      in_cycle[i] = -1;
    end
    last_fed = -1;
  endtask

  // Drops every expectation of the current segment (core reset)
  task automatic segment_clear();
    segment_first     = -1;
    segment_restart   = -1;
    segment_switch    = MAX_OUTPUTS;
    out_index         = 0;
    block_rows        = 0;
    status_source     = -1;
    corrected_sum     = 0;
    uncorrected_flags = 0;
    blocks_seen       = 0;
    restarts_expected = 0;
    clear_word_cycles();
  endtask

  // Decoding starts at first_word, and the file is fed up to end_word
  task automatic segment_begin(input int first_word, input int end_word);
    int tail;
    segment_first   = first_word;
    segment_restart = find_restart(first_word, end_word);
    segment_switch  = MAX_OUTPUTS;
    status_source   = first_word + DEINT_DELAY + 63;
    if (segment_restart >= 0) begin
      tail = end_word - segment_restart - WORD_DELAY;
      if (tail < 0) begin
        tail = 0;
      end
      segment_switch    = expect_count - tail;
      restarts_expected = 1;
      $display("note: misplaced start at word %0d, its outputs begin at output word %0d",
               segment_restart, segment_switch);
    end
  endtask

  function automatic string describe_difference(input logic [255:0] expected, input logic [255:0] actual);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++) begin
      logic [63:0] diff;
      diff = expected[64*lane +: 64] ^ actual[64*lane +: 64];
      text = {text, $sformatf(" lane %0d: %0d bits", lane, $countones(diff))};
      if (diff != 0) begin
        for (int c = 0; c < 64; c++) begin
          if (diff[c]) begin
            text = {text, $sformatf(" (first at column %0d)", c)};
            break;
          end
        end
      end
    end
    return text;
  endfunction

  task automatic check_output();
    int   m;
    int   source;
    int   entry;
    int   delta;
    m = out_index;
    if (segment_first < 0) begin
      fail("out_valid with no decoding started since the last core reset");
      return;
    end
    if (segment_restart >= 0 && m >= segment_switch) begin
      source = segment_restart + WORD_DELAY + (m - segment_switch);
      entry  = segment_restart + (m - segment_switch);
    end else begin
      source = segment_first + WORD_DELAY + m;
      entry  = segment_first + m;
    end

    // Content and order
    if (m >= expect_count) begin
      fail($sformatf("extra output word %0d (the model gives %0d)", m, expect_count));
    end else if ({out_start, out_data} !== expect_words[m][256:0]) begin
      mismatches++;
      if (mismatches <= 5) begin
        fail($sformatf("output word %0d (block %0d row %0d): start %b expected %b,%s",
                       m, m / 64, m % 64, out_start, expect_words[m][256],
                       describe_difference(expect_words[m][255:0], out_data)));
        if (mismatches == 1) begin
          $display("  expected %h", expect_words[m][255:0]);
          $display("  got      %h", out_data);
        end
      end else begin
        failures++;
      end
    end

    // Word timing: output m is made by input word source
    if (source >= MAX_WORDS || in_cycle[source] < 0) begin
      fail($sformatf("output word %0d before its producing input word %0d was fed", m, source));
    end else begin
      delta = cycle - in_cycle[source];
      if (fixed_cycles < 0) begin
        fixed_cycles = delta;
        $display("note: output word follows its producing input word by %0d cycles", delta);
      end else if (delta != fixed_cycles) begin
        fail($sformatf("output word %0d follows input word %0d by %0d cycles, not %0d",
                       m, source, delta, fixed_cycles));
      end
    end

    // Pin-to-pin latency of the lane 0 row
    if (entry >= 0 && entry < MAX_WORDS && in_cycle[entry] >= 0) begin
      if (cycle - in_cycle[entry] > latency_max) begin
        latency_max = cycle - in_cycle[entry];
      end
    end

    // Block structure
    if (out_start) begin
      if (block_rows != 0 && block_rows != 64 && m != segment_switch) begin
        fail($sformatf("out_start after %0d rows of a block", block_rows));
      end
      block_rows = 1;
      blocks_seen++;
    end else begin
      if (block_rows == 0 || block_rows >= 64) begin
        fail($sformatf("output word %0d without out_start after %0d rows", m, block_rows));
      end
      block_rows++;
    end
    if (m < MAX_OUTPUTS) begin
      out_cycle[m] = cycle;
    end
    out_index++;
  endtask

  task automatic check_status_pulse();
    int delta;
    int next;
    if (status_source < 0 || status_source >= MAX_WORDS || in_cycle[status_source] < 0) begin
      fail($sformatf("st_valid with no completed block period (next period ends at word %0d)", status_source));
      return;
    end
    delta = cycle - in_cycle[status_source];
    if (status_cycles < 0) begin
      status_cycles = delta;
      $display("note: st_valid follows the last word of a period by %0d cycles", delta);
    end else if (delta != status_cycles) begin
      fail($sformatf("st_valid for the period ending at word %0d after %0d cycles, not %0d",
                     status_source, delta, status_cycles));
    end
    corrected_sum += int'(st_corrected);
    if (st_uncorrected) begin
      uncorrected_flags++;
    end
    next = status_source + 64;
    if (segment_restart >= 0 && status_source < segment_restart + DEINT_DELAY
        && next >= segment_restart + DEINT_DELAY) begin
      next = segment_restart + DEINT_DELAY + 63;
    end
    status_source = next;
  endtask

  task automatic check_sync();
    logic expected_high;
    logic expected_low;
    int   words;
    expected_high = out_valid && block_rows >= 8 && block_rows <= 56;
    words = (segment_first < 0) ? 0 : last_fed - segment_first;
    expected_low = (out_index == 0 && words < WORD_DELAY - SYNC_MARGIN
                    && cycle > release_cycle + 4);
    if (segment_restart >= 0 && last_fed >= segment_restart + DEINT_DELAY + SYNC_MARGIN
        && last_fed < segment_restart + WORD_DELAY - SYNC_MARGIN) begin
      expected_low = 1'b1;
    end
    if ((expected_high && st_sync !== 1'b1) || (expected_low && st_sync !== 1'b0)) begin
      sync_failures++;
      if (sync_failures <= 3) begin
        fail($sformatf("st_sync is %b while %s", st_sync,
                       expected_high ? "decoded output is delivered" : "no decoded output is due"));
      end
    end
  endtask

  // Core reset as the two-flop synchronizer on clk takes rst_n: the core's
  // registers take their reset values at every edge from the third after
  // rst_n falls to the second after it rises. rst_n is kept off the rising
  // edges of clk, so the order of processes at an edge does not matter.
  logic reset_meta   = 1'b1;
  logic reset_sync   = 1'b1;
  logic core_cleared = 1'b0;
  int   fall_cycle   = 0;

  always @(posedge clk) begin
    reset_meta   <= rst_n;
    reset_sync   <= reset_meta;
    core_cleared <= !reset_sync;
  end

  always @(negedge rst_n) begin
    fall_cycle = cycle;
  end

  // Control outputs stay cleared through the reset, reported once per reset
  logic reset_reported = 1'b0;

  task automatic check_cleared();
    if ({out_valid, out_start, st_valid, st_sync, st_uncorrected, st_corrected} !== 17'h0
        && !reset_reported) begin
      fail({$sformatf("out_valid %b, out_start %b, st_valid %b, st_sync %b, ",
                      out_valid, out_start, st_valid, st_sync),
            $sformatf("st_corrected %0d, st_uncorrected %b %0d edges after rst_n falls",
                      st_corrected, st_uncorrected, cycle - fall_cycle)});
      reset_reported = 1'b1;
    end
  endtask

  // Held outputs: out_data changes only with out_valid, and the status
  // counts only with st_valid, at every edge outside a core reset
  logic [255:0] held_data;
  logic [12:0]  held_status;
  logic         held_armed = 1'b0;
  logic [63:0]  valid_history = '0;

  task automatic check_holds();
    if (!held_armed) begin
      return;
    end
    if (out_valid === 1'b0 && out_data !== held_data) begin
      fail("out_data changes without out_valid");
    end
    if (st_valid === 1'b0 && {st_uncorrected, st_corrected} !== held_status) begin
      fail("st_corrected or st_uncorrected changes without st_valid");
    end
  endtask

  // Every port is sampled in the middle of the cycle, where the values do
  // not depend on the order of processes at a clock edge. Outputs mean
  // nothing before the first core reset has cleared them.
  logic in_core_reset   = 1'b0;
  logic outputs_defined = 1'b0;

  always @(negedge clk) begin
    valid_history[cycle % 64] = in_valid;
    if (presented_index >= 0 && in_valid) begin
      in_cycle[presented_index] = cycle;
      if (presented_index > last_fed) begin
        last_fed = presented_index;
      end
    end
    if (core_cleared) begin
      if (!in_core_reset) begin
        segment_clear();
        reset_reported = 1'b0;
      end
      check_cleared();
    end else if (core_armed) begin
      if (out_valid === 1'b1) begin
        check_output();
      end else if (out_valid !== 1'b0) begin
        fail("out_valid is unknown");
      end
      if (st_valid === 1'b1) begin
        check_status_pulse();
      end else if (st_valid !== 1'b0) begin
        fail("st_valid is unknown");
      end
      check_sync();
      check_holds();
    end
    in_core_reset   = core_cleared;
    outputs_defined = outputs_defined || core_cleared;
    if (outputs_defined && out_start !== 1'b0 && out_valid !== 1'b1) begin
      fail($sformatf("out_start %b with out_valid %b", out_start, out_valid));
    end
    held_data   = out_data;
    held_status = {st_uncorrected, st_corrected};
    held_armed  = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------

  // One classic cycle. With chained set the request is driven at the edge where
  // the previous acknowledge was taken, and with hold set the strobe stays up
  // for a chained successor. The acknowledge and read data are sampled in the
  // middle of the cycle, so the result does not rest on the order in which the
  // simulator resumes this task and the design at a clock edge.
  task automatic wb_cycle(input logic write, input logic [7:0] address, input logic [31:0] data,
                          input logic [3:0] select, input logic chained, input logic hold,
                          output logic [31:0] read_data);
    int waited;
    if (!chained) begin
      @(posedge wb_clk_i);
    end
    wb_cyc_i <= 1'b1;
    wb_stb_i <= 1'b1;
    wb_we_i  <= write;
    wb_adr_i <= address;
    wb_dat_i <= data;
    wb_sel_i <= select;
    waited = 0;
    do begin
      @(negedge wb_clk_i);
      waited++;
    end while (wb_ack_o !== 1'b1 && waited < 8);
    if (wb_ack_o !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    read_data = wb_dat_o;
    @(posedge wb_clk_i);
    if (!hold) begin
      wb_cyc_i <= 1'b0;
      wb_stb_i <= 1'b0;
      wb_we_i  <= 1'b0;
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] select = 4'hF);
    logic [31:0] unused;
    wb_cycle(1'b1, address, data, select, 1'b0, 1'b0, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    wb_cycle(1'b0, address, 32'h0, 4'hF, 1'b0, 1'b0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // Polls STATUS until busy is clear, and returns the number of polls
  task automatic wait_not_busy(input string what, output int polls);
    logic [31:0] status;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[STATUS_BUSY] !== 1'b0 && polls < 40);
    if (status[STATUS_BUSY] !== 1'b0) begin
      fail({what, ": STATUS.busy does not clear"});
    end
  endtask

  task automatic command(input logic [31:0] bits, input string what);
    int polls;
    reg_write(ADDR_COMMAND, bits);
    wait_not_busy(what, polls);
  endtask

  task automatic take_snapshot(input string what);
    command(COMMAND_SNAPSHOT, what);
    for (int i = 0; i < 6; i++) begin
      reg_read(ADDR_COUNTERS + 8'(i), snapshot_counts[i]);
    end
  endtask

  // Snapshot against the model's totals and the bench's own tallies
  task automatic check_counters(input string what);
    take_snapshot(what);
    for (int i = 0; i < 6; i++) begin
      if (snapshot_counts[i] !== expect_counters[i][31:0]) begin
        fail($sformatf("%s: %s is %0d, the model gives %0d", what, counter_names[i],
                       snapshot_counts[i], expect_counters[i][31:0]));
      end
    end
    check_tallies(what);
  endtask

  task automatic check_tallies(input string what);
    if (snapshot_counts[0] !== 32'(corrected_sum)) begin
      fail($sformatf("%s: CNT_CORRECTED %0d differs from the st_corrected sum %0d",
                     what, snapshot_counts[0], corrected_sum));
    end
    if ((snapshot_counts[1] == 0) != (uncorrected_flags == 0) || snapshot_counts[1] < 32'(uncorrected_flags)) begin
      fail($sformatf("%s: CNT_UNCORR %0d against %0d st_uncorrected periods",
                     what, snapshot_counts[1], uncorrected_flags));
    end
    if (snapshot_counts[4] !== 32'(restarts_expected)) begin
      fail($sformatf("%s: CNT_RESTARTS is %0d, the input has %0d misplaced starts",
                     what, snapshot_counts[4], restarts_expected));
    end
    if (snapshot_counts[5] !== 32'(blocks_seen)) begin
      fail($sformatf("%s: CNT_BLOCKS %0d differs from %0d out_start words",
                     what, snapshot_counts[5], blocks_seen));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------


  task automatic note_core_release();
    release_cycle = cycle;
  endtask

  // Power-on reset: wb_rst_i for overlap cycles inside the rst_n pulse
  task automatic power_on(input int overlap);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge wb_clk_i);
    wb_rst_i <= 1'b1;
    repeat (overlap) @(posedge wb_clk_i);
    wb_rst_i <= 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    note_core_release();
    core_armed = 1'b1;
    wait_core_ready(1'b1);
  endtask

  // Waits the reload time of a core reset, at most 8 register and 8 core cycles
  task automatic wait_core_ready(input logic poll);
    logic [31:0] status;
    int          polls;
    #(8.0 * wb_period_ns + 8.0 * clk_period_ns);
    @(negedge clk);
    @(negedge clk);
    if (poll) begin
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        polls++;
      end while (status[STATUS_WAITING] !== 1'b0 && polls < 20);
      if (status[STATUS_WAITING] !== 1'b0) begin
        fail("STATUS.waiting stays set after the reset");
      end
      @(negedge clk);
    end
  endtask

  // Core reset of at least the minimum length, falling and rising at random
  // points of a clk cycle. With word set, an input word with in_start is
  // offered at the first edge after the release. With due set, output words
  // are due at the first three edges after the fall, so out_valid and st_sync
  // must still be high at the first two. The monitor checks every control
  // output cleared from the third edge to the end of the reset.
  task automatic core_reset(input logic word, input logic due = 1'b0);
    real edge_time;
    real fall_offset;
    real rise_offset;
    int  low_edges;

    // Fall and rise points
    @(posedge clk);
    edge_time   = $realtime;
    fall_offset = edge_free_offset(edge_time, 0.0, clk_period_ns);
    low_edges   = 4;
    rise_offset = edge_free_offset(edge_time + 4.0 * clk_period_ns, 0.0, clk_period_ns);
    if (rise_offset < fall_offset) begin
      low_edges   = 5;
      rise_offset = edge_free_offset(edge_time + 5.0 * clk_period_ns, 0.0, clk_period_ns);
    end

    #(fall_offset);
    rst_n = 1'b0;

    // The core is not yet in reset at the first two edges
    for (int count = 1; count <= 2; count++) begin
      @(posedge clk);
      @(negedge clk);
      if (due && {out_valid, st_sync} !== 2'b11) begin
        fail($sformatf("out_valid %b, st_sync %b %0d edges after rst_n falls, before the core is in reset",
                       out_valid, st_sync, count));
      end
    end

    repeat (low_edges - 3) @(posedge clk);
    @(negedge clk);
    force_start_word = word;
    @(posedge clk);
    #(rise_offset);
    rst_n = 1'b1;
    note_core_release();
  endtask

  // Register reset of the minimum length, with a read of CONTROL in the first
  // cycle after it
  task automatic register_reset(input string what);
    logic [31:0] value;
    @(posedge wb_clk_i);
    wb_rst_i <= 1'b1;
    @(posedge wb_clk_i);
    @(posedge wb_clk_i);
    wb_rst_i <= 1'b0;
    wb_cycle(1'b0, ADDR_CONTROL, 32'h0, 4'hF, 1'b1, 1'b0, value);
    if (value !== CONTROL_DEFAULT) begin
      fail($sformatf("%s: CONTROL reads %h in the first cycle after wb_rst_i", what, value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  task automatic start_traffic(input int pattern, input logic check_rule);
    @(negedge clk);
    pattern_kind  = pattern;
    pattern_phase = 0;
    gearbox_check = check_rule;
    traffic_on    = 1'b1;
  endtask

  task automatic feed(input int first_word, input int end_word);
    @(negedge clk);
    feed_next = first_word;
    feed_end  = end_word;
  endtask

  task automatic wait_presented(input int index);
    while (feed_next < index) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_fed();
    wait_presented(feed_end);
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic stop_traffic();
    @(negedge clk);
    traffic_on    = 1'b0;
    gearbox_check = 1'b0;
  endtask

  // After the input ends: exact output count and every period reported
  task automatic settle(input string what);
    repeat (80) @(posedge clk);
    @(negedge clk);
    if (out_index != expect_count) begin
      fail($sformatf("%s: %0d output words, the model gives %0d", what, out_index, expect_count));
    end
    if (status_source >= 0 && status_source <= last_fed) begin
      fail($sformatf("%s: no st_valid for the period ending at word %0d", what, status_source));
    end
  endtask

  // Feeds a whole case from first_word and checks output, timing and counters
  task automatic run_pass(input string case_name, input string suffix, input int first_word,
                          input int pattern, input logic check_rule, input string what);
    load_expect(case_name, suffix);
    clear_word_cycles();
    segment_begin(first_word, in_count);
    feed(first_word, in_count);
    start_traffic(pattern, check_rule);
    wait_fed();
    stop_traffic();
    settle(what);
    check_counters(what);
    if (check_rule && latency_max > LATENCY_BOUND) begin
      fail($sformatf("%s: latency %0d cycles exceeds %0d", what, latency_max, LATENCY_BOUND));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: sustained workload, line rate, clustered gaps, directed, misplaced
  // ---------------------------------------------------------------------------

  task automatic report_throughput();
    int   first;
    int   start_cycle;
    int   patterns;
    int   words;
    real  gbps;
    first = -1;
    for (int m = 64; m < out_index; m++) begin
      if (out_cycle[m] - out_cycle[m - 1] > 1) begin
        first = m;
        break;
      end
    end
    if (first < 0) begin
      fail("no steady output pattern to measure throughput on");
      return;
    end
    start_cycle = out_cycle[first];
    patterns    = (out_cycle[out_index - 1] - start_cycle + 1) / 10;
    words       = 0;
    for (int m = first; m < out_index; m++) begin
      if (out_cycle[m] < start_cycle + 10 * patterns) begin
        words++;
      end
    end
    gbps = real'(words) * 256.0 / (real'(10 * patterns) * clk_period_ns);
    $display("note: %0d output words in %0d cycles", words, 10 * patterns);
    $display("FIGURE throughput_gbps %0.2f", gbps);
  endtask

  task automatic run_model_case(input string case_name, input int pattern, input logic check_rule,
                                input int lead = 0);
    power_on(6);
    load_input(case_name);
    junk_in_idle = (pattern != PATTERN_NINE);
    lead_left    = lead;
    run_pass(case_name, "0", 0, pattern, check_rule, case_name);
    $display("note: largest latency %0d cycles", latency_max);
    if (test_name == "workload") begin
      $display("FIGURE latency_cycles %0d", latency_max);
      report_throughput();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: sparse errors on the bench's own staircase encoder
  // ---------------------------------------------------------------------------

  logic [7:0]  column_value [128];
  logic [63:0] sent_rows  [4][MAX_BLOCKS][64];
  logic [63:0] error_rows [4][MAX_BLOCKS][64];
  logic [1:0]  codeword_errors [4][MAX_BLOCKS + 1][64];

  // Columns of the parity-check matrix: odd-weight values of weight 3 to 7 in
  // order, then the unit columns of the parity positions
  task automatic build_columns();
    int p;
    p = 0;
    for (int value = 0; value < 256; value++) begin
      int weight;
      weight = $countones(8'(value));
      if (weight >= 3 && weight % 2 == 1 && p < 120) begin
        column_value[p] = 8'(value);
        p++;
      end
    end
    for (int k = 0; k < 8; k++) begin
      column_value[120 + k] = 8'(1 << k);
    end
  endtask

  task automatic encode_streams(input int blocks);
    logic [63:0] previous [64];
    logic [63:0] row;
    logic [7:0]  syndrome;
    logic [63:0] draw;
    for (int lane = 0; lane < 4; lane++) begin
      for (int r = 0; r < 64; r++) begin
        previous[r] = '0;
      end
      for (int j = 0; j < blocks; j++) begin
        for (int r = 0; r < 64; r++) begin
          draw = next_random(test_random);
          row  = {8'h0, draw[55:0]};
          syndrome = '0;
          for (int i = 0; i < 64; i++) begin
            if (previous[i][r]) begin
              syndrome ^= column_value[i];
            end
          end
          for (int c = 0; c < 56; c++) begin
            if (row[c]) begin
              syndrome ^= column_value[64 + c];
            end
          end
          row[63:56] = syndrome;
          sent_rows[lane][j][r]  = row;
          error_rows[lane][j][r] = '0;
        end
        for (int r = 0; r < 64; r++) begin
          previous[r] = sent_rows[lane][j][r];
        end
      end
    end
  endtask

  // At most two errors per codeword, none in the first block, whose row
  // codewords are never decoded
  task automatic place_errors(input int blocks, input int per_block);
    for (int lane = 0; lane < 4; lane++) begin
      for (int pair = 0; pair <= blocks; pair++) begin
        for (int i = 0; i < 64; i++) begin
          codeword_errors[lane][pair][i] = '0;
        end
      end
      for (int j = 1; j < blocks; j++) begin
        int placed;
        int tries;
        placed = 0;
        tries  = 0;
        while (placed < per_block && tries < 50 * per_block) begin
          int r;
          int c;
          r = random_below(64);
          c = random_below(64);
          tries++;
          // row r of B(j) is in codeword (j-1, r), column c in (j, c)
          if (!error_rows[lane][j][r][c] && codeword_errors[lane][j][r] < 2
              && codeword_errors[lane][j + 1][c] < 2) begin
            error_rows[lane][j][r][c] = 1'b1;
            codeword_errors[lane][j][r]++;
            codeword_errors[lane][j + 1][c]++;
            placed++;
          end
        end
      end
    end
  endtask

  // Errors take reliabilities 0 to 3 and correct bits 4 to 7, so the least
  // reliable position of a codeword with two errors is always one of them
  task automatic build_sparse_case(input int words, output int errors_out);
    int blocks;
    blocks = (words - 1) / 64 + 1;
    build_columns();
    encode_streams(blocks);
    place_errors(blocks, 24);
    for (int n = 0; n < words; n++) begin
      logic [1023:0] data;
      for (int lane = 0; lane < 4; lane++) begin
        int stream_row;
        stream_row = n - 32 * lane;
        for (int c = 0; c < 64; c++) begin
          logic [63:0] draw;
          logic        hard;
          logic [2:0]  reliability;
          draw = next_random(test_random);
          if (stream_row < 0) begin
            hard        = draw[0];
            reliability = draw[3:1];
          end else begin
            logic wrong;
            wrong       = error_rows[lane][stream_row / 64][stream_row % 64][c];
            hard        = sent_rows[lane][stream_row / 64][stream_row % 64][c] ^ wrong;
            reliability = wrong ? {1'b0, draw[2:1]} : {1'b1, draw[2:1]};
          end
          data[4 * (64 * lane + c) +: 4] = {reliability, hard};
        end
      end
      in_words[n] = {3'b000, (n % 64) == 0, data};
    end
    in_count = words;
    expect_count = words - WORD_DELAY;
    errors_out = 0;
    for (int m = 0; m < expect_count; m++) begin
      logic [255:0] bits;
      for (int lane = 0; lane < 4; lane++) begin
        bits[64 * lane +: 64] = sent_rows[lane][m / 64][m % 64];
        errors_out += $countones(error_rows[lane][m / 64][m % 64]);
      end
      expect_words[m] = {3'b000, (m % 64) == 0, bits};
    end
  endtask

  task automatic run_sparse();
    int errors;
    power_on(6);
    build_sparse_case(17 * 64, errors);
    $display("note: sparse case of %0d words, %0d errors in the delivered blocks", in_count, errors);
    clear_word_cycles();
    segment_begin(0, in_count);
    feed(0, in_count);
    start_traffic(PATTERN_RANDOM, 1'b1);
    wait_fed();
    stop_traffic();
    settle("sparse");
    take_snapshot("sparse");
    check_tallies("sparse");
    if (snapshot_counts[0] < 32'(errors)) begin
      fail($sformatf("sparse: %0d bits corrected, fewer than the %0d errors delivered corrected",
                     snapshot_counts[0], errors));
    end
    if (latency_max > LATENCY_BOUND) begin
      fail($sformatf("sparse: latency %0d cycles exceeds %0d", latency_max, LATENCY_BOUND));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: core reset alone
  // ---------------------------------------------------------------------------

  // Called once the last word before the reset is on offer. Filler words keep
  // the input pattern through the reset and the reload, and the file resumes
  // at resume_word once the longest reload time has passed.
  // The reset falls in the cycle after one in which output words are due at
  // each of the next three edges, which the input pattern gives fixed_cycles
  // ahead.
  task automatic core_reset_in_traffic(input int resume_word, input string suffix);
    filler_mode = 1'b1;
    do begin
      @(negedge clk);
      #(clk_period_ns / 4.0);
    end while (valid_history[(cycle + 2 - fixed_cycles) % 64] !== 1'b1
               || valid_history[(cycle + 3 - fixed_cycles) % 64] !== 1'b1
               || valid_history[(cycle + 4 - fixed_cycles) % 64] !== 1'b1);
    core_reset(1'b1, 1'b1);
    load_expect("reset", suffix);
    #(8.0 * wb_period_ns + 8.0 * clk_period_ns);
    @(negedge clk);
    segment_begin(resume_word, in_count);
    filler_mode = 1'b0;
    feed_next   = resume_word;
    feed_end    = in_count;
  endtask

  task automatic measure_transfer(output int cycles);
    logic [31:0] status;
    int          start;
    reg_write(ADDR_COMMAND, COMMAND_SNAPSHOT);
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
    end while (status[STATUS_BUSY] === 1'b1 && cycle - start < 2000);
    cycles = cycle - start;
  endtask

  // After a core reset and its reload time, nothing is pending, the core
  // holds APPLIED again, and with full set a snapshot transfer completes with
  // the counters that the reset cleared
  task automatic check_after_core_reset(input logic [31:0] applied, input logic full, input string what);
    int          polls;
    logic [31:0] status;
    wait_core_ready(1'b0);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[STATUS_BUSY] === 1'b1 && polls < 12);
    if (status !== 32'h0) begin
      fail($sformatf("%s: STATUS reads %h after the reload time", what, status));
    end
    reg_expect(ADDR_APPLIED, applied, what);
    if (full) begin
      command(COMMAND_SNAPSHOT, what);
      reg_expect(ADDR_COUNTERS, 32'h0, {what, " (CNT_CORRECTED)"});
      reg_expect(ADDR_COUNTERS + 8'd5, 32'h0, {what, " (CNT_BLOCKS)"});
    end
  endtask

  // Core cycles from the release of rst_n until STATUS.waiting reads clear
  task automatic measure_reload(output int cycles);
    logic [31:0] status;
    int          start;
    core_reset(1'b0);
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
    end while (status[STATUS_WAITING] !== 1'b0 && cycle - start < 2000);
    cycles = cycle - start;
  endtask

  // Release point and the reads at which busy cleared, the same in every pass
  real release_offset = 0.0;
  int  clear_read     = -1;
  int  snapshot_read  = -1;

  // One pass: decoded words flow, a snapshot is taken and the core counts at
  // least one block more. Register cycles are then acknowledged at every
  // second wb_clk_i edge from A1 on, and rst_n falls at a random point between
  // fall_low and fall_high after edge W0, so that W1 is the first edge after
  // the fall and A1 is edge W(slot). The snapshot is written at A1 with
  // write_first or at A2 with write_second, A3 reads CNT_BLOCKS and every other
  // cycle reads STATUS. rst_n rises release_offset after A4 in every pass, so the
  // reads after the release fall on the same edges in every pass.
  task automatic reset_command_pass(input int slot, input logic write_first, input logic write_second,
                                    input real fall_low, input real fall_high, input string what);
    logic [31:0] earlier [6];
    logic [31:0] expected;
    logic [31:0] value;
    logic        write;
    logic [7:0]  address;
    real         base;
    real         edge_w0;
    real         fall_time;
    int          access;
    int          cleared_at;

    // Counts taken, and more counted since
    load_expect("reset", "0");
    clear_word_cycles();
    segment_begin(0, in_count);
    feed(0, in_count);
    start_traffic(PATTERN_NINE, 1'b1);
    while (out_index == 0) begin
      @(negedge clk);
    end
    take_snapshot(what);
    earlier = snapshot_counts;
    if (earlier[5] == 32'h0) begin
      fail({what, ": the snapshot before the reset holds no block"});
    end
    while (blocks_seen <= int'(earlier[5])) begin
      @(negedge clk);
    end

    // Fall point
    @(posedge wb_clk_i);
    base      = $realtime;
    edge_w0   = base + real'(2 - slot) * wb_period_ns;
    fall_time = edge_w0 + edge_free_offset(edge_w0, fall_low, fall_high);

    // The input stays idle from the fall, so the core counts nothing after
    // the reset
    fork
      begin
        #(fall_time - $realtime);
        rst_n         = 1'b0;
        traffic_on    = 1'b0;
        gearbox_check = 1'b0;
        #(base + 8.0 * wb_period_ns + release_offset - $realtime);
        rst_n = 1'b1;
        note_core_release();
      end
      begin
        @(posedge wb_clk_i);
        access     = 0;
        cleared_at = -1;
        do begin
          access++;
          write   = (access == 1 && write_first) || (access == 2 && write_second);
          address = write ? ADDR_COMMAND : (access == 3 ? ADDR_COUNTERS + 8'd5 : ADDR_STATUS);
          wb_cycle(write, address, COMMAND_SNAPSHOT, 4'hF, 1'b1, 1'b1, value);
          if (address == ADDR_COUNTERS + 8'd5 && value !== earlier[5]) begin
            fail($sformatf("%s: CNT_BLOCKS reads %0d in the reset, not the earlier %0d",
                           what, value, earlier[5]));
          end
          if (address == ADDR_STATUS && access <= 4 && value[STATUS_BUSY] !== 1'b1) begin
            fail($sformatf("%s: STATUS reads %h, acknowledged %0.3f ns after rst_n falls",
                           what, value, base + 2.0 * real'(access) * wb_period_ns - fall_time));
          end
          if (address == ADDR_STATUS && access > 4 && value[STATUS_BUSY] !== 1'b1) begin
            cleared_at = access;
            if (value !== 32'h0) begin
              fail($sformatf("%s: STATUS reads %h after the reload", what, value));
            end
          end
        end while (cleared_at < 0 && access < 40);

        // Counters after the reload
        for (int i = 0; i < 6; i++) begin
          wb_cycle(1'b0, ADDR_COUNTERS + 8'(i), 32'h0, 4'hF, 1'b1, i < 5, value);
          expected = (write_first || write_second) ? 32'h0 : earlier[i];
          if (value !== expected) begin
            fail($sformatf("%s: %s reads %0d after the reload, expected %0d",
                           what, counter_names[i], value, expected));
          end
        end
      end
    join

    // Busy clears with the reload's acknowledge. The snapshot copy can hold
    // busy one cycle longer, so one read is allowed against a reset with no
    // command, where a transfer of its own would take a whole handshake more.
    if (cleared_at < 0) begin
      fail({what, ": STATUS.busy does not clear after the reset"});
    end else if (!write_first && !write_second) begin
      clear_read = cleared_at;
      $display("note: after a reset with no command, STATUS.busy clears at read %0d", cleared_at);
    end else if (snapshot_read < 0) begin
      snapshot_read = cleared_at;
      $display("note: after a reset with a snapshot written, STATUS.busy clears at read %0d", cleared_at);
      if (cleared_at < clear_read || cleared_at > clear_read + 1) begin
        fail($sformatf("%s: STATUS.busy clears at read %0d, at read %0d after a reset with no command",
                       what, cleared_at, clear_read));
      end
    end else if (cleared_at != snapshot_read) begin
      fail($sformatf("%s: STATUS.busy clears at read %0d, at read %0d in the first reset with a snapshot",
                     what, cleared_at, snapshot_read));
    end
  endtask

  task automatic run_core_reset();
    int          transfer_cycles;
    int          reload_cycles;
    int          sweep;
    real         half;
    real         late;
    logic [31:0] value;

    // Decoding from word 0, reset in mid-traffic, decoding again from word 512
    power_on(6);
    load_input("reset");
    load_expect("reset", "0");
    clear_word_cycles();
    segment_begin(0, in_count);
    feed(0, 470);
    start_traffic(PATTERN_NINE, 1'b1);
    wait_presented(470);
    core_reset_in_traffic(512, "512");
    wait_fed();
    stop_traffic();
    settle("core reset at word 512");
    check_counters("core reset at word 512");
    if (latency_max > LATENCY_BOUND) begin
      fail($sformatf("core reset: latency %0d cycles exceeds %0d", latency_max, LATENCY_BOUND));
    end

    // rst_n in each core cycle of a settings transfer
    measure_transfer(transfer_cycles);
    $display("note: a transfer keeps STATUS.busy for at most %0d core cycles", transfer_cycles);
    sweep = transfer_cycles + 8;
    value = CONTROL_DEFAULT;
    for (int d = 0; d < sweep; d++) begin
      value = (d % 2 == 0) ? CONTROL_LEVEL0 : CONTROL_DEFAULT;
      reg_write(ADDR_CONTROL, value);
      reg_write(ADDR_COMMAND, COMMAND_APPLY | COMMAND_SNAPSHOT);
      repeat (d) @(posedge clk);
      core_reset(1'b0);
      check_after_core_reset(value, d % 8 == 7, $sformatf("rst_n %0d cycles into a transfer", d));
    end

    // rst_n in each core cycle of the reload that follows a core reset
    measure_reload(reload_cycles);
    $display("note: STATUS.waiting clears %0d core cycles after rst_n", reload_cycles);
    check_after_core_reset(value, 1'b1, "reload");
    if (reload_cycles > 96) begin
      reload_cycles = 96;
    end
    for (int d = 0; d < reload_cycles + 4; d++) begin
      core_reset(1'b0);
      repeat (d) @(posedge clk);
      core_reset(1'b0);
      check_after_core_reset(value, d % 8 == 7, $sformatf("rst_n %0d cycles into the reload", d));
    end

    // Settings interrupted twice still reach the core
    reg_write(ADDR_CONTROL, CONTROL_OFF);
    reg_write(ADDR_COMMAND, COMMAND_APPLY);
    repeat (transfer_cycles / 2) @(posedge clk);
    core_reset(1'b0);
    repeat (40) @(posedge clk);
    core_reset(1'b0);
    check_after_core_reset(CONTROL_OFF, 1'b1, "interrupted apply of enable 0");
    load_input("levels");
    run_pass("levels", "0_disabled", 0, PATTERN_NINE, 1'b1, "levels with enable 0 after interrupted transfers");

    // Snapshot and STATUS in the first register cycles of a reset
    reg_write(ADDR_CONTROL, CONTROL_DEFAULT);
    command(COMMAND_APPLY, "apply of the defaults");
    core_reset(1'b0);
    check_after_core_reset(CONTROL_DEFAULT, 1'b0, "reset with the defaults applied");
    load_input("reset");
    @(posedge wb_clk_i);
    release_offset = edge_free_offset($realtime, 0.1 * wb_period_ns, 0.9 * wb_period_ns);
    clear_read     = -1;
    snapshot_read  = -1;
    half           = wb_period_ns / 2.0;
    late           = wb_period_ns - 2.0 * clk_period_ns;
    reset_command_pass(1, 1'b0, 1'b0, 0.0,  wb_period_ns, "reset with no command");
    reset_command_pass(0, 1'b1, 1'b0, 0.0,  wb_period_ns, "snapshot pending when rst_n falls");
    reset_command_pass(1, 1'b1, 1'b0, 0.0,  half,         "snapshot 5 to 10 clk edges into a reset");
    reset_command_pass(1, 1'b1, 1'b0, half, wb_period_ns, "snapshot 1 to 5 clk edges into a reset");
    reset_command_pass(2, 1'b1, 1'b0, late, wb_period_ns, "snapshot 10 to 12 clk edges into a reset");
    reset_command_pass(1, 1'b0, 1'b1, 0.0,  wb_period_ns, "STATUS in the first register cycle of a reset");
    reset_command_pass(2, 1'b0, 1'b1, 0.0,  wb_period_ns, "STATUS in the second register cycle of a reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run: register reset alone
  // ---------------------------------------------------------------------------

  task automatic register_reset_pass(input int clears, input logic [31:0] setting, input string suffix);
    int          polls;
    string       what;
    logic [31:0] value;
    what = $sformatf("register reset after %0d clears", clears);
    power_on(6);
    for (int i = 0; i < clears; i++) begin
      command(COMMAND_CLEAR, what);
    end
    reg_write(ADDR_CONTROL, setting);
    command(COMMAND_APPLY, what);
    load_expect("levels", suffix);
    clear_word_cycles();
    segment_begin(0, in_count);
    feed(0, in_count);
    start_traffic(PATTERN_NINE, 1'b1);

    // Once output runs, wb_rst_i alone with an access right after it
    while (out_index < 40 && feed_next < feed_end) begin
      @(negedge clk);
    end
    if (out_index < 40) begin
      fail({what, ": the case ends before 40 output words"});
    end
    register_reset(what);
    reg_expect(ADDR_APPLIED, setting, what);
    reg_expect(ADDR_STATUS, 32'h2, what);
    for (int i = 0; i < 6; i++) begin
      reg_expect(ADDR_COUNTERS + 8'(i), 32'h0, what);
    end

    // A request held through wb_rst_i is served after it
    @(posedge wb_clk_i);
    wb_rst_i <= 1'b1;
    fork
      begin
        @(posedge wb_clk_i);
        @(posedge wb_clk_i);
        wb_rst_i <= 1'b0;
      end
    join_none
    wb_cycle(1'b0, ADDR_ID, 32'h0, 4'hF, 1'b1, 1'b0, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("%s: ID reads %h after a request held through wb_rst_i", what, value));
    end

    // wb_rst_i in each register cycle of a transfer of the running setting
    for (int d = 0; d < 14; d++) begin
      reg_write(ADDR_CONTROL, setting);
      reg_write(ADDR_COMMAND, COMMAND_APPLY | COMMAND_SNAPSHOT);
      repeat (d) @(posedge wb_clk_i);
      register_reset($sformatf("%s, %0d cycles into a transfer", what, d));
      wait_not_busy(what, polls);
      reg_expect(ADDR_APPLIED, setting, $sformatf("%s, %0d cycles into a transfer", what, d));
    end

    wait_fed();
    stop_traffic();
    settle(what);
    check_counters(what);
  endtask

  task automatic run_register_reset();
    load_input("levels");
    register_reset_pass(1, CONTROL_LEVEL0, "0_level0");
    register_reset_pass(2, CONTROL_OFF, "0_disabled");
  endtask

  // ---------------------------------------------------------------------------
  // Run: both resets from a random start
  // ---------------------------------------------------------------------------

  task automatic run_power_on();
    int variant;
    int resume;
    int start_words [5] = '{0, 512, 576, 640, 704};

    // Random activity on every input before the reset
    core_armed    = 1'b0;
    filler_mode   = 1'b1;
    filler_starts = 1'b1;
    start_traffic(PATTERN_CLUSTERED, 1'b0);
    repeat (20 + random_below(200)) begin
      @(posedge wb_clk_i);
      wb_cyc_i <= test_random[0];
      wb_stb_i <= test_random[1];
      wb_we_i  <= test_random[2];
      wb_adr_i <= 8'(test_random[15:8] % 8'd16);
      wb_sel_i <= test_random[19:16];
      wb_dat_i <= test_random[63:32];
      void'(next_random(test_random));
    end
    @(posedge wb_clk_i);
    wb_cyc_i <= 1'b0;
    wb_stb_i <= 1'b0;

    // Both resets overlap by four register cycles, in one of four orders
    variant = seed % 4;
    $display("note: power-on order %0d", variant);
    @(posedge wb_clk_i);
    case (variant)
      0: begin
        #(1.0 + real'(random_below(8)));
        set_rst_n(1'b0);
        @(posedge wb_clk_i);
        wb_rst_i <= 1'b1;
        repeat (4) @(posedge wb_clk_i);
        wb_rst_i <= 1'b0;
        #(0.3 + real'(random_below(20)));
        set_rst_n(1'b1);
      end
      1: begin
        wb_rst_i <= 1'b1;
        #(12.7 + real'(random_below(20)));
        set_rst_n(1'b0);
        #(40.2);
        set_rst_n(1'b1);
        repeat (5) @(posedge wb_clk_i);
        wb_rst_i <= 1'b0;
      end
      2: begin
        #(4.6);
        set_rst_n(1'b0);
        @(posedge wb_clk_i);
        wb_rst_i <= 1'b1;
        #(40.2);
        set_rst_n(1'b1);
        repeat (2) @(posedge wb_clk_i);
        wb_rst_i <= 1'b0;
      end
      default: begin
        wb_rst_i <= 1'b1;
        repeat (2) @(posedge wb_clk_i);
        #(wb_period_ns - 0.2);
        set_rst_n(1'b0);
        repeat (5) @(posedge wb_clk_i);
        wb_rst_i <= 1'b0;
        #(3.1 + real'(random_below(30)));
        set_rst_n(1'b1);
      end
    endcase
    @(negedge clk);
    filler_mode   = 1'b0;
    filler_starts = 1'b0;
    stop_traffic();
    while (wb_rst_i !== 1'b0 || rst_n !== 1'b1) begin
      @(posedge wb_clk_i);
    end
    note_core_release();
    core_armed = 1'b1;
    wait_core_ready(1'b1);

    // Defaults everywhere
    reg_expect(ADDR_ID, ID_VALUE, "power-on");
    reg_expect(ADDR_PARAMS, PARAMS_VALUE, "power-on");
    reg_expect(ADDR_CONTROL, CONTROL_DEFAULT, "power-on");
    reg_expect(ADDR_APPLIED, CONTROL_DEFAULT, "power-on");
    reg_expect(ADDR_STATUS, 32'h0, "power-on");
    for (int i = 0; i < 6; i++) begin
      reg_expect(ADDR_COUNTERS + 8'(i), 32'h0, "power-on");
    end
    take_snapshot("power-on");
    for (int i = 0; i < 6; i++) begin
      if (snapshot_counts[i] !== 32'h0) begin
        fail($sformatf("power-on: %s is %0d", counter_names[i], snapshot_counts[i]));
      end
    end

    // Decoding from one of the model's start words
    resume = start_words[seed % 5];
    load_input("reset");
    run_pass("reset", $sformatf("%0d", resume), resume, PATTERN_RANDOM, 1'b1, "power-on");
  endtask

  // ---------------------------------------------------------------------------
  // Run: register port
  // ---------------------------------------------------------------------------

  task automatic clear_tallies();
    corrected_sum     = 0;
    uncorrected_flags = 0;
    blocks_seen       = 0;
    restarts_expected = 0;
  endtask

  task automatic expect_counts(input logic [31:0] expected [6], input string what);
    for (int i = 0; i < 6; i++) begin
      reg_expect(ADDR_COUNTERS + 8'(i), expected[i], {what, " (", counter_names[i], ")"});
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] zero [6] = '{0, 0, 0, 0, 0, 0};
    logic [31:0] counts [6];
    logic [31:0] data [4];
    int          polls;
    logic        merge_shown;
    logic [7:0]  empty_addresses [8] = '{8'h06, 8'h07, 8'h0E, 8'h0F, 8'h10, 8'h3F, 8'h80, 8'hFF};
    logic [7:0]  read_only [10] = '{ADDR_ID, ADDR_PARAMS, ADDR_APPLIED, ADDR_STATUS, 8'h08, 8'h09,
                                    8'h0A, 8'h0B, 8'h0C, 8'h0D};
    logic [31:0] read_only_values [10] = '{ID_VALUE, PARAMS_VALUE, CONTROL_DEFAULT, 32'h0, 32'h0,
                                           32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

    power_on(6);

    // Reset values, empty addresses and read-only registers
    for (int i = 0; i < 10; i++) begin
      reg_expect(read_only[i], read_only_values[i], "reset value");
    end
    reg_expect(ADDR_CONTROL, CONTROL_DEFAULT, "reset value");
    for (int i = 0; i < 8; i++) begin
      reg_write(empty_addresses[i], 32'hFFFF_FFFF);
      reg_expect(empty_addresses[i], 32'h0, "empty address");
    end
    for (int i = 0; i < 10; i++) begin
      reg_write(read_only[i], 32'hFFFF_FFFF);
    end
    for (int i = 0; i < 10; i++) begin
      reg_expect(read_only[i], read_only_values[i], "write to a read-only register");
    end

    // Back-to-back cycles
    wb_cycle(1'b1, ADDR_CONTROL, 32'h0000_0005, 4'hF, 1'b0, 1'b1, data[0]);
    wb_cycle(1'b0, ADDR_CONTROL, 32'h0, 4'hF, 1'b1, 1'b1, data[0]);
    wb_cycle(1'b0, ADDR_ID, 32'h0, 4'hF, 1'b1, 1'b1, data[1]);
    wb_cycle(1'b1, 8'h06, 32'h1234_5678, 4'hF, 1'b1, 1'b1, data[2]);
    wb_cycle(1'b1, ADDR_CONTROL, 32'h0000_0106, 4'h3, 1'b1, 1'b1, data[2]);
    wb_cycle(1'b0, ADDR_CONTROL, 32'h0, 4'h0, 1'b1, 1'b0, data[2]);
    if (data[0] !== 32'h5 || data[1] !== ID_VALUE || data[2] !== 32'h106) begin
      fail($sformatf("back-to-back cycles read %h %h %h", data[0], data[1], data[2]));
    end

    // Byte selects on CONTROL
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'h1);
    reg_expect(ADDR_CONTROL, 32'h107, "CONTROL byte 0");
    reg_write(ADDR_CONTROL, 32'h0, 4'h2);
    reg_expect(ADDR_CONTROL, 32'h007, "CONTROL byte 1");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hC);
    reg_expect(ADDR_CONTROL, 32'h007, "CONTROL bytes 2 and 3");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'h0);
    reg_expect(ADDR_CONTROL, 32'h007, "CONTROL without selects");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'h2);
    reg_expect(ADDR_CONTROL, 32'h107, "CONTROL byte 1 set");
    reg_write(ADDR_CONTROL, 32'hFFFF_FF00, 4'h1);
    reg_expect(ADDR_CONTROL, 32'h100, "CONTROL byte 0 clear");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hF);
    reg_expect(ADDR_CONTROL, 32'h107, "CONTROL unused bits");

    // COMMAND needs byte select 0
    reg_write(ADDR_COMMAND, COMMAND_APPLY | COMMAND_SNAPSHOT, 4'hE);
    reg_expect(ADDR_STATUS, 32'h0, "COMMAND without byte 0");
    reg_expect(ADDR_APPLIED, CONTROL_DEFAULT, "COMMAND without byte 0");

    // Apply level 0, busy from the write until the acknowledge returns
    reg_write(ADDR_CONTROL, CONTROL_LEVEL0);
    wb_cycle(1'b1, ADDR_COMMAND, COMMAND_APPLY, 4'h1, 1'b0, 1'b1, data[0]);
    wb_cycle(1'b0, ADDR_STATUS, 32'h0, 4'hF, 1'b1, 1'b0, data[1]);
    if (data[1][STATUS_BUSY] !== 1'b1) begin
      fail("STATUS.busy is clear right after a COMMAND write");
    end
    wait_not_busy("apply of level 0", polls);
    reg_expect(ADDR_APPLIED, CONTROL_LEVEL0, "apply of level 0");

    // Busy seen by back-to-back reads after an apply, at the places where the
    // merge test below writes its commands
    wb_cycle(1'b1, ADDR_COMMAND, COMMAND_APPLY, 4'hF, 1'b0, 1'b1, data[0]);
    wb_cycle(1'b0, ADDR_STATUS, 32'h0, 4'hF, 1'b1, 1'b1, data[1]);
    wb_cycle(1'b0, ADDR_STATUS, 32'h0, 4'hF, 1'b1, 1'b1, data[2]);
    wb_cycle(1'b0, ADDR_STATUS, 32'h0, 4'hF, 1'b1, 1'b0, data[3]);
    merge_shown = data[2][STATUS_BUSY] === 1'b1 && data[3][STATUS_BUSY] === 1'b1;
    wait_not_busy("apply of level 0 again", polls);

    // Level 0 takes effect
    load_input("levels");
    run_pass("levels", "0_level0", 0, PATTERN_NINE, 1'b1, "levels with level 0");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS while decoded output runs");
    for (int i = 0; i < 6; i++) begin
      counts[i] = snapshot_counts[i];
    end
    if (counts[0] == 0 || counts[5] == 0) begin
      $display("note: the level 0 pass corrects nothing, so the snapshot order is not shown");
    end

    // Commands written during a transfer wait and leave together, snapshot
    // before clear; when transfers are too short for both writes to land in
    // one, the snapshot is written first so either outcome is the same
    if (merge_shown) begin
      wb_cycle(1'b1, ADDR_COMMAND, COMMAND_APPLY, 4'hF, 1'b0, 1'b1, data[0]);
      wb_cycle(1'b1, ADDR_COMMAND, COMMAND_CLEAR, 4'hF, 1'b1, 1'b1, data[0]);
      wb_cycle(1'b1, ADDR_COMMAND, COMMAND_SNAPSHOT, 4'hF, 1'b1, 1'b0, data[0]);
    end else begin
      $display("note: transfers are too short to show the merge of pending commands");
      wb_cycle(1'b1, ADDR_COMMAND, COMMAND_APPLY, 4'hF, 1'b0, 1'b1, data[0]);
      wb_cycle(1'b1, ADDR_COMMAND, COMMAND_SNAPSHOT, 4'hF, 1'b1, 1'b1, data[0]);
      wb_cycle(1'b1, ADDR_COMMAND, COMMAND_CLEAR, 4'hF, 1'b1, 1'b0, data[0]);
    end
    wait_not_busy("pending clear and snapshot", polls);
    expect_counts(counts, "pending clear and snapshot");
    clear_tallies();

    // CNT_* keep the previous snapshot until the acknowledge returns
    wb_cycle(1'b1, ADDR_COMMAND, COMMAND_SNAPSHOT, 4'hF, 1'b0, 1'b1, data[0]);
    wb_cycle(1'b0, ADDR_COUNTERS + 8'd5, 32'h0, 4'hF, 1'b1, 1'b1, data[1]);
    wb_cycle(1'b0, ADDR_STATUS, 32'h0, 4'hF, 1'b1, 1'b0, data[2]);
    if (data[2][STATUS_BUSY] === 1'b1 && data[1] !== counts[5]) begin
      fail($sformatf("CNT_BLOCKS reads %0d during a snapshot transfer, not the previous %0d", data[1], counts[5]));
    end
    wait_not_busy("snapshot after clear", polls);
    expect_counts(zero, "snapshot after clear");

    // CONTROL written while an apply waits: the value at the transfer is sent.
    // The apply waits only while the snapshot transfer lasts, so the value is
    // held to CONTROL_OFF only where the transfers were seen to be long enough.
    reg_write(ADDR_CONTROL, CONTROL_DEFAULT);
    wb_cycle(1'b1, ADDR_COMMAND, COMMAND_SNAPSHOT, 4'hF, 1'b0, 1'b1, data[0]);
    wb_cycle(1'b1, ADDR_COMMAND, COMMAND_APPLY, 4'hF, 1'b1, 1'b1, data[0]);
    wb_cycle(1'b1, ADDR_CONTROL, CONTROL_OFF, 4'hF, 1'b1, 1'b0, data[0]);
    wait_not_busy("apply with CONTROL rewritten", polls);
    if (merge_shown) begin
      reg_expect(ADDR_APPLIED, CONTROL_OFF, "apply with CONTROL rewritten");
    end else begin
      reg_read(ADDR_APPLIED, value);
      if (value !== CONTROL_OFF && value !== CONTROL_DEFAULT) begin
        fail($sformatf("apply with CONTROL rewritten: APPLIED reads %h", value));
      end
      command(COMMAND_APPLY, "apply of enable 0");
      reg_expect(ADDR_APPLIED, CONTROL_OFF, "apply of enable 0");
    end

    // STATUS during a long core reset
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(posedge wb_clk_i);
    @(negedge clk);
    reg_read(ADDR_STATUS, value);
    if (value !== 32'h5) begin
      fail($sformatf("STATUS reads %h during a core reset, expected waiting and busy", value));
    end
    @(negedge clk);
    rst_n = 1'b1;
    note_core_release();
    check_after_core_reset(CONTROL_OFF, 1'b1, "long core reset");

    // Enable 0 takes effect
    run_pass("levels", "0_disabled", 0, PATTERN_NINE, 1'b1, "levels with enable 0");

    // Clear and snapshot in one write: the snapshot comes first
    for (int i = 0; i < 6; i++) begin
      counts[i] = snapshot_counts[i];
    end
    command(COMMAND_CLEAR | COMMAND_SNAPSHOT, "clear and snapshot");
    expect_counts(counts, "clear and snapshot in one transfer");
    take_snapshot("after clear and snapshot");
    expect_counts(zero, "after clear and snapshot");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    test_random   = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    driver_random = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 17);
    if (test_name == "power_on") begin
      wb_phase_ns = 0.05 + 0.01 * real'(random_below(990));
    end
    clear_word_cycles();
    $display("note: run %s, clk %0.3f ns, seed %0d", test_name, clk_period_ns, seed);

    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(wb_phase_ns);
        forever #(wb_period_ns / 2.0) wb_clk_i = ~wb_clk_i;
      end
    join_none

    case (test_name)
      "workload": begin
        run_model_case("workload", PATTERN_NINE, 1'b1);
      end
      "line_rate": begin
        run_model_case("workload", PATTERN_LINE, 1'b1);
      end
      "gaps": begin
        run_model_case("stress", PATTERN_CLUSTERED, 1'b0, LEAD_WORDS);
      end
      "directed": begin
        run_model_case("directed", PATTERN_NINE, 1'b1);
      end
      "misplaced": begin
        run_model_case("misplaced", PATTERN_RANDOM, 1'b1);
      end
      "sparse": begin
        run_sparse();
      end
      "core_reset": begin
        run_core_reset();
      end
      "register_reset": begin
        run_register_reset();
      end
      "power_on": begin
        run_power_on();
      end
      "registers": begin
        run_registers();
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    repeat (4) @(posedge wb_clk_i);
    finish_run();
  end

endmodule
