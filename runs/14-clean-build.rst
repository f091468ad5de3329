..
   ===========================================================================
   14-clean-build.rst : make signoff from a clean checkout, first part
   ===========================================================================

==================================================
Run 38: make signoff from a Clean Checkout, Part 1
==================================================

Why
===

Every level reads SIGNOFF PASS (S12, T17, T18), but the layouts came from
stage targets and ECO rounds run one at a time over several sessions, and
no single ``make signoff`` had built them from a clean checkout. Two
things stood in the way:

- The chain (the base flow, seven slice rounds, three rounds of each top,
  three sign-off runs) takes longer than a working session on this
  machine, and make went by file dates, so that a fresh checkout saw every
  finished stage as out of date and a second session would have started
  again from synthesis.
- ``make signoff`` used one thread count, NUM_CORES, for every step, where
  the layouts that sign-off reads were routed at 10 threads (the slice's
  base flow) and 8 (its rounds). Detailed routing gives the same layout
  again only at the same count.

What changed (commit 20b24ca)
=============================

- scripts/restamp.py: every make, the outermost one, gives each tracked
  file back the date at which its content was first used with the build
  folder, from a list kept in build/source-dates.tsv (path, SHA-256 of
  the content, date). A file with new content keeps its own date and goes
  on the list. A stage is so built again when the content of an input
  changes, and not when only its date does. Self-test
  ``make restamp-selftest`` (in CI): in a scratch repository an unchanged
  file gets its first date back after a fresh checkout, a changed one
  keeps its new date, and an unparsed list line stops the script. Run
  against a copy of the script that never sets a date, the self-test
  failed ("kept.txt did not get its first date back").
- Thread counts pinned in the Makefile to those of the runs that sign-off
  reads: CORES_fecd_slice 6 up to global route (run 19),
  CORES_fecd_slice_route 10 for its detailed routing (run 19),
  CORES_fecd_slice_eco 8 for its rounds (runs 22 to 35), 6 for the tops'
  flow (runs 20 and 21) and 7 for their rounds. ``LEVEL-finish`` and
  ``LEVEL-route`` now run up to global route and then the rest at the
  routing count.
- ``make signoff``: the slice, then the two tops side by side (about 18 GB
  each in detailed routing), then the sign-off runs two at a time (slice
  with base top, Rev B with the chain of own checks, so that no more than
  two whole runs share the 47 GB), then the hand-off views. The tops wait
  for a slice that built.
- flow/scripts/slice_eco.tcl: a driver named in ECO_SPLIT_DRIVERS that a
  rebuilt layout lacks, or whose loads all lie within reach there, is
  reported (``eco: WARNING split driver ...``) and left alone, where the
  round stopped before; a round's script is an input of every slice
  round, so a stop there late in the chain would have cost every round
  again.

The run
=======

A clean clone of 20b24ca in /var/cache/clean with an empty build folder,
``make signoff`` with the defaults, started 13:11 UTC. CI rehearsal CI18
ran beside it on another clean clone of 20b24ca (4 threads, niced): 10 of
10 steps passed in 1,732 s.

Slice base flow: the same layout as run 19
------------------------------------------

Each stage was compared with run 19's database, which sign-off's layout
descends from, by a short odb session that hashes every instance's name
length and location in database order, and at the end by the written
files:

.. table:: Clean build against run 19

   =====================  ==================================================
   Stage                  Comparison
   =====================  ==================================================
   3_place                65,421 instances in both, the same hash of
                          instance order, name lengths and locations;
                          place16815, the driver that the seventh round
                          splits, BUFx5 L at 60.426, 117.990 um in both
   4_cts                  72,303 instances in both, same hash
   5_1_grt                72,690 instances in both, same hash
   6_final                netlist, SPEF and DEF equal to run 19's, date
                          lines left out (SHA-1 b35850d150db, dfb7596c6145,
                          7df1f1f9c807)
   =====================  ==================================================

Detailed routing took 47 minutes at 10 threads (27.3 GB peak), and the base
flow 1 hour 36 minutes in all, from synthesis to the final report.

The rounds: a replay test before routing
----------------------------------------

A round's edits depend on the layout it starts from, its settings, its
script and, at a top, the slice views it reads; only its detailed routing
depends on the thread count. Each round was therefore run once more on the
kept database of the round before it (in the build folder of the recorded
runs), with the Makefile's settings of the commit under test and
ECO_STOP_BEFORE_ROUTE = 1, which writes the placed database
(5_eco_placed.odb) before routing and stops. The placed database was then
compared with the recorded round's final database, instance by instance
(name, cell, location and orientation, fill and antenna cells left out),
by an odb session.

.. table:: Rounds replayed before routing

   ================  ===========  ===========================  ================================
   Round             Recorded     Read                         Result
   ================  ===========  ===========================  ================================
   slice eco         run 22       run 19                       first try: same cells and
                                                               places, the two repeaters and
                                                               the 260 repair buffers named
                                                               otherwise
                                                               (below); with
                                                               ECO_REPEATER_RESIZER 72,952
                                                               instances equal
   slice eco2        run 25       run 22                       73,038 equal
   slice eco3        run 27       run 25                       73,111 equal
   slice eco4        run 29       run 27                       73,180 equal
   slice eco5        run 30       run 29                       73,259 equal
   slice eco6        run 31       run 30 (whole step, no       73,259 equal
                                  routing in it)
   slice eco7        run 35       run 31                       73,260 equal
   fecd eco          run 23       run 20, base slice views     57,182 equal
   fecd eco2         run 26       run 23, slice eco2 views,    57,756 equal (first try with
                                  no estimate scale            the estimate scale and without
                                                               outlier moves: another round)
   fecd eco3         run 32       run 26, slice eco6 views     57,931 equal
   fecd_revb eco     run 24       run 21, base slice views     57,332 equal
   fecd_revb eco2    run 36       run 24, slice eco6 views     57,819 equal
   fecd_revb eco3    run 37       run 36, slice eco7 views     58,270 equal
   ================  ===========  ===========================  ================================

The first try of the slice's first round in the clean build (20b24ca)
placed and sized every cell as run 22 did, but made its two clock
repeaters in the database (eco_clock_repeater_1 and _2) where run 22 had
made them with insert_buffer (eco_clock_repeater23082 and 23083), so that
the resizer's later names (224 hold, 23 rebuffer, 9 wire and 4 load_slew
buffers) came out two numbers lower; routed at 8 threads it left 831,859
vias against run 22's 832,119. The script had changed after run 22 for
the second round, which cannot use insert_buffer once the extraction is
read again (EST-0104). ECO_REPEATER_RESIZER = 1 (commit a71f097) makes the
first round's repeaters with insert_buffer again, and the replay above
then matched. The tops' steps matched once each read the slice views of
the round that stood when it was made (commit 2f4f708, SLICE_VIEWS_*), at
the thread counts of those runs; the base top's second round (run 26) ran
with the outlier moves but before the estimate scale came in
(ECO2_UNSCALED).

The rounds of the clean build
-----------------------------

``make signoff`` was stopped after the first try of the slice's first
round, the clone brought to a71f097 and ``make signoff`` started again at
15:54 UTC: restamp found two files with new content (the Makefile and
slice_eco.tcl), the base flow stood, and the chain went on with the base
slice's views (equal to run 19's, date lines left out) and the first round
again. The tops' base flows were started beside the slice's rounds up to
global route, by the same flow commands that the Makefile gives (threads,
base slice views), since their memory (under 4 GB each) leaves room for
the slice's detailed routing (29 GB); make finds them up to date when it
reaches them.

.. table:: Run 38 against the recorded runs

   ======================  ===========  ==================================================
   Step                    Recorded     Comparison
   ======================  ===========  ==================================================
   slice base views        run 19       LEF and three Liberty views equal, date lines
                                        left out
   slice eco               run 22       netlist, SPEF and DEF equal (f416608aecd3,
                                        b268d9a0d773, a3930294ac26); the router's via
                                        count equal after every pass (838,597, 829,755,
                                        831,832 ...); 61 minutes at 8 threads beside
                                        the tops' flows and a CI rehearsal
   slice eco2 and views    run 25       netlist, SPEF and DEF equal (a97b5ad61cba,
                                        7e24fc4f8dbf, f223de30f00a), LEF and fast view
                                        equal; 833,100 vias; about 60 minutes with its
                                        views
   fecd base to grt        run 20       54,014 instances, same hash
   fecd_revb base to grt   run 21       52,178 instances, same hash
   ======================  ===========  ==================================================

The run was stopped at the start of the slice's third round, which would
not have ended before the stop. Nothing of that round was written, so
``make signoff`` in the same build folder goes on with it. The base top's
detailed routing was then started on its own, by the flow command that
the Makefile gives for it (6 threads, base slice views, target
5_route.odb), since it needs no slice round. It ended in 49 minutes
(15.6 GB peak) with the router's via count equal to run 20's after every
pass (368,527 first, 367,626 last); its final files are compared when
``make signoff`` goes on. Left to run:
the slice's third to seventh steps and views (about 4 hours at the pace
above), both tops' detailed routing and three rounds each (about 5
hours, side by side), the three sign-off runs (about 2 hours, two at a
time) and the own checks. CI rehearsal CI19 on a clean clone of a71f097
passed 10 of 10 steps in 1,790 s with 4 threads beside run 38; the
commits after a71f097 change only documentation.

What it shows and what it does not
==================================

- The committed files rebuild the slice's first three layouts exactly,
  and each later round, given the recorded round before it, makes the
  same edits. Whether each later round's detailed routing also comes out
  equal is shown only as each finishes: the slice's base flow and first
  two rounds did, at the pinned counts.
- The sign-off runs of the clean build have not run, so the clean
  build's levels are not signed off by themselves; S12, T17 and T18
  stand for the recorded layouts, which the clean build so far repeats.
- The replay probes ran with the Makefile settings of the commits named
  above on the recorded databases of the build folder kept from runs 19
  to 37; their placed databases were compared, not routed.
- A session that ends in the middle of a flow step may leave a
  half-written file with a fresh date, which make would take as
  finished; the stops so far came at the start of a round and wrote
  nothing.

Next
====

- Run ``make signoff`` again in the build folder of run 38 until it
  ends, comparing each round with the recorded one as it finishes, and
  record the three sign-off reports.
