# ==============================================================================
# pdn.tcl: power grid for the slice and the tops
# ==============================================================================

source $::env(FECD_SCRIPTS)/geometry.tcl

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# The slice's grid ends on M6, where the top joins it. The top adds M7
# straps across the whole die, over the slices too.
if {[is_top_level]} {
  define_pdn_grid -name core -voltage_domains CORE -pins M7
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {[is_top_level]} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
  # pdngen's default vias between M6 and M7 break the V6 spacing rule
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The SRAMs' supply rails run on M4. M5 stripes over each one join them to
# the M6 stripes above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

if {[is_top_level]} {
  define_pdn_grid -name slice -voltage_domains CORE -macro -cells fecd_slice \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
}
