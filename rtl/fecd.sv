// =============================================================================
// fecd.sv: Crawfish-FECD top level
// =============================================================================

module fecd (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  logic          in_start,
  input  logic [1023:0] in_data,
  output logic          out_valid,
  output logic          out_start,
  output logic [255:0]  out_data,
  output logic          st_valid,
  output logic [11:0]   st_corrected,
  output logic          st_uncorrected,
  output logic          st_sync,
  input  logic          wb_clk_i,
  input  logic          wb_rst_i,
  input  logic          wb_cyc_i,
  input  logic          wb_stb_i,
  input  logic          wb_we_i,
  input  logic [7:0]    wb_adr_i,
  input  logic [3:0]    wb_sel_i,
  input  logic [31:0]   wb_dat_i,
  output logic [31:0]   wb_dat_o,
  output logic          wb_ack_o,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  localparam int LANES = 4;
  localparam int START_DELAY = 98;
  localparam int DECODERS = 3;
  localparam int FLIP_QUEUE_DEPTH = 8;
  localparam logic [31:0] PARAMS = {16'b0, 4'(LANES), 8'(FLIP_QUEUE_DEPTH), 4'(DECODERS)};

  logic                    core_rst_n;
  logic                    waiting;
  logic                    acknowledge;
  logic [2:0]              cfg_level;
  logic                    cfg_enable;
  logic                    request;
  logic [2:0]              transfer_level;
  logic                    transfer_enable;
  logic                    transfer_clear;
  logic                    transfer_snapshot;
  logic [5:0][31:0]        snapshot;

  logic                    word_valid;
  logic                    word_start;
  logic [1023:0]           word_data;
  logic                    bus_valid;
  logic                    bus_start;
  logic [START_DELAY-1:0]  start_delay;
  logic                    start_clk;

  logic [LANES-1:0]        dec_valid;
  logic [LANES-1:0]        dec_start;
  logic [LANES-1:0]        ev_valid;
  logic [LANES-1:0]        ev_restart;
  logic [LANES-1:0]        ev_sync;
  logic [LANES-1:0][63:0]  north_data;
  logic [LANES-1:0][9:0]   north_corrected;
  logic [LANES-1:0][6:0]   north_uncorrected;
  logic [LANES-1:0][8:0]   north_cancelled;
  logic [LANES-1:0][8:0]   north_held;
  logic                    north_valid;
  logic                    north_start;
  logic                    north_event;
  logic                    north_restart;
  logic                    north_sync;

  logic [11:0]             sum_corrected;
  logic [8:0]              sum_uncorrected;
  logic [10:0]             sum_cancelled;
  logic [10:0]             sum_held;
  logic [11:0]             count_corrected;
  logic [8:0]              count_uncorrected;
  logic [10:0]             count_cancelled;
  logic [10:0]             count_held;
  logic                    count_restart;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  // Both edges of rst_n are synchronized, so that every register of the core
  // and every control output leaves or enters reset at one clk edge
  fecd_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // Words are refused until the core holds its settings
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
    end else begin
      word_valid <= in_valid & !waiting;
      word_start <= in_valid & in_start & !waiting;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Start delay
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bus_valid <= 1'b0;
      bus_start <= 1'b0;
    end else begin
      bus_valid <= word_valid;
      bus_start <= word_start;
    end
  end

  // The flags shift with each word at the lane bus stage, so the last one
  // holds the in_start of the word 98 words before the one that loads the row
  // registers
  fecd_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (bus_valid | !core_rst_n),
    .test_mode (test_mode),
    .gclk      (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!core_rst_n)
      start_delay <= '0;
    else
      start_delay <= {start_delay[START_DELAY-2:0], bus_start};
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic         slice_rst_n;
    logic [2:0]   slice_level;
    logic         slice_enable;
    logic         row_valid;
    logic         row_start;
    logic [255:0] row_data;
    logic [63:0]  dec_data;
    logic [9:0]   ev_corrected;
    logic [6:0]   ev_uncorrected;
    logic [8:0]   ev_cancelled;
    logic [8:0]   ev_held;

    fecd_deint #(
      .DELAY (32 * (LANES - 1 - lane) + 2)
    ) u_deint (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .word_valid    (word_valid),
      .word_data     (word_data[256*lane +: 256]),
      .start_delayed (start_delay[START_DELAY-1]),
      .row_valid     (row_valid),
      .row_start     (row_start),
      .row_data      (row_data)
    );

    // Local copies under the slice, because its input budget leaves no room
    // for a wire across the block
    always_ff @(posedge clk) begin
      slice_rst_n <= core_rst_n;
      slice_level <= cfg_level;
      slice_enable <= cfg_enable;
    end

    fecd_slice u_slice (
      .clk            (clk),
      .rst_n          (slice_rst_n),
      .row_valid      (row_valid),
      .row_start      (row_start),
      .row_data       (row_data),
      .cfg_level      (slice_level),
      .cfg_enable     (slice_enable),
      .dec_valid      (dec_valid[lane]),
      .dec_start      (dec_start[lane]),
      .dec_data       (dec_data),
      .ev_valid       (ev_valid[lane]),
      .ev_restart     (ev_restart[lane]),
      .ev_sync        (ev_sync[lane]),
      .ev_corrected   (ev_corrected),
      .ev_uncorrected (ev_uncorrected),
      .ev_cancelled   (ev_cancelled),
      .ev_held        (ev_held),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in[4*lane +: 4]),
      .scan_out       (scan_out[4*lane +: 4])
    );

    // North band register
    always_ff @(posedge clk) begin
      north_data[lane] <= dec_data;
      north_corrected[lane] <= ev_corrected;
      north_uncorrected[lane] <= ev_uncorrected;
      north_cancelled[lane] <= ev_cancelled;
      north_held[lane] <= ev_held;
    end
  end

  // Top chains are stitched in the physical flow
  assign scan_out[19:16] = 4'b0;

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  // The slices run in lock step, so slice 0 flags stand for all four. The
  // slice holds dec_start through idle cycles, so out_start is qualified.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      north_valid <= 1'b0;
      north_start <= 1'b0;
      north_event <= 1'b0;
      north_restart <= 1'b0;
      north_sync <= 1'b0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      north_valid <= dec_valid[0];
      north_start <= dec_start[0] & dec_valid[0];
      north_event <= ev_valid[0];
      north_restart <= ev_restart[0];
      north_sync <= ev_sync[0];
      out_valid <= north_valid;
      out_start <= north_start;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= north_data;
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_comb begin
    sum_corrected = '0;
    sum_uncorrected = '0;
    sum_cancelled = '0;
    sum_held = '0;
    for (int index = 0; index < LANES; index++) begin
      sum_corrected = sum_corrected + 12'(north_corrected[index]);
      sum_uncorrected = sum_uncorrected + 9'(north_uncorrected[index]);
      sum_cancelled = sum_cancelled + 11'(north_cancelled[index]);
      sum_held = sum_held + 11'(north_held[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      st_valid <= 1'b0;
      st_corrected <= '0;
      st_uncorrected <= 1'b0;
      st_sync <= 1'b0;
    end else begin
      st_valid <= north_event;
      st_sync <= north_sync;
      if (north_event) begin
        st_corrected <= sum_corrected;
        st_uncorrected <= sum_uncorrected != '0;
      end
    end
  end

  // Event amounts are zero between events, so the counters add in every cycle
  always_ff @(posedge clk) begin
    count_corrected <= north_event ? sum_corrected : '0;
    count_uncorrected <= north_event ? sum_uncorrected : '0;
    count_cancelled <= north_event ? sum_cancelled : '0;
    count_held <= north_event ? sum_held : '0;
    count_restart <= north_restart;
  end

  // ---------------------------------------------------------------------------
  // Core settings and counters
  // ---------------------------------------------------------------------------

  fecd_control u_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .request           (request),
    .transfer_level    (transfer_level),
    .transfer_enable   (transfer_enable),
    .transfer_clear    (transfer_clear),
    .transfer_snapshot (transfer_snapshot),
    .acknowledge       (acknowledge),
    .waiting           (waiting),
    .cfg_level         (cfg_level),
    .cfg_enable        (cfg_enable),
    .count_corrected   (count_corrected),
    .count_uncorrected (count_uncorrected),
    .count_cancelled   (count_cancelled),
    .count_held        (count_held),
    .count_restart     (count_restart),
    .count_block       (north_start),
    .snapshot          (snapshot)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  fecd_regs #(
    .PARAMS (PARAMS)
  ) u_regs (
    .wb_clk_i          (wb_clk_i),
    .wb_rst_i          (wb_rst_i),
    .wb_cyc_i          (wb_cyc_i),
    .wb_stb_i          (wb_stb_i),
    .wb_we_i           (wb_we_i),
    .wb_adr_i          (wb_adr_i),
    .wb_sel_i          (wb_sel_i),
    .wb_dat_i          (wb_dat_i),
    .wb_dat_o          (wb_dat_o),
    .wb_ack_o          (wb_ack_o),
    .test_mode         (test_mode),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .acknowledge       (acknowledge),
    .waiting           (waiting),
    .st_sync           (st_sync),
    .snapshot          (snapshot),
    .request           (request),
    .transfer_level    (transfer_level),
    .transfer_enable   (transfer_enable),
    .transfer_clear    (transfer_clear),
    .transfer_snapshot (transfer_snapshot)
  );

endmodule
