// =============================================================================
// fecd_sync.sv: two-flop synchronizer
// =============================================================================

module fecd_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
