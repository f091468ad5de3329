// =============================================================================
// fecd_tb_wishbone_monitor.sv: register port protocol assertions
// =============================================================================

`timescale 1ns/1ps

module fecd_tb_wishbone_monitor (
  input  logic        wb_clk_i,
  input  logic        wb_rst_i,
  input  logic        wb_cyc_i,
  input  logic        wb_stb_i,
  input  logic        wb_ack_o,
  input  logic [31:0] wb_dat_o,
  output int          failures
);

  logic armed        = 1'b0;
  logic ack_expected = 1'b0;
  logic trace        = 1'b0;

  initial failures = 0;
  initial trace    = $test$plusargs("trace_wishbone");

  // Sampled in the middle of each cycle. A request in one cycle is answered
  // in the next, for one cycle, never after a cycle with wb_rst_i and never
  // twice, so the acknowledge is fully determined by the bus once the
  // register reset has acted.
  always @(negedge wb_clk_i) begin
    if (trace && (wb_cyc_i === 1'b1 || wb_ack_o === 1'b1 || wb_rst_i === 1'b1)) begin
      $display("wishbone %0t: rst %b request %b ack %b data %h", $realtime, wb_rst_i,
               wb_cyc_i & wb_stb_i, wb_ack_o, wb_dat_o);
    end
    if (armed) begin
      if (wb_ack_o !== ack_expected) begin
        failures++;
        if (failures <= 10) begin
          $display("BENCH FAIL %0t: wb_ack_o is %b, expected %b", $realtime, wb_ack_o, ack_expected);
        end
      end
      if (wb_ack_o !== 1'b1 && wb_dat_o !== 32'h0) begin
        failures++;
        if (failures <= 10) begin
          $display("BENCH FAIL %0t: wb_dat_o is %h outside an acknowledge", $realtime, wb_dat_o);
        end
      end
    end
    ack_expected = (wb_cyc_i === 1'b1) && (wb_stb_i === 1'b1) && (wb_ack_o !== 1'b1) && (wb_rst_i !== 1'b1);
    if (wb_rst_i === 1'b1) begin
      armed = 1'b1;
    end
  end

endmodule
