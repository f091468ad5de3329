// =============================================================================
// fecd_slice_tb.sv: one slice against the reference model, for DECODERS 3 or 4
// =============================================================================
//
// Drives fecd_slice with the rows of one case of tests/slice (written by
// model/gen_slice_cases.py) and compares its ports with the model's Slice:
//
// - every dec_valid carries the next expected row (dec_start and dec_data),
//   a fixed number of clk cycles after the row of the step that produced it
//   entered, and no expected row is left over at the end;
// - every ev_valid carries the next period's four counts, and every
//   ev_restart the next restart, each a fixed number of cycles after its
//   step's row;
// - dec_data changes only in a cycle with dec_valid.
//
// The top's bench cannot run DECODERS 4, since the top builds 3 (Specification,
// section 9.1); this bench sets the slice's parameter itself.
//
// Plusargs: +case=NAME (a folder of tests/slice), +gaps=1 for random idle
// cycles between rows, +seed=N for their pattern. The last line is SLICE
// BENCH PASS, or SLICE BENCH FAIL with the count of mismatches, which also
// ends the run with a non-zero exit code.

`timescale 1ns / 1ps

module fecd_slice_tb #(
  parameter int DECODERS = 4
);

  localparam int MAX_ROWS    = 2048;
  localparam int MAX_OUTPUTS = 2048;
  localparam int MAX_EVENTS  = 128;
  localparam int END_STEP    = 16'hffff;
  localparam int DRAIN       = 400;
  localparam int WATCHDOG    = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         row_valid = 1'b0;
  logic         row_start = 1'b0;
  logic [255:0] row_data = '0;
  logic         dec_valid;
  logic         dec_start;
  logic [63:0]  dec_data;
  logic         ev_valid;
  logic         ev_restart;
  logic         ev_sync;
  logic [9:0]   ev_corrected;
  logic [6:0]   ev_uncorrected;
  logic [8:0]   ev_cancelled;
  logic [8:0]   ev_held;
  logic [3:0]   scan_out;

  fecd_slice #(
    .DECODERS (DECODERS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .row_valid      (row_valid),
    .row_start      (row_start),
    .row_data       (row_data),
    .cfg_level      (3'd3),
    .cfg_enable     (1'b1),
    .dec_valid      (dec_valid),
    .dec_start      (dec_start),
    .dec_data       (dec_data),
    .ev_valid       (ev_valid),
    .ev_restart     (ev_restart),
    .ev_sync        (ev_sync),
    .ev_corrected   (ev_corrected),
    .ev_uncorrected (ev_uncorrected),
    .ev_cancelled   (ev_cancelled),
    .ev_held        (ev_held),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = !clk;

  // Case files: rows are start and 64 nibbles {reliability, hard}; expected
  // rows are step, start and dec_data; events are step, kind (bit 0
  // ev_valid, bit 1 ev_restart) and the corrected, uncorrected, cancelled
  // and held counts
  logic [259:0] rows    [MAX_ROWS];
  logic [83:0]  outputs [MAX_OUTPUTS];
  logic [63:0]  events  [MAX_EVENTS];

  string case_name;
  int    gaps;
  int    seed;
  int    row_count;
  int    errors;
  int    cycle;
  int    row_cycle [MAX_ROWS];
  int    next_output;
  int    next_event;
  int    dec_latency;
  int    ev_latency;
  int    restart_latency;
  logic  out_of_reset;
  logic [63:0] last_dec_data;

  // A missing case file fails the run ($readmemh alone only warns)
  task automatic read_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SLICE BENCH FAIL cannot read %s", path);
      $fatal(1);
    end
    $fclose(handle);
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("SLICE BENCH MISMATCH cycle %0d: %s", cycle, text);
    end
  endtask

  // Latency in cycles from a step's row to the port that shows it, the same
  // for every output of one kind
  task automatic check_latency(input string what, input int step, inout int latency);
    int seen;
    if (step >= row_count) begin
      fail($sformatf("%s of step %0d, beyond the %0d rows", what, step, row_count));
      return;
    end
    seen = cycle - row_cycle[step];
    if (latency < 0) begin
      latency = seen;
      $display("slice bench: %s %0d cycles after its step's row", what, seen);
    end else if (seen != latency) begin
      fail($sformatf("%s of step %0d after %0d cycles, not %0d", what, step, seen, latency));
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("SLICE BENCH FAIL no +case");
      $fatal(1);
    end
    if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_file({"tests/slice/", case_name, "/rows.hex"});
    read_file({"tests/slice/", case_name, $sformatf("/expect_d%0d.hex", DECODERS)});
    read_file({"tests/slice/", case_name, $sformatf("/events_d%0d.hex", DECODERS)});
    for (int k = 0; k < MAX_ROWS; k++) rows[k] = {4'hf, 256'd0};
    for (int k = 0; k < MAX_OUTPUTS; k++) outputs[k] = {16'(END_STEP), 68'd0};
    for (int k = 0; k < MAX_EVENTS; k++) events[k] = {16'(END_STEP), 48'd0};
    $readmemh({"tests/slice/", case_name, "/rows.hex"}, rows);
    $readmemh({"tests/slice/", case_name, $sformatf("/expect_d%0d.hex", DECODERS)}, outputs);
    $readmemh({"tests/slice/", case_name, $sformatf("/events_d%0d.hex", DECODERS)}, events);
    row_count = 0;
    while (row_count < MAX_ROWS && rows[row_count][259:256] != 4'hf) row_count++;
    if (row_count == 0 || row_count == MAX_ROWS) begin
      $display("SLICE BENCH FAIL case %s: %0d rows read", case_name, row_count);
      $fatal(1);
    end
    $display("slice bench: case %s, DECODERS %0d, %0d rows, gaps %0d, seed %0d",
             case_name, DECODERS, row_count, gaps, seed);
  end

  // Reset, then one row a cycle, or with random idle cycles
  initial begin
    errors = 0;
    cycle = 0;
    next_output = 0;
    next_event = 0;
    dec_latency = -1;
    ev_latency = -1;
    restart_latency = -1;
    out_of_reset = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    out_of_reset = 1'b1;
    for (int k = 0; k < row_count; k++) begin
      while (gaps != 0 && ($urandom % 4) == 0) begin
        row_valid = 1'b0;
        row_start = 1'b0;
        row_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        @(negedge clk);
      end
      row_valid = 1'b1;
      row_start = rows[k][256];
      row_data  = rows[k][255:0];
      row_cycle[k] = cycle + 1;
      @(negedge clk);
    end
    row_valid = 1'b0;
    row_start = 1'b0;
    repeat (DRAIN) @(negedge clk);
    if (outputs[next_output][83:68] != 16'(END_STEP)) begin
      fail($sformatf("%0d expected rows never came, the first of step %0d",
                     MAX_OUTPUTS, outputs[next_output][83:68]));
    end
    if (events[next_event][63:48] != 16'(END_STEP)) begin
      fail($sformatf("expected events never came, the first of step %0d",
                     events[next_event][63:48]));
    end
    $display("slice bench: %0d rows and %0d events compared", next_output, next_event);
    if (errors == 0) begin
      $display("SLICE BENCH PASS");
      $finish;
    end else begin
      $display("SLICE BENCH FAIL %0d mismatches", errors);
      $fatal(1);
    end
  end

  // cycle counts rising edges; a row driven before edge n is taken at it
  always @(posedge clk) cycle <= cycle + 1;

  // Ports are registered in the slice and read between edges
  always @(negedge clk) begin
    if (out_of_reset) begin
      if (dec_valid) begin
        if (outputs[next_output][83:68] == 16'(END_STEP)) begin
          fail("dec_valid with no expected row left");
        end else begin
          check_latency("decoded row", int'(outputs[next_output][83:68]), dec_latency);
          if (dec_start !== outputs[next_output][64]
              || dec_data !== outputs[next_output][63:0]) begin
            fail($sformatf("row %0d of step %0d: start %b data %h, expected %b %h",
                           next_output, outputs[next_output][83:68], dec_start, dec_data,
                           outputs[next_output][64], outputs[next_output][63:0]));
          end
          next_output++;
        end
      end else if (dec_data !== last_dec_data) begin
        fail("dec_data changed without dec_valid");
      end
      if (ev_valid || ev_restart) begin
        if (events[next_event][63:48] == 16'(END_STEP)) begin
          fail($sformatf("ev_valid %b ev_restart %b with no expected event left", ev_valid, ev_restart));
        end else if ({ev_restart, ev_valid} !== events[next_event][45:44]) begin
          fail($sformatf("event %0d of step %0d: ev_restart %b ev_valid %b, expected kind %0d",
                         next_event, events[next_event][63:48], ev_restart, ev_valid,
                         events[next_event][47:44]));
          next_event++;
        end else begin
          if (ev_valid) begin
            check_latency("period event", int'(events[next_event][63:48]), ev_latency);
            if (ev_corrected !== events[next_event][41:32]
                || ev_uncorrected !== events[next_event][30:24]
                || ev_cancelled !== events[next_event][20:12]
                || ev_held !== events[next_event][8:0]) begin
              fail($sformatf("event %0d of step %0d: counts %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                             next_event, events[next_event][63:48],
                             ev_corrected, ev_uncorrected, ev_cancelled, ev_held,
                             events[next_event][41:32], events[next_event][30:24],
                             events[next_event][20:12], events[next_event][8:0]));
            end
          end
          if (ev_restart) begin
            check_latency("restart", int'(events[next_event][63:48]), restart_latency);
          end
          next_event++;
        end
      end
    end
    last_dec_data <= dec_data;
  end

  initial begin
    #(WATCHDOG * 1.0);
    $display("SLICE BENCH FAIL watchdog at %0d cycles", cycle);
    $fatal(1);
  end

endmodule
