# ==============================================================================
# config.mk: fecd top level flow settings, base revision
# ==============================================================================

export DESIGN_NAME            ?= fecd
export DESIGN_NICKNAME        ?= fecd
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ------------------------------------------------------------------------------
# Hardened slice
# ------------------------------------------------------------------------------

export SLICE_RESULTS          ?= $(FECD_ROOT)/build/flow/fecd_slice/results/asap7/fecd_slice/base
export SYNTH_BLACKBOXES        = fecd_slice
export SYNTH_SCRIPT            = $(FECD_SCRIPTS)/synth_top.tcl
export SYNTH_CANONICALIZE_TCL  = $(FECD_SCRIPTS)/synth_keep.tcl
export ADDITIONAL_LEFS        += $(SLICE_RESULTS)/fecd_slice.lef
export ADDITIONAL_GDS         += $(SLICE_RESULTS)/6_final.gds
export SLOW_LIB_FILES         += $(SLICE_RESULTS)/fecd_slice_slow.lib
export FAST_LIB_FILES         += $(SLICE_RESULTS)/fecd_slice_fast.lib
export TYP_LIB_FILES          += $(SLICE_RESULTS)/fecd_slice_typ.lib

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

export SDC_FILE                = $(FECD_ROOT)/constraints/fecd_func.sdc
export FECD_SDC                = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export WEST_STRIP_WIDTH        = 25
export EAST_BAND_WIDTH         = 20
export SOUTH_BAND_HEIGHT       = 40
export NORTH_BAND_HEIGHT       = 24
export SLICE_CHANNEL           = 10
export SRAM_PAIR_GAP           = 30
export SRAM_SLICE_GAP          = 4
export KEEPOUT_SIZE            = 35
export REVB_CUT                = 12
export NORTH_CUT              ?= 0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Own trunk to a tap for each register region and to each slice pin, the
# builder's trees under the taps, then each branch delayed to the arrival
# that balances the setup slack into and out of it
export PRE_CTS_TCL             = $(FECD_SCRIPTS)/top_taps.tcl
export LEVEL_CLOCK_TCL         = $(FECD_SCRIPTS)/top_clock.tcl
export TOP_CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST)
export TOP_CLOCK_TAP_CELL      = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_SPACING       = 100
export TOP_CLOCK_DELAY_CELL    = BUFx2_ASAP7_75t_L
export TOP_CLOCK_STAGE_PS      = 30
export FECD_REPAIR_ARGS        = -max_buffer_percent 50

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MAX_ROUTING_LAYER       = M7
export SKIP_INCREMENTAL_REPAIR  = 1
export POST_GLOBAL_ROUTE_TCL   = $(FECD_SCRIPTS)/grt_repair.tcl
export LEVEL_GRT_REPORT_TCL    = $(FECD_SCRIPTS)/top_grt_report.tcl
