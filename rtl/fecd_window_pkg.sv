// =============================================================================
// fecd_window_pkg.sv: code tables and decode schedule
// =============================================================================

package fecd_window_pkg;

  // ---------------------------------------------------------------------------
  // Table construction
  // ---------------------------------------------------------------------------

  function automatic logic [127:0][7:0] build_columns();
    logic [127:0][7:0] columns;
    int                count;
    int                weight;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int b = 0; b < 8; b++) begin
        weight += (value >> b) & 1;
      end
      if (weight >= 3 && (weight % 2) == 1) begin
        columns[count] = 8'(value);
        count++;
      end
    end
    for (int p = 120; p < 128; p++) begin
      columns[p] = 8'(1 << (p - 120));
    end
    return columns;
  endfunction

  localparam logic [127:0][7:0] COLUMNS = build_columns();

  // Exactly one of 2u and 2u+1 has odd weight, so pos() is a function of
  // syndrome[7:1] alone.
  function automatic logic [127:0][6:0] build_positions();
    logic [127:0][6:0] positions;
    for (int p = 0; p < 128; p++) begin
      positions[COLUMNS[p][7:1]] = 7'(p);
    end
    return positions;
  endfunction

  localparam logic [127:0][6:0] POSITIONS = build_positions();

  // ---------------------------------------------------------------------------
  // Lookups
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] code_column(input logic [6:0] position);
    return COLUMNS[position];
  endfunction

  function automatic logic [6:0] code_position(input logic [7:0] syndrome);
    return POSITIONS[syndrome[7:1]];
  endfunction

  // Depth of node n of a binary tree in heap order, the root being node 1
  function automatic int node_depth(input int n);
    int depth;
    depth = 0;
    for (int rest = n; rest > 1; rest = rest / 2) begin
      depth++;
    end
    return depth;
  endfunction

  // ---------------------------------------------------------------------------
  // Decode schedule
  // ---------------------------------------------------------------------------

  // Pair role of decoder k: 0 is P0, 1 is P1, 2 is P2
  function automatic int decoder_role(input int decoders, input int k);
    if (decoders == 3) begin
      return 2 - k;
    end
    return (k < 2) ? 2 : 3 - k;
  endfunction

  // Codeword form of decoder k: 0 reads w, 1 reads 2w, 2 reads 2w+1
  function automatic int decoder_form(input int decoders, input int k);
    if (decoders == 4 && k < 2) begin
      return k + 1;
    end
    return 0;
  endfunction

  function automatic logic [5:0] form_codeword(input int form, input logic [5:0] word);
    case (form)
      1:       return {word[4:0], 1'b0};
      2:       return {word[4:0], 1'b1};
      default: return word;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Write sources and bank slots
  // ---------------------------------------------------------------------------

  // Source 0..2 is the own write into pair role 0..2, source 3+k the
  // crossing write of decoder k into the older pair (left flips) and source
  // 3+D+k its crossing write into the newer pair (right flips).
  function automatic int source_bank(input int decoders, input int source);
    if (source < 3) begin
      return source;
    end
    if (source < 3 + decoders) begin
      return decoder_role(decoders, source - 3) - 1;
    end
    return decoder_role(decoders, source - 3 - decoders) + 1;
  endfunction

  // Source on a slot of bank b (3 is the completing bank), -1 leaving the
  // slot idle
  function automatic int slot_source(input int decoders, input int bank, input int slot);
    int count;
    count = 0;
    for (int source = 0; source < 3 + 2 * decoders; source++) begin
      if (source_bank(decoders, source) == bank) begin
        if (count == slot) begin
          return source;
        end
        count++;
      end
    end
    return -1;
  endfunction

  function automatic int bank_slots(input int decoders, input int bank);
    int slots;
    slots = 0;
    for (int source = 0; source < 3 + 2 * decoders; source++) begin
      if (source_bank(decoders, source) == bank) begin
        slots++;
      end
    end
    return slots;
  endfunction

endpackage
