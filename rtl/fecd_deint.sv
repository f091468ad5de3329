// =============================================================================
// fecd_deint.sv: lane de-interleaver over one SRAM pair
// =============================================================================

module fecd_deint #(
  parameter int DELAY = 98
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic         start_delayed,
  output logic         row_valid,
  output logic         row_start,
  output logic [255:0] row_data
);

  localparam int DEPTH = DELAY / 2;

  logic         lane_valid;
  logic [255:0] lane_data;
  logic         phase;
  logic         phase_inverse;
  logic [5:0]   address_even;
  logic [5:0]   address_odd;
  logic [255:0] read_even;
  logic [255:0] read_odd;

  // ---------------------------------------------------------------------------
  // Lane bus stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_valid <= 1'b0;
    else
      lane_valid <= word_valid;
  end

  always_ff @(posedge clk) begin
    lane_data <= word_data;
  end

  // ---------------------------------------------------------------------------
  // Word parity and addresses
  // ---------------------------------------------------------------------------

  // Word n writes SRAM n mod 2 and reads the other one. An address advances
  // after the word that writes its SRAM, so the next word reads the following
  // location and the word after that overwrites it.
  // The complement is kept in its own flip-flop, so each row bit below
  // takes a single AND-OR cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      phase_inverse <= 1'b1;
    end else if (lane_valid) begin
      phase <= !phase;
      phase_inverse <= phase;
    end
  end

  if (DEPTH > 1) begin : g_address
    localparam int WIDTH = $clog2(DEPTH);

    logic [WIDTH-1:0] count_even;
    logic [WIDTH-1:0] count_odd;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_even <= '0;
        count_odd <= '0;
      end else if (lane_valid) begin
        if (!phase)
          count_even <= (count_even == WIDTH'(DEPTH - 1)) ? '0 : count_even + 1'b1;
        else
          count_odd <= (count_odd == WIDTH'(DEPTH - 1)) ? '0 : count_odd + 1'b1;
      end
    end

    assign address_even = 6'(count_even);
    assign address_odd = 6'(count_odd);
  end else begin : g_single
    assign address_even = '0;
    assign address_odd = '0;
  end

  // ---------------------------------------------------------------------------
  // SRAM pair
  // ---------------------------------------------------------------------------

  fecd_sram u_sram_even (
    .clk   (clk),
    .ce    (lane_valid),
    .we    (!phase),
    .addr  (address_even),
    .wdata (lane_data),
    .rdata (read_even)
  );

  fecd_sram u_sram_odd (
    .clk   (clk),
    .ce    (lane_valid),
    .we    (phase),
    .addr  (address_odd),
    .wdata (lane_data),
    .rdata (read_odd)
  );

  // ---------------------------------------------------------------------------
  // Row register
  // ---------------------------------------------------------------------------

  // phase names the SRAM that the next word writes, whose output holds the
  // row of that word. The register takes it in every cycle, so between words
  // it holds the next row early and the word loads the same value again.
  always_ff @(posedge clk) begin
    row_data <= (read_odd & {256{phase}}) | (read_even & {256{phase_inverse}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_start <= 1'b0;
    end else begin
      row_valid <= lane_valid;
      row_start <= lane_valid & start_delayed;
    end
  end

endmodule
