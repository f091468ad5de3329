# ==============================================================================
# fecd_func.sdc: fecd and fecd_revb constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name wb_clk -period 10000 [get_ports wb_clk_i]
set_clock_uncertainty -setup 30 [get_clocks {clk wb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk wb_clk}]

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

# The slice's timing views carry no derates, since write_timing_model takes
# them out, so checks at a slice's clock pin get the missing 5% of the
# slice's own paths as uncertainty (up to 58 ps of setup and about 20 ps of
# hold). Flat timing links the slice's netlist and needs none of it.
if {[llength [get_lib_cells -quiet */fecd_slice]] > 0} {
  set slice_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fecd_slice"] -filter "name == clk"]
  set_clock_uncertainty -setup 90 $slice_clocks
  set_clock_uncertainty -hold 28 $slice_clocks
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival wb_clk]

# ------------------------------------------------------------------------------
# Input bus, clk
# ------------------------------------------------------------------------------

set input_bus [get_ports {in_valid in_start in_data[*]}]
set_input_delay {*}$core -max 400 $input_bus
set_input_delay {*}$core -min 0 $input_bus

# ------------------------------------------------------------------------------
# Output bus and status, clk
# ------------------------------------------------------------------------------

set output_bus [get_ports {out_valid out_start out_data[*] st_*}]
set_output_delay {*}$core -max 500 $output_bus
set_output_delay {*}$core -min 0 $output_bus

# ------------------------------------------------------------------------------
# Test, clk
# ------------------------------------------------------------------------------

# Chains 0 to 18 hold core flip-flops and chain 19 the register port's
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -max 250 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 250 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# ------------------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------------------

# rst_n enters the core reset synchronizer on clk and clears the register
# side's view of the core reset on wb_clk_i at once. Both paths are
# asynchronous, so they are bounded by one core period instead of a budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers absorb any hold miss on the asynchronous reset
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Register port, wb_clk
# ------------------------------------------------------------------------------

set register_inputs [get_ports {wb_rst_i wb_cyc_i wb_stb_i wb_we_i wb_adr_i[*] wb_sel_i[*] wb_dat_i[*]}]
set_input_delay {*}$register -max 4500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs

set register_outputs [get_ports {wb_dat_o[*] wb_ack_o}]
set_output_delay {*}$register -max 4500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# The register port's scan chain
set_input_delay {*}$register -max 250 [get_ports {scan_in[19]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register -max 250 [get_ports {scan_out[19]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[19]}]

# ------------------------------------------------------------------------------
# Crossings between clk and wb_clk
# ------------------------------------------------------------------------------

# clk and wb_clk are asynchronous. Handshake requests and acknowledges pass
# through synchronizers and the control and counter words are held stable while
# they are sampled, so each crossing is only bounded by the faster period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks wb_clk]
# Same bound in the other direction, for the request and the held control word
set_max_delay 1000 -ignore_clock_latency -from [get_clocks wb_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks wb_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks wb_clk] -to [get_clocks clk]
