# ==============================================================================
# fecd_slice_func.sdc: fecd_slice constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The flow leaves both free so that repair also covers the shift paths
if {[info exists ::env(FECD_FLOW)]} {
  # Both change only between shift bursts at 100 MHz, so the flow bounds
  # their trees by the shift period and not by one core cycle
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
} else {
  # Functional mode holds scan enable and test mode low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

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
# Row input, clk
# ------------------------------------------------------------------------------

set row_inputs [get_ports {row_valid row_start row_data[*]}]
set_input_delay {*}$core -max 250 $row_inputs
set_input_delay {*}$core -min 0 $row_inputs

# ------------------------------------------------------------------------------
# Reset and configuration, clk
# ------------------------------------------------------------------------------

set control_inputs [get_ports {rst_n cfg_level[*] cfg_enable}]
set_input_delay {*}$core -max 250 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# ------------------------------------------------------------------------------
# Decoded output and events, clk
# ------------------------------------------------------------------------------

set decoded_outputs [get_ports {dec_valid dec_start dec_data[*] ev_*}]
set_output_delay {*}$core -max 250 $decoded_outputs
set_output_delay {*}$core -min 0 $decoded_outputs

# ------------------------------------------------------------------------------
# Test, clk
# ------------------------------------------------------------------------------

set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 250 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
