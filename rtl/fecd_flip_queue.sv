// =============================================================================
// fecd_flip_queue.sv: flip queue of one block
// =============================================================================

module fecd_flip_queue #(
  parameter int BLOCK = 0,
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  step,
  input  logic                  clear,
  input  logic                  pop_allowed,
  input  logic [7:0]            grant_valid,
  input  logic [7:0][2:0]       grant_block,
  input  logic [7:0][5:0]       grant_row,
  input  logic [7:0][5:0]       grant_col,
  output logic                  pop,
  output logic [5:0]            head_row,
  output logic [5:0]            head_col,
  output logic [3:0]            room,
  output logic [2:0]            head,
  output logic [3:0]            occupancy,
  output logic [DEPTH-1:0][5:0] entry_row,
  output logic [DEPTH-1:0][5:0] entry_col
);

  localparam int SLOTS = 8;

  logic [SLOTS-1:0]      pending;
  logic [SLOTS-1:0][2:0] rank;
  logic [3:0]            pending_count;
  logic [SLOTS-1:0]      first;
  logic [3:0][1:0]       pair_count;
  logic [1:0][2:0]       quad_count;
  logic [DEPTH-1:0]      write;
  logic [2:0]            tail;
  logic [3:0]            occupancy_next;
  logic [5:0]            pending_row;
  logic [5:0]            pending_col;

  // Grants of the last grant step for this block, queued behind the entries
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pending[slot] = grant_valid[slot] & (grant_block[slot] == 3'(BLOCK));
    end
  end

  // Slot offsets among the pending grants, as a prefix tree
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_count[pair] = 2'(pending[2*pair]) + 2'(pending[2*pair+1]);
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_count[quad] = 3'(pair_count[2*quad]) + 3'(pair_count[2*quad+1]);
    end
    rank[0] = 3'd0;
    rank[1] = 3'(pending[0]);
    rank[2] = 3'(pair_count[0]);
    rank[3] = 3'(pair_count[0]) + 3'(pending[2]);
    rank[4] = quad_count[0];
    rank[5] = quad_count[0] + 3'(pending[4]);
    rank[6] = quad_count[0] + 3'(pair_count[2]);
    rank[7] = quad_count[0] + 3'(pair_count[2]) + 3'(pending[6]);
    pending_count = 4'(quad_count[0]) + 4'(quad_count[1]);
  end

  // Head of the queue, or the first pending grant when the entries are empty
  always_comb begin
    pending_row = 6'd0;
    pending_col = 6'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      first[slot] = pending[slot];
      for (int earlier = 0; earlier < slot; earlier++) begin
        first[slot] &= !pending[earlier];
      end
      pending_row |= {6{first[slot]}} & grant_row[slot];
      pending_col |= {6{first[slot]}} & grant_col[slot];
    end
  end

  assign head_row = (occupancy != 4'd0) ? entry_row[head] : pending_row;
  assign head_col = (occupancy != 4'd0) ? entry_col[head] : pending_col;
  assign pop = pop_allowed & ((occupancy != 4'd0) | (|pending));

  // Pointers and occupancy. A pending grant popped in its own step is still
  // written at the tail, and the head moves past it.
  assign occupancy_next = occupancy + pending_count - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      occupancy <= 4'd0;
      room <= 4'(DEPTH);
    end else if (step) begin
      if (clear) begin
        head <= 3'd0;
        tail <= 3'd0;
        occupancy <= 4'd0;
        room <= 4'(DEPTH);
      end else begin
        head <= head + 3'(pop);
        tail <= tail + 3'(pending_count);
        occupancy <= occupancy_next;
        room <= 4'(DEPTH) - occupancy_next;
      end
    end
  end

  // Room is checked before every grant, so a push never finds the queue full
  always_ff @(posedge clk) begin
    if (rst_n && step && !clear) begin
      assert (5'(occupancy) + 5'(pending_count) <= 5'(DEPTH));
    end
  end

  // Entries, each written by the pending grant whose offset from the tail
  // matches. The offset depends on registers only.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [2:0] offset;
    logic       entry_clk;
    logic [5:0] row;
    logic [5:0] col;
    logic [5:0] stored_row;
    logic [5:0] stored_col;

    assign offset = 3'(entry) - tail;

    always_comb begin
      write[entry] = 1'b0;
      row = 6'd0;
      col = 6'd0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        write[entry] |= pending[slot] & (rank[slot] == offset);
        row |= {6{pending[slot] & (rank[slot] == offset)}} & grant_row[slot];
        col |= {6{pending[slot] & (rank[slot] == offset)}} & grant_col[slot];
      end
    end

    fecd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (step & write[entry]),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_row <= row;
      stored_col <= col;
    end

    assign entry_row[entry] = stored_row;
    assign entry_col[entry] = stored_col;
  end

endmodule
