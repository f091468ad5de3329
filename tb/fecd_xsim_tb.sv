// =============================================================================
// fecd_xsim_tb.sv: four-state reset check of fecd
// =============================================================================

`timescale 1ns/1ps

module fecd_xsim_tb;

  // ---------------------------------------------------------------------------
  // Run length
  // ---------------------------------------------------------------------------

  localparam int RUN_CYCLES = 600;
  localparam int SIGNALS    = 26;

  // The interface minimum for the overlap of both resets
  int reset_cycles = 4;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic          clk         = 1'b0;
  logic          rst_n;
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
  logic          wb_rst_i;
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

  fecd dut (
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

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #0.5 clk = !clk;

  // The offset keeps the two clocks from sharing edges
  initial begin
    #1.3;
    forever #5 wb_clk_i = !wb_clk_i;
  end

  // ---------------------------------------------------------------------------
  // Watched signals
  // ---------------------------------------------------------------------------

  typedef enum {CONTROL, INTERNAL, DATA} role_t;

  string   names [SIGNALS];
  role_t   roles [SIGNALS];
  realtime first_unknown [SIGNALS];
  realtime last_unknown [SIGNALS];
  bit      released = 1'b0;

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      first_unknown[index] = -1.0;
      last_unknown[index] = -1.0;
    end
  end

  // Internal states count from the release, control outputs from the third
  // clock edge in reset, at which they must be cleared
  task automatic watch(input int index, input string name, input role_t role, input logic [255:0] value);
    names[index] = name;
    roles[index] = role;
    if ($isunknown(value) && (role != INTERNAL || released)) begin
      if (first_unknown[index] < 0.0)
        first_unknown[index] = $realtime;
      last_unknown[index] = $realtime;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------

  // Sampled at the falling edges, half a period after the outputs change.
  // Generate blocks are named as in the elaborated netlist.
  bit in_window    = 1'b0;
  bit in_window_wb = 1'b0;

  always @(negedge clk) begin
    if (in_window) begin
      watch(0,  "out_valid",              CONTROL,  out_valid);
      watch(1,  "out_start",              CONTROL,  out_start);
      watch(2,  "st_valid",               CONTROL,  st_valid);
      watch(3,  "st_uncorrected",         CONTROL,  st_uncorrected);
      watch(4,  "st_sync",                CONTROL,  st_sync);
      watch(5,  "st_corrected",           CONTROL,  st_corrected);
      watch(6,  "scan_out",               CONTROL,  scan_out);
      watch(8,  "core_rst_n",             INTERNAL, dut.core_rst_n);
      watch(9,  "waiting",                INTERNAL, dut.waiting);
      watch(10, "acknowledge",            INTERNAL, dut.acknowledge);
      watch(11, "cfg_level, cfg_enable",  INTERNAL, {dut.cfg_level, dut.cfg_enable});
      watch(12, "word_valid, word_start", INTERNAL, {dut.word_valid, dut.word_start});
      watch(13, "bus_valid, bus_start",   INTERNAL, {dut.bus_valid, dut.bus_start});
      watch(14, "start_delay",            INTERNAL, dut.start_delay);
      watch(15, "row_valid, row_start",   INTERNAL, {dut.\g_lane[0].row_valid , dut.\g_lane[0].row_start ,
                                                     dut.\g_lane[1].row_valid , dut.\g_lane[1].row_start ,
                                                     dut.\g_lane[2].row_valid , dut.\g_lane[2].row_start ,
                                                     dut.\g_lane[3].row_valid , dut.\g_lane[3].row_start });
      watch(16, "dec_valid",              INTERNAL, dut.dec_valid);
      watch(17, "dec_start",              INTERNAL, dut.dec_start);
      watch(18, "ev_valid",               INTERNAL, dut.ev_valid);
      watch(19, "ev_restart, ev_sync",    INTERNAL, {dut.ev_restart, dut.ev_sync});
      watch(20, "started, loaded",        INTERNAL, {dut.\g_lane[0].u_slice .u_control.started,
                                                     dut.\g_lane[0].u_slice .u_control.loaded,
                                                     dut.\g_lane[1].u_slice .u_control.started,
                                                     dut.\g_lane[1].u_slice .u_control.loaded,
                                                     dut.\g_lane[2].u_slice .u_control.started,
                                                     dut.\g_lane[2].u_slice .u_control.loaded,
                                                     dut.\g_lane[3].u_slice .u_control.started,
                                                     dut.\g_lane[3].u_slice .u_control.loaded});
      watch(21, "loading",                INTERNAL, {dut.\g_lane[0].u_slice .u_control.loading,
                                                     dut.\g_lane[1].u_slice .u_control.loading,
                                                     dut.\g_lane[2].u_slice .u_control.loading,
                                                     dut.\g_lane[3].u_slice .u_control.loading});
      watch(24, "out_data",               DATA,     out_data);
    end
  end

  always @(negedge wb_clk_i) begin
    if (in_window_wb) begin
      watch(7,  "wb_ack_o",               CONTROL,  wb_ack_o);
      watch(22, "u_regs request",         INTERNAL, dut.u_regs.request);
      watch(23, "u_regs busy",            INTERNAL, dut.u_regs.busy);
      watch(25, "wb_dat_o",               DATA,     wb_dat_o);
    end
  end

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------

  realtime release_time;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    rst_n = 1'b0;
    wb_rst_i = 1'b1;

    fork
      begin
        repeat (3) @(posedge clk);
        in_window = 1'b1;
      end
      begin
        repeat (2) @(posedge wb_clk_i);
        in_window_wb = 1'b1;
      end
    join_none

    repeat (reset_cycles) @(posedge wb_clk_i);
    #1;
    wb_rst_i = 1'b0;
    rst_n = 1'b1;
    released = 1'b1;
    release_time = $realtime;

    repeat (RUN_CYCLES) @(posedge clk);
    #0.25;
    report();
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  task automatic report();
    int      controls;
    int      internals;
    int      first;
    role_t   role;
    string   result;

    $display("Both resets held for %0d wb_clk_i cycles, released at %0.1f ns, checked to %0.1f ns",
             reset_cycles, release_time, $realtime);
    $display("%-24s %-9s %-8s %-11s %s", "Signal", "Role", "Result", "First (ns)", "Last (ns)");

    controls = 0;
    internals = 0;
    first = -1;
    for (int index = 0; index < SIGNALS; index++) begin
      role = roles[index];
      if (first_unknown[index] < 0.0) begin
        result = role == DATA ? "known" : "pass";
        $display("%-24s %-9s %-8s %-11s %s", names[index], role.name(), result, "-", "-");
      end else begin
        result = role == DATA ? "unknown" : "FAIL";
        $display("%-24s %-9s %-8s %-11.1f %0.1f", names[index], role.name(), result,
                 first_unknown[index], last_unknown[index]);
        if (role == CONTROL)
          controls++;
        if (role == INTERNAL)
          internals++;
        if (role != DATA && (first < 0 || first_unknown[index] < first_unknown[first]))
          first = index;
      end
    end

    if (first >= 0) begin
      $display("XSIM FAIL %0d control outputs and %0d internal states unknown, first %s at %0.1f ns",
               controls, internals, names[first], first_unknown[first]);
      $fatal(1);
    end
    $display("XSIM PASS");
    $finish;
  endtask

endmodule
