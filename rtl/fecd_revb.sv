// =============================================================================
// fecd_revb.sv: Crawfish-FECD top level, Rev B outline
// =============================================================================

module fecd_revb (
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

  fecd u_fecd (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_data       (out_data),
    .st_valid       (st_valid),
    .st_corrected   (st_corrected),
    .st_uncorrected (st_uncorrected),
    .st_sync        (st_sync),
    .wb_clk_i       (wb_clk_i),
    .wb_rst_i       (wb_rst_i),
    .wb_cyc_i       (wb_cyc_i),
    .wb_stb_i       (wb_stb_i),
    .wb_we_i        (wb_we_i),
    .wb_adr_i       (wb_adr_i),
    .wb_sel_i       (wb_sel_i),
    .wb_dat_i       (wb_dat_i),
    .wb_dat_o       (wb_dat_o),
    .wb_ack_o       (wb_ack_o),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
