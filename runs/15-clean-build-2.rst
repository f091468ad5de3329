..
   ===========================================================================
   15-clean-build-2.rst : make signoff from a clean checkout, second part
   ===========================================================================

==================================================
Run 38: make signoff from a Clean Checkout, Part 2
==================================================

Where it stood
==============

Part 1 (runs/14-clean-build.rst) left run 38, ``make signoff`` in an
empty build folder at commit a71f097, with the slice's base flow and first
two rounds equal to runs 19, 22 and 25, both tops' base flows up to global
route equal to runs 20 and 21, and the base top's detailed routing ended.
Left were the slice's third to seventh steps, the rest of both tops and
the sign-off runs.

The run
=======

The clone of part 1 (/var/cache/clean, build folder kept) was brought to
925abaa, which changes only documentation after a71f097, and ``make
signoff`` started again at 19:24 UTC. Restamp found one file with new
content (the record of part 1, an input of no stage); the slice's base
GDS was merged again, as the flow's finish target does on every call, and
the chain went on with the slice's third round.

Steps beside the slice's rounds
-------------------------------

The tops' base flows and first rounds read only the base slice's views,
so they need none of the slice's later rounds. They were run beside the
slice's rounds by the commands that the Makefile gives for them (the
flow's finish target with the base slice views and 6 threads, then
``make`` on each top's first round database, eco/6_1_fill.odb), so that
``make signoff`` finds them up to date when it reaches the tops. On 47 GB
without swap the slice's detailed routing (29 GB) cannot run beside a
top's (16 to 19 GB), so a gate (scripts/drgate.py, started by hand)
stopped every process at the start of its detailed routing and let it go
on, in the order of arrival, when the routings already running left room
in 40 GB (slice 30 GB, each top 19 GB): the slice routes alone, two tops
route together. Its log:

::

   19:29:37 pid 9683 (fecd_revb, ...base/5_2_route.tmp.log) starts detailed routing: stopped, in line
   19:29:37 pid 9683 (fecd_revb) admitted, 19.0 GB of 40.0 in use
   19:34:59 pid 8716 (fecd_slice, ...eco3/5_eco.log) starts detailed routing: stopped, in line
   19:40:33 pid 10534 (fecd, ...eco/5_eco.log) starts detailed routing: stopped, in line
   20:12:10 pid 9683 ended, frees 19.0 GB
   20:12:10 pid 8716 (fecd_slice) admitted, 30.0 GB of 40.0 in use
   20:22:19 pid 12131 (fecd_revb, ...eco/5_eco.log) starts detailed routing: stopped, in line
   20:42:29 pid 8716 ended, frees 30.0 GB
   20:42:29 pid 10534 (fecd) admitted, 19.0 GB of 40.0 in use
   20:42:29 pid 12131 (fecd_revb) admitted, 38.0 GB of 40.0 in use
   20:58:56 pid 12694 (fecd_slice, ...eco4/5_eco.log) starts detailed routing: stopped, in line
   21:28:12 pid 12131 ended, frees 19.0 GB
   21:32:13 pid 10534 ended, frees 19.0 GB
   21:32:13 pid 12694 (fecd_slice) admitted, 30.0 GB of 40.0 in use
   21:57:08 pid 12694 ended, frees 30.0 GB

Memory in use read 39 GB of 47 at 21:18, with two top routings and the
stopped slice round. A stopped step came out as its recorded run did (below): the
slice's third round waited 37 minutes at the start of its routing and the
base top's first round 62 minutes.

The tops' first rounds differ from the recorded ones in how they were
run: runs 23 and 24 were routed by the routing stage alone
(flow/scripts/eco_route.tcl on the placed database), after a first try of
the base top's round had been stopped in its second routing pass and Rev
B's round had been stopped before routing, where the Makefile's rule
routes in the round's own session. The router's progress lines (each
tenth of every pass, with its violation count, and each pass's total)
came out the same as in the recorded routing stage, and the written
databases are equal byte for byte.

Against the recorded runs
-------------------------

The comparison reads the final netlist, SPEF, DEF and SDC of each step
(SPEF without its date, version, program, vendor and flow lines, DEF
without its comment, date and version lines), SHA-1 of each, first 12
digits.

.. table:: Run 38, second part, against the recorded runs

   ======================  ========  ============  ============  ============  =====================================
   Step                    Recorded  Netlist       SPEF          DEF           Note
   ======================  ========  ============  ============  ============  =====================================
   fecd base finish        run 20    a673e79e0d08  52332860e21c  35a8b4fc50c7  equal; fill, final report and GDS
                                                                               beside the slice's third round
   fecd_revb base          run 21    a2c79c6deb5f  f5d0ea3c0406  71ffecf610f0  equal; routing 43 minutes
   fecd eco (database)     run 23    -             -             -             6_1_fill.odb equal byte for byte
                                                                               (SHA-1 19ad152fdf06); its report
                                                                               reads the final slice
   fecd_revb eco           run 24    -             -             -             6_1_fill.odb equal byte for byte
   (database)                                                                  (dccb7e752fc6)
   slice eco3              run 27    538ce8126139  4b4f4f01dfcc  95fd92cdb7ae  equal
   slice eco4              run 29    004455803fac  f3bd63e769b6  15a2d05f2293  equal
   slice eco5              run 30    04a14330e303  9b55e9483966  4c273d9bcc0b  equal
   slice eco6 and views    run 31    cd42f40444a3  f75d9751ce03  56e06a2f6f83  equal; LEF and three Liberty views
                                                                               equal (date lines left out)
   slice eco7 and views    run 35    0d1c82e66a85  d8cd8e3cbb63  ff69ee485544  equal; LEF and three Liberty views
                                                                               equal
   fecd eco                run 23    7d43ea4390b6  bd29f20d0fc5  78ede42b8a04  equal; SDC differs (below)
   fecd_revb eco           run 24    95e6c0af068b  70dc800e13df  94b61e6cdaa6  equal; SDC differs (below)
   ======================  ========  ============  ============  ============  =====================================

Every SDC above is equal to the recorded one but the tops' first rounds':
there the input delays name another register as their reference pin
(g_lane[3].u_deint.lane_data[106] against g_lane[0].u_deint.lane_data[213]
at the base top). The constraints choose the register at the mean clock
arrival when they are read; the recorded SDC was written by the separate
routing stage, which read the constraints again on the placed database,
where the Makefile's rule writes the state that the round's session read
before its edits. No later step reads these files: each round reads the
constraints afresh, and sign-off reads the third rounds.

The slice's seven steps ran from 19:24 to 23:33 UTC (4 hours 9 minutes
with the views, 70 minutes of it stopped at the gate). The tops'
first-round reports and GDS, with the final slice, took 10 minutes each.

Slice sign-off on the clean build (S13)
---------------------------------------

Once ``make signoff`` had built the slice, its whole sign-off run was
started by hand beside the tops' second rounds, with the command that
``make signoff-fecd_slice`` gives (``signoff run signoff/fecd_slice.toml
-j 4``, in its own output folder), the locked limits beside the clone as
for the working copy (the lock check compared two of two items); the gate
let one top route at a time while it ran. It reads SIGNOFF PASS in 2,262
s (runs/reports/fecd_slice_signoff_S13.txt):

::

   PASS  slack        36 of 36 items passed, 832 s
   PASS  clocks       10 of 10 items passed, 1529 s
   PASS  drc          3 of 3 items passed, 2179 s
   PASS  mutants      2 of 2 items passed, 2262 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fecd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +4.0 ps at SS (3.997) and hold +3.2 ps at FF (3.249), as S12 read
on run 35.

The tops' later rounds
----------------------

``make signoff`` went on to the two tops side by side at 23:33. Rev B's
second round (7 threads, the sixth slice step's views) came out equal to
run 36 (netlist 571f6fd2e844, SPEF e26bde0d2680, DEF 93c629916f60, and
the SDC too), its routing 39 minutes, of which 33 with the gate letting
one top route at a time beside S13. Rev B's third round and the base
top's second round were routing when the run was stopped at 00:53 UTC,
ahead of the end of the session: the base top's second round in the
second of its five passes, Rev B's third in its first pass, each with the
router's progress lines so far equal to the recorded runs 26 and 37.
Detailed routing writes nothing until it ends, so nothing of either round
was left behind but its placed database (5_eco_placed.odb), which the
next call writes again.

What it shows and what it does not
==================================

- The committed files rebuild the slice exactly, from synthesis through
  its seventh step, and the slice so rebuilt reads SIGNOFF PASS on its
  own (S13).
- They rebuild the tops' base flows and first rounds (the first rounds'
  SDC files aside, which no step reads) and Rev B's second round exactly.
  The base top's second and third rounds and Rev B's third are not yet
  rebuilt; each, run on the recorded round before it, placed the same
  instances as its recorded round (part 1), and their routing so far
  follows the recorded runs pass by pass.
- The sign-off runs of the clean build's tops and the own checks on the
  clean build have not run. T17 and T18 stand for the recorded layouts.
- The tops' base flows and first rounds were built by hand with the
  Makefile's commands beside ``make signoff`` and the gate, and S13 was
  started by hand; ``make signoff`` itself ran the slice and the tops'
  rounds from the first round's report on.

Next
====

- ``cd`` to the clone of run 38, ``git pull`` and ``make signoff``: the
  base top's second and third rounds, Rev B's third, the tops' views
  (about 3 hours side by side), the three sign-off runs two at a time
  (about 2 hours) and the own checks. Compare the rounds with runs 26, 32
  and 37 as they end.
