// =============================================================================
// fecd_window.sv: decode window of one slice
// =============================================================================

module fecd_window
  import fecd_window_pkg::*;
#(
  parameter int DECODERS = 3,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            row_valid_in,
  input  logic [255:0]    row_data_in,
  input  logic            step,
  input  logic [5:0]      step_word,
  input  logic            restart,
  input  logic [255:0]    row_data,
  input  logic [2:0]      pair_valid,
  input  logic [4:0][2:0] role_block,
  input  logic [4:0][3:0] queue_room,
  input  logic [2:0]      cfg_level,
  input  logic            cfg_enable,
  output logic [7:0]      grant_valid,
  output logic [7:0][2:0] grant_block,
  output logic [7:0][5:0] grant_row,
  output logic [7:0][5:0] grant_col,
  output logic [3:0]      grant_count,
  output logic [2:0]      cancel_count,
  output logic [2:0]      held_count,
  output logic [1:0]      uncorrected_count
);

  localparam int SOURCES = 3 + 2 * DECODERS;

  // ---------------------------------------------------------------------------
  // Load unit
  // ---------------------------------------------------------------------------

  logic [7:0]       row_syndrome;
  logic [2:0]       row_reliability;
  logic [5:0]       row_column;
  logic [63:0][7:0] column_syndrome;
  logic [63:0][5:0] column_row;
  logic [63:0][2:0] column_reliability;

  fecd_load u_load (
    .clk                 (clk),
    .test_mode           (test_mode),
    .row_valid_in        (row_valid_in),
    .row_data_in         (row_data_in),
    .step                (step),
    .step_word           (step_word),
    .row_data            (row_data),
    .row_syndrome        (row_syndrome),
    .row_reliability     (row_reliability),
    .row_column          (row_column),
    .syndrome            (column_syndrome),
    .row                 (column_row),
    .reliability         (column_reliability)
  );

  // ---------------------------------------------------------------------------
  // Pipeline registers between read step and grant step
  // ---------------------------------------------------------------------------

  logic [5:0]                                read_word;
  logic                                      shifted;
  logic [DECODERS-1:0]                       pending_propose;
  logic [DECODERS-1:0]                       pending_nonzero;
  logic [DECODERS-1:0]                       pending_double;
  logic [DECODERS-1:0][7:0]                  pending_syndrome;
  logic [DECODERS-1:0]                       pending_flips_index;
  logic [DECODERS-1:0][1:0][6:0]             pending_position;
  logic [3:0][2:0]                           pending_role_block;
  logic [DECODERS-1:0][1:0][DECODERS-1:0]    pending_collide;
  logic [DECODERS-1:0]                       stale;

  // ---------------------------------------------------------------------------
  // State file
  // ---------------------------------------------------------------------------

  // The banks shift at the end of the step after step 63, so the grants of
  // the reads of step 63 land in the banks that were read. Step 0 reads the
  // next newer bank instead, and the completing bank takes the accumulators
  // with entry 0 completed.
  logic [2:0][63:0][7:0] window_syndrome;
  logic [2:0][63:0][6:0] window_index;
  logic [2:0][63:0]      window_armed;
  logic [2:0][63:0][7:0] window_updated_syndrome;
  logic [2:0][63:0]      window_updated_armed;
  logic [63:0][7:0]      complete_syndrome;
  logic [63:0][6:0]      complete_index;
  logic [63:0]           complete_used;
  logic [63:0][7:0]      complete_updated_syndrome;
  logic [63:0]           complete_updated_armed;

  // Write sources of the grant step
  logic [SOURCES-1:0][1:0]      source_gate;
  logic [SOURCES-1:0][1:0][5:0] source_target;
  logic [SOURCES-1:0][1:0][7:0] source_value;
  logic [SOURCES-1:0][1:0]      source_own_hit;
  logic [SOURCES-1:0]           source_cross;
  logic [SOURCES-1:0][1:0]      source_form;
  logic [SOURCES-1:0]           source_high;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam int SLOTS = bank_slots(DECODERS, b);

    logic [SLOTS-1:0][1:0]      gate;
    logic [SLOTS-1:0][1:0][5:0] target;
    logic [SLOTS-1:0][1:0][7:0] value;
    logic [SLOTS-1:0][1:0]      own_hit;
    logic [SLOTS-1:0]           crossing;
    logic [SLOTS-1:0][1:0]      form;
    logic [SLOTS-1:0]           high;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      localparam int SOURCE = slot_source(DECODERS, b, s);

      assign gate[s]     = source_gate[SOURCE];
      assign target[s]   = source_target[SOURCE];
      assign value[s]    = source_value[SOURCE];
      assign own_hit[s]  = source_own_hit[SOURCE];
      assign crossing[s] = source_cross[SOURCE];
      assign form[s]     = source_form[SOURCE];
      assign high[s]     = source_high[SOURCE];
    end

    if (b < 3) begin : g_window
      logic [63:0][7:0] load_syndrome;
      logic [63:0][6:0] load_index;
      logic [63:0]      load_armed;

      if (b < 2) begin : g_from_window
        assign load_syndrome = window_updated_syndrome[b+1];
        assign load_index    = window_index[b+1];
        assign load_armed    = window_updated_armed[b+1];
      end else begin : g_from_complete
        assign load_syndrome = complete_updated_syndrome;
        assign load_index    = complete_index;
        assign load_armed    = complete_updated_armed;
      end

      fecd_state_bank #(
        .SLOTS (SLOTS)
      ) u_bank (
        .clk              (clk),
        .test_mode        (test_mode),
        .step             (step),
        .shift            (shifted),
        .word             (read_word),
        .gate             (gate),
        .target           (target),
        .value            (value),
        .own_hit          (own_hit),
        .crossing         (crossing),
        .form             (form),
        .high             (high),
        .load_syndrome    (load_syndrome),
        .load_index       (load_index),
        .load_armed       (load_armed),
        .syndrome         (window_syndrome[b]),
        .index            (window_index[b]),
        .armed            (window_armed[b]),
        .updated_syndrome (window_updated_syndrome[b]),
        .updated_armed    (window_updated_armed[b])
      );
    end else begin : g_complete
      fecd_complete_bank #(
        .SLOTS (SLOTS)
      ) u_bank (
        .clk              (clk),
        .test_mode        (test_mode),
        .step             (step),
        .shift            (shifted),
        .step_word        (step_word),
        .cfg_level        (cfg_level),
        .word             (read_word),
        .gate             (gate),
        .target           (target),
        .value            (value),
        .own_hit          (own_hit),
        .crossing         (crossing),
        .form             (form),
        .high             (high),
        .row_syndrome     (row_syndrome),
        .row_reliability  (row_reliability),
        .row_column       (row_column),
        .load_syndrome    (column_syndrome),
        .load_row         (column_row),
        .load_reliability (column_reliability),
        .syndrome         (complete_syndrome),
        .index            (complete_index),
        .used             (complete_used),
        .updated_syndrome (complete_updated_syndrome),
        .updated_armed    (complete_updated_armed)
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Read step: decoders
  // ---------------------------------------------------------------------------

  logic                                   pipe_clk;
  logic [DECODERS-1:0]                    propose;
  logic [DECODERS-1:0]                    nonzero;
  logic [DECODERS-1:0]                    double;
  logic [DECODERS-1:0][7:0]               read_syndrome;
  logic [DECODERS-1:0]                    flips_index;
  logic [DECODERS-1:0][1:0][6:0]          position;
  logic [DECODERS-1:0][6:0]               read_index;
  logic [DECODERS-1:0][7:0]               read_column;
  logic [DECODERS-1:0][1:0]               flip;
  logic [DECODERS-1:0][1:0][DECODERS-1:0] collide;

  for (genvar k = 0; k < DECODERS; k++) begin : g_decoder
    localparam int ROLE = decoder_role(DECODERS, k);
    localparam int FORM = decoder_form(DECODERS, k);

    localparam logic [5:0] FIRST  = form_codeword(FORM, 6'd0);
    localparam logic [5:0] SECOND = form_codeword(FORM, 6'd1);

    logic [5:0] codeword;
    logic [5:0] ahead_codeword;
    logic [7:0] next_syndrome;
    logic [6:0] next_index;
    logic [6:0] next_second_index;
    logic       next_armed;
    logic [6:0] first_index;
    logic [6:0] ahead_index;
    logic [6:0] index_ahead;
    logic [7:0] column_ahead;
    logic       read_armed;
    logic       valid;

    // Entries of steps 0 and 1 in the next newer bank, before the banks shift
    if (ROLE < 2) begin : g_next_window
      assign next_syndrome     = window_syndrome[ROLE+1][FIRST];
      assign next_index        = window_index[ROLE+1][FIRST];
      assign next_second_index = window_index[ROLE+1][SECOND];
      assign next_armed        = window_armed[ROLE+1][FIRST];
    end else begin : g_next_complete
      assign next_syndrome     = complete_syndrome[FIRST];
      assign next_index        = complete_index[FIRST];
      assign next_second_index = complete_index[SECOND];
      assign next_armed        = !complete_used[FIRST];
    end

    assign codeword         = form_codeword(FORM, step_word);
    assign read_syndrome[k] = shifted ? next_syndrome : window_syndrome[ROLE][codeword];
    assign read_armed       = shifted ? next_armed : window_armed[ROLE][codeword];
    assign valid            = pair_valid[ROLE] & !restart;
    assign nonzero[k]       = valid & (|read_syndrome[k]);

    // The index of a window entry changes only when the banks shift, so it
    // is read one step ahead with its column. This relies on the word
    // advancing by one at every step but a restart, which starts at word 0
    // and reads its entry directly.
    assign ahead_codeword = form_codeword(FORM, step_word + 6'd1);
    assign first_index    = shifted ? next_index : window_index[ROLE][FIRST];

    always_comb begin
      if (step_word == 6'd63) begin
        ahead_index = next_index;
      end else if (shifted) begin
        ahead_index = next_second_index;
      end else begin
        ahead_index = window_index[ROLE][ahead_codeword];
      end
    end

    always_ff @(posedge pipe_clk) begin
      index_ahead  <= ahead_index;
      column_ahead <= code_column(ahead_index);
    end

    assign read_index[k]  = restart ? first_index : index_ahead;
    assign read_column[k] = restart ? code_column(first_index) : column_ahead;

    fecd_decoder u_decoder (
      .active       (valid & cfg_enable),
      .syndrome     (read_syndrome[k]),
      .index        (read_index[k]),
      .index_column (read_column[k]),
      .armed        (read_armed),
      .propose      (propose[k]),
      .double       (double[k]),
      .position     (position[k]),
      .flips_index  (flips_index[k])
    );

    assign flip[k][0] = propose[k];
    assign flip[k][1] = propose[k] & double[k];

  end

  // Decoders on neighbouring pairs share exactly one bit: position c_older
  // of the newer codeword and position 64+c_newer of the older one. A found
  // position is matched through its column, which skips the position lookup.
  for (genvar k = 0; k < DECODERS; k++) begin : g_collide_row
    for (genvar m = 0; m < DECODERS; m++) begin : g_collide
      localparam int ROLE_K = decoder_role(DECODERS, k);
      localparam int ROLE_M = decoder_role(DECODERS, m);

      if (ROLE_K == ROLE_M + 1 || ROLE_M == ROLE_K + 1) begin : g_neighbour
        localparam bit NEWER = ROLE_K == ROLE_M + 1;

        logic [5:0] own_codeword;
        logic [5:0] other_codeword;
        logic [6:0] shared_own;
        logic [6:0] shared_other;
        logic [7:0] own_column;
        logic [7:0] other_column;
        logic [1:0] own_has;
        logic [1:0] other_has;

        assign own_codeword   = form_codeword(decoder_form(DECODERS, k), step_word);
        assign other_codeword = form_codeword(decoder_form(DECODERS, m), step_word);
        assign shared_own     = {!NEWER, other_codeword};
        assign shared_other   = {NEWER, own_codeword};
        assign own_column     = code_column(shared_own);
        assign other_column   = code_column(shared_other);

        // A double decode finds its second flip where the syndrome equals
        // the sum of the two columns.
        assign own_has[0]   = flip[k][0] & (double[k] ? (read_index[k] == shared_own) : (read_syndrome[k][7:1] == own_column[7:1]));
        assign own_has[1]   = flip[k][1] & (read_syndrome[k][7:1] == (read_column[k][7:1] ^ own_column[7:1]));
        assign other_has[0] = flip[m][0] & (double[m] ? (read_index[m] == shared_other) : (read_syndrome[m][7:1] == other_column[7:1]));
        assign other_has[1] = flip[m][1] & (read_syndrome[m][7:1] == (read_column[m][7:1] ^ other_column[7:1]));

        for (genvar j = 0; j < 2; j++) begin : g_flip
          assign collide[k][j][m] = own_has[j] & (|other_has);
        end
      end else begin : g_apart
        assign collide[k][0][m] = 1'b0;
        assign collide[k][1][m] = 1'b0;
      end
    end
  end

  fecd_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (step),
    .test_mode (test_mode),
    .gclk      (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    read_word           <= step_word;
    shifted             <= step_word == 6'd63;
    pending_double      <= double;
    pending_syndrome    <= read_syndrome;
    pending_flips_index <= flips_index;
    pending_position    <= position;
    pending_role_block  <= role_block[3:0];
    pending_collide     <= collide;
  end

  // ---------------------------------------------------------------------------
  // Grant step: arbiter
  // ---------------------------------------------------------------------------

  logic [DECODERS-1:0]      admit;
  logic [DECODERS-1:0][1:0] grant;
  logic [DECODERS-1:0][1:0] crossing;
  logic [DECODERS-1:0][1:0] left;
  logic [3:0]               step_grant_count;
  logic [4:0][2:0]          role_grants;
  logic [4:0][2:0]          pending_grants;
  logic [2:0]               step_cancel_count;
  logic [2:0]               step_held_count;
  logic [1:0]               step_uncorrected_count;

  for (genvar k = 0; k < DECODERS; k++) begin : g_left
    assign left[k][0] = !pending_position[k][0][6];
    assign left[k][1] = !pending_position[k][1][6];
  end

  // A restart discards the decodes read before it
  fecd_arbiter #(
    .DECODERS (DECODERS)
  ) u_arbiter (
    .shifted           (shifted),
    .restart           (restart),
    .propose           (pending_propose),
    .double            (pending_double),
    .stale             (stale),
    .nonzero           (pending_nonzero),
    .left              (left),
    .collide           (pending_collide),
    .queue_room        (queue_room),
    .pending_grants    (pending_grants),
    .role_grants       (role_grants),
    .admit             (admit),
    .grant             (grant),
    .crossing             (crossing),
    .grant_count       (step_grant_count),
    .cancel_count      (step_cancel_count),
    .held_count        (step_held_count),
    .uncorrected_count (step_uncorrected_count)
  );

  // ---------------------------------------------------------------------------
  // Grant step: write sources
  // ---------------------------------------------------------------------------

  // Own writes: an admitted decode clears its read syndrome, whichever slot
  // carries a shared bit.
  for (genvar r = 0; r < 3; r++) begin : g_own
    always_comb begin
      source_gate[r]    = 2'b00;
      source_target[r]  = '0;
      source_value[r]   = '0;
      source_own_hit[r] = 2'b00;
      for (int k = 0; k < DECODERS; k++) begin
        if (decoder_role(DECODERS, k) == r) begin
          for (int parity = 0; parity < 2; parity++) begin
            if (decoder_form(DECODERS, k) == 0 || decoder_form(DECODERS, k) == parity + 1) begin
              source_gate[r][parity]    = 1'b1;
              source_target[r][parity]  = form_codeword(decoder_form(DECODERS, k), read_word);
              source_value[r][parity]   = admit[k] ? pending_syndrome[k] : 8'd0;
              source_own_hit[r][parity] = admit[k] & pending_flips_index[k];
            end
          end
        end
      end
    end

    assign source_cross[r] = 1'b0;
    assign source_form[r]  = 2'd0;
    assign source_high[r]  = 1'b0;
  end

  // Crossing writes: left flips land at position 64+c of the older pair,
  // right flips at position c of the newer one.
  for (genvar k = 0; k < DECODERS; k++) begin : g_crossing
    localparam int FORM = decoder_form(DECODERS, k);
    localparam int OLDER = 3 + k;
    localparam int NEWER = 3 + DECODERS + k;

    logic [5:0] codeword;

    assign codeword = form_codeword(FORM, read_word);

    for (genvar j = 0; j < 2; j++) begin : g_flip
      assign source_gate[OLDER][j]   = crossing[k][j] & left[k][j];
      assign source_gate[NEWER][j]   = crossing[k][j] & !left[k][j];
      assign source_target[OLDER][j] = pending_position[k][j][5:0];
      assign source_target[NEWER][j] = pending_position[k][j][5:0];
      assign source_value[OLDER][j]  = code_column({1'b1, codeword});
      assign source_value[NEWER][j]  = code_column({1'b0, codeword});
    end

    assign source_own_hit[OLDER] = 2'b00;
    assign source_own_hit[NEWER] = 2'b00;
    assign source_cross[OLDER]   = 1'b1;
    assign source_cross[NEWER]   = 1'b1;
    assign source_form[OLDER]    = 2'(FORM);
    assign source_form[NEWER]    = 2'(FORM);
    assign source_high[OLDER]    = 1'b1;
    assign source_high[NEWER]    = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Stale marks for the decodes of this step
  // ---------------------------------------------------------------------------

  logic [DECODERS-1:0] written;

  for (genvar m = 0; m < DECODERS; m++) begin : g_stale
    localparam int ROLE_M = decoder_role(DECODERS, m);

    logic [5:0] codeword;

    assign codeword = form_codeword(decoder_form(DECODERS, m), step_word);

    always_comb begin
      written[m] = 1'b0;
      for (int k = 0; k < DECODERS; k++) begin
        for (int j = 0; j < 2; j++) begin
          // Bank of the crossing write as seen in this step
          if (decoder_role(DECODERS, k) - 1 == ROLE_M) begin
            written[m] |= crossing[k][j] & left[k][j] & !shifted
                        & (pending_position[k][j][5:0] == codeword);
          end
          if (decoder_role(DECODERS, k) - 2 == ROLE_M) begin
            written[m] |= crossing[k][j] & left[k][j] & shifted
                        & (pending_position[k][j][5:0] == codeword);
          end
          if (decoder_role(DECODERS, k) + 1 == ROLE_M) begin
            written[m] |= crossing[k][j] & !left[k][j] & !shifted
                        & (pending_position[k][j][5:0] == codeword);
          end
          if (decoder_role(DECODERS, k) == ROLE_M) begin
            written[m] |= crossing[k][j] & !left[k][j] & shifted
                        & (pending_position[k][j][5:0] == codeword);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic [7:0] step_grant_valid;

  always_comb begin
    step_grant_valid = 8'd0;
    for (int k = 0; k < DECODERS; k++) begin
      step_grant_valid[2*k]   = grant[k][0];
      step_grant_valid[2*k+1] = grant[k][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_propose   <= '0;
      pending_nonzero   <= '0;
      stale             <= '0;
      grant_valid       <= '0;
      pending_grants    <= '0;
      grant_count       <= '0;
      cancel_count      <= '0;
      held_count        <= '0;
      uncorrected_count <= '0;
    end else if (step) begin
      pending_propose   <= propose;
      pending_nonzero   <= nonzero;
      stale             <= written;
      grant_valid       <= step_grant_valid;
      pending_grants    <= (step_word == 6'd63) ? {role_grants[3:0], 3'd0} : role_grants;
      grant_count       <= step_grant_count;
      cancel_count      <= step_cancel_count;
      held_count        <= step_held_count;
      uncorrected_count <= step_uncorrected_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Grant coordinates
  // ---------------------------------------------------------------------------

  logic grant_clk;

  fecd_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (step),
    .test_mode (test_mode),
    .gclk      (grant_clk)
  );

  // Left flips fall in the pair's own left block, right flips in the next
  for (genvar k = 0; k < DECODERS; k++) begin : g_coordinate
    localparam int ROLE = decoder_role(DECODERS, k);

    logic [5:0] codeword;

    assign codeword = form_codeword(decoder_form(DECODERS, k), read_word);

    for (genvar j = 0; j < 2; j++) begin : g_flip
      always_ff @(posedge grant_clk) begin
        grant_block[2*k+j] <= left[k][j] ? pending_role_block[3-ROLE] : pending_role_block[2-ROLE];
        grant_row[2*k+j]   <= left[k][j] ? pending_position[k][j][5:0] : codeword;
        grant_col[2*k+j]   <= left[k][j] ? codeword : pending_position[k][j][5:0];
      end
    end
  end

  for (genvar n = 2 * DECODERS; n < 8; n++) begin : g_unused_slot
    assign grant_block[n] = 3'd0;
    assign grant_row[n]   = 6'd0;
    assign grant_col[n]   = 6'd0;
  end

endmodule
