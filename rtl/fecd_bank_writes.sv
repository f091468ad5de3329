// =============================================================================
// fecd_bank_writes.sv: granted flips gathered per state entry
// =============================================================================

module fecd_bank_writes #(
  parameter int SLOTS = 2
) (
  input  logic [5:0]                  word,
  input  logic [63:0][6:0]            index,
  input  logic [SLOTS-1:0][1:0]       gate,
  input  logic [SLOTS-1:0][1:0][5:0]  target,
  input  logic [SLOTS-1:0][1:0][7:0]  value,
  input  logic [SLOTS-1:0][1:0]       own_hit,
  input  logic [SLOTS-1:0]            crossing,
  input  logic [SLOTS-1:0][1:0]       form,
  input  logic [SLOTS-1:0]            high,
  output logic [63:0][7:0]            change,
  output logic [63:0]                 hit
);

  // ---------------------------------------------------------------------------
  // Target decode per slot
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][1:0][63:0] select;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar j = 0; j < 2; j++) begin : g_flip
      for (genvar e = 0; e < 64; e++) begin : g_entry
        assign select[s][j][e] = gate[s][j] & (target[s][j] == 6'(e));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Every crossing flip of a grant step sits at position w, 2w or 2w+1 of its
  // target half, w being the read step, so two compares per entry serve all
  // slots.
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic                  same_word;
    logic                  same_half;
    logic [SLOTS-1:0]      enable;
    logic [SLOTS-1:0]      match;
    logic [SLOTS-1:0][7:0] term;

    assign same_word = index[e][5:0] == word;
    assign same_half = index[e][5:1] == word[4:0];

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic position_match;

      assign enable[s]      = select[s][0][e] | select[s][1][e];
      assign position_match = (index[e][6] == high[s])
                            & ((form[s] == 2'd0) ? same_word : (same_half & (index[e][0] == form[s][1])));
      assign match[s]       = crossing[s] ? position_match : own_hit[s][e % 2];
      assign term[s]        = enable[s] ? value[s][e % 2] : 8'd0;
    end

    always_comb begin
      change[e] = 8'd0;
      for (int s = 0; s < SLOTS; s++) begin
        change[e] ^= term[s];
      end
    end

    assign hit[e] = |(enable & match);
  end

endmodule
