# ==============================================================================
# rounds-5366372.mk: top round settings fitted to the layouts of 5366372
# ==============================================================================
#
# The build does not read this file. These are the settings with which the
# tops' rounds of the RTL of commit 5366372 were made (runs 20 to 37, made
# again in runs 38 and 39): the slice views each top step read, the pins
# freed ahead of routing, the branch stages taken out in the base top's
# third round, Rev B's hold-only third round and the base top's unscaled
# second round. They name cells, branches and endpoints of those layouts.
# At commit 5366372 they stand in the Makefile, where make signoff runs
# them; check that commit out to run them again. The layouts of the present
# RTL (run 41 on) take their own settings in the Makefile.

# The slice views that each top step reads (SLICE_VIEWS_<top><step>, a slice
# variant): the views of the slice round that stood when the signed-off
# layouts were made, since a top's repair depends on them. Its base flow
# (runs 20 and 21) and first round (runs 23 and 24) read the base slice's
# views, the base top's second round (run 26) the slice's second round's,
# its third round (run 32) and Rev B's second round (run 36) the sixth
# step's, and Rev B's third round (run 37) the seventh round's. A round's
# final report and GDS read the round's own slice views (orfs_report below),
# but the top's last round, whose GDS is merged with the final slice's GDS;
# the views, sign-off and flat timing read the final slice at both tops.
SLICE_VIEWS_fecd_flow       ?= base
SLICE_VIEWS_fecd_route      ?= base
SLICE_VIEWS_fecd_eco        ?= base
SLICE_VIEWS_fecd_eco2       ?= eco2
SLICE_VIEWS_fecd_eco3       ?= eco6
SLICE_VIEWS_fecd_revb_flow  ?= base
SLICE_VIEWS_fecd_revb_route ?= base
SLICE_VIEWS_fecd_revb_eco   ?= base
SLICE_VIEWS_fecd_revb_eco2  ?= eco6
SLICE_VIEWS_fecd_revb_eco3  ?= eco7

# Round 3 of the base top: the first round delayed the north band's branch
# (north2) and lane 1's branch to the latest branch, and run T13 found their
# registers up to 61 ps after the mean of all registers. One stage of each
# comes out (about 17 ps each at SS in the first round's log), which also
# launches lane 1's row data into its slice earlier.
ECO3_UNDO_fecd = north2 1 lane1 1
# Pins that Rev B's second round left without access in detailed routing
# (DRT-1231, runs 28 and 33, and again in this round's first try, half an
# hour into routing): their surroundings are routed again from the start
# (ECO_FREE_PINS in flow/scripts/eco_incremental.tcl; '?' stands for a
# bracket or '$')
ECO2_FREE_PINS_fecd_revb = u_fecd.g_lane?0?.u_deint.row_data?66??_DFF_P_/SE u_fecd.g_lane?1?.u_deint.lane_data?125??_DFF_P_/D
# Rev B's third round repairs hold alone. Its second round (run 36, T18a)
# passes setup (+22.1 ps at SS) and slew, and misses hold at FF by 17.7 ps
# on 61 endpoints, lane data into the SRAMs' write data: the SRAM's clock
# now comes through the second round's slew repeater on its leaf's input
# (slew_eco38775, 84.6 ps at FF with its wire). The clock steps and slew
# repair are held off (bounds no register or net reaches), setup is not
# repaired, and the new nets are estimated with the platform's own wire RC,
# since the scaled RC, which serves setup, makes hold look better than it
# routes. The pins of the second round are freed ahead of routing again.
ECO3_VARS_fecd_revb = ECO_BRANCH_MARGIN_PS=100 ECO_OUTLIER_PS=100 ECO_OUTLIER_LATE_PS=100 \
  ECO_CLOCK_SLEW_PS=100 SLEW_MARGIN=0 SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=20 ECO_ESTIMATE_SCALE=1.0
ECO3_FREE_PINS_fecd_revb = $(ECO2_FREE_PINS_fecd_revb)

# The base top's second round (run 26) ran before the scale came in and
# estimates its changed nets with the platform's wire RC
ECO2_UNSCALED ?= fecd
