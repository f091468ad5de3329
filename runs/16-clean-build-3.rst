..
   ===========================================================================
   16-clean-build-3.rst : make signoff from a clean checkout on a new machine
   ===========================================================================

===================================================
Run 39: make signoff from a Clean Checkout, Again
===================================================

Where it stood
==============

Run 38 (runs/14-clean-build.rst and runs/15-clean-build-2.rst) had built
the slice to its final layout, the tops' base flows and first rounds and
Rev B's second round from a clean checkout, each equal to its recorded
run, and the slice so built read SIGNOFF PASS (S13). A third part went on
in the same build folder at db3a5a0 and rebuilt Rev B's third round and
the base top's second round, but the machine was replaced before that
part was recorded, and with it went the build folder of run 38 and the
kept build folder of the recorded runs 19 to 37. What that part read
is not counted here. Nothing of run 38 can go on: ``make signoff`` starts
again from an empty build folder, as run 39.

What changed (commit 11af69c)
=============================

A top's round wrote its final report and GDS (the flow's do-6_report and
do-gds) with the final slice's views, so that a top's second round, which
reads the first round's final database, could only start once the slice's
seventh round had ended, some five hours into the chain. A round's report
and GDS now read the slice views that the round itself read
(``orfs_report`` in the Makefile); the top's last round, whose GDS is the
signed-off one, still reads the final slice. The report step loads the
round's routed database, writes it again as 6_final.odb after connecting
the supplies, writes the DEF and netlist and extracts the SPEF. These
files come from the database alone; the Liberty views that the step
loads serve only its timing report, so the files do not depend on which
slice views it reads (checked below against runs 23 and 24). The tops' first
and second rounds can so run beside the slice's later rounds.

CI rehearsal CI21 on a clean clone of 11af69c passed 10 of 10 steps in
1,303 s (the sum of its steps) with 4 threads, niced beside run 39.

The run
=======

``make signoff NUM_CORES=7`` started at 03:11:55 UTC in a clean clone
of db3a5a0 with an empty build folder; the clone was brought to 11af69c
three minutes later, before any top step ran (the two commits build the
slice alike). Beside it, with the gate of run 38
(scripts/drgate.py) holding each detailed routing until the routings
running leave room in 40 GB, the tops' base flows and rounds were run by
the Makefile's own commands as soon as the slice views each reads were
made (the flow's targets up to global route and finish with the base
slice views and 6 threads, then ``make`` on each round's database and
GDS).

.. table:: Run 39 against the recorded runs

   ======================  ========  ============  ============  ============  =====================================
   Step                    Recorded  Netlist       SPEF          DEF           Note
   ======================  ========  ============  ============  ============  =====================================
   slice base              run 19    b35850d150db  dfb7596c6145  7df1f1f9c807  equal; detailed routing 37 minutes
                                                                               at 10 threads, the base flow to its
                                                                               views 66 minutes
   slice eco               run 22    f416608aecd3  b268d9a0d773  a3930294ac26  equal; routing 46 minutes
   fecd base               run 20    a673e79e0d08  52332860e21c  35a8b4fc50c7  equal; routing 47 minutes beside
                                                                               Rev B's
   fecd_revb base          run 21    a2c79c6deb5f  f5d0ea3c0406  71ffecf610f0  equal; routing 39 minutes
   slice eco2 and views    run 25    a97b5ad61cba  7e24fc4f8dbf  f223de30f00a  equal; routing 28 minutes, 31
                                                                               minutes held at the gate
   fecd eco                run 23    7d43ea4390b6  bd29f20d0fc5  78ede42b8a04  equal; report and GDS with the base
                                                                               slice views; SDC differs as in run 38
   fecd_revb eco           run 24    95e6c0af068b  70dc800e13df  94b61e6cdaa6  equal; as the base top's
   slice eco3              run 27    538ce8126139  4b4f4f01dfcc  95fd92cdb7ae  equal; routing 22 minutes, 24
                                                                               minutes held
   slice eco4              run 29    004455803fac  f3bd63e769b6  15a2d05f2293  equal; routing 20 minutes, 25
                                                                               minutes held
   fecd eco2               run 26    8f271a88578e  6b3840de0b0e  d010b2616c51  the values that run 38's third part
                                                                               read off run 26 (below); report and
                                                                               GDS with the slice's second round's
                                                                               views; routing 35 minutes, 15 held
   ======================  ========  ============  ============  ============  =====================================

Every comparison reads the final netlist, SPEF, DEF and SDC of each step
as run 38 did (SPEF without its date, version, program, vendor and flow
lines, DEF without its comment and version lines), SHA-1, first 12
digits, against the values that runs/14-clean-build.rst and
runs/15-clean-build-2.rst record. Run 26's values were read in the third
part of run 38 from run 26's kept files, which went with the machine, and
were not recorded then; they are given here as read. The base top's
second round's SDC (223ef80d9727) differs from the one that part read
(899bd48b8858): it names g_lane[0].u_deint.lane_data[213] as the input
delays' reference register, where the first round's names
g_lane[3].u_deint.lane_data[106], as in run 38. The constraints choose
the register at the mean clock arrival when they are read; why the two
builds of this round chose otherwise was not found. No later step reads
a round's SDC: each round reads the constraints afresh.

Gate log (paths shortened):

::

   03:36:49 pid 20434 (fecd_slice, ...base/5_2_route.tmp.log) starts detailed routing: stopped, in line
   03:36:49 pid 20434 (fecd_slice) admitted, 30.0 GB of 40.0 in use
   04:14:10 pid 20434 ended, frees 30.0 GB
   04:25:23 pid 22416 (fecd_slice, ...eco/5_eco.log) starts detailed routing: stopped, in line
   04:25:23 pid 22416 (fecd_slice) admitted, 30.0 GB of 40.0 in use
   04:43:07 pid 26370 (fecd_revb, ...base/5_2_route.tmp.log) starts detailed routing: stopped, in line
   05:11:12 pid 22416 ended, frees 30.0 GB
   05:11:12 pid 26370 (fecd_revb) admitted, 19.0 GB of 40.0 in use
   05:11:18 pid 26589 (fecd, ...base/5_2_route.tmp.log) starts detailed routing: stopped, in line
   05:11:18 pid 26589 (fecd) admitted, 38.0 GB of 40.0 in use
   05:26:50 pid 26888 (fecd_slice, ...eco2/5_eco.log) starts detailed routing: stopped, in line
   05:50:55 pid 26370 ended, frees 19.0 GB
   05:58:04 pid 26589 ended, frees 19.0 GB
   05:58:04 pid 26888 (fecd_slice) admitted, 30.0 GB of 40.0 in use
   05:58:25 pid 28177 (fecd_revb, ...eco/5_eco.log) starts detailed routing: stopped, in line
   06:06:41 pid 29377 (fecd, ...eco/5_eco.log) starts detailed routing: stopped, in line
   06:26:49 pid 26888 ended, frees 30.0 GB
   06:26:49 pid 28177 (fecd_revb) admitted, 19.0 GB of 40.0 in use
   06:26:49 pid 29377 (fecd) admitted, 38.0 GB of 40.0 in use
   06:41:02 pid 30046 (fecd_slice, ...eco3/5_eco.log) starts detailed routing: stopped, in line
   07:02:28 pid 28177 ended, frees 19.0 GB
   07:05:25 pid 29377 ended, frees 19.0 GB
   07:05:25 pid 30046 (fecd_slice) admitted, 30.0 GB of 40.0 in use
   07:13:10 pid 30822 (fecd, ...eco2/5_eco.log) starts detailed routing: stopped, in line
   07:27:50 pid 30046 ended, frees 30.0 GB
   07:27:50 pid 30822 (fecd) admitted, 19.0 GB of 40.0 in use
   07:37:36 pid 31341 (fecd_slice, ...eco4/5_eco.log) starts detailed routing: stopped, in line
   08:02:20 pid 30822 ended, frees 19.0 GB
   08:02:20 pid 31341 (fecd_slice) admitted, 30.0 GB of 40.0 in use
   08:22:01 pid 31341 ended, frees 30.0 GB

The slice's base flow and its first four rounds ran from 03:12 to 08:24
UTC (5 hours 12 minutes). The tops' detailed routings ran two together,
never beside the slice's; the slice's rounds waited at the gate 31 minutes
(second round), 24 minutes (third) and 25 minutes (fourth).

The run was stopped at 08:29 UTC, ahead of the end of the session, in
the slice's fifth round before its detailed routing, which had written
only its placed database (5_eco_placed.odb, written again by the next
call). Rev B's script was waiting for the views of the slice's sixth
step, and the base top's too, for its third round.

What it shows and what it does not
==================================

- The committed files rebuild, in an empty build folder on a machine
  other than the one of runs 19 to 38, the slice's base flow and first
  four rounds, both tops' base flows and first rounds and the base top's
  second round, each with the netlist, SPEF and DEF of its recorded run.
- A round's final report and GDS, now written with the round's own slice
  views, leave its netlist, SPEF and DEF as they were with the final
  slice's (the tops' first rounds against runs 23 and 24), and the base
  top's second round, which reads its first round's final database, came
  out as before.
- The slice's fifth to seventh steps, the base top's third round, Rev
  B's second and third rounds, the tops' views, the sign-off runs and the
  own checks of a clean build have not run in run 39. S12, T17 and T18
  stand for the recorded layouts, and S13 (run 38) for a clean-built
  slice.
- The tops' steps ran by hand-started commands that
  scripts/tops_beside.sh now puts together; the script itself has not run
  as one piece.
- A build folder lives only as long as its machine: the loss of the
  machine took run 38 with it, and the chain, longer than a working
  session, then starts again from an empty folder.

Next
====

- Where run 39's build folder is kept: ``git pull`` in its clone, start
  the gate, ``make signoff NUM_CORES=7`` and
  ``scripts/tops_beside.sh TOP`` for each top, which finds the finished
  steps made and goes on with the base top's third round and Rev B's
  second once the slice's sixth step has its views. Left: the slice's fifth to seventh steps
  with views (about 1.5 hours), Rev B's second and third rounds and the
  base top's third (about 2 hours, partly beside the slice), the tops'
  views, the three sign-off runs (about 2 hours, two at a time) and the
  own checks.
- Where it is gone, run 39 starts again from an empty build folder, with
  scripts/tops_beside.sh beside ``make signoff`` from the start: about 5
  hours to this point.
