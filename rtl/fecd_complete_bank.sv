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
  input  logic [2:0]                  cfg_level,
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
  output logic [63:0][7:0]            syndrome,
  output logic [63:0][6:0]            index,
  output logic [63:0]                 used,
  output logic [63:0][7:0]            updated_syndrome,
  output logic [63:0]                 updated_armed
);

  logic [63:0][2:0] reliability;

  // ---------------------------------------------------------------------------
  // Granted writes
  // ---------------------------------------------------------------------------

  logic [63:0][7:0] change;
  logic [63:0]      hit;

  fecd_bank_writes #(
    .SLOTS (SLOTS)
  ) u_writes (
    .word     (word),
    .index    (index),
    .gate     (gate),
    .target   (target),
    .value    (value),
    .own_hit  (own_hit),
    .crossing (crossing),
    .form     (form),
    .high     (high),
    .change   (change),
    .hit      (hit)
  );

  // Entries as they enter P2 at a bank shift. After step 63 the used flag
  // also holds the reliability test, so it stands for the armed flag.
  for (genvar e = 0; e < 64; e++) begin : g_leave
    assign updated_syndrome[e] = syndrome[e] ^ change[e];
    assign updated_armed[e]    = !(used[e] | hit[e]);
  end

  // ---------------------------------------------------------------------------
  // Completion by row w of the loading block
  // ---------------------------------------------------------------------------

  // At a bank shift the accumulators enter and entry 0 completes at once.
  // A flip at the old index in the completing step loses to a replaced
  // index, whose position has not been flipped.
  logic last;

  assign last = step_word == 6'd63;

  logic [63:0][7:0] next_syndrome;
  logic [63:0][6:0] next_index;
  logic [63:0][2:0] next_reliability;
  logic [63:0]      next_used;

  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic       completing;
    logic [7:0] completion;
    logic [6:0] kept_index;
    logic [2:0] kept_reliability;
    logic       kept_used;
    logic       replace;

    assign completing       = step_word == 6'(e);
    assign completion       = completing ? row_syndrome : 8'd0;
    assign kept_index       = shift ? {1'b0, load_row[e]} : index[e];
    assign kept_reliability = shift ? load_reliability[e] : reliability[e];
    assign kept_used        = !shift & (used[e] | hit[e]);
    assign replace          = completing & (row_reliability < kept_reliability);

    assign next_syndrome[e]    = shift ? (load_syndrome[e] ^ completion) : ((syndrome[e] ^ completion) ^ change[e]);
    assign next_index[e]       = replace ? {1'b1, row_column} : kept_index;
    assign next_reliability[e] = replace ? row_reliability : kept_reliability;
    assign next_used[e]        = (!replace & kept_used) | (last & (next_reliability[e] > cfg_level));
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
    syndrome    <= next_syndrome;
    index       <= next_index;
    reliability <= next_reliability;
    used        <= next_used;
  end

endmodule
