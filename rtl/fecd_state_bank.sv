// =============================================================================
// fecd_state_bank.sv: state entries of one window pair
// =============================================================================

module fecd_state_bank #(
  parameter int SLOTS = 2
) (
  input  logic                        clk,
  input  logic                        test_mode,
  input  logic                        step,
  input  logic                        shift,
  input  logic [5:0]                  word,
  input  logic [SLOTS-1:0][1:0]       gate,
  input  logic [SLOTS-1:0][1:0][5:0]  target,
  input  logic [SLOTS-1:0][1:0][7:0]  value,
  input  logic [SLOTS-1:0][1:0]       own_hit,
  input  logic [SLOTS-1:0]            crossing,
  input  logic [SLOTS-1:0][1:0]       form,
  input  logic [SLOTS-1:0]            high,
  input  logic [63:0][7:0]            load_syndrome,
  input  logic [63:0][6:0]            load_index,
  input  logic [63:0]                 load_armed,
  output logic [63:0][7:0]            syndrome,
  output logic [63:0][6:0]            index,
  output logic [63:0]                 armed,
  output logic [63:0][7:0]            updated_syndrome,
  output logic [63:0]                 updated_armed
);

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

  for (genvar e = 0; e < 64; e++) begin : g_entry
    assign updated_syndrome[e] = syndrome[e] ^ change[e];
    assign updated_armed[e]    = armed[e] & !hit[e];
  end

  // ---------------------------------------------------------------------------
  // Entry registers
  // ---------------------------------------------------------------------------

  logic step_clk;
  logic shift_clk;
  logic shift_enable;

  assign shift_enable = step & shift;

  fecd_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step),
    .test_mode (test_mode),
    .gclk      (step_clk)
  );

  fecd_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (shift_enable),
    .test_mode (test_mode),
    .gclk      (shift_clk)
  );

  always_ff @(posedge step_clk) begin
    for (int e = 0; e < 64; e++) begin
      syndrome[e] <= shift ? load_syndrome[e] : updated_syndrome[e];
      armed[e]    <= shift ? load_armed[e] : updated_armed[e];
    end
  end

  // The index changes only when the banks shift
  always_ff @(posedge shift_clk) begin
    index <= load_index;
  end

endmodule
