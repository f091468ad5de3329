// =============================================================================
// fecd_control.sv: core settings, event counters and snapshot
// =============================================================================

module fecd_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             request,
  input  logic [2:0]       transfer_level,
  input  logic             transfer_enable,
  input  logic             transfer_clear,
  input  logic             transfer_snapshot,
  output logic             acknowledge,
  output logic             waiting,
  output logic [2:0]       cfg_level,
  output logic             cfg_enable,
  input  logic [11:0]      count_corrected,
  input  logic [8:0]       count_uncorrected,
  input  logic [10:0]      count_cancelled,
  input  logic [10:0]      count_held,
  input  logic             count_restart,
  input  logic             count_block,
  output logic [5:0][31:0] snapshot
);

  logic             request_sync;
  logic             transfer;
  logic             clear_due;
  logic             snapshot_due;
  logic             settling;
  logic             take_clear;
  logic             take_snapshot;
  logic [5:0][15:0] amounts;
  logic [5:0][15:0] count_low;
  logic [5:0][15:0] count_high;
  logic [5:0]       carry;
  logic             snapshot_clk;

  // ---------------------------------------------------------------------------
  // Request and acknowledge
  // ---------------------------------------------------------------------------

  fecd_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The acknowledge follows the synchronized request in every cycle. Out of
  // reset a change of phase is a transfer; in reset it is adopted with no
  // transfer, so a request that meets a core reset is dropped yet answered.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign transfer = rst_n & (request_sync ^ acknowledge);

  // ---------------------------------------------------------------------------
  // Applied settings
  // ---------------------------------------------------------------------------

  // The transfer words are held on the register side from the request until
  // the acknowledge returns, so they are sampled here under the synchronized
  // request alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b1;
      cfg_level <= 3'd3;
      cfg_enable <= 1'b1;
    end else if (transfer) begin
      waiting <= 1'b0;
      cfg_level <= transfer_level;
      cfg_enable <= transfer_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  assign amounts[0] = 16'(count_corrected);
  assign amounts[1] = 16'(count_uncorrected);
  assign amounts[2] = 16'(count_cancelled);
  assign amounts[3] = 16'(count_held);
  assign amounts[4] = 16'(count_restart);
  assign amounts[5] = 16'(count_block);

  // Each counter adds into its low half and passes the carry to the high half
  // one cycle later, to keep the 32-bit sum out of one clock period. A carry
  // is pending for one cycle at most, and the next one is at least 15 events
  // away, so a snapshot or clear that meets one waits a single cycle.
  assign settling = |carry;
  assign take_clear = clear_due & !settling;
  assign take_snapshot = snapshot_due & !settling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_due <= 1'b0;
      snapshot_due <= 1'b0;
    end else begin
      clear_due <= (clear_due & settling) | (transfer & transfer_clear);
      snapshot_due <= (snapshot_due & settling) | (transfer & transfer_snapshot);
    end
  end

  // A clear wins over the count of its own cycle
  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (!rst_n || take_clear) begin
        count_low[index] <= '0;
        count_high[index] <= '0;
        carry[index] <= 1'b0;
      end else begin
        {carry[index], count_low[index]} <= 17'(count_low[index]) + 17'(amounts[index]);
        count_high[index] <= count_high[index] + 16'(carry[index]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  // No reset, so a core reset can never tear a value that the register side
  // is copying
  fecd_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (take_snapshot),
    .test_mode (test_mode),
    .gclk      (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int index = 0; index < 6; index++)
      snapshot[index] <= {count_high[index], count_low[index]};
  end

endmodule
