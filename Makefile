# ==============================================================================
# Makefile: Crawfish-FECD flow, abstracts and early sign-off
# ==============================================================================

NUM_CORES     ?= 4
FLOW_HOME     ?= /opt/orfs/flow
BUILD         ?= $(CURDIR)/build/flow
LEVELS         = fecd_slice fecd fecd_revb
TOPS           = fecd fecd_revb

# The platform sets DONT_USE_CELLS itself, so it is passed on make's command
# line. DFFHQx4 has no scan twin.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# A stage is built again when the content of an input changes, not its date:
# each tracked file gets back the date at which its content was first used
# with this build folder (scripts/restamp.py, list in build/), so that a
# fresh checkout beside a kept build folder finds the finished stages up to
# date. Done once, by the outermost make.
ifeq ($(MAKELEVEL),0)
ifeq ($(shell python3 $(CURDIR)/scripts/restamp.py $(CURDIR)/build/source-dates.tsv --root $(CURDIR) >&2 && echo ok),)
$(warning restamp: dates left as checked out, so make may build finished stages again)
endif
endif

# Threads of a level's flow runs. Detailed routing gives the same layout
# again only at the same thread count, so the counts of the runs that
# sign-off reads are pinned here: CORES_<level> for the flow up to global
# route, CORES_<level>_route for its detailed routing and CORES_<level>_eco
# for its ECO rounds (slice: runs 19, 22 to 35; tops: runs 20 and 21). A
# level without a count of its own takes NUM_CORES.
CORES_fecd_slice       ?= 6
CORES_fecd_slice_route ?= 10
CORES_fecd_slice_eco   ?= 8
CORES_fecd             ?= 6
CORES_fecd_revb        ?= 6
CORES_fecd_eco         ?= 6
CORES_fecd_eco2        ?= 6
CORES_fecd_eco3        ?= 7
CORES_fecd_revb_eco    ?= 6
CORES_fecd_revb_eco2   ?= 7
CORES_fecd_revb_eco3   ?= 6
# The slice views that each top step reads (SLICE_VIEWS_<top><step>, a slice
# variant), since a top's repair depends on them. The base flows and Rev B's
# first round (run 41) read the base slice's views; the base top's first
# round and every later round of both tops read the final slice's (eco7).
# A round's final report and GDS read the round's own slice views
# (orfs_report below), but the top's last round, whose GDS is merged with
# the final slice's GDS; the views, sign-off and flat timing read the final
# slice at both tops. The mapping that the layouts of 5366372 were made with
# is kept in flow/rounds-5366372.mk, which the build does not read.
SLICE_VIEWS_fecd_flow       ?= base
SLICE_VIEWS_fecd_route      ?= base
SLICE_VIEWS_fecd_eco        ?= eco7
SLICE_VIEWS_fecd_eco2       ?= eco7
SLICE_VIEWS_fecd_eco3       ?= eco7
SLICE_VIEWS_fecd_revb_flow  ?= base
SLICE_VIEWS_fecd_revb_route ?= base
SLICE_VIEWS_fecd_revb_eco   ?= base
SLICE_VIEWS_fecd_revb_eco2  ?= eco7
SLICE_VIEWS_fecd_revb_eco3  ?= eco7
slice_dir      = $(BUILD)/fecd_slice/results/asap7/fecd_slice/$(1)
# The file that stands for a slice variant's views: the final layout's fast
# view, or a round's LEF (flow/scripts/abstract.tcl writes the LEF last but
# keeps its date when its content stays, so a fresh one is the set's mark)
slice_views    = $(if $(filter $(1),$(call variant,fecd_slice)),$(call slice_dir,$(1))/fecd_slice_fast.lib,$(call slice_dir,$(1))/fecd_slice.lef)
orfs           = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
                   DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
                   WORK_HOME=$(BUILD)/$(1) \
                   NUM_CORES=$(or $(CORES_$(1)$(2)),$(CORES_$(1)),$(NUM_CORES)) \
                   DONT_USE_CELLS='$(DONT_USE)' \
                   SLICE_RESULTS=$(call slice_dir,$(or $(SLICE_VIEWS_$(1)$(2)),$(call variant,fecd_slice))) \
                   $(if $(FECD_RTL),FECD_RTL=$(FECD_RTL))
results        = $(BUILD)/$(1)/results/asap7/$(1)/base
# The signed-off layout: the ECO variant of the levels in ECO_LEVELS, else
# the flow's own final stage. Stage $(2) of level $(1) is read from there
# when it is 6_final. The tops take the slice's views and GDS from its
# signed-off layout.
ECO_LEVELS    ?= fecd_slice fecd fecd_revb
# Levels in ECO2_LEVELS take a second round on the first round's layout,
# those in ECO3_LEVELS a third on the second's, and so on up to ECO7_LEVELS
# (the slice's sixth step swaps threshold voltages only).
ECO2_LEVELS   ?= fecd_slice fecd fecd_revb
ECO3_LEVELS   ?= fecd_slice fecd fecd_revb
ECO4_LEVELS   ?= fecd_slice
ECO5_LEVELS   ?= fecd_slice
ECO6_LEVELS   ?= fecd_slice
ECO7_LEVELS   ?= fecd_slice
# Tops in ECO2VT_LEVELS take a threshold-voltage step on their second round
ECO2VT_LEVELS ?=
variant        = $(if $(filter $(1),$(ECO2VT_LEVELS)),eco2vt,$(if $(filter $(1),$(ECO7_LEVELS)),eco7,$(if $(filter $(1),$(ECO6_LEVELS)),eco6,$(if $(filter $(1),$(ECO5_LEVELS)),eco5,$(if $(filter $(1),$(ECO4_LEVELS)),eco4,$(if $(filter $(1),$(ECO3_LEVELS)),eco3,$(if $(filter $(1),$(ECO2_LEVELS)),eco2,$(if $(filter $(1),$(ECO_LEVELS)),eco,base))))))))
final          = $(BUILD)/$(1)/results/asap7/$(1)/$(call variant,$(1))
stage_dir      = $(if $(filter 6_final,$(2)),$(call final,$(1)),$(call results,$(1)))

# A recipe that fails takes its half-made target with it, so that the next
# make does not read a fresh date as a finished stage. A stop that kills make
# itself (the end of a session) still can leave one behind.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place abstract early check $(LEVELS)
all: place

# ------------------------------------------------------------------------------
# Stages of each level
# ------------------------------------------------------------------------------

# The tops take the slice by its routed views, so every top stage from the
# floorplan on waits for them. Each corner's Liberty view is written in a
# session of its own, because with several corners loaded the fast view takes
# the slow clock-to-output.
define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-finish $(1)-views
$(1)-synth:
	$$(call orfs,$(1),_flow) $(call results,$(1))/1_2_yosys.v

$(1)-floorplan: $(2)
	$$(call orfs,$(1),_flow) floorplan

$(1)-place: $(2)
	$$(call orfs,$(1),_flow) place

$(1)-cts: $(2)
	$$(call orfs,$(1),_flow) cts

$(1)-grt: $(2)
	$$(call orfs,$(1),_flow) $(call results,$(1))/5_1_grt.odb

$(1)-route: $(2)
	$$(call orfs,$(1),_flow) $(call results,$(1))/5_1_grt.odb
	$$(call orfs,$(1),_route) route

$(1)-finish: $(2)
	$$(call orfs,$(1),_flow) $(call results,$(1))/5_1_grt.odb
	$$(call orfs,$(1),_route) finish

$(1)-views: $(1)-finish
	$$(MAKE) $(call final,$(1))/$(1)_fast.lib

# The LEF keeps its date while its content stays, so the fast view, written
# last, stands for the set
$(call final,$(1))/$(1)_fast.lib: $(call final,$(1))/6_final.odb flow/scripts/abstract.tcl
	$$(foreach corner,slow typ fast,$$(call orfs,$(1)) FLOW_VARIANT=$(call variant,$(1)) \
	  run RUN_SCRIPT=$$(CURDIR)/flow/scripts/abstract.tcl \
	  CORNERS=$$(corner) ABSTRACT_CORNER=$$(corner) ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=abstract_$$(corner) &&) true

# The level's final layout merged again with the slice's final GDS, for a
# slice round that keeps the slice's ports and timing views (run the level's
# checks again after it)
.PHONY: $(1)-merge
$(1)-merge:
	$$(call orfs,$(1)) FLOW_VARIANT=$(call variant,$(1)) do-gds

# The slow and typical views and the LEF come with the fast view
$(call final,$(1))/$(1)_slow.lib $(call final,$(1))/$(1)_typ.lib: $(call final,$(1))/$(1)_fast.lib
	test -f $$@
endef
$(eval $(call level_rules,fecd_slice,))
$(foreach top,$(TOPS),$(eval $(call level_rules,$(top),fecd_slice-views)))

# The slice's views also come from the rounds that the tops' steps read
# (SLICE_VIEWS_*), built with the final views so that the two tops, which
# are built side by side, find them made
SLICE_ROUND_VIEWS = $(sort $(foreach top,$(TOPS),$(foreach step,_flow _route _eco _eco2 _eco3,$(SLICE_VIEWS_$(top)$(step)))))
fecd_slice-views: $(foreach round,$(filter-out $(call variant,fecd_slice),$(SLICE_ROUND_VIEWS)),$(call slice_views,$(round)))

# Views of the slice's base layout, which the tops' base flow and first round read
$(call slice_dir,base)/fecd_slice.lef: $(call results,fecd_slice)/6_final.odb flow/scripts/abstract.tcl
	$(foreach corner,slow typ fast,$(call orfs,fecd_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  CORNERS=$(corner) ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=abstract_$(corner) &&) true

# ------------------------------------------------------------------------------
# Slice ECO
# ------------------------------------------------------------------------------

# Clock and timing ECO on the routed slice, written as the flow variant eco.
# Its 6_final views come from the stock final report and GDS steps, and its
# timing views from abstract.tcl, one corner a session as for the base.
ECO_RESULTS    = $(BUILD)/fecd_slice/results/asap7/fecd_slice/eco
orfs_eco       = $(call orfs,fecd_slice,_eco) FLOW_VARIANT=eco

.PHONY: fecd_slice-eco fecd_slice-eco-views
fecd_slice-eco: $(ECO_RESULTS)/6_final.gds

# The slice's tree step already sets each SRAM's arrival (sram_clock.tcl), so
# the ECO's own SRAM clock step is left out. Setup is repaired with a margin
# for the new routes, and every wire is routed again from fresh guides. Its
# clock repeaters are made by insert_buffer, as in run 22, whose names the
# later rounds' edits and routing order follow.
ECO_SLICE_SETUP_MARGIN ?= 20
ECO_SLICE_HOLD_MARGIN  ?= 15
$(ECO_RESULTS)/6_1_fill.odb: $(call results,fecd_slice)/6_final.odb flow/scripts/slice_eco.tcl flow/scripts/eco_reroute.tcl
	$(orfs_eco) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco.tcl \
	  ECO_SOURCE=$(call results,fecd_slice)/6_final RUN_LOG_NAME_STEM=5_eco \
	  ECO_SRAM_CLOCK=0 ECO_REROUTE_ALL=1 ECO_PORT_SKEW_PS=40 ECO_REPEATER_RESIZER=1 \
	  SETUP_SLACK_MARGIN=$(ECO_SLICE_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_SLICE_HOLD_MARGIN)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(orfs_eco) do-6_report do-gds

$(ECO_RESULTS)/6_final.odb: | $(ECO_RESULTS)/6_final.gds
	test -f $@

# Routing stage alone, from the ECO's placed database
.PHONY: fecd_slice-eco-route
fecd_slice-eco-route:
	$(orfs_eco) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route ECO_REROUTE_ALL=1

fecd_slice-eco-views: $(ECO_RESULTS)/fecd_slice.lef

# Second round on the first round's routed layout (flow variant eco2). Run S6
# left two clock faults: the drain's data branch clocked 96 ps ahead of the
# registers that launch into it, and the row input registers' leaves behind a
# repeater at the end of a long wire. The round delays the drain's data clock
# gate by two clock buffers, takes the first round's repeaters out, feeds the
# late leaves from up to six levels up the tree over repeaters at most 50 um
# apart, judged by the port registers on those leaves against a target 30 ps
# after the mean (they capture long input paths), and routes only the
# changed nets, so that the other wires stay as the repair read them.
ECO2_RESULTS   = $(BUILD)/fecd_slice/results/asap7/fecd_slice/eco2
orfs_eco2      = $(call orfs,fecd_slice,_eco) FLOW_VARIANT=eco2
.PHONY: fecd_slice-eco2 fecd_slice-eco2-views
fecd_slice-eco2: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb flow/scripts/slice_eco.tcl flow/scripts/eco_incremental.tcl
	$(orfs_eco2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco.tcl \
	  ECO_SOURCE=$(ECO_RESULTS)/6_final RUN_LOG_NAME_STEM=5_eco \
	  ECO_SRAM_CLOCK=0 ECO_REROUTE_ALL=0 ECO_PORT_SKEW_PS=30 ECO_REMOVE_REPEATERS=1 \
	  ECO_GATE_DELAY='u_drain.u_data_gate.u_icg 2' ECO_FEED_LEVELS=6 ECO_REPEATER_SPACING=50 \
	  ECO_CELL_PAD=1 ECO_NEIGHBOUR_UM=1 ECO_LEAF_METRIC=group ECO_LEAF_OFFSET_PS=30 \
	  SETUP_SLACK_MARGIN=$(ECO_SLICE_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_SLICE_HOLD_MARGIN)

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(orfs_eco2) do-6_report do-gds

$(ECO2_RESULTS)/6_final.odb: | $(ECO2_RESULTS)/6_final.gds
	test -f $@

fecd_slice-eco2-views: $(ECO2_RESULTS)/fecd_slice.lef

$(ECO2_RESULTS)/fecd_slice.lef: $(ECO2_RESULTS)/6_final.gds
	$(foreach corner,slow typ fast,$(orfs_eco2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  CORNERS=$(corner) ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=abstract_$(corner) &&) true

# Third round on the second round's layout (flow variant eco3). Run S7 found
# the row input registers still 87.5 ps after the mean: without the first
# round's repeater their leaves hang at the end of the long wire from
# clkbuf_2_0_0_clk_regs, which the second round had estimated 48 ps too fast.
# Read now with that wire as routed, the late leaves are fed from up to six
# levels up over repeaters at most 30 um apart, judged by their port
# registers against the mean.
ECO3_RESULTS   = $(BUILD)/fecd_slice/results/asap7/fecd_slice/eco3
orfs_eco3      = $(call orfs,fecd_slice,_eco) FLOW_VARIANT=eco3
.PHONY: fecd_slice-eco3 fecd_slice-eco3-views
fecd_slice-eco3: $(ECO3_RESULTS)/6_final.gds

$(ECO3_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/6_final.odb flow/scripts/slice_eco.tcl flow/scripts/eco_incremental.tcl
	$(orfs_eco3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco.tcl \
	  ECO_SOURCE=$(ECO2_RESULTS)/6_final RUN_LOG_NAME_STEM=5_eco \
	  ECO_SRAM_CLOCK=0 ECO_REROUTE_ALL=0 ECO_PORT_SKEW_PS=30 \
	  ECO_FEED_LEVELS=6 ECO_REPEATER_SPACING=30 \
	  ECO_CELL_PAD=1 ECO_NEIGHBOUR_UM=1 ECO_LEAF_METRIC=group ECO_LEAF_OFFSET_PS=0 \
	  SETUP_SLACK_MARGIN=$(ECO_SLICE_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_SLICE_HOLD_MARGIN)

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_1_fill.odb
	cp $(ECO3_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_final.sdc
	$(orfs_eco3) do-6_report do-gds

$(ECO3_RESULTS)/6_final.odb: | $(ECO3_RESULTS)/6_final.gds
	test -f $@

fecd_slice-eco3-views: $(ECO3_RESULTS)/fecd_slice.lef

$(ECO3_RESULTS)/fecd_slice.lef: $(ECO3_RESULTS)/6_final.gds
	$(foreach corner,slow typ fast,$(orfs_eco3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  CORNERS=$(corner) ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=abstract_$(corner) &&) true

# Fourth round on the third round's layout (flow variant eco4), with no
# clock step. Run S8 left 22 setup endpoints at -30.3 ps and 6 slew pins,
# where the third round had read +20.1 ps and no slew miss before routing:
# the same layout with the third round's own extraction reads -30.3 ps, so
# the loss lies in the routes, not the extraction. Nets routed again around
# new cells took detours (net12742 from place12747, 21 loads, 108 to 151 ps
# to _086933_). The round repairs against the routed parasitics with 30 ps
# of setup margin and 15% of slew margin, routes again only the changed
# nets and the cells that touch them, and frees a pin that the router finds
# without access by routing its cell's nets again.
ECO4_RESULTS   = $(BUILD)/fecd_slice/results/asap7/fecd_slice/eco4
orfs_eco4      = $(call orfs,fecd_slice,_eco) FLOW_VARIANT=eco4
.PHONY: fecd_slice-eco4 fecd_slice-eco4-views
fecd_slice-eco4: $(ECO4_RESULTS)/6_final.gds

$(ECO4_RESULTS)/6_1_fill.odb: $(ECO3_RESULTS)/6_final.odb flow/scripts/slice_eco.tcl flow/scripts/eco_incremental.tcl
	$(orfs_eco4) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco.tcl \
	  ECO_SOURCE=$(ECO3_RESULTS)/6_final RUN_LOG_NAME_STEM=5_eco \
	  ECO_SRAM_CLOCK=0 ECO_REROUTE_ALL=0 ECO_PORT_SKEW_PS=60 \
	  ECO_CELL_PAD=1 ECO_NEIGHBOUR_UM=0 \
	  SETUP_SLACK_MARGIN=30 HOLD_SLACK_MARGIN=$(ECO_SLICE_HOLD_MARGIN) SLEW_MARGIN=15

$(ECO4_RESULTS)/6_final.gds: $(ECO4_RESULTS)/6_1_fill.odb
	cp $(ECO4_RESULTS)/6_1_fill.sdc $(ECO4_RESULTS)/6_final.sdc
	$(orfs_eco4) do-6_report do-gds

$(ECO4_RESULTS)/6_final.odb: | $(ECO4_RESULTS)/6_final.gds
	test -f $@

fecd_slice-eco4-views: $(ECO4_RESULTS)/fecd_slice.lef

$(ECO4_RESULTS)/fecd_slice.lef: $(ECO4_RESULTS)/6_final.gds
	$(foreach corner,slow typ fast,$(orfs_eco4) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  CORNERS=$(corner) ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=abstract_$(corner) &&) true

# Fifth round on the fourth round's layout (flow variant eco5). The fourth
# round's own extraction read -14.6 ps (TNS -0.17 ns) where it had read
# +30.3 ps before routing: the nets it changed came out with 1.54 times
# their estimated wire delay (net23497, 32 loads, 89.5 against 48.4 ps),
# and the worst paths still start at the control registers on
# clkbuf_leaf_21_clk_regs, whose input hangs 60 um from its parent and
# which clocks them about 75 ps after the banks that capture them. The
# round scales the estimate's wire resistance and capacitance by 1.3 (about
# 1.7 times the wire delay) and feeds late leaves with port registers more
# than 25 ps after the mean (u_control.loaded[5] on leaf 21) from higher up
# the tree, as the third round did.
ECO5_RESULTS   = $(BUILD)/fecd_slice/results/asap7/fecd_slice/eco5
orfs_eco5      = $(call orfs,fecd_slice,_eco) FLOW_VARIANT=eco5
.PHONY: fecd_slice-eco5 fecd_slice-eco5-views
fecd_slice-eco5: $(ECO5_RESULTS)/6_final.gds

$(ECO5_RESULTS)/6_1_fill.odb: $(ECO4_RESULTS)/6_final.odb flow/scripts/slice_eco.tcl flow/scripts/eco_incremental.tcl flow/scripts/eco_estimate.tcl
	$(orfs_eco5) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco.tcl \
	  ECO_SOURCE=$(ECO4_RESULTS)/6_final RUN_LOG_NAME_STEM=5_eco \
	  ECO_SRAM_CLOCK=0 ECO_REROUTE_ALL=0 ECO_PORT_SKEW_PS=25 \
	  ECO_FEED_LEVELS=6 ECO_REPEATER_SPACING=30 ECO_LEAF_METRIC=group ECO_LEAF_OFFSET_PS=0 \
	  ECO_CELL_PAD=1 ECO_NEIGHBOUR_UM=0 ECO_ESTIMATE_SCALE=1.3 \
	  SETUP_SLACK_MARGIN=30 HOLD_SLACK_MARGIN=$(ECO_SLICE_HOLD_MARGIN) SLEW_MARGIN=15

$(ECO5_RESULTS)/6_final.gds: $(ECO5_RESULTS)/6_1_fill.odb
	cp $(ECO5_RESULTS)/6_1_fill.sdc $(ECO5_RESULTS)/6_final.sdc
	$(orfs_eco5) do-6_report do-gds

$(ECO5_RESULTS)/6_final.odb: | $(ECO5_RESULTS)/6_final.gds
	test -f $@

fecd_slice-eco5-views: $(ECO5_RESULTS)/fecd_slice.lef

$(ECO5_RESULTS)/fecd_slice.lef: $(ECO5_RESULTS)/6_final.gds
	$(foreach corner,slow typ fast,$(orfs_eco5) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  CORNERS=$(corner) ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=abstract_$(corner) &&) true

# Sixth step on the fifth round's layout (flow variant eco6): threshold
# voltage swaps only, which need no new routing (flow/scripts/vt_eco.tcl).
# The fifth round's own extraction read -10.0 ps on paths from
# u_control.step_word into the banks.
ECO6_RESULTS   = $(BUILD)/fecd_slice/results/asap7/fecd_slice/eco6
orfs_eco6      = $(call orfs,fecd_slice,_eco) FLOW_VARIANT=eco6
.PHONY: fecd_slice-eco6 fecd_slice-eco6-views
fecd_slice-eco6: $(ECO6_RESULTS)/6_final.gds

$(ECO6_RESULTS)/6_1_fill.odb: $(ECO5_RESULTS)/6_final.odb flow/scripts/vt_eco.tcl
	$(orfs_eco6) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_eco.tcl \
	  ECO_SOURCE=$(ECO5_RESULTS)/6_final RUN_LOG_NAME_STEM=5_vt_eco \
	  VT_TARGET_PS=8 VT_PATHS=50 HOLD_SLACK_MARGIN=$(ECO_SLICE_HOLD_MARGIN)

$(ECO6_RESULTS)/6_final.gds: $(ECO6_RESULTS)/6_1_fill.odb
	cp $(ECO6_RESULTS)/6_1_fill.sdc $(ECO6_RESULTS)/6_final.sdc
	$(orfs_eco6) do-6_report do-gds

$(ECO6_RESULTS)/6_final.odb: | $(ECO6_RESULTS)/6_final.gds
	test -f $@

fecd_slice-eco6-views: $(ECO6_RESULTS)/fecd_slice.lef

$(ECO6_RESULTS)/fecd_slice.lef: $(ECO6_RESULTS)/6_final.gds
	$(foreach corner,slow typ fast,$(orfs_eco6) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  CORNERS=$(corner) ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=abstract_$(corner) &&) true

# Seventh round on the sixth step's layout (flow variant eco7). Run S11 on
# the sixth step left 10 pins over the slew limit at FF (0.3268 ns), all
# loads of place16815 (BUFx8 SLVT, 51 loads from 10 to 37 um away, the far
# ones north of it), whose net the fifth round routed again; the worst
# setup path (+1.8 ps) runs through it too (216.9 ps to _065208_ at SS). A
# first try buffered every net within 20% of the slew limit with
# repair_design, which put an RVT repeater beside the driver of a long net
# on a critical path (wire23648 after wire23572) and read -10.2 ps at SS
# once routed. The round now hands the loads of place16815 beyond 28 um to
# a new buffer of the same cell at their centroid, leaves repair_design
# out, repairs setup and hold only below zero, leaves the clock as it is
# (no port register is 60 ps off the mean), and routes again only the
# changed nets.
ECO7_RESULTS   = $(BUILD)/fecd_slice/results/asap7/fecd_slice/eco7
orfs_eco7      = $(call orfs,fecd_slice,_eco) FLOW_VARIANT=eco7
.PHONY: fecd_slice-eco7 fecd_slice-eco7-views
fecd_slice-eco7: $(ECO7_RESULTS)/6_final.gds

$(ECO7_RESULTS)/6_1_fill.odb: $(ECO6_RESULTS)/6_final.odb flow/scripts/slice_eco.tcl flow/scripts/eco_incremental.tcl flow/scripts/eco_estimate.tcl
	$(orfs_eco7) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco.tcl \
	  ECO_SOURCE=$(ECO6_RESULTS)/6_final RUN_LOG_NAME_STEM=5_eco \
	  ECO_SRAM_CLOCK=0 ECO_REROUTE_ALL=0 ECO_PORT_SKEW_PS=60 \
	  ECO_CELL_PAD=1 ECO_NEIGHBOUR_UM=0 ECO_ESTIMATE_SCALE=1.3 \
	  ECO_SPLIT_DRIVERS=place16815 ECO_SPLIT_UM=28 ECO_SKIP_REPAIR_DESIGN=1 \
	  SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=0

$(ECO7_RESULTS)/6_final.gds: $(ECO7_RESULTS)/6_1_fill.odb
	cp $(ECO7_RESULTS)/6_1_fill.sdc $(ECO7_RESULTS)/6_final.sdc
	$(orfs_eco7) do-6_report do-gds

$(ECO7_RESULTS)/6_final.odb: | $(ECO7_RESULTS)/6_final.gds
	test -f $@

fecd_slice-eco7-views: $(ECO7_RESULTS)/fecd_slice.lef

$(ECO7_RESULTS)/fecd_slice.lef: $(ECO7_RESULTS)/6_final.gds
	$(foreach corner,slow typ fast,$(orfs_eco7) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  CORNERS=$(corner) ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=abstract_$(corner) &&) true

$(ECO_RESULTS)/fecd_slice.lef: $(ECO_RESULTS)/6_final.gds
	$(foreach corner,slow typ fast,$(orfs_eco) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  CORNERS=$(corner) ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=abstract_$(corner) &&) true

# ------------------------------------------------------------------------------
# Top ECO
# ------------------------------------------------------------------------------

# Clock, slew and timing ECO on each routed top, written as the flow variant
# eco: port register branches balanced, slow clock leaves split, repair with
# the extracted parasitics, and only the changed nets routed again
ECO_PORT_SKEW_PS     ?= 50
ECO_BRANCH_MARGIN_PS ?= 10
# Branches with fewer port registers do not set the balancing target
ECO_BRANCH_MIN_PORTS ?= 2
ECO_CLOCK_SLEW_PS    ?= 45
ECO_CLOCK_SPAN_UM    ?= 25
ECO_NEIGHBOUR_UM     ?= 1
ECO_REPEATER_CELL    ?= BUFx6f_ASAP7_75t_R
ECO_SETUP_MARGIN     ?= 25
ECO_HOLD_MARGIN      ?= 20
ECO_SLEW_MARGIN      ?= 15
ECO_CELL_PAD         ?= 1
eco_results    = $(BUILD)/$(1)/results/asap7/$(1)/eco
# The final report and GDS of a round read the slice views that the round
# itself read, so that a top's rounds can go on beside the slice's later
# rounds; the top's last round (its signed-off layout) reads the final slice.
# The report and GDS write no cell or wire of the top, so the round's
# 6_final netlist, SPEF and DEF do not depend on the slice views they read.
$(foreach top,$(TOPS),$(foreach round,eco eco2 eco3,$(eval SLICE_VIEWS_$(top)_$(round)_report ?= $(SLICE_VIEWS_$(top)_$(round)))))
orfs_report    = $(call orfs,$(1),$(if $(filter $(2),$(call variant,$(1))),,_$(2)_report))
eco2_results   = $(BUILD)/$(1)/results/asap7/$(1)/eco2
eco3_results   = $(BUILD)/$(1)/results/asap7/$(1)/eco3
# Settings of a top's later rounds that are fitted to one layout:
# ECO2_FREE_PINS_<top> and ECO3_FREE_PINS_<top> (pins freed ahead of
# routing, flow/scripts/eco_incremental.tcl), ECO3_UNDO_<top> (branch stages
# taken out) and ECO3_VARS_<top> (further round settings). The layouts of
# the present RTL need none so far; those of 5366372 are kept in
# flow/rounds-5366372.mk.
# Round 2: run T11 lost 45 ps of the first round's setup when every net was
# routed again, so setup keeps a wider margin, and branches are only moved
# when they stand further out than the port skew limit allows. Single port
# registers more than 35 ps early or 45 ps late of the mean of all registers
# move to a clock net nearby, or, early ones, take delay stages of their own.
# Changed nets are estimated with the wire RC scaled by ECO_TOP_ESTIMATE_SCALE
# (1.15, about 1.3 times the wire delay; the base top's second round read
# 1.14 times its estimate on the nets it changed, eco_estimate.tcl).
ECO_TOP_ESTIMATE_SCALE ?= 1.15
# Tops in ECO2_UNSCALED estimate their second round's changed nets with the
# platform's wire RC (the base top of 5366372, flow/rounds-5366372.mk)
ECO2_UNSCALED ?=
top_eco2_vars  = ECO_ESTIMATE_SCALE=$(ECO_TOP_ESTIMATE_SCALE) ECO_OUTLIER_PS=35 ECO_OUTLIER_LATE_PS=45 ECO_OUTLIER_REACH_UM=25 $(subst ECO_REROUTE_ALL=1,ECO_REROUTE_ALL=0,$(subst SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN),SETUP_SLACK_MARGIN=40,$(subst ECO_BRANCH_MARGIN_PS=$(ECO_BRANCH_MARGIN_PS),ECO_BRANCH_MARGIN_PS=40,$(top_eco_vars))))
top_eco_vars   = ECO_PORT_SKEW_PS=$(ECO_PORT_SKEW_PS) ECO_BRANCH_MARGIN_PS=$(ECO_BRANCH_MARGIN_PS) \
                 ECO_BRANCH_MIN_PORTS=$(ECO_BRANCH_MIN_PORTS) \
                 ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) ECO_CLOCK_SPAN_UM=$(ECO_CLOCK_SPAN_UM) \
                 ECO_NEIGHBOUR_UM=$(ECO_NEIGHBOUR_UM) ECO_REPEATER_CELL=$(ECO_REPEATER_CELL) \
                 SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
                 SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CELL_PAD=$(ECO_CELL_PAD) ECO_REROUTE_ALL=1

define top_eco_rules
.PHONY: $(1)-eco $(1)-eco-route
$(1)-eco: $(call eco_results,$(1))/6_final.gds

$(1)-eco-route:
	$$(call orfs,$(1),_eco) FLOW_VARIANT=eco run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_eco_route ECO_REROUTE_ALL=1

$(call eco_results,$(1))/6_1_fill.odb: $(call results,$(1))/6_final.odb flow/scripts/top_eco.tcl flow/scripts/eco_reroute.tcl \
  $(call slice_views,$(SLICE_VIEWS_$(1)_eco)) constraints/fecd_func.sdc
	$$(call orfs,$(1),_eco) FLOW_VARIANT=eco run RUN_SCRIPT=$$(CURDIR)/flow/scripts/top_eco.tcl \
	  ECO_SOURCE=$(call results,$(1))/6_final RUN_LOG_NAME_STEM=5_eco $$(top_eco_vars)

$(call eco_results,$(1))/6_final.gds: $(call eco_results,$(1))/6_1_fill.odb
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc
	$$(call orfs_report,$(1),eco) FLOW_VARIANT=eco do-6_report do-gds

$(call eco_results,$(1))/6_final.odb: | $(call eco_results,$(1))/6_final.gds
	test -f $$@

# Second round on the first round's routed layout. Its edits are few, so
# only the changed nets and their neighbours are routed again, which keeps
# the other wires as the repair read them.
.PHONY: $(1)-eco2
$(1)-eco2: $(call eco2_results,$(1))/6_final.gds

$(call eco2_results,$(1))/6_1_fill.odb: $(call eco_results,$(1))/6_final.odb flow/scripts/top_eco.tcl flow/scripts/eco_incremental.tcl \
  flow/scripts/eco_estimate.tcl $(call slice_views,$(SLICE_VIEWS_$(1)_eco2))
	$$(call orfs,$(1),_eco2) FLOW_VARIANT=eco2 run RUN_SCRIPT=$$(CURDIR)/flow/scripts/top_eco.tcl \
	  ECO_SOURCE=$(call eco_results,$(1))/6_final RUN_LOG_NAME_STEM=5_eco \
	  $$(if $$(filter $(1),$$(ECO2_UNSCALED)),$$(filter-out ECO_ESTIMATE_SCALE=%,$$(top_eco2_vars)),$$(top_eco2_vars)) \
	  $$(if $$(ECO2_FREE_PINS_$(1)),ECO_FREE_PINS='$$(ECO2_FREE_PINS_$(1))')

$(call eco2_results,$(1))/6_final.gds: $(call eco2_results,$(1))/6_1_fill.odb
	cp $(call eco2_results,$(1))/6_1_fill.sdc $(call eco2_results,$(1))/6_final.sdc
	$$(call orfs_report,$(1),eco2) FLOW_VARIANT=eco2 do-6_report do-gds

$(call eco2_results,$(1))/6_final.odb: | $(call eco2_results,$(1))/6_final.gds
	test -f $$@

# Third round on the second round's layout, with the second round's settings
# and the branch stages that ECO3_UNDO_<top> names taken out.
.PHONY: $(1)-eco3
$(1)-eco3: $(call eco3_results,$(1))/6_final.gds

$(call eco3_results,$(1))/6_1_fill.odb: $(call eco2_results,$(1))/6_final.odb flow/scripts/top_eco.tcl flow/scripts/eco_incremental.tcl \
  flow/scripts/eco_estimate.tcl $(call slice_views,$(SLICE_VIEWS_$(1)_eco3))
	$$(call orfs,$(1),_eco3) FLOW_VARIANT=eco3 run RUN_SCRIPT=$$(CURDIR)/flow/scripts/top_eco.tcl \
	  ECO_SOURCE=$(call eco2_results,$(1))/6_final RUN_LOG_NAME_STEM=5_eco $$(top_eco2_vars) \
	  $$(if $$(ECO3_UNDO_$(1)),ECO_BRANCH_UNDO='$$(ECO3_UNDO_$(1))') $$(ECO3_VARS_$(1)) \
	  $$(if $$(ECO3_FREE_PINS_$(1)),ECO_FREE_PINS='$$(ECO3_FREE_PINS_$(1))')

$(call eco3_results,$(1))/6_final.gds: $(call eco3_results,$(1))/6_1_fill.odb
	cp $(call eco3_results,$(1))/6_1_fill.sdc $(call eco3_results,$(1))/6_final.sdc
	$$(call orfs_report,$(1),eco3) FLOW_VARIANT=eco3 do-6_report do-gds

$(call eco3_results,$(1))/6_final.odb: | $(call eco3_results,$(1))/6_final.gds
	test -f $$@
endef
$(foreach top,$(TOPS),$(eval $(call top_eco_rules,$(top))))

# Threshold-voltage step on a top's second round (flow variant eco2vt), as
# the slice's sixth step: SLVT swaps on the setup paths, outside the port
# cones, with no routing (flow/scripts/vt_eco.tcl). A top in ECO2VT_LEVELS
# is signed off on it.
eco2vt_results = $(BUILD)/$(1)/results/asap7/$(1)/eco2vt
define top_vt_rules
.PHONY: $(1)-eco2vt
$(1)-eco2vt: $(call eco2vt_results,$(1))/6_final.gds

$(call eco2vt_results,$(1))/6_1_fill.odb: $(call eco2_results,$(1))/6_final.odb flow/scripts/vt_eco.tcl
	$$(call orfs,$(1),_eco) FLOW_VARIANT=eco2vt run RUN_SCRIPT=$$(CURDIR)/flow/scripts/vt_eco.tcl \
	  ECO_SOURCE=$(call eco2_results,$(1))/6_final RUN_LOG_NAME_STEM=5_vt_eco \
	  VT_TARGET_PS=8 VT_PATHS=50 HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN)

$(call eco2vt_results,$(1))/6_final.gds: $(call eco2vt_results,$(1))/6_1_fill.odb
	cp $(call eco2vt_results,$(1))/6_1_fill.sdc $(call eco2vt_results,$(1))/6_final.sdc
	$$(call orfs,$(1),_eco) FLOW_VARIANT=eco2vt do-6_report do-gds

$(call eco2vt_results,$(1))/6_final.odb: | $(call eco2vt_results,$(1))/6_final.gds
	test -f $$@
endef
$(foreach top,$(TOPS),$(eval $(call top_vt_rules,$(top))))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, LEF, Liberty by corner, netlist, SPEF and the constraints of each mode
HANDOFF        = $(CURDIR)/build/handoff
.PHONY: handoff
handoff: $(addsuffix -views,$(LEVELS))
	$(foreach level,$(LEVELS),mkdir -p $(HANDOFF)/$(level) && \
	  cp $(addprefix $(call final,$(level))/,6_final.gds 6_final.v 6_final.spef $(level).lef \
	    $(level)_slow.lib $(level)_typ.lib $(level)_fast.lib) $(HANDOFF)/$(level)/ && \
	  cp $(if $(filter fecd_slice,$(level)),constraints/fecd_slice_*.sdc,constraints/fecd_func.sdc constraints/fecd_shift.sdc) \
	    $(HANDOFF)/$(level)/ &&) true

# ------------------------------------------------------------------------------
# Stages over every level
# ------------------------------------------------------------------------------

synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))
abstract: fecd_slice-views

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The slice is judged on its placed database, the tops on their netlists
.PHONY: early-fecd_slice early-fecd early-fecd_revb
early: early-fecd_slice early-fecd early-fecd_revb
early-fecd_slice: fecd_slice-place
	signoff run signoff/fecd_slice.toml --early $(call results,fecd_slice)/3_place.odb

early-fecd early-fecd_revb: early-%: %-synth
	signoff run signoff/$*.toml --early $(call results,$*)/1_2_yosys.v

REPORT_STAGE  ?= 3_place
.PHONY: report-fecd_slice report-fecd report-fecd_revb
report-fecd_slice report-fecd report-fecd_revb: report-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/report_place.tcl REPORT_STAGE=$(REPORT_STAGE) \
	  RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)

.PHONY: check-fecd_slice check-fecd check-fecd_revb
check: check-fecd_slice
check-fecd_slice check-fecd check-fecd_revb: check-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  CHECK_ODB=$(or $(CHECK_ODB),$(call results,$*)/3_place.odb) RUN_LOG_NAME_STEM=check_floorplan \
	  $(if $(filter fecd_revb,$*),REFERENCE_ODB=$(call results,fecd)/3_place.odb)

# The check must fail on a copy of the placed slice with every cell SLVT
.PHONY: check-selftest
check-selftest:
	mkdir -p build/check
	CHECK_ODB=$(call results,fecd_slice)/3_place.odb SWAPPED_ODB=$(CURDIR)/build/check/slvt.odb \
	  openroad -no_init -exit -threads 1 scripts/slvt_swap.tcl > build/check/slvt_swap.log 2>&1
	! $(MAKE) --no-print-directory check-fecd_slice CHECK_ODB=$(CURDIR)/build/check/slvt.odb > build/check/selftest.log 2>&1
	grep -q '^FAIL slvt_share' build/check/selftest.log
	@echo 'CHECK SELFTEST PASS'

# The same targets on the routed layout, with the utilization target held
.PHONY: check-final-fecd_slice check-final-fecd check-final-fecd_revb
check-final-fecd_slice check-final-fecd check-final-fecd_revb: check-final-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_FINAL=1 \
	  CHECK_ODB=$(call final,$*)/6_final.odb RUN_LOG_NAME_STEM=check_final \
	  $(if $(filter fecd_revb,$*),REFERENCE_ODB=$(call final,fecd)/6_final.odb)

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# Each top is linked with the slice netlist and timed flat, one mode and corner
# a session. Before routing, FLAT_STAGE=3_place FLAT_NO_SPEF=1 runs it without
# parasitics, and its figures are then no sign-off figures.
FLAT_STAGE    ?= 6_final
FLAT_NO_SPEF  ?= 0
FLAT_DIR       = $(CURDIR)/build/flat
FLAT_MODES     = func shift
FLAT_CORNERS   = slow fast

# The platform's lists for the flow's own corners, asked of ORFS only when a
# recipe needs them
flat_orfs_list = $(shell $(MAKE) -s -C $(FLOW_HOME) --no-print-directory \
                   DESIGN_CONFIG=$(CURDIR)/flow/fecd_slice/config.mk \
                   print-$(1) print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')
flat_libs_slow = $(call flat_orfs_list,WC_NLDM_LIB_FILES)
flat_libs_fast = $(call flat_orfs_list,BC_NLDM_LIB_FILES)

# The flow's netlist where it wrote one, else one written here from the database
flat_netlist   = $(or $(wildcard $(call stage_dir,$(1),$(FLAT_STAGE))/$(FLAT_STAGE).v),$(FLAT_DIR)/netlist/$(1)_$(FLAT_STAGE).v)

define flat_netlist_rule
$(FLAT_DIR)/netlist/$(1)_$(FLAT_STAGE).v: $(call stage_dir,$(1),$(FLAT_STAGE))/$(FLAT_STAGE).odb
	mkdir -p $$(@D)
	NETLIST_ODB=$$< NETLIST_V=$$@ openroad -no_init -exit -no_splash -threads 2 \
	  scripts/write_netlist.tcl > $$@.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call flat_netlist_rule,$(level))))

# One session: top, mode, corner, SDC, output folder, then any overrides
flat_session   = env FLAT_TOP=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) FLAT_OUT=$(5) \
                   FLAT_TOP_NETLIST=$(call flat_netlist,$(1)) \
                   FLAT_SLICE_NETLIST=$(call flat_netlist,fecd_slice) \
                   FLAT_TOP_SPEF=$(call stage_dir,$(1),$(FLAT_STAGE))/$(FLAT_STAGE).spef \
                   FLAT_SLICE_SPEF=$(call stage_dir,fecd_slice,$(FLAT_STAGE))/$(FLAT_STAGE).spef \
                   FLAT_LIBS='$(flat_libs_$(3))' FLAT_NO_SPEF=$(FLAT_NO_SPEF) $(6) \
                   sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(5).log 2>&1

# A session of a top's table: its line, or one saying that it gave none
flat_line      = $(call flat_session,$(1),$(2),$(3),$(CURDIR)/constraints/fecd_$(2).sdc,$(FLAT_DIR)/$(1)/$(2)_$(3)) \
                   || status=1; \
                 cat $(FLAT_DIR)/$(1)/$(2)_$(3)/summary.txt 2>/dev/null \
                   || echo "$(1) $(2) $(3) FAIL no result, see $(FLAT_DIR)/$(1)/$(2)_$(3).log" \
                   | tee $(FLAT_DIR)/$(1)/$(2)_$(3)/summary.txt; \
                 cat $(FLAT_DIR)/$(1)/$(2)_$(3)/summary.txt >> $(FLAT_DIR)/$(1)/summary.txt;

$(foreach top,$(TOPS),$(eval flat-timing-$(top): $(call flat_netlist,$(top)) $(call flat_netlist,fecd_slice)))

# Every mode and corner runs and reports before the status is given
.PHONY: $(addprefix flat-timing-,$(TOPS))
$(addprefix flat-timing-,$(TOPS)): flat-timing-%:
	@rm -rf $(FLAT_DIR)/$*
	@mkdir -p $(addprefix $(FLAT_DIR)/$*/,$(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS))))
	@printf '%-10s %-6s %-5s %9s %12s %9s %12s %13s %9s  %s\n' top mode corner "setup WNS" "setup TNS" \
	  "hold WNS" "hold TNS" unconstrained latency result | tee $(FLAT_DIR)/$*/summary.txt
	@$(if $(filter-out 0,$(FLAT_NO_SPEF)),echo "WARNING: figures without SPEF are no sign-off figures",true)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_line,$*,$(mode),$(corner)))) \
	echo "Table in $(FLAT_DIR)/$*/summary.txt"; \
	exit $$status

# Each bad input must fail its session for the reason expected
flat_expect    = if $(call flat_session,fecd,func,slow,$(2),$(FLAT_DIR)/selftest/$(1),$(4)); then \
                   echo "selftest $(1): passed, but must fail"; status=1; \
                 elif grep -q '$(3)' $(FLAT_DIR)/selftest/$(1)/summary.txt 2>/dev/null; then \
                   echo "selftest $(1): fails as it must: `cat $(FLAT_DIR)/selftest/$(1)/summary.txt`"; \
                 else \
                   echo "selftest $(1): fails without '$(3)', see $(FLAT_DIR)/selftest/$(1).log"; status=1; \
                 fi;

.PHONY: flat-timing-selftest
flat-timing-selftest: $(call flat_netlist,fecd) $(call flat_netlist,fecd_slice)
	@rm -rf $(FLAT_DIR)/selftest
	@mkdir -p $(FLAT_DIR)/selftest
	@sed 's/^create_clock -name clk -period 1000 /create_clock -name clk -period 400 /' \
	  constraints/fecd_func.sdc > $(FLAT_DIR)/selftest/short_period.sdc
	@grep -v 'set_output_delay .* $$output_bus$$' constraints/fecd_func.sdc > $(FLAT_DIR)/selftest/loose.sdc
	@echo 'set_max_transition -clock_path 1 [get_clocks clk]' >> $(FLAT_DIR)/selftest/loose.sdc
	@echo 'module fecd_other (); endmodule' > $(FLAT_DIR)/selftest/no_slice.v
	@status=0; \
	$(call flat_expect,short_period,$(FLAT_DIR)/selftest/short_period.sdc,FAIL setup) \
	$(call flat_expect,loose,$(FLAT_DIR)/selftest/loose.sdc,unconstrained.*clock slew) \
	$(call flat_expect,no_spef,$(CURDIR)/constraints/fecd_func.sdc,FAIL missing top SPEF,FLAT_NO_SPEF=0 FLAT_TOP_SPEF=$(FLAT_DIR)/selftest/none.spef) \
	$(call flat_expect,no_slice,$(CURDIR)/constraints/fecd_func.sdc,FAIL link,FLAT_SLICE_NETLIST=$(FLAT_DIR)/selftest/no_slice.v) \
	exit $$status

# ------------------------------------------------------------------------------
# Reset paths
# ------------------------------------------------------------------------------

# Every timing path from rst_n in each top's final netlist, read flat with the
# slice's, must end at the core reset synchronizer's first stage or on the
# register side (scripts/reset_paths.tcl). Parasitics change no path's ends,
# so none are read.
RESET_DIR     = $(CURDIR)/build/reset_paths
RESET_FIRST_fecd      = u_reset_sync.meta*
RESET_FIRST_fecd_revb = u_fecd.u_reset_sync.meta*

# $(1) top, $(2) top netlist, $(3) slice netlist, $(4) output folder
reset_session  = mkdir -p $(4) && env RESET_TOP=$(1) RESET_OUT=$(4) RESET_FIRST_STAGE='$(RESET_FIRST_$(1))' \
                   RESET_LIBS='$(flat_libs_slow)' RESET_TOP_NETLIST=$(2) RESET_SLICE_NETLIST=$(3) \
                   RESET_SDC=$(CURDIR)/constraints/fecd_func.sdc \
                   sta -no_init -no_splash -threads 2 -exit scripts/reset_paths.tcl > $(4).log 2>&1

$(foreach top,$(TOPS),$(eval reset-paths-$(top): $(call flat_netlist,$(top)) $(call flat_netlist,fecd_slice)))

.PHONY: $(addprefix reset-paths-,$(TOPS)) reset-paths-selftest
$(addprefix reset-paths-,$(TOPS)): reset-paths-%:
	rm -rf $(RESET_DIR)/$*
	$(call reset_session,$*,$(call flat_netlist,$*),$(call flat_netlist,fecd_slice),$(RESET_DIR)/$*) \
	  || { cat $(RESET_DIR)/$*/summary.txt 2>/dev/null || echo "$* reset paths FAIL no result, see $(RESET_DIR)/$*.log"; exit 1; }
	cat $(RESET_DIR)/$*/summary.txt

# The RTL before the synchronized core reset (5366372), synthesized as the
# flow does, must fail: its rst_n reaches every control flip-flop on clk
RESET_BAD_COMMIT ?= 5366372
reset-paths-selftest: fecd_slice-synth
	rm -rf $(RESET_DIR)/selftest
	mkdir -p $(RESET_DIR)/selftest/rtl
	git archive $(RESET_BAD_COMMIT) rtl | tar -x -C $(RESET_DIR)/selftest
	$(MAKE) --no-print-directory fecd-synth FECD_RTL=$(RESET_DIR)/selftest/rtl BUILD=$(RESET_DIR)/selftest/flow \
	  > $(RESET_DIR)/selftest/synth.log 2>&1
	! ( $(call reset_session,fecd,$(RESET_DIR)/selftest/flow/fecd/results/asap7/fecd/base/1_2_yosys.v,$(call results,fecd_slice)/1_2_yosys.v,$(RESET_DIR)/selftest/check) )
	grep -q 'FAIL [1-9][0-9]* endpoints on clk beyond the first stage' $(RESET_DIR)/selftest/check/summary.txt
	cat $(RESET_DIR)/selftest/check/summary.txt
	@echo 'RESET PATHS SELFTEST PASS'

# ------------------------------------------------------------------------------
# Tests (the README's test command)
# ------------------------------------------------------------------------------

.PHONY: test model-check bench slice-bench slice-bench-selftest
test: model-check bench slice-bench

model-check:
	python3 model/test_model.py

# One slice against the model's Slice, for DECODERS 3 (built) and 4, which
# the top's bench cannot set (tb/fecd_slice_tb.sv). The cases in tests/slice
# must be those that model/gen_slice_cases.py writes now. Each run is a
# case, gaps (1: random idle cycles between rows) and a seed.
SLICE_BENCH       ?= build/slice_bench
SLICE_BENCH_FILES  = $(shell python3 -c 'import json; print(*json.load(open("designs/fecd_slice.json"))["files"])')
SLICE_BENCH_RUNS   = stress_lane0:0:1 stress_lane0:1:2 workload_lane1:1:3 misplaced_lane0:0:1 misplaced_lane0:1:4

# $(1) work directory, $(2) RTL root; fails if any run fails, after all ran
slice_bench_run   = mkdir -p $(1) && rm -f $(1)/failed && \
                    for decoders in 3 4; do \
                      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module fecd_slice_tb \
                        -GDECODERS=$$decoders --Mdir $(1)/d$$decoders -o fecd_slice_tb -j $(NUM_CORES) \
                        tb/fecd_slice_tb.sv $(XSIM_MODELS) $(addprefix $(2)/,$(SLICE_BENCH_FILES)) \
                        > $(1)/build_d$$decoders.log 2>&1 || { echo "slice bench: DECODERS $$decoders did not build"; \
                        tail -n 20 $(1)/build_d$$decoders.log; echo build_d$$decoders >> $(1)/failed; continue; }; \
                      for run in $(SLICE_BENCH_RUNS); do \
                        set -- $$(echo $$run | tr : ' '); \
                        log=$(1)/d$${decoders}_$$1_gaps$$2_seed$$3.log; \
                        if timeout 120 $(1)/d$$decoders/fecd_slice_tb +case=$$1 +gaps=$$2 +seed=$$3 > $$log 2>&1 \
                           && tail -n 20 $$log | grep -q '^SLICE BENCH PASS$$' && ! grep -q 'SLICE BENCH FAIL' $$log; then \
                          echo "slice bench: PASS DECODERS $$decoders $$1 gaps $$2 seed $$3"; \
                        else \
                          echo "slice bench: FAIL DECODERS $$decoders $$1 gaps $$2 seed $$3 ($$log)"; \
                          grep -m 5 'SLICE BENCH' $$log; echo d$${decoders}_$$1_gaps$$2_seed$$3 >> $(1)/failed; \
                        fi; \
                      done; \
                    done; \
                    test ! -s $(1)/failed

slice-bench:
	python3 model/gen_slice_cases.py --check
	rm -rf $(SLICE_BENCH)/main
	$(call slice_bench_run,$(SLICE_BENCH)/main,.)
	@echo 'SLICE BENCH RUNS PASS'

# Must fail: a copy of the cases with one expected row changed, and the RTL
# with rank[7] of the flip queue taking pending[6] off instead of adding it
# (grant slots 6 and 7 carry decoder 3 of DECODERS 4 alone, so the runs of
# DECODERS 3 pass and those of stress_lane0 with DECODERS 4 fail)
slice-bench-selftest:
	rm -rf $(SLICE_BENCH)/selftest
	mkdir -p $(SLICE_BENCH)/selftest
	cp -r tests/slice $(SLICE_BENCH)/selftest/cases
	sed -i '10{s/0$$/1/;t;s/.$$/0/}' $(SLICE_BENCH)/selftest/cases/stress_lane0/expect_d4.hex
	! cmp -s tests/slice/stress_lane0/expect_d4.hex $(SLICE_BENCH)/selftest/cases/stress_lane0/expect_d4.hex
	! python3 model/gen_slice_cases.py --check --folder $(SLICE_BENCH)/selftest/cases
	cp -r rtl $(SLICE_BENCH)/selftest/rtl
	sed -i "s/rank\[7\] = quad_count\[0\] + 3'(pair_count\[2\]) + 3'(pending\[6\]);/rank[7] = quad_count[0] + 3'(pair_count[2]) - 3'(pending[6]);/" \
	  $(SLICE_BENCH)/selftest/rtl/fecd_flip_queue.sv
	! cmp -s rtl/fecd_flip_queue.sv $(SLICE_BENCH)/selftest/rtl/fecd_flip_queue.sv
	! ( $(call slice_bench_run,$(SLICE_BENCH)/selftest/work,$(SLICE_BENCH)/selftest) )
	grep -qx 'd4_stress_lane0_gaps0_seed1' $(SLICE_BENCH)/selftest/work/failed
	! grep -q '^d3_' $(SLICE_BENCH)/selftest/work/failed
	@echo 'SLICE BENCH SELFTEST PASS'

# Testbench on the RTL, with its mutants, at the base top
bench:
	signoff lock
	signoff run signoff/fecd.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/fecd.bench

# ------------------------------------------------------------------------------
# Sign-off (outside CI, hours)
# ------------------------------------------------------------------------------

# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own scripts on each. The slice is built first, since the tops
# take its views; then the two tops side by side (about 18 GB each in
# detailed routing). Then the sign-off runs, one at a time: the slice's
# first, since each top's check levels takes the slice's own run, which
# must have passed on the same GDS before the top's run starts (started
# beside it, the base top's run found the slice's folder emptied and failed
# levels and record, run 39); then the base top's beside the chain of own
# scripts; then Rev B's; then the hand-off views. Two sign-off runs
# together reached 40 GB of the machine's 47, and a top's run beside
# another top's detailed routing ran it out of memory (run 39), so none
# starts before both tops are built. Each step has its log in
# build/signoff/steps. A failing step does not stop the rest, but the tops
# wait for a slice that built, and make signoff fails if any step failed or
# any level is short of SIGNOFF PASS. The chain takes longer than a working
# session on one machine of 15 cores: an interrupted make signoff, run
# again in the same build folder, goes on from the last finished stage,
# from a fresh checkout too (restamp above). CORES_fecd_slice sets the
# slice's threads apart from the tops'.
SIGNOFF_OWN    = check-final-fecd_slice check-final-fecd check-final-fecd_revb \
                 scan-sim-fecd_slice scan-sim-fecd scan-sim-fecd_revb pin-swaps-fecd_slice \
                 flat-timing-fecd flat-timing-fecd_revb reset-paths-fecd reset-paths-fecd_revb xsim
SIGNOFF_LOGS   = $(CURDIR)/build/signoff/steps
signoff_step   = { $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1 \
                   && echo "signoff: $(1) passed" || { echo "signoff: $(1) FAILED"; echo $(1) >> $(SIGNOFF_LOGS)/failed; false; }; }

.PHONY: signoff signoff-fecd_slice signoff-fecd signoff-fecd_revb
signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@date -u '+signoff: started %F %T UTC'
	@if $(call signoff_step,fecd_slice-views); then \
	  $(call signoff_step,fecd-views) & $(call signoff_step,fecd_revb-views) & wait; \
	else echo fecd-views >> $(SIGNOFF_LOGS)/failed; echo fecd_revb-views >> $(SIGNOFF_LOGS)/failed; \
	  echo "signoff: tops not built, since the slice did not build"; fi
	@date -u '+signoff: builds ended %F %T UTC'
	@$(call signoff_step,signoff-fecd_slice) || true
	@$(call signoff_step,signoff-fecd) & { $(foreach step,$(SIGNOFF_OWN),$(call signoff_step,$(step));) true; } & wait
	@$(call signoff_step,signoff-fecd_revb) || true
	@$(call signoff_step,handoff) || true
	@date -u '+signoff: ended %F %T UTC'
	@if [ -s $(SIGNOFF_LOGS)/failed ]; then echo "signoff: failed: `sort $(SIGNOFF_LOGS)/failed | tr '\n' ' '`"; exit 1; fi
	@echo "signoff: every step passed"

signoff-fecd_slice signoff-fecd signoff-fecd_revb: signoff-%:
	mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(NUM_CORES) --out build/signoff/$* 2>&1 | tee build/signoff/$*.log
	tail -n 1 build/signoff/$*.log | grep -q '^SIGNOFF PASS'

# The dates that restamp gives back (scripts/restamp_selftest.sh)
.PHONY: restamp-selftest
restamp-selftest:
	bash scripts/restamp_selftest.sh

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------

# Icarus cannot take the packed-array parameters of fecd_window_pkg, so Yosys
# elaborates the RTL first, without optimisation, and Icarus runs the result.
XSIM          = build/xsim
XSIM_FILES    = $(shell python3 -c 'import json; print(*json.load(open("designs/fecd.json"))["files"])')
XSIM_MODELS   = tb/ICGx1_ASAP7_75t_R.sv sim/fakeram7_64x256.sv

# $(1) work directory, $(2) RTL root
xsim_run      = mkdir -p $(1) && \
                yosys -q -l $(1)/elaborate.log -p 'read_verilog -sv -lib $(XSIM_MODELS); \
                  read_slang --threads 1 --keep-hierarchy --top fecd $(addprefix $(2)/,$(XSIM_FILES)); \
                  hierarchy -top fecd; simplemap t:$$bwmux; opt_clean; write_verilog -noattr $(1)/fecd.v' && \
                iverilog -g2012 -s fecd_xsim_tb -o $(1)/fecd_xsim.vvp tb/fecd_xsim_tb.sv $(1)/fecd.v $(XSIM_MODELS) && \
                vvp -n -l $(1)/xsim.log $(1)/fecd_xsim.vvp

.PHONY: xsim xsim-selftest
xsim:
	$(call xsim_run,$(XSIM),.)

# Passes only when the check catches a slice whose loaded flags lost their reset
xsim-selftest:
	rm -rf $(XSIM)/selftest
	mkdir -p $(XSIM)/selftest
	cp -r rtl $(XSIM)/selftest/rtl
	sed -i '0,/loaded <= 5.d0;/{//d}' $(XSIM)/selftest/rtl/fecd_slice_control.sv
	! cmp -s rtl/fecd_slice_control.sv $(XSIM)/selftest/rtl/fecd_slice_control.sv
	! ( $(call xsim_run,$(XSIM)/selftest,$(XSIM)/selftest) )
	grep -q 'XSIM FAIL [1-9][0-9]* control outputs' $(XSIM)/selftest/xsim.log
	@echo 'XSIM SELFTEST PASS'

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# SCAN_ODB replaces the level's database, SCAN_SLICE_ODB the slice's, whose
# netlist the tops shift through
SCAN_STAGE     ?= 6_final
SCAN_SLICE_ODB ?= $(call stage_dir,fecd_slice,$(SCAN_STAGE))/$(SCAN_STAGE).odb
scan_odb        = $(or $(SCAN_ODB),$(call stage_dir,$(1),$(SCAN_STAGE))/$(SCAN_STAGE).odb)

.PHONY: scan-sim scan-sim-fecd_slice scan-sim-fecd scan-sim-fecd_revb scan-sim-selftest
scan-sim: scan-sim-fecd_slice scan-sim-fecd scan-sim-fecd_revb

scan-sim-fecd_slice scan-sim-fecd scan-sim-fecd_revb: scan-sim-%:
	python3 scripts/scan_sim.py --level $* --odb $(call scan_odb,$*) --work $(CURDIR)/build/scan/$* \
	  $(if $(filter $(TOPS),$*),--slice-odb $(SCAN_SLICE_ODB))

# A copy of the slice netlist with one scan connection moved must fail
scan-sim-selftest:
	python3 scripts/scan_sim.py --level fecd_slice --odb $(call scan_odb,fecd_slice) \
	  --work $(CURDIR)/build/scan/selftest --self-test

# ------------------------------------------------------------------------------
# Pin swaps
# ------------------------------------------------------------------------------

# The placed slice has no pin swap, so its netlist is the reference for the
# swaps that repair makes from the tree on. Each one must keep the function
# of its gate by the Liberty truth table.
PIN_SWAPS_DIR     ?= $(CURDIR)/build/pin_swaps
pin_swaps_netlist  = NETLIST_ODB=$(1) NETLIST_V=$(2) openroad -no_init -exit -no_splash -threads 1 \
                       scripts/write_netlist.tcl > $(2).log 2>&1
pin_swaps_inputs   = --reference $(PIN_SWAPS_DIR)/fecd_slice_place.v --final $(PIN_SWAPS_DIR)/fecd_slice_final.v

.PHONY: pin-swaps-netlists pin-swaps-fecd_slice pin-swaps-selftest
pin-swaps-netlists:
	rm -rf $(PIN_SWAPS_DIR)
	mkdir -p $(PIN_SWAPS_DIR)
	$(call pin_swaps_netlist,$(call results,fecd_slice)/3_place.odb,$(PIN_SWAPS_DIR)/fecd_slice_place.v)
	$(call pin_swaps_netlist,$(call final,fecd_slice)/6_final.odb,$(PIN_SWAPS_DIR)/fecd_slice_final.v)

pin-swaps-fecd_slice: pin-swaps-netlists
	python3 scripts/pin_swaps.py $(pin_swaps_inputs) --report $(PIN_SWAPS_DIR)/fecd_slice.txt

# One swap that changes an AOI21's function must fail, one that keeps it must pass
pin-swaps-selftest: pin-swaps-netlists
	python3 scripts/pin_swaps.py $(pin_swaps_inputs) --self-test $(PIN_SWAPS_DIR)/selftest

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

PICTURE_STAGE ?= 6_final
.PHONY: pictures
pictures:
	mkdir -p doc/pictures
	$(foreach level,$(LEVELS),QT_QPA_PLATFORM=offscreen \
	  PICTURE_ODB=$(call stage_dir,$(level),$(PICTURE_STAGE))/$(PICTURE_STAGE).odb PICTURE_PNG=doc/pictures/$(level)_$(PICTURE_STAGE).png \
	  openroad -no_init -exit scripts/layout_picture.tcl && \
	  convert doc/pictures/$(level)_$(PICTURE_STAGE).png -resize '800x800>' -colors 64 doc/pictures/$(level)_$(PICTURE_STAGE).png &&) true

.PHONY: clean
clean:
	rm -rf $(BUILD)
