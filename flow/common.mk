# ==============================================================================
# common.mk: ASAP7 flow settings shared by every level
# ==============================================================================

export PLATFORM                = asap7
export FECD_ROOT              := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FECD_RTL               ?= $(FECD_ROOT)/rtl
export FECD_SCRIPTS            = $(FECD_ROOT)/flow/scripts
export FECD_FLOW               = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT first, so flops and clock buffers come from LVT
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES           = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SRAM_MASTER             = fakeram7_64x256
export ADDITIONAL_LEFS        += $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS        += $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export VERILOG_FILES           = $(sort $(wildcard $(FECD_RTL)/*.sv))
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL       = $(FECD_SCRIPTS)/floorplan_size.tcl
export FOOTPRINT_TCL           = $(FECD_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL      = $(FECD_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL     = $(FECD_SCRIPTS)/macros.tcl
export PDN_TCL                 = $(FECD_SCRIPTS)/pdn.tcl
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2
export HOLD_BUFFERS_PER_PIN    = 5
export CORE_MARGIN_UM          = 1.08

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FECD_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL    = $(FECD_SCRIPTS)/release_regions.tcl
export PLACE_DENSITY           = 0.60
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export HOLD_SLACK_MARGIN       = 15
export SKIP_REPORT_METRICS    ?= 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(FECD_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL            = $(FECD_SCRIPTS)/post_cts.tcl
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L
export LAYER_PARASITICS_FILE   = $(FECD_SCRIPTS)/parasitics.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M4
export PRE_GLOBAL_ROUTE_TCL    = $(FECD_SCRIPTS)/routing_layers.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Slowest input edge for which the setup arcs of a view are written, and the
# max_transition of each timed input (10% of the core period)
export VIEW_INPUT_SLEW_PS      = 100
