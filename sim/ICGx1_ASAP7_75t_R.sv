// =============================================================================
// ICGx1_ASAP7_75t_R.sv: simulation model of the clock gate cell
// =============================================================================

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  // Enable latch, transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
