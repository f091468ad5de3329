..
   ===========================================================================
   20-slice-rounds.rst : the slice's rounds rebuilt for the new tops
   ===========================================================================

=================================================
Run 42: the Slice's Rounds Rebuilt
=================================================

Where it stood
==============

Run 41 (runs/19-new-top-layouts.rst) left both tops of the RTL of
c6797ad routed, Rev B after its first round, and the base top's first
round placed but not routed, all judged with the views of the slice's
base layout. The slice's RTL and every input of its flow are those of
5366372, and its base layout is equal to run 19's; its seven steps
(runs 22 to 35), which made the layout that the tops are signed off
with, had not been built again on this machine. The build folder of runs
40 and 41 was still on the machine (clone at bf68f99, then e99a4c2).

Order
=====

The tops' remaining rounds should be judged with the views that they will
be signed off with, the final slice's, and a slice round's detailed
routing (about 29 GB) cannot share the machine's 47 GB with a top's
(about 17 GB). So the slice's chain went first, alone in detailed routing,
by ``make fecd_slice-eco7`` (the recorded thread counts: 8 for the
rounds), with the routing gate (scripts/drgate.py) running. The chain
takes longer than a session on this machine, so it goes on from its last
finished step in the next.

Commit e99a4c2 makes the base top's first round and both tops' later
rounds read the final slice's views (SLICE_VIEWS_* in the Makefile), and
moves the round settings that name cells, pins and branches of the
layouts of 5366372 to flow/rounds-5366372.mk, which the build does not
read (they stand in the Makefile at 5366372). The base top's first round,
placed in run 41 with the base slice's views, is therefore made again
once the final views exist.

The run
=======

.. table:: Run 42

   ======================  ============================================================================
   Step                    Outcome
   ======================  ============================================================================
   slice eco               from 08:28 UTC; placement part about 20 minutes (after placement: setup +20.8 ps,
                           hold +34.1 ps at SS and +15.0 ps at FF); detailed routing of
                           every net 2 hours 0 minutes at 8 threads, 28.3 GB peak; report and GDS at
                           10:57; netlist, SPEF and DEF f416608aecd3, b268d9a0d773, a3930294ac26,
                           equal to run 22
   slice eco2              from 10:58; placement part 10 minutes; detailed routing of the changed
                           nets and their neighbours 1 hour 34 minutes, 29.1 GB peak; report and GDS
                           at 12:59; a97b5ad61cba, 7e24fc4f8dbf, f223de30f00a, equal to run 25
   slice eco3              started at 12:59, in detailed routing at the session's stop (its routing
                           took 22 minutes in run 39, so about 1 hour 20 minutes here); it starts
                           again from its stage start
   CI27                    .ci/run on a clean clone of e99a4c2 (empty HOME, 4 threads, niced beside
                           the slice's first round): 10 passed, 0 failed, 2,972 s
   ======================  ============================================================================

Both rounds came out equal to their recorded runs, so the slice's first
two steps stand as in run 39 for the present commit; the third to seventh
(runs 27 to 35), the final slice's views, the tops' rounds with them and
every sign-off run of the new layouts have not run.

A trial second round on Rev B
=============================

Before the slice's detailed routing began, a second round of Rev B with
the Makefile's round-2 settings, the base slice's views and no freed pins
ran as a scratch flow variant (eco2try, 6 threads) up to its placed
database, and was stopped as it entered detailed routing. It is not
kept; it shows what the round's own repair does on the first round's
layout:

::

   eco: timing after slew buffers
   eco: slow  setup WNS   -60.1 TNS     -60.1  hold WNS    17.7 TNS       0.0 ps
   eco: timing after setup repair
   eco: slow  setup WNS   -36.2 TNS     -36.2  hold WNS    17.7 TNS       0.0 ps
   eco: timing after hold repair
   eco: fast  setup WNS   161.9 TNS       0.0  hold WNS    20.0 TNS       0.0 ps

The row data endpoint of T24 (lane 1's u_deint.row_data[15] into slice
1) was repaired in the first iterations (its INVx1 became an INVx2 in
SLVT), and the repair stood at +22.9 ps on scan_in[0] of slice 0 when
one of its later moves took that endpoint to -35.8 ps, where it stayed.
Read on the trial's placed database with the extracted parasitics for
unchanged nets and the platform's estimate for the changed ones
(scripts/read_eco_placed.tcl), the same endpoint reads +48.5 ps and the
row data endpoint +9.5 ps; the round itself estimates changed nets with
the wire RC scaled by 1.15. The path into scan_in[0] is wire-bound
(107 ps across one repeater's 18.9 fF). Which of the two reads the routed
wires follow, and what the final slice's views change, decide the real
second round.
