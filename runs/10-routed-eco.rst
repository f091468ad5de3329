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
