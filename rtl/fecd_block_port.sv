// =============================================================================
// fecd_block_port.sv: SRAM port of one block
// =============================================================================

module fecd_block_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         step,
  input  logic         restart,
  input  logic [5:0]   role,
  input  logic [5:0]   step_word,
  input  logic         last_word,
  input  logic         drain_read,
  input  logic [255:0] row_data,
  input  logic         pop,
  input  logic [5:0]   head_row,
  input  logic [5:0]   head_col,
  output logic         pop_allowed,
  output logic         ce,
  output logic         we,
  output logic [5:0]   addr,
  output logic [255:0] wdata,
  input  logic [255:0] rdata
);

  logic       write_due;
  logic [5:0] update_row;
  logic [5:0] update_col;
  logic       window;
  logic       stream;

  // Role decode
  assign window = |role[4:1];
  assign stream = role[0] | role[5];

  // A row update reads at the pop and writes in the next step. None starts on
  // the oldest window block at step 63, where the write would meet the first
  // drain read.
  assign pop_allowed = step & !restart & window & !write_due & !(role[4] & last_word);

  // Port operation
  assign ce = (step & role[0]) | (drain_read & role[5]) | (step & !restart & write_due) | pop;
  assign we = role[0] | write_due;
  assign addr = stream ? step_word : (write_due ? update_row : head_row);

  // Loading row, or the popped row with one hard bit inverted
  always_comb begin
    for (int column = 0; column < 64; column++) begin
      wdata[4*column+1+:3] = role[0] ? row_data[4*column+1+:3] : rdata[4*column+1+:3];
      wdata[4*column] = role[0] ? row_data[4*column] : rdata[4*column] ^ (update_col == 6'(column));
    end
  end

  // Row update in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_due <= 1'b0;
    end else if (step) begin
      write_due <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      update_row <= head_row;
      update_col <= head_col;
    end
  end

endmodule
