..
   ===========================================================================
   13-last-rounds.rst : slice slew round, Rev B's rounds, three sign-offs
   ===========================================================================

==============================================================
Runs 34 to 37: the Slice's Slew Round, Rev B, Three Sign-offs
==============================================================

Slice, run 34 (seventh round, first try)
=========================================

Run S11 on run 31 left 10 pins over the slew limit at FF, all loads of
place16815 (BUFx8 SLVT, 51 loads from 10 to 37 um away, the far ones
north of it); its worst setup path (+1.8 ps) runs through the same net
(216.9 ps from place16815 to _065208_ at SS). The first try of the seventh
round (``make fecd_slice-eco7`` at commit 41a0731) buffered every net
within 20% of the slew limit with repair_design and repaired no setup or
hold (margins of zero, below the layout's slack):

::

   eco: timing after loading
   eco: slow  setup WNS     1.8 TNS       0.0  hold WNS    35.4 TNS       0.0 ps
   eco: fast  setup WNS   290.6 TNS       0.0  hold WNS     8.2 TNS       0.0 ps
   eco: 10 slew violations
   [INFO RSZ-0038] Inserted 20 buffers in 16 nets.
   eco: slow  setup WNS     4.4 TNS       0.0  hold WNS    35.4 TNS       0.0 ps
   eco: 20 cells added, 0 resized or moved, 0 removed, 36 nets to route again

Routed (36 nets, no violation left), its own extraction timed in sta read
-10.2 ps setup at SS (TNS -43.6 ps) and no slew miss. The new worst path
(u_control.loading[5] to u_window.g_bank[1].g_window.u_bank.syndrome[392])
read +15.6 ps on run 31: repair_design had put an RVT BUFx16f (wire23648)
beside the driver of a long net on it, wire23572 (SLVT BUFx16f, 32
loads), 2 um away, which added 30.7 ps and sped the 140 ps wire after it
by nothing. The layout was not kept.

Slice, run 35 (seventh round)
=============================

The seventh round (``make fecd_slice-eco7``, commit 0b773ac) now splits
the one net: ECO_SPLIT_DRIVERS = place16815 hands the driver's loads
beyond 28 um (Manhattan) to a new buffer of the same cell at their
centroid, ECO_SKIP_REPAIR_DESIGN = 1 leaves repair_design out, and the
setup and hold margins of zero leave repair_timing nothing to do
(flow/scripts/slice_eco.tcl):

::

   eco: place16815 (BUFx8_ASAP7_75t_SL, 51 loads): 23 loads beyond 28 um to eco_split_1 at 61.5 147.3 um
   eco: extracted parasitics read again, 2 changed nets estimated
   eco: timing after net splits
   eco: slow  setup WNS     4.4 TNS       0.0  hold WNS    35.4 TNS       0.0 ps
   eco: fast  setup WNS   290.6 TNS       0.0  hold WNS     8.2 TNS       0.0 ps
   eco: 0 slew violations
   eco: repair_design left out
   eco: 1 cells added, 0 resized or moved, 0 removed, 2 nets to route again

Detailed routing of the 2 nets ended with no violation in 26 minutes at 8
threads (29.2 GB peak): the router's passes cover the whole slice however
few nets change. Its own extraction timed in sta reads +4.0 ps setup at
SS, hold +26.5 ps at SS and +3.2 ps at FF, and no slew miss at FF. The
views written from it differ from run 31's by at most a few tenths of a
picosecond (coupling of the new wires), and its LEF is unchanged.

The floorplan check (utilization 47.7%, SLVT 21.2% of 69,430 cells), the
scan shift simulation of the 4 chains and the pin swap check (122 swaps,
each keeping its cell's function) pass on run 35.

Why Rev B's retry freed nothing
===============================

Runs 28 and 33 stopped in detailed routing on DRT-1231 at
u_fecd.g_lane[0].u_deint.row_data[66]$_DFF_P_/SE, and the retry of
flow/scripts/eco_incremental.tcl reported no wire around the pin to free.
The retry looked the cell up by the name in the router's message with its
backslashes taken out, but odb keeps them in flat names
(``u_fecd.g_lane\[0\].u_deint.row_data\[66\]$_DFF_P_``), so it found no
cell and freed nothing. The retry now finds the cell under either
spelling, frees the nets of the cells beside it as before, and also the
nets whose route guides on M1 to M3 pass within the reach of the pin
(odb gives Tcl no access to a wire's shapes, so guides stand for the
wires). In the first try of the round below, that freed 152 nets around
the one pin.

Rev B, run 36 (second round)
============================

The first try of Rev B's second round at commit 41a0731 (the same
settings as run 33, with the run 31 slice's views) stopped on DRT-1231 at
the same pin half an hour into detailed routing; the retry freed 12 nets
of the cells beside it and 152 nets passing over it and started routing
again. That try was stopped so that the slice's round could route in the
memory, and since the stop comes only in the router's second pass, the
round now frees the surroundings of the pins that earlier tries left
without access before it routes (ECO_FREE_PINS, set for Rev B's second
round in the Makefile to the two pins of runs 28 and 33).

::

   eco: timing after loading
   eco: slow  setup WNS   -46.1 TNS    -106.5  hold WNS     6.3 TNS       0.0 ps
   eco: fast  setup WNS   248.5 TNS       0.0  hold WNS   -44.6 TNS   -3251.8 ps
   eco: 12 slew violations
   eco: port register u_fecd.g_lane\[3\].u_deint.row_data\[46\]$_DFF_P_ at 526.8 ps: 2 delay stages of its own
   eco: timing after setup repair
   eco: slow  setup WNS     0.4 TNS       0.0  hold WNS     6.3 TNS       0.0 ps
   eco: timing after hold repair
   eco: slow  setup WNS   -13.4 TNS     -13.4  hold WNS    20.2 TNS       0.0 ps
   eco: fast  setup WNS   245.8 TNS       0.0  hold WNS    20.0 TNS       0.0 ps
   eco: 487 cells added, 14 resized or moved, 0 removed, 912 nets to route again
   eco: 1227 neighbouring nets to route again
   eco: pins freed ahead of routing: {u_fecd.g_lane\[0\].u_deint.row_data\[66\]$_DFF_P_/SE} {u_fecd.g_lane\[1\].u_deint.lane_data\[125\]$_DFF_P_/D}, 23 nets of the cells around them and 250 nets whose guides pass within 2.0 um
   eco: detailed routing done on try 1

Detailed routing ended with no violation on the first try, in 35 minutes
at 7 threads (18.6 GB peak). The round ran with the run 31 slice's views
(ECO7_LEVELS left empty for it, since the run 35 slice's views were not
written yet; they differ by tenths of a picosecond) and its GDS was merged
again with the run 35 slice (``make fecd_revb-merge``).

Run T18a (``signoff run signoff/fecd_revb.toml --only
slack,clocks,electrical -j 2``) timed run 36 with the run 35 slice's
views: setup passes (+22.1 ps at SS, u_fecd.g_lane[0].slice_rst_n into
its slice, where the round's own estimate had read -13.4 ps after its
hold repair), hold passes at SS (+5.3 ps) and TT (+9.8 ps), port register
skew (39.4 ps at SS, against 61.9 ps on run 24), clock slew and slew
(0.309 ns at SS) pass. Hold misses at FF by 17.7 ps on 61 endpoints,
lane data into the SRAMs' write data
(u_fecd.g_lane[3].u_deint.lane_data[82] to u_sram_even wd_in[82]): the
SRAM's clock now comes through the second round's slew repeater on its
leaf's input net (slew_eco38775, a BUFx6f RVT, 84.6 ps with its wire at
FF, most of it the wire from clkbuf_2_3__f_clktap_lane3_net to it), and
the round's hold repair, judged on the scaled estimates of its new nets,
left too little. The
``clocks`` and ``electrical`` verdicts read FAIL only on their pending
rows, which had nothing left to cover.

::

   FAIL  electrical   13 of 14 items passed, 185 s
         fail pending/*: nothing fails under the pending row fecd_revb:electrical: remove the row
   OPEN  slack        40 of 42 items passed, 185 s
         fail hold/func/FF: -0.017701 ns (at least 0), u_fecd.g_lane[3].u_deint.lane_data[82]$_DFF_P_/QN to u_fecd.g_lane[3].u_deint.u_sram_even.u_macro/wd_in[82]; 61 of 12203 endpoints miss, by 0.3142 ns in all
   FAIL  clocks       16 of 17 items passed, 672 s
         fail pending/*: nothing fails under the pending row fecd_revb:clocks: remove the row

Slice sign-off (S12)
====================

The whole sign-off run of run 35 (S12, ``signoff run
signoff/fecd_slice.toml --record -j 6``, 1,403 s) reads SIGNOFF PASS,
with the pending rows of the slice taken out before it started (a first
start with the slew row still in place was stopped, since sign-off reads
the rows at the start of a run and a row with nothing left to cover fails
its check):

::

   PASS  electrical   13 of 13 items passed, 156 s
   PASS  slack        36 of 36 items passed, 159 s
   PASS  clocks       10 of 10 items passed, 739 s
   PASS  drc          3 of 3 items passed, 1331 s
   PASS  mutants      2 of 2 items passed, 1403 s
   SIGNOFF PASS fecd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +4.0 ps at SS (u_control.loading[5] to
u_window.g_bank[2].g_window.u_bank.syndrome[97]), hold +26.5 ps at SS,
+17.0 ps at TT and +3.2 ps at FF (row_data[251] into input_data[251]),
worst slew 0.281 ns at FF (limit 0.32 ns), clock slew 52.5 ps. The
figures are in runs/signoff.csv and the verdicts and worst paths in
runs/reports/fecd_slice_signoff_S12.txt, fecd_slice_worst_setup.txt and
fecd_slice_worst_hold.txt.

Rev B, run 37 (third round)
===========================

Rev B's third round (``make fecd_revb-eco3``, commit c21ddba) repairs
hold alone on run 36, with the run 35 slice's views: its clock steps and
slew repair are held off by bounds that no register or net reaches,
setup is not repaired (margin zero), hold is repaired to 20 ps, the new
nets are estimated with the platform's own wire RC (the scaled RC serves
setup and makes hold look better than it routes), and the two pins of
the second round are freed ahead of routing again (ECO3_VARS_fecd_revb
and ECO3_FREE_PINS_fecd_revb in the Makefile).

::

   eco: signal wire RC for estimates scaled by 1.0 from 3.23151E-02 and 1.73323E-01
   eco: timing after loading
   eco: slow  setup WNS    22.1 TNS       0.0  hold WNS     5.3 TNS       0.0 ps
   eco: fast  setup WNS   248.4 TNS       0.0  hold WNS   -17.7 TNS    -314.2 ps
   [INFO RSZ-0046] Found 301 endpoints with hold violations.
   eco: timing after hold repair
   eco: slow  setup WNS    22.1 TNS       0.0  hold WNS    20.4 TNS       0.0 ps
   eco: fast  setup WNS   248.4 TNS       0.0  hold WNS    20.0 TNS       0.0 ps
   eco: timing after placement
   eco: slow  setup WNS    19.2 TNS       0.0  hold WNS    20.4 TNS       0.0 ps
   eco: fast  setup WNS   248.4 TNS       0.0  hold WNS    15.6 TNS       0.0 ps
   eco: 451 cells added, 0 resized or moved, 0 removed, 881 nets to route again
   eco: 921 neighbouring nets to route again
   eco: pins freed ahead of routing: ... 22 nets of the cells around them and 260 nets whose guides pass within 2.0 um
   eco: detailed routing done on try 1

The round added 451 hold buffers (BUFx2 RVT), most on the SRAMs' write
data, and detailed routing ended with no violation on the first try in
41 minutes at 6 threads (18.1 GB peak). Run T18b (``--only
slack,electrical``) on it: setup +18.5 ps at SS, hold +17.8 ps at SS,
+18.5 ps at TT and +10.1 ps at FF, worst slew 0.308 ns at SS; every
slack and electrical item passes, and the verdicts read FAIL only on
Rev B's pending rows, which are all taken out.

Base top sign-off (T17)
=======================

The base top's layout is run 32 (its third round), its GDS merged again
with the run 35 slice (``make fecd-merge``); its ECO rounds read the run
30 and 31 slice's views, which differ from run 35's by tenths of a
picosecond. The whole sign-off run T17 (``signoff run signoff/fecd.toml
--record -j 6``, 3,958 s, most of it DRC) reads SIGNOFF PASS with every
check, ``levels`` (the slice's S12 on the same GDS and RTL), ``drc`` and
``mutants`` among them:

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  mutants      2 of 2 items passed, 1889 s
   PASS  drc          3 of 3 items passed, 3958 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS fecd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +22.1 ps at SS (u_reset_sync.rst_n_out to
u_control.count_high[61]), hold +28.4 ps at SS, +25.7 ps at TT and +15.1
ps at FF, port register skew 45.8 ps at SS, clock slew 59.0 ps, worst
slew 0.309 ns at SS, IR drop 1.21%, die 640.7 x 396.9 um, utilization
69.5%. Flat timing of run 32 with the run 35 slice (``make
flat-timing-fecd``) passes in both modes (setup +4.3 ps at SS, hold +23.8
ps at SS and +8.2 ps at FF), as do the scan shift simulation of all 20
chains and the floorplan check (utilization 69.5%, SLVT 4.5% of 39,660
cells, widest channel 9.98 um).

Rev B sign-off (T18)
====================

With Rev B's pending rows taken out, the whole sign-off run of run 37
(T18, ``signoff run signoff/fecd_revb.toml --record -j 8``, 3,010 s)
reads:

::

   PASS  electrical   13 of 13 items passed, 139 s
   PASS  slack        42 of 42 items passed, 140 s
   PASS  clocks       16 of 16 items passed, 503 s
   PASS  lvs          7 of 7 items passed, 832 s
   PASS  mutants      2 of 2 items passed, 1576 s
   PASS  drc          3 of 3 items passed, 3006 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS fecd_revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +18.5 ps at SS (u_fecd.g_lane[0].slice_rst_n into its slice),
hold +17.8 ps at SS, +18.5 ps at TT and +10.1 ps at FF (lane 2's data
into its odd SRAM's write data), port register skew 40.1 ps at SS, clock
slew 40.2 ps, worst slew 0.308 ns at SS, IR drop 0.93%, die 640.7 x 384.9
um, utilization 71.8%. Flat timing of run 37 with the run 35 slice (``make
flat-timing-fecd_revb``) passes in both modes (setup +4.3 ps at SS, hold
+17.8 ps at SS and +8.2 ps at FF), as do the scan shift simulation of all
20 chains and the floorplan check (utilization 71.8%, SLVT 4.2% of 40,652
cells, widest channel 9.98 um, the outline 12 um lower than the base, the
west, east and south pins and the macros at the base's coordinates).

Memory and time
===============

The slice's round peaked at 29.2 GB in detailed routing and the tops' at
18 to 18.6 GB, on a machine of 47 GB without swap. No two detailed
routings ran together: each round's process was paused at the start of
its routing while another routed (a few lines of shell watching the
logs), and a Rev B try that was already routing was stopped for the
slice's round and started again after it. Sign-off runs ran beside the
top rounds.

What is left
============

- One clean ``make signoff`` from an empty build folder: not run. The
  chain of the base flow, seven slice rounds and three rounds of each top
  takes more than the 8 hours of a session on this machine, and the
  rules go by file dates, so that a fresh checkout sees every round as
  out of date.
- The slice passes with thin margins (+4.0 ps setup at SS, +3.2 ps hold
  at FF): a later change to the slice needs another round with sign-off
  after it.
- The tops' ECO rounds read slice views from runs 30, 31 and 35, which
  differ from each other by tenths of a picosecond; sign-off reads the
  run 35 views at both tops.
