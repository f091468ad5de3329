..
   ===========================================================================
   19-new-top-layouts.rst : the tops of the new RTL routed, first rounds
   ===========================================================================

=================================================
Run 41: the Tops of the New RTL Routed
=================================================

Where it stood
==============

Run 40 (runs/18-core-reset.rst) had rebuilt the slice's base flow equal to
run 19 and taken both tops of the RTL of c6797ad through the clock tree;
Rev B had reached global route. Its build folder was still on the machine
when this run began (clone at bb0209c, the record commits after c6797ad
change no file that the tops' flows read). The slice's first round, which
had been in detailed routing at the stop, and the base top's global route
started again from their stage starts.

Order
=====

A slice round's detailed routing takes about 29 GB and a top's about 16
GB, on a machine of 47 GB, so the gate (scripts/drgate.py) lets the slice
route alone and two tops together. On this machine the slice's base
detailed routing had taken 2 hours 13 minutes at 10 threads (against 37
minutes in run 39), so one slice round and the two tops' base routings
could not all end within the session. The tops went first: their layouts
are new, and their later rounds must be judged on them, while the slice's
rounds rebuild recorded runs. The slice's first round has not run again.

The run
=======

``scripts/tops_beside.sh`` waits for views of slice rounds that are not
built yet, so the base flows were started by the Makefile's own commands
for LEVEL-finish (the base slice views, 6 threads), from 01:34 UTC: Rev B
from its detailed routing, the base top from global route. The first
rounds were then made by ``make .../TOP/eco/6_1_fill.odb`` and ``make
.../TOP/eco/6_final.gds``, as scripts/tops_beside.sh gives them.

.. table:: Run 41

   ======================  ============================================================================
   Step                    Outcome
   ======================  ============================================================================
   fecd global route       1 hour 2 minutes, most of it in hold repair (1,576 endpoints; the repair
                           ended at +7.1 ps, short of its 15 ps margin). The flow's report at global
                           route: setup -5.6 ps (TNS -17.8 ps, lane 1's row registers into slice 1),
                           hold -17.3 ps at FF (a scan shift path in lane 3), no overflow (9.0%),
                           69% utilization
   fecd base routed        detailed routing 1 hour 58 minutes (02:35 to 04:30 UTC), 0 violations,
                           16.4 GB peak; netlist, SPEF and DEF 1aae9161fcc3, 14293fab4b64,
                           59fc5ddbf82f
   fecd_revb base routed   detailed routing 2 hours 2 minutes (01:34 to 03:31 UTC), 0 violations,
                           15.8 GB peak; 0ea8930d3c65, 215668418f6e, bf9b636fff7d
   ======================  ============================================================================

The routed bases as the first round reads them (the flow's extraction of
6_final, both corners loaded, ``eco: timing after loading`` in the round's
log):

::

   fecd       slow  setup WNS    -1.7 TNS      -1.7  hold WNS   -35.7 TNS    -302.6 ps
   fecd       fast  setup WNS   243.3 TNS       0.0  hold WNS   -49.8 TNS   -3179.4 ps
   fecd       428 slew violations
   fecd_revb  slow  setup WNS    -4.3 TNS      -4.3  hold WNS   -18.4 TNS     -35.5 ps
   fecd_revb  fast  setup WNS   254.0 TNS       0.0  hold WNS   -12.4 TNS     -23.0 ps
   fecd_revb  394 slew violations

These are the flow's figures with several corners loaded. Sign-off's
timing groups on the base top's routed base, with a scratch copy of
signoff/fecd.toml that names it and the base slice's views (run T25,
runs/reports/fecd_signoff_T25.txt): setup -1.7 ps on one endpoint, hold
-43.6 ps at FF on 203 endpoints, port skew 104.9 ps at SS (the latest
port register g_lane[1].u_deint.row_data[7], a scan chain head that
sign-off counts among the 1,305 port registers), clock slew 168.7 ps at
TT on 146 clock pins (the worst u_regs.counters[104]/CLK), and 428 slew
pins at SS, among them slice 0's scan_in[3] at 0.387 ns against the view's
0.1 ns. The first round exists to repair these.

Reset paths on the routed layouts
=================================

``make reset-paths-TOP FLAT_STAGE=6_final`` with every ECO level list
empty, so that it reads the base layouts (each top's routed 6_final.v
flat with the slice's base 6_final.v), passes at both tops with the nine
endpoints of run 40: the synchronizer's first stage on clk and eight
register-side endpoints on wb_clk (runs/reports/fecd_reset_paths_RP2.txt
and runs/reports/fecd_revb_reset_paths_RP2.txt). No path from rst_n ends
at another clk register or clock gate. The first stage reads +864.3 ps
(base top) and +894.9 ps (Rev B) against the 1,000 ps bound. The final
layouts of the new RTL are not made yet, and the check runs on them in
``make signoff``.

The branch target of the first round
====================================

The first round (flow/scripts/top_eco.tcl) balances the clock branches
of the port registers by adding delay stages in front of each branch
that stands early of a target, which was the latest branch. On Rev B's
routed base the latest branch was lane 1, with a single port register at
631.2 ps, against lane 0's 1,024 at a mean of 596.9 ps:

::

   eco: before: branch lane0      1024 port registers, mean  596.9 ps ( 578.1 to  616.6)
   eco: before: branch lane1         1 port registers, mean  631.2 ps ( 631.2 to  631.2)
   eco: before: branch north1        9 port registers, mean  550.7 ps ( 545.8 to  552.1)
   eco: before: branch strip2        1 port registers, mean  587.0 ps ( 587.0 to  587.0)
   eco: before: branch north2        6 port registers, mean  550.6 ps ( 550.1 to  552.1)
   eco: before: branch strip4      258 port registers, mean  498.3 ps ( 495.4 to  502.4)
   eco: branch target 631.2 ps

The round gave lane 0 two stages (45.4 ps at SS), which moved the launch
of lane 0's row registers into slice 0 as late: read on the round's
placed database with the routed parasitics, u_deint.row_data[12] into
slice 0 stood at -48.2 ps at SS. That round was stopped before its
detailed routing, and commit 678d862 lets only a branch of at least
ECO_BRANCH_MIN_PORTS port registers (2) set the target. A smaller branch
is still delayed when it stands early, and the port skew report counts
it. With the rule, the same database reads:

::

   eco: branch target 596.9 ps, from branches of 2 port registers or more
   eco: after: 1299 port registers, mean 598.2 ps, 578.1 to 631.2, 0 beyond 50 ps of the mean

and the row path reads -3.7 ps on the new placed database, as in the
base. The base top's round, which ran with the rule from the start:

::

   eco: before: 1299 port registers, mean 589.7 ps, 499.0 to 643.7, 377 beyond 50 ps of the mean
   eco: branch target 612.8 ps, from branches of 2 port registers or more
   eco: after: 1299 port registers, mean 611.4 ps, 596.3 to 643.7, 0 beyond 50 ps of the mean

Rev B's round still reads -64.3 ps of setup on one endpoint after its
detailed placement (``eco: timing after placement``), where it read
+24.8 ps after its repair; the read of the placed database above, with
the same extraction and the platform's estimate for the changed nets,
finds no endpoint below -3.7 ps. The endpoint was not found before the
round's routing began; the round's routed figures decide what the next
round repairs.

First rounds
============

.. table:: First rounds of the new tops

   ======================  ============================================================================
   Step                    Outcome
   ======================  ============================================================================
   fecd_revb eco           placement part 4 minutes, detailed routing of every net 2 hours 5 minutes
                           (04:07 to 06:12 UTC, 6 threads, beside the base top's routing and CI26),
                           0 violations, 17.6 GB peak; report and GDS at 06:21; netlist, SPEF and
                           DEF 1af9622ff98e, 9c02b9367d77, b231a4fa0a02
   fecd eco                placement part done (setup +20.2 ps, hold +20.8 ps at SS and +12.7 ps at
                           FF after its placement, 4,097 cells added); in detailed routing from about
                           04:45 UTC; stopped at 06:21 in its first optimization pass, since it could
                           not end within the session, to free the machine for a sign-off read of
                           Rev B's round (below)
   ======================  ============================================================================

Rev B's first round, read on its 6_final with the flow's extraction of
each corner (scripts/read_final.tcl in the round's flow environment, the
base slice views; runs/reports/fecd_revb_eco_run41.txt):

::

   final: slow  setup WNS   -60.1 TNS     -60.1  hold WNS    17.7 TNS       0.0 ps
   final: fast  setup WNS   229.5 TNS       0.0  hold WNS     2.6 TNS       0.0 ps
   final: 9 slew violations

Sign-off's timing groups on the same layout, with a scratch copy of
signoff/fecd_revb.toml that names it and the base slice's views (run T24,
runs/reports/fecd_revb_signoff_T24.txt), agree: slack fails on that one
setup endpoint alone (-60.1 ps) and every hold item passes (+2.6 ps at
FF), electrical fails on 9 slew pins at SS (worst place12331/A, 0.3826
ns), and clocks passes, with a port skew of 49.2 ps against the limit of
50: thin, and the round balanced only the 1,299 data port registers, with
lane 1's single late one left where it stood. With the final slice's
views these figures will move.

Hold passes at both corners and the slew misses fell from 394 to 9. The
one setup endpoint is the one that the round read at -64.3 ps after its
placement: lane 1's u_deint.row_data[15] into slice 1, where the round's
repair put a repeater (wire32470, BUFx3) on the row net and the INVx1
ahead of it now drives 12.4 fF of wire to it (118.4 ps, 206 ps edge).
A second round on this layout has that inverter, the 9 slew pins and the
views of the slice's final layout to repair; its settings are not
written yet.

What it shows and what it does not
==================================

- Both tops of the RTL of c6797ad are routed to GDS without a routing
  violation, and the reset path check passes on their routed netlists.
- Their base layouts miss setup by a few ps and hold by up to 49.8 ps at
  FF, with some 400 slew pins each; Rev B's first round leaves hold
  passing, 9 slew pins and one setup endpoint, in the flow's read with
  the base slice views.
- The figures here are the flow's, read with the base slice's views; no
  sign-off run has read a new top layout, since the slice views that the
  tops are signed off with (its final layout) are not rebuilt.
- The base top's first round, the slice's first to seventh steps, the
  tops' later rounds, every view and every sign-off run of the new
  layouts have not run. The later top rounds read the views of slice
  rounds that are not built yet (SLICE_VIEWS_* in the Makefile), and
  their settings were fitted to the layouts of 5366372.
- The pictures doc/pictures/fecd_base_6_final.png and
  fecd_revb_base_6_final.png are the routed bases, drawn by
  scripts/layout_picture.tcl (QT_QPA_PLATFORM=offscreen) and reduced as
  ``make pictures`` does.
