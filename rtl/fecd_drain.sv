// =============================================================================
// fecd_drain.sv: drain flip mask and decoded output register
// =============================================================================

module fecd_drain #(
  parameter int DEPTH = 8,
  parameter int FIRST_SLOT = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       step,
  input  logic                       restart,
  input  logic [5:0]                 step_word,
  input  logic [5:0]                 read_block,
  input  logic                       read_loaded,
  input  logic [5:0][63:0]           hard_bits,
  input  logic [5:0][2:0]            head,
  input  logic [5:0][3:0]            occupancy,
  input  logic [5:0][DEPTH-1:0][5:0] entry_row,
  input  logic [5:0][DEPTH-1:0][5:0] entry_col,
  input  logic [7:0]                 grant_valid,
  input  logic [7:0][2:0]            grant_block,
  input  logic [7:0][5:0]            grant_row,
  input  logic [7:0][5:0]            grant_col,
  output logic                       dec_valid,
  output logic                       dec_start,
  output logic [63:0]                dec_data
);

  logic [5:0]            source;
  logic [2:0]            source_block;
  logic [5:0]            row;
  logic                  live;
  logic                  deliver;
  logic [2:0]            queue_head;
  logic [3:0]            queue_occupancy;
  logic [DEPTH-1:0][5:0] queue_row;
  logic [DEPTH-1:0][5:0] queue_col;
  logic [DEPTH-1:0][2:0] entry_age;
  logic [DEPTH-1:0]      entry_match;
  logic [1:0]            grant_match;
  logic [63:0]           row_bits;
  logic [63:0]           flip_mask;
  logic                  data_clk;

  // Block and row read in the last step
  always_ff @(posedge clk) begin
    if (step) begin
      source <= read_block;
      row <= step_word;
    end
  end

  always_comb begin
    source_block = 3'd0;
    for (int block = 0; block < 6; block++) begin
      source_block |= {3{source[block]}} & 3'(block);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else if (step) begin
      live <= read_loaded;
    end
  end

  assign deliver = step & live & !restart;

  // Queue of the source block
  always_comb begin
    queue_head = 3'd0;
    queue_occupancy = 4'd0;
    queue_row = '0;
    queue_col = '0;
    for (int block = 0; block < 6; block++) begin
      queue_head |= {3{source[block]}} & head[block];
      queue_occupancy |= {4{source[block]}} & occupancy[block];
      queue_row |= {DEPTH*6{source[block]}} & entry_row[block];
      queue_col |= {DEPTH*6{source[block]}} & entry_col[block];
    end
  end

  // Only the decoder on P0 flips bits of the oldest window block, so only its
  // two grant slots can be pending for the draining block.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_age[entry] = 3'(entry) - queue_head;
      entry_match[entry] = ({1'b0, entry_age[entry]} < queue_occupancy) & (queue_row[entry] == row);
    end
    for (int slot = 0; slot < 2; slot++) begin
      grant_match[slot] = grant_valid[FIRST_SLOT+slot] & (grant_block[FIRST_SLOT+slot] == source_block) & (grant_row[FIRST_SLOT+slot] == row);
    end
  end

  // Flip mask and hard bits of the row
  always_comb begin
    for (int column = 0; column < 64; column++) begin
      flip_mask[column] = 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        flip_mask[column] ^= entry_match[entry] & (queue_col[entry] == 6'(column));
      end
      for (int slot = 0; slot < 2; slot++) begin
        flip_mask[column] ^= grant_match[slot] & (grant_col[FIRST_SLOT+slot] == 6'(column));
      end
      row_bits[column] = 1'b0;
      for (int block = 0; block < 6; block++) begin
        row_bits[column] |= source[block] & hard_bits[block][column];
      end
    end
  end

  // Decoded output
  fecd_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (deliver),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dec_data <= row_bits ^ flip_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_start <= 1'b0;
    end else begin
      dec_valid <= deliver;
      if (deliver) begin
        dec_start <= (row == 6'd0);
      end
    end
  end

endmodule
