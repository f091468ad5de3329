// =============================================================================
// fecd_complete_bank.sv: state entries of the completing pair
// =============================================================================

module fecd_complete_bank #(
  parameter int SLOTS = 2
) (
  input  logic                        clk,
  input  logic                        test_mode,
  input  logic                        step,
  input  logic                        shift,
  input  logic [5:0]                  step_word,
  input  logic [5:0]                  word,
  input  logic [SLOTS-1:0][1:0]       gate,
  input  logic [SLOTS-1:0][1:0][5:0]  target,
  input  logic [SLOTS-1:0][1:0][7:0]  value,
  input  logic [SLOTS-1:0][1:0]       own_hit,
  input  logic [SLOTS-1:0]            crossing,
  input  logic [SLOTS-1:0][1:0]       form,
  input  logic [SLOTS-1:0]            high,
  input  logic [7:0]                  row_syndrome,
  input  logic [2:0]                  row_reliability,
  input  logic [5:0]                  row_column,
  input  logic [63:0][7:0]            load_syndrome,
  input  logic [63:0][5:0]            load_row,
  input  logic [63:0][2:0]            load_reliability,
  output logic [63:0][7:0]            updated_syndrome,
  output logic [63:0][6:0]            updated_index,
  output logic [63:0][2:0]            updated_reliability,
  output logic [63:0]                 updated_used
);

  logic [63:0][7:0] syndrome;
  logic [63:0][6:0] index;
  logic [63:0][2:0] reliability;
  logic [63:0]      used;

  // ---------------------------------------------------------------------------
  // Granted writes
  // ---------------------------------------------------------------------------

  logic [63:0][7:0] change;
  logic [63:0]      hit;

  fecd_bank_writes #(
    .SLOTS (SLOTS)
  ) u_writes (
    .word    (word),
    .index   (index),
    .gate    (gate),
    .target  (target),
    .value   (value),
    .own_hit (own_hit),
    .crossing   (crossing),
    .form    (form),
    .high    (high),
    .change  (change),
    .hit     (hit)
  );

  // ---------------------------------------------------------------------------
  // Completion by row w of the loading block
  // ---------------------------------------------------------------------------

  // A flip at the old index in the completing step loses to a replaced
  // index, whose position has not been flipped.
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic completing;
    logic replace;

    assign completing = step_word == 6'(e);
    assign replace    = completing & (row_reliability < reliability[e]);

    assign updated_syndrome[e]    = syndrome[e] ^ change[e] ^ (completing ? row_syndrome : 8'd0);
    assign updated_index[e]       = replace ? {1'b1, row_column} : index[e];
    assign updated_reliability[e] = replace ? row_reliability : reliability[e];
    assign updated_used[e]        = !replace & (used[e] | hit[e]);
  end

  // ---------------------------------------------------------------------------
  // Entry registers
  // ---------------------------------------------------------------------------

  logic step_clk;

  fecd_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step),
    .test_mode (test_mode),
    .gclk      (step_clk)
  );

  always_ff @(posedge step_clk) begin
    for (int e = 0; e < 64; e++) begin
      if (shift) begin
        syndrome[e]    <= load_syndrome[e];
        index[e]       <= {1'b0, load_row[e]};
        reliability[e] <= load_reliability[e];
        used[e]        <= 1'b0;
      end else begin
        syndrome[e]    <= updated_syndrome[e];
        index[e]       <= updated_index[e];
        reliability[e] <= updated_reliability[e];
        used[e]        <= updated_used[e];
      end
    end
  end

endmodule
