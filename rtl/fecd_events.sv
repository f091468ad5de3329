// =============================================================================
// fecd_events.sv: per-period event counts
// =============================================================================

module fecd_events (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       step,
  input  logic       restart,
  input  logic       last_word,
  input  logic [3:0] grant_count,
  input  logic [2:0] cancel_count,
  input  logic [2:0] held_count,
  input  logic [1:0] uncorrected_count,
  output logic       ev_valid,
  output logic [9:0] ev_corrected,
  output logic [6:0] ev_uncorrected,
  output logic [8:0] ev_cancelled,
  output logic [8:0] ev_held
);

  logic [9:0] corrected;
  logic [6:0] uncorrected;
  logic [8:0] cancelled;
  logic [8:0] held;
  logic [9:0] corrected_sum;
  logic [6:0] uncorrected_sum;
  logic [8:0] cancelled_sum;
  logic [8:0] held_sum;
  logic       event_clk;

  // The window reports a grant step during the next step, so the counts of
  // grant step 63 open the following period.
  assign corrected_sum = corrected + 10'(grant_count);
  assign uncorrected_sum = uncorrected + 7'(uncorrected_count);
  assign cancelled_sum = cancelled + 9'(cancel_count);
  assign held_sum = held + 9'(held_count);

  // Period accumulators
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected <= 10'd0;
      uncorrected <= 7'd0;
      cancelled <= 9'd0;
      held <= 9'd0;
    end else if (step) begin
      if (restart || last_word) begin
        corrected <= 10'd0;
        uncorrected <= 7'd0;
        cancelled <= 9'd0;
        held <= 9'd0;
      end else begin
        corrected <= corrected_sum;
        uncorrected <= uncorrected_sum;
        cancelled <= cancelled_sum;
        held <= held_sum;
      end
    end
  end

  // Period totals
  fecd_clock_gate u_event_gate (
    .clk       (clk),
    .enable    (step & last_word),
    .test_mode (test_mode),
    .gclk      (event_clk)
  );

  always_ff @(posedge event_clk) begin
    ev_corrected <= corrected_sum;
    ev_uncorrected <= uncorrected_sum;
    ev_cancelled <= cancelled_sum;
    ev_held <= held_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= step & last_word;
    end
  end

endmodule
