..
   ===========================================================================
   08-views-eco3.rst : slice views against flat timing, top ECO round 3
   ===========================================================================

=====================================
Run 17: Slice Views and Top ECO
=====================================

Run T6 passed setup at the base top (+0.7 ps at SS) while flat timing of
the same layout missed it by 75.4 ps on the paths from the lane registers
into each slice's load unit. Both read the same top netlist and SPEF, so
the difference lay in the slice's timing view. Run 17 corrects the views,
mends both tops once more with the ECO stage, and signs them off again.

Slice views
===========

The worst flat path was timed both ways in OpenSTA at the slow corner:
once with the slice's slow view, as sign-off times the top, and once with
the slice's routed netlist and SPEF linked in. Everything outside the
slice agreed within 1 ps. The view's setup arc at row_data[168] was
219.9 ps, against 319.7 ps for the same check inside the slice.

.. table:: Worst slice input path, view against flat (ps)

   ==========================================  ======  ======  ==========
   Part                                        View    Flat    Difference
   ==========================================  ======  ======  ==========
   Launch clock, data to the slice pin         953.7   953.7   0
   Input edge at the pin                       0       257     51.6
   Late derate on the slice's data path        none    5%      30.5
   Early derate on the slice's capture clock   none    5%      18.8
   Clock pin edge and pin wire                                 -1.2
   Slack                                       +24.4   -75.4   99.8
   ==========================================  ======  ======  ==========

write_timing_model assumes an ideal edge at every input and removes the
derates while it writes the model, and the top's derates do not reach a
check arc. Over the four slices the view was 49 to 106 ps optimistic on
the 460 inputs within 100 ps of failing, median about 71 ps. abstract.tcl
now writes the setup arcs for a 100 ps input edge and writes the same
value into each timed input as its max_transition, so that the tops'
repair drives each slice input to it and their slew checks hold it. The
tops' constraints give the slice clock pins 90 ps of setup uncertainty
(30 ps plus 60 ps for the missing derate, whose largest measured value was
57.6 ps) and 28 ps of hold uncertainty (8 ps plus 20 ps). The hold arcs
keep the ideal edge. The clock-to-output arcs carry one value for early and
late, so hold at the slice outputs stays up to 16 ps optimistic in the
view; flat timing covers those paths.

With the new views the routed base top reads -84.7 ps setup at SS, as
before, but 6,648 ps of TNS against 4,705 ps, and 597 slew violations
against 374, 223 of them at slice inputs over 100 ps. Rev B reads -74.0
ps against -57.7 ps.

ECO round 3
===========

Run 16 left three faults in the ECO stage itself (runs/07-top-eco.rst),
which round 3 corrects:

- The branch target is the latest branch as routed, fixed before the
  first stage. In run 16 the target climbed with the output branch and
  then delayed the lane registers of lane 0 by one stage.
- A split clock leaf keeps its nearest group on the leaf buffer, and the
  other groups' buffers hang beside it on the buffer's input net, so that
  no register gains a stage. In run 16 the split of one lane 0 leaf put
  word_data[386] a stage later, 60 ps from the mean.
- Repair keeps a 15% slew margin and a 20 ps hold margin, new cells keep
  one site clear on each side, and the pin access of every cell is
  computed before detailed routing, so that a pin without access stops
  the run at once (Rev B's round 2 stopped on one after 70 minutes).

A first trial with 35 ps of hold margin added 8,170 cells at the base top,
most of them on scan shift paths, and was stopped before routing.

Both tops ran round 3 with the new views (``make fecd-eco``,
``make fecd_revb-eco``, 4 threads each). Before routing, the figures were:

.. table:: Round 3 before detailed routing, from the ECO's own timing

   =============================  ===================  ===================
   Figure                         fecd                 fecd_revb
   =============================  ===================  ===================
   Setup SS as routed, new views  -84.7 ps, -6,648 ps  -74.0 ps, -2,534 ps
   Setup SS after placement       -69.8 ps, -1,077 ps  -84.8 ps, -1,476 ps
   Hold SS / FF after placement   +29.1 / +13.4 ps     +25.8 / +12.4 ps
   Slew misses after repair       0                    0
   Port registers beyond 50 ps    0                    0
   Cells added / changed          3,236 / 245          3,092 / 650
   Nets routed again              6,143 and 7,832      6,599 and 9,732
                                  neighbours           neighbours
   =============================  ===================  ===================

Setup repair stopped about 70 ps short on both tops. The worst endpoints
are the slice inputs, whose setup arcs are now honest: the lane registers
launch about 170 ps after the slice's own load registers capture
(735.7 ps against 564.1 ps at the slow corner on the worst flat path).
The tree step delays every branch to the latest one, which puts the lane
registers about 90 ps after the slice's mean arrival (the midpoint of its
earliest and latest registers, about 650 ps), and the load unit's
registers sit at the early end of the slice's tree. Repair cannot recover
that from the data path. The lane branches must be balanced against the
arrival of the registers that capture the slice inputs instead.

Neither top finished. The base top's detailed routing ran out of memory
in its second pass (8,923 violations at 70%, 65 minutes in) when a
sign-off run of the slice started beside both routers, and the kernel
stopped it. Rev B's router stopped once more on a pin without access,
this time in its third pass with 1,236 violations left:

::

   [ERROR DRT-1231] Pin u_fecd.word_data\[427\]$_DFF_P_/D does not have access point

Pin access of every cell had passed at the start, and new cells kept a
site clear on each side, so the stop comes from the router's own repair
around the crowded input register rather than from placement. Its
retry was stopped. The base top therefore keeps the layout of run 16, and
Rev B that of run 14, and both were signed off again with the new views
and constraints (runs T7 and T8).

Slice trial
===========

Run 18 took the slice through clock tree synthesis with three changes, on
a scratch configuration (4 threads, not taken into the repository):

- the floorplan's area growth from 1.2 to 1.05, since the hold buffers
  have an allowance of their own and were counted twice; with run 12's
  content this gives a core of 138.7 x 277.6 um;
- ``SYNTH_ARGS += -nordff`` beside the shared -noabc (with -nordff alone
  2,411 registers still differ from the RTL); 61,258 cells against 62,576;
- a step after clock tree synthesis that gives each SRAM a clock buffer
  beside its pin, fed by a tap buffer at the driver of the ungated clock
  net whose arrival balances the SRAM's read and write setup. A first
  version that hung the buffers' wires on the tree itself moved whole
  subtrees by up to 25 ps and was replaced.

.. table:: Slice trial against run 12 (setup at SS, hold at FF, estimated parasitics)

   ===============================  ==============  ==============
   Figure                           Run 12, CTS     Run 18, CTS
   ===============================  ==============  ==============
   Setup WNS / TNS                  +0.1 / 0 ps     -9.1 / -37 ps
   Hold WNS                         +14.7 ps        +14.6 ps
   SRAM clock against flop mean     +4 to +137 ps   -53 to +33 ps
   Worst SRAM read slack            +0.1 ps         +54.5 ps
   Port registers beyond 50 ps      10              0
   Utilization                      44.7%           47.8%
   SLVT share                       19.2%           18.7%
   ===============================  ==============  ==============

The SRAM step does what run E1 could not keep through routing. Global
route of the trial was stopped at -52.9 ps after 24 minutes of repair, on
window logic (decoder column_ahead, bank target, syndrome) and not on
SRAM paths, against -5.5 ps at run 12's global route. Whether the denser
core, the netlist or the tree causes it was not found. Routed utilization,
SRAM clock slew at TT and every sign-off check are unchecked.

An unplanned re-run
===================

Writing the slice's views through ``make fecd_slice-views`` also asked
the flow for the slice's final stage. Since run 12, flow/scripts/pins.tcl
and post_cts.tcl had changed for the tops, so the flow took the slice's
stages as stale and re-ran floorplan to global route (4 threads) before it
was stopped in detailed routing. The re-run's placement differs from run
12's in 69,648 of 70,138 cells, so run 12's routed slice cannot be rebuilt
from this commit. Run 12's routed database,
GDS and SPEF were kept as the slice's product, and the dates of its later
stages were set after the re-run's so that make keeps them. A clean
checkout rebuilds the slice with the committed flow, which gives a
different slice that has not been routed or signed off.

Sign-off
========

The slice was signed off whole on run 12's layout with this commit's
configuration (run S3). Its `rtl` check now passes, with test_mode held
at 0 beside scan_en, and so do its mutants (27 of 30, 19 of 20). Slack,
clocks and electrical read as in S1. Run S3 ended FAIL only because the
pending row of the now passing `rtl` check was still in place. Run S4
repeated it without the row and reads OPEN: 24 checks pass, and slack,
clocks and electrical are open.

The base top was timed again on run 16's layout with the new views (run
T7, the timing groups and levels only; a whole run died when the machine
ran out of memory with three sign-off runs and a flat timing session side
by side, and run T6 stands for the layout checks of the same GDS). Rev B
was signed off whole on run 14's layout (run T8), which reads OPEN with
25 checks passing and none failing. Excerpts are in runs/reports/.

.. table:: Tops with the corrected views

   ===========================  =======================  =======================
   Figure                       fecd, T7 (run 16)        fecd_revb, T8 (run 14)
   ===========================  =======================  =======================
   Setup SS                     -70.3 ps (119), slice    -74.0 ps (112), slice
                                inputs                   inputs
   Hold SS / TT / FF            -14.3 / -1.0 / +0.5 ps   -4.5 / -13.4 / -19.7 ps
   Port register skew SS        60 ps (2)                90 ps (371)
   Clock slew TT                passes                   272 ps (68 pins)
   Slew pins over limit SS      233                      584
   Flat timing setup SS         -75.4 ps                 -71.6 ps
   Flat timing hold SS / FF     -25.3 / -30.7 ps         -23.6 / -19.7 ps
   ===========================  =======================  =======================

The view-based setup now agrees with flat timing within about 5 ps at both
tops. Flat timing's hold misses on in_data and scan_in have a cause of their
own: the port budgets count from the register that at_mean_arrival picks,
and in the flat netlist that choice takes in the slices' registers (a mean
of 601 ps at the slow corner against 685 ps among the top's), so the
input budgets start about 84 ps earlier than in sign-off.

Next
====

- Balance the lane branches against the arrival of the slices' load
  registers, which capture the slice inputs, rather than the slices' mean
  arrival, and rebuild the tops' clock trees.
- Drive the slice inputs to the views' 100 ps edge in the tops' repair
  before routing; the views now carry the limit, so repair sees it.
- Route the slice again with run 18's three changes once its global
  route meets timing, and write its views; the tops follow, at the outline
  of section 9.3 of the specification.
- Find the cause of Rev B's pin access stops at the input register before
  its next ECO.
- Never run a sign-off run beside two detailed routers on this machine:
  two routers take 31 GB, and a sign-off run at -j 4 checks routing in four
  tiles of up to 6.4 GB each beside its own 8 to 11 GB.
