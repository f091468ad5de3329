// =============================================================================
// fecd_regs.sv: Wishbone register file and command transfers
// =============================================================================

module fecd_regs #(
  parameter logic [31:0] PARAMS = 32'h0000_4084
) (
  input  logic             wb_clk_i,
  input  logic             wb_rst_i,
  input  logic             wb_cyc_i,
  input  logic             wb_stb_i,
  input  logic             wb_we_i,
  input  logic [7:0]       wb_adr_i,
  input  logic [3:0]       wb_sel_i,
  input  logic [31:0]      wb_dat_i,
  output logic [31:0]      wb_dat_o,
  output logic             wb_ack_o,
  input  logic             test_mode,
  input  logic             rst_n,
  input  logic             core_rst_n,
  input  logic             acknowledge,
  input  logic             waiting,
  input  logic             st_sync,
  input  logic [5:0][31:0] snapshot,
  output logic             request,
  output logic [2:0]       transfer_level,
  output logic             transfer_enable,
  output logic             transfer_clear,
  output logic             transfer_snapshot
);

  localparam logic [31:0] ID = 32'h4645_4344;

  logic             acknowledge_sync;
  logic             waiting_sync;
  logic             core_running_sync;
  logic             core_released;
  logic             released_before;
  logic             sync_status;
  logic             access;
  logic             write;
  logic [2:0]       command;
  logic [2:0]       control_level;
  logic             control_enable;
  logic             pending_apply;
  logic             pending_clear;
  logic             pending_snapshot;
  logic             idle;
  logic             idle_before;
  logic             settled;
  logic             issue;
  logic             sent;
  logic             snapshot_done;
  logic             copy;
  logic             busy;
  logic             counter_clk;
  logic             counters_loaded;
  logic [5:0][31:0] counters;
  logic [31:0]      read_value;

  // ---------------------------------------------------------------------------
  // Synchronizers from the core
  // ---------------------------------------------------------------------------

  fecd_sync u_sync_acknowledge (
    .clk (wb_clk_i),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  fecd_sync u_sync_waiting (
    .clk (wb_clk_i),
    .d   (waiting),
    .q   (waiting_sync)
  );

  fecd_sync u_sync_core_reset (
    .clk (wb_clk_i),
    .d   (core_rst_n),
    .q   (core_running_sync)
  );

  fecd_sync u_sync_status (
    .clk (wb_clk_i),
    .d   (st_sync),
    .q   (sync_status)
  );

  // ---------------------------------------------------------------------------
  // Register-side view of the core reset
  // ---------------------------------------------------------------------------

  // The core enters reset two clk edges after rst_n falls, long before
  // core_rst_n can pass its synchronizer to this side. This view falls with
  // rst_n itself and rises two wb_clk_i edges after the release. Besides
  // released_before, it reaches only the pending bits and the busy bit, each
  // of which is right whichever value it takes in the cycle where rst_n
  // falls.
  fecd_reset_sync u_sync_rst_n (
    .clk       (wb_clk_i),
    .rst_n_in  (rst_n),
    .rst_n_out (core_released)
  );

  always_ff @(posedge wb_clk_i) begin
    released_before <= core_released;
  end

  // ---------------------------------------------------------------------------
  // Classic cycle
  // ---------------------------------------------------------------------------

  assign access = wb_cyc_i & wb_stb_i & !wb_ack_o & !wb_rst_i;
  assign write = access & wb_we_i;

  always_ff @(posedge wb_clk_i) begin
    wb_ack_o <= access;
  end

  // ---------------------------------------------------------------------------
  // CONTROL and COMMAND
  // ---------------------------------------------------------------------------

  always_ff @(posedge wb_clk_i) begin
    if (wb_rst_i) begin
      control_level <= 3'd3;
      control_enable <= 1'b1;
    end else if (write && wb_adr_i == 8'h02) begin
      if (wb_sel_i[0])
        control_level <= wb_dat_i[2:0];
      if (wb_sel_i[1])
        control_enable <= wb_dat_i[8];
    end
  end

  assign command = (write && wb_adr_i == 8'h03 && wb_sel_i[0]) ? wb_dat_i[2:0] : 3'b000;

  // ---------------------------------------------------------------------------
  // Transfers to the core
  // ---------------------------------------------------------------------------

  // The acknowledge and the waiting flag change together in the core but may
  // leave their synchronizers one cycle apart. Transfers and the snapshot copy
  // therefore wait one cycle after the acknowledge returns, until waiting is
  // current.
  assign idle = acknowledge_sync == request;
  assign settled = idle & idle_before;

  // Held low through either reset, so that busy is known from the first
  // register cycle although the acknowledge is not
  always_ff @(posedge wb_clk_i) begin
    if (wb_rst_i || !core_running_sync)
      idle_before <= 1'b0;
    else
      idle_before <= idle;
  end

  // A transfer issued in the first cycle of a core reset is dropped by the
  // core, so its bits stay pending and leave with the reload. issue itself
  // takes only registered terms, so that a pending bit is never cleared
  // without its transfer.
  assign issue = settled & core_running_sync & released_before & !wb_rst_i
               & (pending_apply | pending_clear | pending_snapshot | waiting_sync);
  assign sent = issue & core_released;

  always_ff @(posedge wb_clk_i) begin
    if (wb_rst_i) begin
      pending_apply <= 1'b0;
      pending_clear <= 1'b0;
      pending_snapshot <= 1'b0;
    end else begin
      pending_apply <= (pending_apply & !sent) | command[0];
      pending_clear <= (pending_clear & !sent) | command[1];
      pending_snapshot <= (pending_snapshot & !sent) | command[2];
    end
  end

  // A dropped transfer comes back with waiting set, and its snapshot is not
  // copied
  assign snapshot_done = settled & transfer_snapshot & !wb_rst_i;
  assign copy = snapshot_done & !waiting_sync;

  // Kept through wb_rst_i alone, so a register reset never disturbs the core
  // or a transfer in flight
  always_ff @(posedge wb_clk_i) begin
    if (wb_rst_i && !core_running_sync) begin
      request <= 1'b0;
      transfer_level <= 3'd3;
      transfer_enable <= 1'b1;
      transfer_clear <= 1'b0;
      transfer_snapshot <= 1'b0;
    end else if (issue) begin
      request <= !request;
      if (pending_apply) begin
        transfer_level <= control_level;
        transfer_enable <= control_enable;
      end
      transfer_clear <= pending_clear;
      transfer_snapshot <= pending_snapshot;
    end else if (snapshot_done) begin
      transfer_snapshot <= 1'b0;
    end
  end

  assign busy = pending_apply | pending_clear | pending_snapshot | !settled | transfer_snapshot
              | waiting_sync | !core_released;

  // ---------------------------------------------------------------------------
  // Counter snapshot
  // ---------------------------------------------------------------------------

  // CNT_* read 0 until the first copy after wb_rst_i, so the copies
  // themselves need no reset
  always_ff @(posedge wb_clk_i) begin
    if (wb_rst_i)
      counters_loaded <= 1'b0;
    else if (copy)
      counters_loaded <= 1'b1;
  end

  fecd_clock_gate u_counter_gate (
    .clk       (wb_clk_i),
    .enable    (copy),
    .test_mode (test_mode),
    .gclk      (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    counters <= snapshot;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    case (wb_adr_i)
      8'h00:   read_value = ID;
      8'h01:   read_value = PARAMS;
      8'h02:   read_value = {23'b0, control_enable, 5'b0, control_level};
      8'h04:   read_value = {23'b0, transfer_enable, 5'b0, transfer_level};
      8'h05:   read_value = {29'b0, waiting_sync, sync_status, busy};
      8'h08:   read_value = counters[0] & {32{counters_loaded}};
      8'h09:   read_value = counters[1] & {32{counters_loaded}};
      8'h0A:   read_value = counters[2] & {32{counters_loaded}};
      8'h0B:   read_value = counters[3] & {32{counters_loaded}};
      8'h0C:   read_value = counters[4] & {32{counters_loaded}};
      8'h0D:   read_value = counters[5] & {32{counters_loaded}};
      default: read_value = 32'b0;
    endcase
  end

  always_ff @(posedge wb_clk_i) begin
    if (access && !wb_we_i)
      wb_dat_o <= read_value;
    else
      wb_dat_o <= 32'b0;
  end

endmodule
