..
   ===========================================================================
   12-closing-rounds.rst : slice rounds 4 to 6, top rounds on the final slice
   ===========================================================================

=========================================================
Runs 29 to 33: Closing Rounds on the Slice and the Tops
=========================================================

Where the third round's setup went
==================================

Run S8 read -30.3 ps on run 27 where the third round had read +20.1 ps
before routing. The same layout timed in sta with the flow's own
extraction (6_final.spef) read -30.3 ps and -0.245 ns TNS, equal to
sign-off's, so the loss lies in the routes and not in the extraction.
The worst path (u_control.loading[5] to
u_window.g_bank[2].g_window.u_bank.syndrome[97]) read +6.1 ps on run 25
and -30.3 ps on run 27. Its stages are equal but two: the launch leaf
took 4.3 ps more (a repeater chain of the third round hangs on
delaynet_28_clk, 2.4 to 7.6 fF), and the wire from place12747 (21 loads,
net12742) to _086933_ went from 108.4 to 150.6 ps: the net was routed
again (its load went from 34.8 to 35.6 fF) and came out longer. Run 25
here is timed with its own extraction as well. The launch leaf
clkbuf_leaf_21_clk_regs hangs 60 um from its parent clkbuf_2_1_0_clk_regs
(25.7 ps of wire, 85 ps edge at its input, 46.4 ps through it) and clocks
the control registers at 453 ps, about 75 ps after the gated step clock
of the banks that capture them.

Slice, run 29 (fourth round)
============================

The fourth round (``make fecd_slice-eco4``, commit ad8d625) has no clock
step (ECO_PORT_SKEW_PS = 60 leaves every leaf alone). It repairs slew
with a 15% margin, setup with 30 ps and hold with 15 ps, against run 27's
extracted parasitics, and routes again only the changed nets and the
nets of the cells that touch a new or moved cell (ECO_NEIGHBOUR_UM = 0;
new cells keep a site clear on each side). A pin that the router finds
without access (DRT-1231) now has its cell's nets and those of its row
neighbours routed again, up to three more tries
(flow/scripts/eco_incremental.tcl); the slice's round did not need it.

::

   eco: timing after loading
   eco: slow  setup WNS   -30.3 TNS    -245.3  hold WNS    31.3 TNS       0.0 ps
   eco: timing after placement
   eco: slow  setup WNS    30.3 TNS       0.0  hold WNS    31.3 TNS       0.0 ps
   eco: fast  setup WNS   291.7 TNS       0.0  hold WNS    15.0 TNS       0.0 ps
   eco: 69 cells added, 33 resized or moved, 0 removed, 236 nets to route again
   eco: 49 neighbouring nets to route again

Detailed routing of 285 nets ended with no violation in 24 minutes at 8
threads (29.3 GB peak), against 1,127 nets in the third round. Timed in
sta with its own extraction (the same figures as sign-off's on run 27),
run 29 reads -14.6 ps setup at SS (TNS -0.17 ns), hold +18.0 ps at SS and
no slew or capacitance miss. The worst path again starts at
u_control.loading[5] on clkbuf_leaf_21_clk_regs, now through a repeater
the round made (wire23502, BUFx16f, 32 loads), whose wire to _076627_
took 87.7 ps with a 263 ps edge at its end.

The nets that the round changed were timed twice on run 29, once with
the extraction and once estimated as the round estimated them: 115
signal nets of new cells took 1,080 ps of wire delay extracted against
701 ps estimated (1.54 times), net23497 (from wire23502) 89.5 against
48.4 ps and net23503 57.9 against 16.7 ps. Their routes run mostly on M2
and M3 (net23497: 37.5 um on M2, 51.7 um on M3, 17.9 um on M4 for a 46 um
span). The same comparison on the base top's second round (run 26 against
run 23) gave 2,242 against 1,972 ps over 1,127 nets (1.14 times), up to
3.8 times on one net.

Slice, run 30 (fifth round)
===========================

The fifth round (``make fecd_slice-eco5``) estimates the nets it changes
with the platform's signal wire resistance and capacitance both scaled by
1.3 (ECO_ESTIMATE_SCALE, flow/scripts/eco_estimate.tcl; about 1.7 times
the wire delay), and feeds late leaves with port registers more than 25
ps after the mean from higher up the tree, as the third round did. It
moved leaf 21's group (six leaves on clknet_2_1_0_clk_regs) to three
repeaters from clknet_0_clk_regs (their registers' mean from 455.5 to
436.4 ps) and one input leaf from 448.7 to 426.5 ps. Three tries stopped
before routing and were mended in the script: a clock buffer of the
round took the name of the third round's first repeater
(eco_clock_repeater_1, so dbInst_create returned nothing), the buffer
clkbuf_2_1_0_clk_regs was left driving no load (DRT-0222: no guide visits
its output), and taking it out left the estimator's list of nets to
update (EST-0104).

::

   eco: 6 leaves moved from clknet_2_1_0_clk_regs to 3 repeaters on clknet_0_clk_regs: flop mean 455.5 -> 436.4 ps
   eco: 1 leaves moved from clknet_1_0__leaf_input_clk to 2 repeaters on clknet_0_input_clk: flop mean 448.7 -> 426.5 ps
   eco: timing after clock
   eco: slow  setup WNS   -10.6 TNS     -49.4  hold WNS    21.8 TNS       0.0 ps
   eco: clkbuf_2_1_0_clk_regs drives nothing after the clock steps, taken out
   eco: timing after placement
   eco: slow  setup WNS    30.3 TNS       0.0  hold WNS    33.7 TNS       0.0 ps
   eco: fast  setup WNS   300.1 TNS       0.0  hold WNS    15.0 TNS       0.0 ps
   eco: 80 cells added, 32 resized or moved, 1 removed, 255 nets to route again
   eco: 54 neighbouring nets to route again

Detailed routing of 309 nets ended with no violation in 24 minutes at 8
threads (28.2 GB peak). Its own extraction read -10.0 ps setup at SS on 3
endpoints (TNS -15.4 ps), from u_control.step_word[0] into
u_window.g_bank[3].g_complete.u_bank.used[15]: the net of place16815
(BUFx8, 51 loads) takes 95.7 ps to _057914_, 80.6 ps on run 29.

Sign-off of run 30 (run S10, ``signoff run signoff/fecd_slice.toml
--record -j 4``, 30 minutes beside the tops' rounds) read:

::

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.00997 ns (at least 0), u_control.step_word[0]$_SDFF_PP0_/QN to u_window.g_bank[3].g_complete.u_bank.used[15]$_DFF_P_/D; 3 of 15335 endpoints miss, by 0.01537 ns in all
   OPEN  electrical   11 of 13 items passed
         fail slew/func/FF: 10 pins over; worst _060625_/C 0.3268 ns (at most 0.32), _060618_/C 0.3266 ns (at most 0.32)
         fail slew/shift/FF: 10 pins over; worst _060625_/C 0.3268 ns (at most 0.32), _060618_/C 0.3266 ns (at most 0.32)
   SIGNOFF OPEN fecd_slice (not signed off): 25 passed; open: slack, electrical

Every other check passes, drc, lvs and mutants among them. The slew
misses are the loads of place16815 (BUFx8 SLVT, 51 loads, already the
fastest flavour): its route, which the round estimated without a miss,
came out long. They show at FF and not at SS.

Slice, run 31 (threshold-voltage step)
======================================

The last setup misses are mended without routing: in ASAP7 the RVT, LVT
and SLVT flavours of a cell have the same pins and obstructions in their
LEFs and differ only in their threshold implant layers, so a cell can
take another flavour on the routed database and only the GDS changes.
flow/scripts/vt_eco.tcl (``make fecd_slice-eco6``) takes the worst paths
under a target slack, and swaps the cells between the launching register
and the endpoint to SLVT, leaving registers, cells that drive clock nets
and the 9,661 cells in the cones of the ports alone (so the slice's views
keep their arcs). The extraction is read again after each pass's swaps,
and a swap that takes hold under 15 ps is undone. Two tries were stopped
and not kept: the first took clock buffers on the launch clock's path
(the order of a path's pins was misread), and both read -778 to -1,622 ps
after the swaps, because a swap in a session with both corners loaded
leaves its nets without their extracted parasitics until they are read
again.

::

   vt: before: setup WNS -10.0 ps TNS -15.4 ps at slow, hold WNS 8.2 ps at fast
   vt: 9661 cells in the port cones left alone
   vt: pass 1, 8 cells swapped: setup WNS 1.8 ps TNS 0.0 ps at slow, hold WNS 8.2 ps at fast
   vt: slew: driver place16815 left as it is
   vt: slew: 0 drivers swapped, 10 slew violations left
   vt: SLVT 14730 of 69429 cells (21.2%)

Timed in sta with its own extraction, run 31 reads +1.8 ps setup at SS
and +25.2 ps hold at SS. The slew misses at FF stay: their driver is
SLVT already, and the net needs a buffer, which needs routing.

Sign-off of run 31 (run S11, ``signoff run signoff/fecd_slice.toml
--record -j 4``) read setup +1.8 ps at SS (u_control.step_word[0] to
u_window.g_bank[1].target[30]), hold +25.2 ps at SS, +16.8 ps at TT and
+4.0 ps at FF, and every slack item passes; its ``slack`` verdict reads
FAIL only because the pending row for the slice's slack had nothing left
to cover, and the row is now taken out. ``electrical`` stays open on the
10 slew pins at FF of run S10, unchanged by the swaps. Every other check
passes, as in S10.

::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/FF: 10 pins over; worst _060625_/C 0.3268 ns (at most 0.32), _060618_/C 0.3266 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row fecd_slice:slack: remove the row

The floorplan check passes on run 31 (utilization 47.7%, core 138.7 x
277.6 um, SLVT 21.2% of 69,429 cells, 4 scan chains), as do the scan
shift simulation and the pin swap check.

A seventh round that would buffer place16815's net (slew margin 20%,
flow variant eco7) was started on run 31 and stopped before its detailed
routing, which would have had to wait for the base top's routing (the two
together need more memory than the machine has) and would have left no
time for its sign-off; its rule was taken out again.

Base top, run 32 (third round)
==============================

The third round of the base top (``make fecd-eco3``) starts from run 26
with the views of the run 31 slice and the second round's settings, the
changed nets estimated with the wire RC scaled by 1.15 (the base top's
second round read 1.14 times its estimate on the nets it changed), and
takes one of the first round's delay stages out of the branches north2
and lane1 (ECO3_UNDO_fecd), whose registers run T13 found up to 61 ps
after the mean of all registers.

::

   eco: timing after loading
   eco: slow  setup WNS   -38.3 TNS     -49.0  hold WNS    19.5 TNS       0.0 ps
   eco: fast  setup WNS   234.9 TNS       0.0  hold WNS     5.6 TNS       0.0 ps
   eco: branch north2: 1 delay stages taken out
   eco: branch north2 port registers from a mean of 661.7 ps to 642.9 ps
   eco: branch lane1: 1 delay stages taken out
   eco: branch lane1 port registers from a mean of 666.4 ps to 648.6 ps
   eco: timing after clock
   eco: slow  setup WNS   -19.4 TNS     -30.0  hold WNS    28.4 TNS       0.0 ps
   eco: outliers: mean of 4368 registers 608.0 ps
   eco: 2 port registers moved to another clock net, 0 delayed
   eco: timing after placement
   eco: slow  setup WNS    29.4 TNS       0.0  hold WNS    28.4 TNS       0.0 ps
   eco: fast  setup WNS   234.9 TNS       0.0  hold WNS    20.0 TNS       0.0 ps
   eco: 177 cells added, 33 resized or moved, 2 removed, 416 nets to route again
   eco: 1122 neighbouring nets to route again

Taking lane 1's stage out also launches its row data into the slice
earlier, which took setup from -38.3 to -19.4 ps before any repair. Two
tries stopped on EST-0104 at the start of repair: the bypassed stages and
the two port registers moved to another clock net are edits made in the
database, which leave the estimator's list of nets to update. The
extraction is now read again after those edits (flow/scripts/top_eco.tcl).
A third try was killed by the kernel for want of memory 10 minutes into
its detailed routing, with sign-off runs of the slice and of Rev B and
the own checks beside it (about 47 GB in all); the round was run again
with those stopped.

Detailed routing of 1,538 nets ended with no violation in 36 minutes at 7
threads (18.0 GB peak).

Base top with the run 31 slice (T15)
====================================

Run T15 (``signoff run signoff/fecd.toml``, every check but ``drc`` and
``mutants``, ``-j 4 --record``) timed run 32 with the run 31 slice's
views:

::

   FAIL  lvs          1 of 3 items passed
         fail gds/cells: 1 cells differ between the GDS and the database: fecd_slice is not drawn as in its library
   FAIL  slack        42 of 43 items passed
         fail pending/*: nothing fails under the pending row fecd:slack: remove the row
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row fecd:clocks: remove the row
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL fecd (not signed off): 23 passed; failed: lvs, slack, clocks; open: levels; not run: mutants, drc

Every slack item passes: setup +22.1 ps at SS (u_reset_sync.rst_n_out to
u_control.count_high[61]), hold +28.4 ps at SS, +25.7 ps at TT and +15.1
ps at FF. Port register skew passes at every corner (45.8 ps at SS,
out_data[83] at 653.9 ps against a mean of 608.0 ps), as do clock slew
(58.96 ps at TT), slew (0.309 ns worst at SS) and IR drop (1.21%). The
pending rows for setup and port skew are taken out. The round was started
with the run 30 slice's views and GDS, which the Makefile named as the
slice's final layout at that time; run 31 changed no cell in the slice's
port cones, so its views time the top the same, and the top's GDS was
merged again with the run 31 slice for LVS (T15l) and DRC (T15d).

LVS of run 32 merged with the run 31 slice passes (T15l, 7 of 7 items).
With the stale pending rows taken out, slack (42 of 42 items), clocks
(16 of 16) and electrical (13 of 13) pass (T15b). DRC of run 32 merged
with the run 31 slice passes (T15d, ``--only drc -j 8``, 3 of 3 items,
520 of 2,600 windows, about 40 minutes).

Flat timing of run 32 with the run 31 slice (``make flat-timing-fecd``)
passes in both modes: setup +2.1 ps and hold +24.0 ps at SS, hold +8.2 ps
at FF. The floorplan check passes (utilization 69.5%, SLVT 4.5% of 39,660
cells, widest channel 9.98 um), as does Rev B's against it (pins at the
base coordinates), and the scan shift simulation passes on all 20
chains.

Rev B, second round again (run 33)
==================================

Rev B's second round (``make fecd_revb-eco2``, the same settings as run
28, with the run 31 slice's views and the scaled estimates) read as run
28 had before routing (setup -46.1 ps after repair_design, hold -44.6 ps
at FF before the slew step), and its detailed routing stopped again on
DRT-1231, at u_fecd.g_lane[0].u_deint.row_data[66]$_DFF_P_/SE, one of the
two pins of run 28. The new retry found no wire left on the nets of that
cell and of its row neighbours within 2 um, so it had nothing to free,
and the round was stopped so that the base top's round could route in
the memory. Around both pins of runs 28 and 33 (5_eco_placed.odb, cells
within 1 um along the row and in the rows above and below) every cell
stands as before the round: no new, moved or resized cell lies beside
them, so the access is not taken by a new neighbour. Rev B stays at run
24. The cause is not found; a next try could run the router's pin access
for those cells again before routing, or route Rev B's round with every
net routed again as in run 24.

Rev B with the run 31 slice (T16)
=================================

Run T16 (``signoff run signoff/fecd_revb.toml``, every check but ``drc``
and ``mutants``, ``-j 2 --record``) timed run 24, its GDS merged again
with the run 31 slice:

::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 12 pins over; worst u_fecd.out_data[66]$_DFF_P_/D 0.4074 ns (at most 0.32)
         fail slew/func/FF: 6 pins over; worst clkleaf_eco33525/A 0.3558 ns (at most 0.32)
   OPEN  slack        37 of 42 items passed
         fail setup/func/SS: -0.046091 ns (at least 0), u_fecd.g_lane[1].u_deint.row_data[33]$_DFF_P_/QN to u_fecd.g_lane[1].u_slice/row_data[33]; 4 of 12400 endpoints miss, by 0.1065 ns in all
         fail hold/func/TT: -0.008609 ns (at least 0), u_fecd.g_lane[2].u_deint.lane_valid$_DFF_P_/QN to u_fecd.g_lane[3].u_deint.row_valid$_SDFF_PN0_/SI; 2 of 12203 endpoints miss
         fail hold/func/FF: -0.044598 ns (at least 0), u_fecd.g_lane[2].u_deint.lane_valid$_DFF_P_/QN to u_fecd.g_lane[3].u_deint.row_valid$_SDFF_PN0_/SI; 150 of 12203 endpoints miss, by 3.242 ns in all
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.06189 ns (at most 0.05), u_fecd.g_lane[3].u_deint.row_data[46]$_DFF_P_/CLK at 0.5268, mean 0.5887; 1 of 1305 port registers over
   SIGNOFF PARTIAL fecd_revb (not signed off): 23 passed; open: slack, clocks, electrical, levels; not run: mutants, drc

LVS passes with the run 31 slice inside. Flat timing of run 24 with the
run 31 slice (``make flat-timing-fecd_revb``) reads setup -28.4 ps
(TNS -30.2 ps) and hold +6.3 ps at SS and -44.6 ps at FF (TNS -3.24 ns),
and the scan shift simulation passes on every chain.

Memory
======

Slice rounds peak at 28 to 29 GB in detailed routing and the tops' at
about 18 GB, on a machine of 47 GB without swap. The kernel killed the
base top's third round once, 10 minutes into its detailed routing, with
two sign-off runs and the own checks beside it. A slice round's process
was paused at the start of its routing until no top round ran, and
sign-off runs beside a top's routing were watched and would have been
stopped had memory run short.

Next
====

- Slice: buffer the net of place16815 (10 slew pins at FF, up to 6.8 ps
  over) in a round that routes only that net's pieces, then the whole
  run; setup has 1.8 ps left, so the round should change nothing else.
- Rev B: find why old cells lose their pin access in the incremental
  routing (DRT-1231 on u_fecd.g_lane[0].u_deint.row_data[66]/SE), or
  route its second round with every net routed again.
- Base top: nothing of its own is open; its ``levels`` check waits for
  the slice. Its checks ran in parts (T15, T15b, T15l, T15d); one whole
  run on the final slice is left.
