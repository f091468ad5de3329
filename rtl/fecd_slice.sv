// =============================================================================
// fecd_slice.sv: decoder partition of one stream
// =============================================================================

module fecd_slice #(
  parameter int DECODERS = 3,
  parameter int FLIP_QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_valid,
  input  logic         row_start,
  input  logic [255:0] row_data,
  input  logic [2:0]   cfg_level,
  input  logic         cfg_enable,
  output logic         dec_valid,
  output logic         dec_start,
  output logic [63:0]  dec_data,
  output logic         ev_valid,
  output logic         ev_restart,
  output logic         ev_sync,
  output logic [9:0]   ev_corrected,
  output logic [6:0]   ev_uncorrected,
  output logic [8:0]   ev_cancelled,
  output logic [8:0]   ev_held,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic [255:0] input_data;
  logic         input_clk;

  fecd_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (row_valid),
    .test_mode (test_mode),
    .gclk      (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= row_data;
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic            step;
  logic            restart;
  logic [5:0]      step_word;
  logic            last_word;
  logic [5:0]      loading;
  logic            drain_loaded;
  logic [2:0]      pair_valid;
  logic [4:0][2:0] role_block;

  fecd_slice_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .row_valid    (row_valid),
    .row_start    (row_start),
    .step         (step),
    .restart      (restart),
    .step_word    (step_word),
    .last_word    (last_word),
    .loading      (loading),
    .drain_loaded (drain_loaded),
    .pair_valid   (pair_valid),
    .role_block   (role_block),
    .ev_restart   (ev_restart)
  );

  assign ev_sync = drain_loaded;

  // ---------------------------------------------------------------------------
  // Decode window
  // ---------------------------------------------------------------------------

  logic [4:0][3:0] queue_room;
  logic [7:0]      grant_valid;
  logic [7:0][2:0] grant_block;
  logic [7:0][5:0] grant_row;
  logic [7:0][5:0] grant_col;
  logic [3:0]      grant_count;
  logic [2:0]      cancel_count;
  logic [2:0]      held_count;
  logic [1:0]      uncorrected_count;

  fecd_window #(
    .DECODERS    (DECODERS),
    .QUEUE_DEPTH (FLIP_QUEUE_DEPTH)
  ) u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .row_valid_in      (row_valid),
    .row_data_in       (row_data),
    .step              (step),
    .step_word         (step_word),
    .restart           (restart),
    .row_data          (input_data),
    .pair_valid        (pair_valid),
    .role_block        (role_block),
    .queue_room        (queue_room),
    .cfg_level         (cfg_level),
    .cfg_enable        (cfg_enable),
    .grant_valid       (grant_valid),
    .grant_block       (grant_block),
    .grant_row         (grant_row),
    .grant_col         (grant_col),
    .grant_count       (grant_count),
    .cancel_count      (cancel_count),
    .held_count        (held_count),
    .uncorrected_count (uncorrected_count)
  );

  // ---------------------------------------------------------------------------
  // Blocks: flip queue, SRAM port and SRAM
  // ---------------------------------------------------------------------------

  logic                                  drain_read;
  logic [5:0][5:0]                       block_role;
  logic [5:0][3:0]                       block_room;
  logic [5:0][2:0]                       head;
  logic [5:0][3:0]                       occupancy;
  logic [5:0][FLIP_QUEUE_DEPTH-1:0][5:0] entry_row;
  logic [5:0][FLIP_QUEUE_DEPTH-1:0][5:0] entry_col;
  logic [5:0][63:0]                      hard_bits;
  logic [5:0]                            drain_block;

  assign drain_read = step & drain_loaded & !restart;

  for (genvar k = 0; k < 6; k++) begin : g_block
    logic         pop_allowed;
    logic         pop;
    logic [5:0]   head_row;
    logic [5:0]   head_col;
    logic         ce;
    logic         we;
    logic [5:0]   addr;
    logic [255:0] wdata;
    logic [255:0] rdata;

    // Block k holds role r when block (k + r) mod 6 is loading
    for (genvar r = 0; r < 6; r++) begin : g_role
      assign block_role[k][r] = loading[(k + r) % 6];
    end

    assign drain_block[k] = block_role[k][5];

    fecd_flip_queue #(
      .BLOCK (k),
      .DEPTH (FLIP_QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .step        (step),
      .clear       (restart | block_role[k][0]),
      .pop_allowed (pop_allowed),
      .grant_valid (grant_valid),
      .grant_block (grant_block),
      .grant_row   (grant_row),
      .grant_col   (grant_col),
      .pop         (pop),
      .head_row    (head_row),
      .head_col    (head_col),
      .room        (block_room[k]),
      .head        (head[k]),
      .occupancy   (occupancy[k]),
      .entry_row   (entry_row[k]),
      .entry_col   (entry_col[k])
    );

    fecd_block_port u_port (
      .clk         (clk),
      .rst_n       (rst_n),
      .step        (step),
      .restart     (restart),
      .role        (block_role[k]),
      .step_word   (step_word),
      .last_word   (last_word),
      .drain_read  (drain_read),
      .row_data    (input_data),
      .pop         (pop),
      .head_row    (head_row),
      .head_col    (head_col),
      .pop_allowed (pop_allowed),
      .ce          (ce),
      .we          (we),
      .addr        (addr),
      .wdata       (wdata),
      .rdata       (rdata)
    );

    fecd_sram u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    for (genvar c = 0; c < 64; c++) begin : g_hard
      assign hard_bits[k][c] = rdata[4*c];
    end
  end

  // Free entries by role, before the pending grants that the window counts
  always_comb begin
    for (int role = 1; role <= 5; role++) begin
      queue_room[role-1] = 4'd0;
      for (int block = 0; block < 6; block++) begin
        queue_room[role-1] |= {4{block_role[block][role]}} & block_room[block];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain and events
  // ---------------------------------------------------------------------------

  fecd_drain #(
    .DEPTH      (FLIP_QUEUE_DEPTH),
    .FIRST_SLOT (2 * (DECODERS - 1))
  ) u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .step        (step),
    .restart     (restart),
    .step_word   (step_word),
    .read_block  (drain_block),
    .read_loaded (drain_loaded & !restart),
    .hard_bits   (hard_bits),
    .head        (head),
    .occupancy   (occupancy),
    .entry_row   (entry_row),
    .entry_col   (entry_col),
    .grant_valid (grant_valid),
    .grant_block (grant_block),
    .grant_row   (grant_row),
    .grant_col   (grant_col),
    .dec_valid   (dec_valid),
    .dec_start   (dec_start),
    .dec_data    (dec_data)
  );

  fecd_events u_events (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .step              (step),
    .restart           (restart),
    .last_word         (last_word),
    .grant_count       (grant_count),
    .cancel_count      (cancel_count),
    .held_count        (held_count),
    .uncorrected_count (uncorrected_count),
    .ev_valid          (ev_valid),
    .ev_corrected      (ev_corrected),
    .ev_uncorrected    (ev_uncorrected),
    .ev_cancelled      (ev_cancelled),
    .ev_held           (ev_held)
  );

  // Scan chains are stitched in the physical flow
  assign scan_out = 4'd0;

endmodule
