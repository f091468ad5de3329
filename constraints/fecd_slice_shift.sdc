# ==============================================================================
# fecd_slice_shift.sdc: fecd_slice constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift holds scan enable and test mode high
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# Timing views leave the driver out, because write_timing_model would count
# it into every arc
if {![info exists ::env(FECD_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# 5% on-chip variation on every cell and net
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Scan chains, clk
# ------------------------------------------------------------------------------

set_input_delay {*}$core -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Functional ports, clk
# ------------------------------------------------------------------------------

set data_inputs [get_ports {rst_n row_valid row_start row_data[*] cfg_level[*] cfg_enable}]
set_input_delay {*}$core -max 250 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs

set data_outputs [get_ports {dec_valid dec_start dec_data[*] ev_*}]
set_output_delay {*}$core -max 250 $data_outputs
set_output_delay {*}$core -min 0 $data_outputs
