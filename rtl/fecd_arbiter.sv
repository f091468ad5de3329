// =============================================================================
// fecd_arbiter.sv: cancel, collision and queue room of a grant step
// =============================================================================

module fecd_arbiter
  import fecd_window_pkg::*;
#(
  parameter int DECODERS = 3
) (
  input  logic                                   shifted,
  input  logic                                   restart,
  input  logic [DECODERS-1:0]                    propose,
  input  logic [DECODERS-1:0]                    double,
  input  logic [DECODERS-1:0]                    stale,
  input  logic [DECODERS-1:0]                    nonzero,
  input  logic [DECODERS-1:0][1:0]               left,
  input  logic [DECODERS-1:0][1:0][DECODERS-1:0] collide,
  input  logic [4:0][3:0]                        queue_room,
  input  logic [4:0][2:0]                        pending_grants,
  output logic [DECODERS-1:0]                    admit,
  output logic [DECODERS-1:0][1:0]               grant,
  output logic [DECODERS-1:0][1:0]               crossing,
  output logic [3:0]                             grant_count,
  output logic [4:0][2:0]                        role_grants,
  output logic [2:0]                             cancel_count,
  output logic [2:0]                             held_count,
  output logic [1:0]                             uncorrected_count
);

  localparam int MOST = 2 * DECODERS;

  // ---------------------------------------------------------------------------
  // Stale cancel
  // ---------------------------------------------------------------------------

  logic [DECODERS-1:0]      cancel;
  logic [DECODERS-1:0]      surviving;
  logic [DECODERS-1:0][1:0] flip;

  assign cancel    = propose & stale;
  assign surviving = propose & ~stale;

  for (genvar k = 0; k < DECODERS; k++) begin : g_flip
    assign flip[k][0] = propose[k];
    assign flip[k][1] = propose[k] & double[k];
  end

  // ---------------------------------------------------------------------------
  // Queue room
  // ---------------------------------------------------------------------------

  // Queues are numbered by block role in the read step. After a bank shift
  // every block has moved one role on. The queue room comes from registers
  // and the last step's grants are still pending, so both are taken off.
  // The free counts are then turned into thresholds, so that the room
  // check is an AND-OR of flags.
  logic [4:0][3:0]    queue_free;
  logic [3:0][MOST:1] room;

  for (genvar r = 0; r < 5; r++) begin : g_queue_free
    assign queue_free[r] = queue_room[r] - 4'(pending_grants[r]);
  end

  for (genvar q = 0; q < 4; q++) begin : g_free
    logic [3:0] free;

    assign free = shifted ? queue_free[q+1] : queue_free[q];

    for (genvar n = 1; n <= MOST; n++) begin : g_room
      assign room[q][n] = free >= 4'(n);
    end
  end

  // Each decode is checked against every possible set of earlier admissions
  // in parallel, and the admissions then select one result each, in order.
  // A restart is applied after the selection, where it is least critical.
  logic [DECODERS-1:0] selected;

  for (genvar k = 0; k < DECODERS; k++) begin : g_fits
    localparam int ROLE = decoder_role(DECODERS, k);

    logic [(1 << k)-1:0] fits;

    always_comb begin
      logic [MOST-1:0] demand;
      logic [MOST:0]   at_least;
      int              count;
      for (int earlier = 0; earlier < (1 << k); earlier++) begin
        fits[earlier] = surviving[k];
        for (int q = 2 - ROLE; q <= 3 - ROLE; q++) begin
          demand = '0;
          count  = 0;
          for (int a = 0; a <= k; a++) begin
            if (a == k || ((earlier >> a) & 1) == 1) begin
              for (int j = 0; j < 2; j++) begin
                logic taken;
                taken = 1'b0;
                for (int m = 0; m < a; m++) begin
                  if (((earlier >> m) & 1) == 1) begin
                    taken |= collide[a][j][m];
                  end
                end
                if (q == 2 - decoder_role(DECODERS, a) || q == 3 - decoder_role(DECODERS, a)) begin
                  demand[count] = flip[a][j] & !taken & (left[a][j] == (q == 3 - decoder_role(DECODERS, a)));
                  count++;
                end
              end
            end
          end
          // Flips needed, as thresholds
          at_least    = '0;
          at_least[0] = 1'b1;
          for (int i = 0; i < count; i++) begin
            for (int n = MOST; n >= 1; n--) begin
              at_least[n] = at_least[n] | (at_least[n-1] & demand[i]);
            end
          end
          for (int n = 1; n <= MOST; n++) begin
            if (at_least[n] && !room[q][n]) begin
              fits[earlier] = 1'b0;
            end
          end
        end
      end
    end

    if (k == 0) begin : g_first
      assign selected[k] = fits[0];
    end else begin : g_next
      assign selected[k] = fits[selected[k-1:0]];
    end
  end

  assign admit = selected & {DECODERS{!restart}};

  // ---------------------------------------------------------------------------
  // Grants and crossing writes
  // ---------------------------------------------------------------------------

  // A shared bit is granted in the slot of the earlier admitted decode. Its
  // crossing write is left out when both decodes are admitted, because each
  // own write then covers it.
  for (genvar k = 0; k < DECODERS; k++) begin : g_grant
    for (genvar j = 0; j < 2; j++) begin : g_flip
      logic taken;
      logic partner;

      always_comb begin
        taken   = 1'b0;
        partner = 1'b0;
        for (int m = 0; m < DECODERS; m++) begin
          if (m < k) begin
            taken |= collide[k][j][m] & selected[m];
          end
          partner |= collide[k][j][m] & selected[m];
        end
      end

      assign grant[k][j]    = admit[k] & flip[k][j] & !taken;
      assign crossing[k][j] = admit[k] & flip[k][j] & !partner;
    end
  end

  // ---------------------------------------------------------------------------
  // Step counts
  // ---------------------------------------------------------------------------

  logic [DECODERS-1:0] counted_cancel;
  logic [DECODERS-1:0] counted_held;
  logic [DECODERS-1:0] counted_failed;

  assign counted_cancel = cancel & {DECODERS{!restart}};
  assign counted_held   = surviving & ~selected & {DECODERS{!restart}};
  assign counted_failed = nonzero & ~selected & {DECODERS{!restart}};

  // Granted flips by block role of the grant step
  always_comb begin
    role_grants = '0;
    for (int k = 0; k < DECODERS; k++) begin
      for (int j = 0; j < 2; j++) begin
        if (grant[k][j]) begin
          if (left[k][j]) begin
            role_grants[3 - decoder_role(DECODERS, k) + 32'(shifted)] += 3'd1;
          end else begin
            role_grants[2 - decoder_role(DECODERS, k) + 32'(shifted)] += 3'd1;
          end
        end
      end
    end
  end

  always_comb begin
    grant_count       = 4'd0;
    cancel_count      = 3'd0;
    held_count        = 3'd0;
    uncorrected_count = 2'd0;
    for (int k = 0; k < DECODERS; k++) begin
      grant_count  += 4'(grant[k][0]) + 4'(grant[k][1]);
      cancel_count += 3'(counted_cancel[k]);
      held_count   += 3'(counted_held[k]);
      if (decoder_role(DECODERS, k) == 0) begin
        uncorrected_count += 2'(counted_failed[k]);
      end
    end
  end

endmodule
