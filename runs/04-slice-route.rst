..
   ===========================================================================
   04-slice-route.rst : slice clock tree, routing and GDS
   ===========================================================================

=====================================
Runs 11 and 12: Slice to GDS
=====================================

The slice of run 04 (placed again from a clean clone at f2ec133, 8
threads) went through the clock tree, global and detailed routing, fill
and GDS. Timing below is at the slow corner for setup and the fast corner
for hold, 30 ps setup and 8 ps hold uncertainty, 5% derate.

Clock tree
==========

The SRAMs' clock pins were taken off the clock net before the tree and
hung on the nearest leaf of the ungated register tree after it. Repair
after the tree met setup and added 4,218 hold buffers, most of them on
scan paths between neighbours on different gated branches:

::

   final | ... |  +0.028 |  0.0 |  0.0 |  0 | u_window.pending_collide[4]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4218 hold buffers.
   Clock clk   211.6 min  u_window.g_bank[2].g_window.u_bank.index[96]$_DFF_P_/CLK
               570.7 max  g_block[1].u_sram.u_macro/clk          359.1 skew

The tree builder treats the 61 clock gates as macro sinks and delays the
ungated register tree by seven buffers (about 105 ps) to balance against
them. The SRAMs, hung on that tree 17 to 66 um from a leaf driver with a
slow edge (123 ps), arrive last. A trial with a leaf buffer of its own
beside each SRAM (not kept) moved the SRAM to 552 ps only, because the
register tree itself arrives at about 420 ps, and its hold repair stopped
at -55.7 ps.

Routing
=======

Run 11 routed signals on M2 to M6. Global routing had no overflow (25.2%
of the resources), setup was -14.5 ps at global route (43 endpoints, all
from SRAM read data), and detailed routing ended with no violation after
63 minutes on 8 threads, 27 GB at peak, with 12.6 mm of signal wire on M6.

At the same time the tops' global route diverged on M7 (overflow rising
past 30,000 at iteration 19), because a slice blocked M1 to M6 and left
only the vertical M7 over it. Run 12 therefore keeps the slice's signals
on M2 to M5, and its abstract leaves M6, where only the supply straps lie,
open to the top. The floorplan stores the routing layers, so they are set
again before global route. The floorplan check saw run 11 fail the new
signal-layer rule (1,170 nets above M5).

.. table:: Runs 11 and 12

   ==================  ==================  ==================
   Figure              Run 11 (M2 to M6)   Run 12 (M2 to M5)
   ==================  ==================  ==================
   Global route usage  25.2%, no overflow  30.8%, no overflow
   Setup at global     -14.5 ps            -0.08 ps (1 endpoint)
   Detailed route      0 violations, 63    0 violations, 56
                       min                 min
   Peak memory         26.7 GB             27.0 GB
   Setup, routed       not extracted       -48.7 ps, TNS -4,049 ps
   Hold, routed        not extracted       -8.4 ps
   Utilization         44.9%               45.0%
   SLVT share          20.0%               19.8%
   ==================  ==================  ==================

Routed timing
=============

The routed figures come from the flow's own extraction (scripts/
report_place.tcl on 6_final with 6_final.spef), not from the sign-off
command's. Every failing path starts at an SRAM, whose clock arrives 240
ps after the drain registers that take its data:

::

   Startpoint: g_block[0].u_sram.u_macro
   Endpoint: u_drain.dec_data[25]$_DFF_P_
    573.6   clock network delay (propagated)  at the SRAM
    239.8   rd_out[100]
    394.8   clock network delay at the capture register
    -48.7   slack (VIOLATED)

The next fix is in the clock tree, not the logic: the SRAMs need a branch
of their own at the registers' mean arrival, and the ungated registers
should not be delayed against the clock gates. Either a tree built with
the clock gates' insertion ignored, or an own trunk as at the top, with
the SRAMs driven from the level of the gated branches' leaves.

Utilization
===========

The routed slice fills 45.0% of its core (cells with taps 9,135 um2,
SRAMs 9,337 um2, core 143.2 x 286.7 um), short of the 48% target. The
same content at 48% and an aspect of 2 needs a core of 138.7 x 277.4 um.

Not done
========

The views for the tops were first written from the global-routed slice
(run 12, 5_1_grt) so that the tops could start early, and then from the
routed slice. The tops' floorplans and placement used the early LEF, whose
obstructions end 0.8 um inside the routed slice's edges.

Sign-off run S1
===============

The whole sign-off run of the routed slice passed 22 checks, among them
drc, lvs, ir, gatesim, equiv, coverage and the bench, and failed these:

::

   FAIL  electrical   7 of 13 items passed, 374 s
           fail slew/func/SS: 25 pins over; worst place16414/A 0.4541 ns (at most 0.32), place16548/A 0.3529 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place16414/A 0.3929 ns (at most 0.32)
           fail slew/func/FF: 10 pins over; worst place16414/A 0.3654 ns (at most 0.32), clone24303/A 0.3396 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed, 376 s
           fail setup/func/SS: -0.048696 ns (at least 0), g_block[0].u_sram.u_macro/rd_out[100] to u_drain.dec_data[25]$_DFF_P_/D; 261 of 15335 endpoints
           fail hold/func/FF: -0.006943 ns (at least 0), g_block[0].u_port.write_due$_SDFFE_PN0P_/QN to g_block[0].u_sram.u_macro/we_in; 1 of 15335 endpo
           fail hold/shift/FF: -0.006943 ns (at least 0), g_block[0].u_port.write_due$_SDFFE_PN0P_/QN to g_block[0].u_sram.u_macro/we_in; 1 of 15335 endp
   FAIL  clocks       5 of 10 items passed, 920 s
           fail port_skew/func/SS/clk: 0.12186 ns (at most 0.05), u_window.u_load.row_syndrome[1]$_DFFE_PP_/CLK at 0.513, mean 0.3911; 12 of 640 port reg
           fail slew/func/TT: 78.213 ps (at most 60), u_window.u_load.row_syndrome[1]$_DFFE_PP_/CLK; 4 of 6845 pins over
           fail port_skew/func/TT/clk: 0.10533 ns (at most 0.05), u_window.u_load.row_syndrome[1]$_DFFE_PP_/CLK at 0.4008, mean 0.2955; 12 of 640 port re
   FAIL  rtl          4 of 6 items passed, 1352 s
           fail registers: 2481 of 6820 registers' next states differ from the RTL: held_count, g_block[5].u_port.update_col[0], g_block[5].u_port.update
           fail macros: 7 of 1590 macro inputs differ from the RTL: g_block[5].u_sram.u_macro/addr_in[0], g_block[5].u_sram.u_macro/addr_in[1], g_block[5
           note: compared only with scan_en = 0
   FAIL  mutants      1 of 2 items passed, 1590 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/fecd-build/signoff/fecd_slice/mutants/mutants.c
           note: survivor 0 (all): rtl/fecd_block_port.sv:49: g_block[1].u_port.wdata[194] stuck at 1 (Yosys's $mux, pin Y, bit 1 of 3)
           note: survivor 7 (all): rtl/fecd_bank_writes.sv:69: bit 0 of 'enable & match' stuck at 0 in '|(enable & match)', in the logic of u_window.g_ba
