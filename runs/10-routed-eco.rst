..
   ===========================================================================
   10-routed-eco.rst : ECO with every wire routed again, all levels
   ===========================================================================

=====================================
Runs 22 to 24: ECO on Runs 19 to 21
=====================================

Runs 19 to 21 left every level short of its timing by a few tens of
picoseconds, and the misses were local: wide control fanouts in the slice,
the reset synchronizer's path to the event counters in the base top, and
hold, slew and port register skew at both tops. Each level's routed layout
went through its ECO stage once (runs 22 to 24, flow variant eco), with
the slice's ECO first and the tops' beside it.

Earlier ECO rounds routed only the changed nets among the old wires. Their
detailed routing started from thousands of violations, detoured around the
old wires and undid most of the gain (runs E1 and 17), or stopped on a pin
without access (DRT-1231). This round keeps the ECO's edits, places only the
new and resized cells, gives every net a new guide in one global route, and
then removes every signal wire, so that detailed routing starts from the
guides as the flow's own route stage does
(flow/scripts/eco_reroute.tcl). The routing is a stage of its own
(flow/scripts/eco_route.tcl, ``make LEVEL-eco-route``), which starts from
the placed ECO database 5_eco_placed.odb.

Slice
=====

The slice ECO (``make fecd_slice-eco``) left out its SRAM clock step, since
the tree stage of run 19 already sets each SRAM's arrival, and repaired
setup with a 20 ps margin and hold with 15 ps on the routed database with
its extracted parasitics:

::

   eco: timing after loading
   eco: slow  setup WNS   -58.7 TNS  -13145.4  hold WNS    32.3 TNS       0.0 ps
   eco: fast  setup WNS   250.1 TNS       0.0  hold WNS     9.2 TNS       0.0 ps
   eco: timing after setup repair
   eco: slow  setup WNS    20.8 TNS       0.0  hold WNS    14.8 TNS       0.0 ps
   eco: timing after placement
   eco: slow  setup WNS    20.8 TNS       0.0  hold WNS    34.1 TNS       0.0 ps
   eco: fast  setup WNS   291.5 TNS       0.0  hold WNS    15.0 TNS       0.0 ps
   eco: 262 cells added, 109 resized or moved, 0 removed, 888 nets to route again

Setup repair on the extracted wires needed little: 113 cells resized (82
of them to a faster Vt), 23 buffers and 17 pin swaps. The other new cells
are 13 slew buffers from repair_design, 224 hold buffers and two clock
repeaters. The late leaf step
moved five row register leaves, which left the latest port register 77 ps
after the flip-flop mean. Detailed routing of all 69,453 nets took 54
minutes at 8 threads (30.3 GB peak) and ended with no violation.

Sign-off of the slice ECO (run S6, ``signoff run signoff/fecd_slice.toml
--record``) read:

::

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.042806 ns, u_drain.source[4]$_DFFE_PP_/QN to u_drain.dec_data[38]$_DFF_P_/D; 139 of 15335 endpoints miss, by 1.567 ns in all
   OPEN  clocks       7 of 10 items passed
         fail port_skew/func/SS/clk: 0.086805 ns (at most 0.05), u_window.u_load.row_syndrome[5]$_DFFE_PP_/CLK at 0.4848, mean 0.398; 13 of 639 port registers over
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 15 pins over; worst _098880_/B 0.326 ns (at most 0.32)

.. table:: Slice, run 19 (S5) against its ECO, run 22 (S6)

   ================================  ===================  ===================
   Figure                            Run 19, S5           Run 22, S6
   ================================  ===================  ===================
   Setup, SS                         -58.7 ps (879),      -42.8 ps (139),
                                     TNS -13.13 ns        TNS -1.57 ns
   Hold, every corner                passes (+5.4 ps)     passes
   Port register skew, SS            68.9 ps (10 over)    86.8 ps (13 over)
   Slew pins over 0.32 ns, SS        57                   15
   rtl                               fails (tool row)     fails (tool row)
   ================================  ===================  ===================

Routing every net again cost the ECO 64 ps on its worst path: the repair
had read +20.8 ps on run 19's extracted wires. Two clock faults make up
most of what is left. Of the 139 endpoints, 83 start at the row input
registers (u_window.u_load.row_reliability), whose leaves hang at the end
of a long wire from clkbuf_2_0_0_clk_regs and arrive late, and 43 end at
u_drain.dec_data, whose gated branch is clocked 96 ps ahead of the leaf
that launches u_drain.source. The late leaf step made the first fault
worse: for want of a better net it put its repeater on the leaves' own
input net, which delayed them further, and the port register skew rose
from 68.9 to 86.8 ps. The next slice round delays the drain's data clock
gate by about 40 ps, which also moves the output registers towards the
port register mean, and feeds the row input leaves from the level above
with a repeater at their centre.

The slice's ``rtl`` check was run again with signoff 1.6d on run 19 (run
R3) and on run 22 (in S6), and reads as in S5. Its tool row now has an own
check standing in beside ``equiv``: ``make pin-swaps-fecd_slice`` writes
the placed and the final netlist, traces each input pin through buffers to
its driver in both, and proves every permutation of a cell's inputs by the
truth table of its Liberty function (run P1):

::

   PIN SWAPS PASS: 96 swaps keep the function, 0 errors

Its self-test plants an A1/B swap on an AOI21, which must fail, and an
A1/A2 swap, which must pass with one more swap listed. The check compares
with the placed netlist, on which ``rtl`` passes (run R2), so a swap made
before placement would escape it; run 19's floorplan repair made none.

Base top
========

The base top's ECO (``make fecd-eco``, 6 threads) read run 20's routed
database with its extracted parasitics and the slice views of run 19. It
delayed the output register's branch (strip4), the north band's and lane
1's branches by two to eight stages of the tree's delay cell, to within
10 ps of lane 0's input register branch as routed, split nine slow clock
leaves, and then repaired slew, setup (25 ps margin) and hold (20 ps
margin):

::

   eco: before: 1299 port registers, mean 629.1 ps, 512.8 to 674.4, 273 beyond 50 ps of the mean
   eco: after: 1299 port registers, mean 658.1 ps, 640.6 to 674.4, 0 beyond 50 ps of the mean
   eco: timing after placement
   eco: slow  setup WNS    26.3 TNS       0.0  hold WNS    17.3 TNS       0.0 ps
   eco: fast  setup WNS   235.9 TNS       0.0  hold WNS    16.3 TNS       0.0 ps
   eco: 3168 cells added, 21 resized or moved, 0 removed, 5780 nets to route again

The branch delays made 102 ps of hold misses on paths out of the delayed
branches, which 510 hold buffers mended. Detailed routing of all 36,349
signal nets ended with no violation. The first try was stopped by hand
when memory ran short beside the slice's routing, and the routing was run
again from the placed ECO database (``make fecd-eco-route``), which is why
the routing is a stage of its own.

.. table:: Base top, run 20 (T10) against its ECO, run 23 (T11)

   ================================  ===================  ===================
   Figure                            Run 20, T10          Run 23, T11
   ================================  ===================  ===================
   Setup, SS                         -72.1 ps (111)       -18.5 ps (22)
   Hold SS / FF                      -27.6 / -33.1 ps     -7.6 / -5.9 ps
                                                          (2 endpoints each)
   Port register skew, SS            88.8 ps (1,162)      64.6 ps (9)
   Clock slew, TT                    106.8 ps (21 pins)   passes
   Slew pins over limit, SS          320                  12
   ================================  ===================  ===================

Routing every net again cost 45 ps on the reset synchronizer's path to
the event counters (u_reset_sync.rst_n_out to u_control.count_high[58]),
which crosses the die. The nine port registers over the skew limit are
the heads of the top's own scan chains (g_lane[3].u_deint.row_data[8] at
546.6 ps against a mean of 611.3 ps), which count as port registers
through scan_in in mode func; the ECO balances only the branches of the
data ports' registers, so it does not move them.

Rev B
=====

Rev B's ECO (``make fecd_revb-eco``) delayed the north band's branches and
the output register's branch by three to five stages and split fifteen slow
clock leaves. Before routing it read +11.0 ps setup and +17.9 ps hold at
FF with 5,154 cells added. Detailed routing of every net ended with no
violation. Run T12 then read:

.. table:: Rev B, run 21 (T9) against its ECO, run 24 (T12)

   ================================  ===================  ===================
   Figure                            Run 21, T9           Run 24, T12
   ================================  ===================  ===================
   Setup, SS                         +21.5 ps             -34.8 ps (1)
   Hold SS / TT / FF                 -13.0 / -6.0 /       passes / -8.6 (2) /
                                     -14.7 ps (36)        -44.6 ps (150)
   Port register skew, SS            65.1 ps (137)        61.9 ps (1)
   Clock slew, TT                    77.1 ps (16 pins)    passes
   Slew pins over limit, SS          344                  12
   ================================  ===================  ===================

The one setup miss is the reset that lane 3's slice takes from the top
(u_fecd.g_lane[3].slice_rst_n to the slice's rst_n). Of the 150 hold misses
at FF, 133 run from the lane data registers into the odd SRAMs' write data
and the rest between lanes; the ECO had read them at +17.9 ps or better
on run 21's wires. The cause was not found in the time. The misses sit
at the lanes' SRAMs and between lanes, which points at the lane branches'
arrivals at the fast corner after the delay stages, the split leaves and
the new routing, but this was not checked. The port register over the
limit is again the head of a top scan chain
(u_fecd.g_lane[3].u_deint.row_data[46]). Run 24 is kept as Rev B's layout:
against run 21 it clears the clock slew limit, brings port register skew
from 137 registers to one and slew from 344 pins to 12, and passes hold
at SS, for one setup endpoint and the hold misses at FF.

Second round of the base top
============================

A second round on run 23 (``make fecd-eco2``: setup margin 40 ps, branch
margin 40 ps, only the changed nets and their neighbours routed again)
read +6.7 ps setup and +10.1 ps hold at FF before routing, with 639 cells
added. Its first try was ended by the machine running out of memory beside
Rev B's routing, and the second was stopped after its first routing pass
(10,054 violations among the old wires), since it could not have reached
sign-off in the session. ECO2_LEVELS stays empty, so run 23 is the base
top's layout.

What is left
============

Routing every net again removed the old ECO failures (no stop on pin
access, no detours around old wires, no violation left) but cost 45 to
64 ps of setup on long paths against the ECO's own figures, so the
repairs were judged on wires that no longer exist. The next round on each
level either keeps a margin of that size or, where the edits are few,
routes only the changed nets and their neighbours, as ``make TOP-eco2``
does. Its fixes, in order:

- Slice: delay the drain's data clock gate by about 40 ps, and feed the
  row input registers' leaves from the level above the long wire rather
  than repeating them on it.
- Both tops: count the scan chain heads among the port registers in the
  branch balance, and hang split clock leaves on a buffer of their own
  instead of the parent net.
- Rev B: find why the lane branches moved at FF, then repair the hold
  misses into the odd SRAMs' write data.
- Base top: the reset synchronizer's path to the event counters, which
  crosses the die, needs a repeater chain that the router cannot lengthen,
  or a local copy of the synchronized reset near the counters.
