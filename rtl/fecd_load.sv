// =============================================================================
// fecd_load.sv: row syndromes and column accumulators
// =============================================================================

module fecd_load
  import fecd_window_pkg::*;
(
  input  logic             clk,
  input  logic             test_mode,
  input  logic             row_valid_in,
  input  logic [255:0]     row_data_in,
  input  logic             step,
  input  logic [5:0]       step_word,
  input  logic [255:0]     row_data,
  output logic [7:0]       row_syndrome,
  output logic [2:0]       row_reliability,
  output logic [5:0]       row_column,
  output logic [63:0][7:0] syndrome,
  output logic [63:0][5:0] row,
  output logic [63:0][2:0] reliability
);

  // ---------------------------------------------------------------------------
  // Row syndrome and least reliability, one cycle ahead
  // ---------------------------------------------------------------------------

  logic [7:0] syndrome_ahead;
  logic [6:0] at_most;
  logic [2:0] least_ahead;

  always_comb begin
    syndrome_ahead = 8'd0;
    for (int c = 0; c < 64; c++) begin
      syndrome_ahead ^= row_data_in[4*c] ? code_column(7'(64 + c)) : 8'd0;
    end
  end

  always_comb begin
    at_most = 7'd0;
    for (int v = 0; v < 7; v++) begin
      for (int c = 0; c < 64; c++) begin
        at_most[v] |= row_data_in[4*c+1 +: 3] <= 3'(v);
      end
    end
  end

  always_comb begin
    least_ahead = 3'd7;
    for (int v = 6; v >= 0; v--) begin
      if (at_most[v]) begin
        least_ahead = 3'(v);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid_in) begin
      row_syndrome    <= syndrome_ahead;
      row_reliability <= least_ahead;
    end
  end

  // ---------------------------------------------------------------------------
  // Lowest column at the least reliability
  // ---------------------------------------------------------------------------

  // Binary tree in heap order: node n joins nodes 2n and 2n+1, leaf c is
  // node 64+c and the root is node 1.
  logic [127:1]      found;
  logic [127:1][5:0] column;

  for (genvar c = 0; c < 64; c++) begin : g_leaf
    assign found[64+c]  = row_data[4*c+1 +: 3] == row_reliability;
    assign column[64+c] = 6'd0;
  end

  for (genvar n = 1; n < 64; n++) begin : g_node
    localparam int SIDE = 5 - node_depth(n);

    assign found[n]  = found[2*n] | found[2*n+1];
    assign column[n] = found[2*n] ? column[2*n] : (column[2*n+1] | 6'(1 << SIDE));
  end

  assign row_column = column[1];

  // ---------------------------------------------------------------------------
  // Column accumulators
  // ---------------------------------------------------------------------------

  logic [63:0][7:0] updated_syndrome;
  logic [63:0][5:0] updated_row;
  logic [63:0][2:0] updated_reliability;
  logic [7:0]       word_column;
  logic             first;

  assign word_column = code_column({1'b0, step_word});
  assign first       = step_word == 6'd0;

  for (genvar c = 0; c < 64; c++) begin : g_column
    logic       bit_value;
    logic [2:0] bit_reliability;
    logic       take;

    assign bit_value       = row_data[4*c];
    assign bit_reliability = row_data[4*c+1 +: 3];
    assign take            = first | (bit_reliability < reliability[c]);

    assign updated_syndrome[c]    = (first ? 8'd0 : syndrome[c]) ^ (bit_value ? word_column : 8'd0);
    assign updated_row[c]         = take ? step_word : row[c];
    assign updated_reliability[c] = take ? bit_reliability : reliability[c];
  end

  logic step_clk;

  fecd_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step),
    .test_mode (test_mode),
    .gclk      (step_clk)
  );

  always_ff @(posedge step_clk) begin
    syndrome    <= updated_syndrome;
    row         <= updated_row;
    reliability <= updated_reliability;
  end

endmodule
