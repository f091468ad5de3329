# ==============================================================================
# config.mk: fecd_slice partition flow settings
# ==============================================================================

export DESIGN_NAME             = fecd_slice
export DESIGN_NICKNAME         = fecd_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Top-level files stay out, so that an edit there does not rebuild the slice
export TOP_ONLY_RTL            = fecd.sv fecd_revb.sv fecd_deint.sv fecd_control.sv fecd_regs.sv
export VERILOG_FILES           = $(filter-out $(addprefix $(FECD_RTL)/,$(TOP_ONLY_RTL)),$(sort $(wildcard $(FECD_RTL)/*.sv)))

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

export SDC_FILE                = $(FECD_ROOT)/constraints/fecd_slice_func.sdc
export FECD_SDC                = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Growth covers the taps, the clock tree and repair (5.7% from the scan
# netlist to the routed slice in run 12). Hold buffers have an allowance of
# their own (HOLD_BUFFERS_PER_PIN), which 1.2 counted a second time.
export TARGET_UTILIZATION      = 48
export AREA_GROWTH             = 1.05
export CORE_ASPECT             = 2
export SRAM_COLUMN_HEIGHT      = 145
export MIN_STRIP_WIDTH         = 50

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export LEVEL_CLOCK_TCL         = $(FECD_SCRIPTS)/sram_clock.tcl

# Setup read 68 to 73 ps worse at global route than after the tree (runs 18
# and the re-run of run 12's flow), so repair after the tree keeps a margin
export FECD_REPAIR_ARGS        = -setup_margin 40

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals stay on M2 to M5. M6 carries the slice's supply straps and is left
# to the top, whose only other layer over a slice is the vertical M7.
export MAX_ROUTING_LAYER       = M5
export ABSTRACT_OPEN_LAYERS    = M6
