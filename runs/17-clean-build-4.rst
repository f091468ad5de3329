..
   ===========================================================================
   17-clean-build-4.rst : make signoff from a clean checkout, to its end
   ===========================================================================

=====================================================
Run 39, Second Part: the Remaining Steps and Sign-off
=====================================================

Where it stood
==============

Run 39 (runs/16-clean-build-3.rst) had rebuilt, in an empty build folder
from a clean checkout, the slice's base flow and first four rounds, both
tops' base flows and first rounds and the base top's second round, each
equal to its recorded run, and was stopped in the slice's fifth round
before its detailed routing. Its build folder was still on the machine
when this part began, with the clone at 8b032ed (documentation and
scripts/tops_beside.sh after 11af69c, which the build does not read).

The run
=======

The gate (scripts/drgate.py) was started again, and ``make signoff
NUM_CORES=7`` at 08:49:04 UTC. It was stopped a minute later, in the
fifth round's placement, to try a change to its sign-off order (below);
the round writes its placed database again at its next call. The
slice's steps were then run by ``make fecd_slice-views`` (the first step
of ``make signoff``, with the same targets and thread counts) from
08:51:07 to 10:28:01 UTC. As soon as the sixth step's views were made
(09:29), the two top rounds that read them were run beside it by their
own targets, as scripts/tops_beside.sh gives them: the base top's third
round (``make .../fecd/eco3/6_1_fill.odb``) and Rev B's second round with
its report and GDS. Both had ended (10:06) when ``make signoff`` was
started again at 10:28:21; it found the slice built and went on to the
tops.

.. table:: Run 39, second part, against the recorded runs

   ======================  ========  ============  ============  ============  =====================================
   Step                    Recorded  Netlist       SPEF          DEF           Note
   ======================  ========  ============  ============  ============  =====================================
   slice eco5              run 30    04a14330e303  9b55e9483966  4c273d9bcc0b  equal; routing 21 minutes
   slice eco6 and views    run 31    cd42f40444a3  f75d9751ce03  56e06a2f6f83  equal; no routing (threshold-voltage
                                                                               step)
   fecd_revb eco2          run 36    571f6fd2e844  e26bde0d2680  93c629916f60  equal, SDC too (a18812a93c86);
                                                                               routing 31 minutes beside the base
                                                                               top's
   fecd eco3               run 32    41ebcc590054  aaffc6ed033f  46028b1485e3  no recorded values: run 32's files
                                                                               went with the first machine; routing
                                                                               31 minutes; sign-off below
   slice eco7 and views    run 35    0d1c82e66a85  d8cd8e3cbb63  ff69ee485544  equal; routing 18 minutes after 29
                                                                               held at the gate
   fecd_revb eco3          run 37    74795dc7c5b3  1646820f2891  053e124bdf14  the values that run 38's third part
                                                                               read off run 37; routing 28 minutes
                                                                               (second try, below)
   ======================  ========  ============  ============  ============  =====================================

The comparison reads the final netlist, SPEF, DEF and SDC of each step as
runs 38 and 39 did (SPEF without its date, version, program, vendor and
flow lines, DEF without its comment and version lines), SHA-1, first 12
digits. The values for runs 30, 31, 35 and 36 are those that
runs/15-clean-build-2.rst records; run 37's were read in the third part
of run 38 and not recorded then, as run 26's (runs/16-clean-build-3.rst).

Gate log (paths shortened):

::

   08:59:49 pid 12833 (fecd_slice, ...eco5/5_eco.log) starts detailed routing: stopped, in line
   08:59:49 pid 12833 (fecd_slice) admitted, 30.0 GB of 40.0 in use
   09:20:30 pid 12833 ended, frees 30.0 GB
   09:32:40 pid 21865 (fecd_revb, ...eco2/5_eco.log) starts detailed routing: stopped, in line
   09:32:40 pid 21865 (fecd_revb) admitted, 19.0 GB of 40.0 in use
   09:35:40 pid 21975 (fecd, ...eco3/5_eco.log) starts detailed routing: stopped, in line
   09:35:40 pid 21975 (fecd) admitted, 38.0 GB of 40.0 in use
   09:37:19 pid 21749 (fecd_slice, ...eco7/5_eco.log) starts detailed routing: stopped, in line
   10:03:12 pid 21865 ended, frees 19.0 GB
   10:06:16 pid 21975 ended, frees 19.0 GB
   10:06:16 pid 21749 (fecd_slice) admitted, 30.0 GB of 40.0 in use
   10:24:32 pid 21749 ended, frees 30.0 GB
   10:32:54 pid 24863 (fecd_revb, ...eco3/5_eco.log) starts detailed routing: stopped, in line
   10:32:54 pid 24863 (fecd_revb) admitted, 19.0 GB of 40.0 in use
   10:36:52 pid 24863 ended, frees 19.0 GB
   10:47:11 pid 32204 (fecd_revb, ...eco3/5_eco.log) starts detailed routing: stopped, in line
   10:47:11 pid 32204 (fecd_revb) admitted, 19.0 GB of 40.0 in use
   11:15:10 pid 32204 ended, frees 19.0 GB

A sign-off order that ran out of memory (54fe30d, undone in fdccdcf)
=====================================================================

``make signoff`` waits for both tops to be built before any sign-off
run. Commit 54fe30d let each level's sign-off run and own checks start as
soon as that level's views were made, to take about an hour off the end
of the chain. Started so at 10:28, it ran the slice's sign-off run from
10:29 and, once the base top's third round had its report, GDS and views,
the base top's sign-off run from 10:34, while Rev B's third round was
being built. Four minutes into Rev B's detailed routing the kernel killed
it for want of memory (10:36:52, "Out of memory: Killed process 24863
(openroad.bin)", 17.0 GB resident). Read at 10:43, after the kill, the
base top's sign-off run held about 14 GB in its processes and the
slice's about 7 GB; the gate counts only detailed routings. ``make
signoff`` recorded ``fecd_revb-views`` as failed and left out Rev B's
sign-off run and own checks as it must. It was stopped at 10:43, with
the two sign-off runs, whose results were not read. Commit fdccdcf puts
the old order back (the sign-off runs two at a time once both tops are
built) and says why in the Makefile. The killed routing wrote nothing
but its placed database (rewritten by the next call), and
``.DELETE_ON_ERROR`` left no target behind. Rev B's third round was built
again alone by ``make fecd_revb-views`` from 10:43:19 to 11:19:50 and
came out as in the table above.

CI rehearsals on clean clones, each with 4 threads, niced beside the run:
CI22 on 54fe30d passed 10 of 10 steps in 1,396 s (the sum of its steps),
CI23 on fdccdcf 10 of 10 in 1,320 s, CI24 on 6e3ed80 10 of 10 in 1,399
s.

Sign-off in two sittings
========================

``make signoff NUM_CORES=7`` at fdccdcf started at 11:19:56 UTC in the
same build folder and found every level built (the three view steps
passed in 35 seconds with nothing to make). Its sign-off runs went two at
a time, as they had since run 38: the slice's with the base top's, then
Rev B's with the chain of own scripts.

- S14, the slice's run (``signoff run signoff/fecd_slice.toml -j 7``),
  reads SIGNOFF PASS, 28 checks with drc, lvs and mutants, in 968 s:
  setup +4.0 ps at SS and hold +3.2 ps at FF, the figures of S12 and S13,
  and its record check passes 16 of 16 figures against runs/signoff.csv.
- T19, the base top's run, started beside it, passed 28 checks (drc
  among them, 2,501 s) and failed two: ``levels`` ("fecd_slice: no run of
  its own has judged this GDS") and ``record`` (power 74.141 mW against
  the recorded 283.49). A top's ``levels`` takes the slice's own passing
  run on the same GDS from build/signoff/fecd_slice, and the slice's run,
  started at the same moment, had emptied that folder; without it the
  top's power leaves out the four slices (4 x 52.338 mW of S14, which
  with 74.141 mW gives the recorded 283.49). Its timing is that of T17 to
  the last digit: setup +22.1 ps at SS, hold +28.4, +25.7 and +15.1 ps at
  SS, TT and FF, port register skew 45.8 ps, IR drop 1.21%, 25,456 timed
  endpoints, wire length 871,906 um. The base top's third round, which has
  no recorded netlist values (table above), so reads as run 32 did.
- Own checks in the same run: the floorplan check of all three levels,
  the scan shift simulation of all three and the slice's pin swap check
  passed. Rev B's sign-off run, flat timing and the reset simulation
  were running when the run was stopped at 12:10 (below); their results
  were not read. Excerpts: runs/reports/fecd_slice_signoff_S14.txt and
  runs/reports/fecd_signoff_T19.txt.

Up to run 38 the slice had always been signed off before the tops (S12
before T17 and T18, S13 on its own), and run 38's ``make signoff`` never
reached its sign-off runs, so the order that ``make signoff`` had since
commit 20b24ca was first tried here. Memory in use reached 39.6 GB of 47
with the two sign-off runs (the first nine minutes were not logged).

Commit 6e3ed80 runs the slice's sign-off first and alone, then the base
top's beside the chain of own scripts, then Rev B's, then the hand-off
views. The run at fdccdcf was stopped at 12:10 to start it.

The last invocation
===================

``make signoff NUM_CORES=7`` at 6e3ed80 started at 12:10:37 UTC in the
same build folder, found every level built (the view steps passed in 36
seconds) and ran:

- S15, the slice's sign-off run, alone: SIGNOFF PASS, 28 checks with drc,
  lvs and mutants, record 16 of 16, in 954 s; setup +4.0 ps at SS, hold
  +3.2 ps at FF (runs/reports/fecd_slice_signoff_S15.txt).
- T20, the base top's, after it: SIGNOFF PASS, 30 checks, ``levels``
  (the slice's run S15 on the same GDS) and ``record`` (17 of 17 figures
  equal to those recorded from T17) among them, drc in 2,421 s: setup
  +22.1 ps at SS, hold +28.4, +25.7 and +15.1 ps at SS, TT and FF, port
  register skew 45.8 ps, IR drop 1.21%, power 283.49 mW with the four
  slices, 237,779 cells over all levels
  (runs/reports/fecd_signoff_T20.txt).
- Beside T20, the chain of own scripts, all passing: the floorplan check
  of the slice (utilization 47.7% against the 48% target, SLVT 21.2% of
  69,430 cells), of the base top (69.5%, SLVT 4.5% of 39,660 cells,
  widest channel 9.98 um) and of Rev B (71.8%, SLVT 4.2% of 40,652 cells,
  channel 9.98 um, pins and macros at the base's coordinates); the scan
  shift simulation through every chain (slice 4 chains of 6,845 scan
  flops, each top 20 chains of 31,995, lengths 249 to 1,712); the slice's
  pin swap check (122 swaps keep their cells' function); flat timing of
  both tops with both netlists and SPEF files (base top: setup +4.3 ps,
  hold +23.8 ps at SS and +8.2 ps at FF; Rev B: setup +4.3 ps, hold +17.8
  ps at SS and +8.2 ps at FF, every mode and corner passing, as F7 and
  F8); and the four-state reset simulation (XSIM PASS).
- T21, Rev B's, last: SIGNOFF PASS, 30 checks with ``levels``, drc
  (2,342 s), mutants and ``record`` (17 of 17 figures equal to those
  recorded from T18): setup +18.5 ps at SS, hold +17.8, +18.5 and +10.1
  ps at SS, TT and FF, port register skew 40.1 ps, IR drop 0.93%, power
  284.95 mW with the four slices (runs/reports/fecd_revb_signoff_T21.txt).
- The hand-off views (``make handoff``): passed, with nothing to make.

``make signoff`` ended at 13:47:30 UTC with "signoff: every step
passed", 1 hour 37 minutes after it started. Memory in use,
logged every 30 s, peaked at 29.6 GB of 47 (12:31, the base top's
sign-off run in its first minutes beside the own checks and the CI
rehearsal CI24).

What it shows and what it does not
==================================

- Every level was built to GDS from a clean checkout in an empty build
  folder by the Makefile's targets, each step's netlist, SPEF and DEF
  equal to its recorded run (the base top's third round, which has none
  recorded, with the sign-off figures of run 32 to the last digit), and
  ``make signoff``'s last invocation reads SIGNOFF PASS at every level
  with every own check passing.
- It was not one invocation from an empty folder to the end: run 39 took
  five invocations of ``make signoff`` over two sessions in one build
  folder, of which the first ran from 03:11 to 08:29 UTC the session
  before, and between them the slice's steps and Rev B's third round were
  run by ``make fecd_slice-views`` and ``make fecd_revb-views`` and the
  tops' earlier rounds by their own targets beside the slice's, as
  ``make signoff`` would have run them. scripts/tops_beside.sh has not
  run as one piece.
- The sign-off order of ``make signoff`` before 6e3ed80 had never been
  run to its end, and it fails: a top's sign-off run started beside the
  slice's fails ``levels`` and ``record``. The order of 54fe30d ran the
  machine out of memory. Both are recorded above.
- The machine time of the chain: the first invocation's 5 hours 17
  minutes, and this part's 08:49 to 13:47 UTC (4 hours 58 minutes), about 10.3
  hours in all.

Next
====

- A chain from an empty build folder takes about 10 hours on this
  machine, longer than a working session, so it reaches its end only by
  being run on in a kept build folder; a shorter chain (fewer recorded
  rounds replayed, or the tops' rounds read from the final slice alone)
  would change the recorded layouts and is not tried here.
