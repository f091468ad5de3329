..
   ===========================================================================
   07-top-eco.rst : clock, slew and timing ECO on the routed tops
   ===========================================================================

=====================================
Runs 15 and 16: Top ECO
=====================================

The routed tops of run 14 missed setup, hold, port register skew, the
clock slew limit and the data slew limit (runs T1 and T4). Each miss was
small and local, so they are mended on the routed database by
flow/scripts/top_eco.tcl (``make fecd-eco``, ``make fecd_revb-eco``, flow
variant eco, 4 threads), which keeps the outline, pins, LEF and the wires
of every untouched net. The tops' sign-off configurations, views and own
checks read the ECO variant from here on.

Causes
======

Run T1 on the base top gave these lines:

::

   fail setup/func/SS: -0.084733 ns, u_reset_sync.rst_n_out$_DFF_PN0_/QN to u_control.count_low[79]$_SDFF_PP0_/D; 109 of 12400 endpoints miss
   fail port_skew/func/SS/clk: 0.079867 ns (at most 0.05), out_data[65]$_DFF_P_/CLK at 0.5777, mean 0.6576; 258 of 1303 port registers over
   fail slew/func/TT: 126.23 ps (at most 60), u_regs.wb_dat_o[0]$_SDFF_PN0_/CLK; 48 of 4617 pins over
   fail slew/func/SS: 374 pins over; worst g_lane[2].u_deint.lane_data[182]$_DFF_P_/D 0.519 ns (at most 0.32)

The synchronous reset of the control counters crosses the die from the
reset synchronizer in the lane 1 region through 0.8 ns of repeaters. The
port registers' branches were balanced on estimated wires after the tree,
and routed, the output branch (tap strip4, all 258 output registers)
arrived 107 ps ahead of the input register's branch. The Wishbone
register tree has leaves whose nine sinks spread over 80 um. The data slew
misses are long wires that the repair before routing judged on estimated
parasitics.

ECO steps
=========

The session reads the routed database with the slow and fast corners and
the flow's SPEF, which reproduced sign-off's figures exactly (-84.7 ps
setup, -15.0 ps hold, 374 slew pins). It then:

1. delays each port register branch by BUFx2 stages until its mean arrival
   lies within the margin of the latest branch;
2. splits clock nets whose sinks see more than 45 ps of slew at the slow
   corner into groups of at most 25 um, each with a BUFx12;
3. runs repair_design, then gives the remaining slew misses a buffer
   beside an overloaded driver, a buffer at the centre of each group of a
   many-load net (the scan enable of the input register), or a repeater
   halfway along a long wire, and runs repair_design again;
4. repairs setup with a 25 ps margin and hold with the flow's 15 ps;
5. places only new and resized cells, removes the wires of every changed
   net and of the nets of the cells beside them in the same row, routes
   those nets globally and in detail, checks antennas and fills.

Round 1 had no margin on setup, a 30 ps margin on the branch balance and
no slew step after repair_design. Its routed base top passed hold at every
corner and the clock slew limit (run T5). It left setup at -28.5 ps on the
same reset path, port skew at 57 ps on two input registers, whose branch
then stood latest against a mean pulled down by the output branch, and 45
slew pins, most of them the scan enable pins of the input register, which
repair_design leaves alone because the net is constant in mode func. Round
2 adds the setup margin, aligns the branches to within 10 ps and adds the
slew step.

Rev B's first round stopped in detailed routing after 70 minutes:

::

   [ERROR DRT-1231] Pin u_fecd.word_data\[836\]$_DFF_P_/D does not have access point

That pin's net was not changed. Round 2 also routes again the nets of the
cells beside each new or moved cell, and tries once more with twice the
distance if the router still stops.

Global routing of the changed nets does not see the wires of the rest
(it reports only their own demand), so detailed routing starts from several
thousand violations and takes about as long as a full route: 36 minutes
for the first pass and 1 h 20 min in all for the base top at 4 threads,
about 16 GB.

Result
======

Round 2 on the base top added 1,262 cells (589 hold buffers, 201 buffers
from repair_design, 17 from the slew step and 15 from setup repair among
them), resized or moved 54, and routed 2,238 changed nets and 3,472 neighbouring
nets again. Detailed routing started from 15,894 violations and ended with
none after 1 h 20 min at 4 threads (16 GB); no antenna violation was found.
The table gives sign-off's figures before and after.

.. table:: fecd as routed (T1) and after each ECO round (T5, T6)

   ===========================  ===================  ===================  ===================
   Figure                       T1, run 14           T5, run 15           T6, run 16
   ===========================  ===================  ===================  ===================
   Setup, worst corner          -84.7 ps (109)       -28.5 ps (17)        +0.7 ps
   Hold SS / TT / FF            -15.0 / -11.6 /      +0.8 ps at SS,       -14.3 (2) / -1.0 (1)
                                -14.6 ps             all pass             / +0.5 ps
   Port register skew           80 ps (258 over)     57 ps (2 over)       60 ps (2 over)
   Clock slew at TT             126 ps (48 pins)     passes               passes
   Data slew pins at SS         374                  45                   19
   Flat timing, slow corner     -84.7 / -54.0 ps     not run              -75.4 / -25.3 ps
   ===========================  ===================  ===================  ===================

Run T6 is a whole sign-off run with --record. It reads OPEN: 25 checks
pass, DRC and LVS among them, none fails, and slack, clocks, electrical
and levels are open items (runs/reports/fecd_signoff_T6.txt). After the ECO the base top passes the
floorplan check (``make check-final-fecd``) and the scan shift simulation
of all 20 chains (``make scan-sim-fecd``), and its views were written
again from the ECO's layout.

What is left
============

Three of the base top's misses remain, each small. The hold misses run
from the north band into the output register, whose branch the ECO
delayed by seven stages; repair before routing left them 19.6 ps of slack
in its estimate, and placement and routing took it. The port skew is now
the late end of the input register's own branch (word_data[386] at 745
ps against a mean of 685 ps), which a branch-wide balance cannot move. The
slew misses are wires whose estimate stayed under the limit. The branch
balance also showed a fault of its own: its target is the latest branch
after each round, so when the output branch overshot the input register's
branch in round 2, round 3 delayed the input register's branch by one
stage as well. Flat timing shows that stage on the paths from the lane
registers into slice 0 (-75.4 ps at the slow corner). The next round fixes
the target before the first round, moves single late leaves as the slice
ECO does, and repairs hold with a larger margin after placement.

Rev B's round 2 stopped again on a pin without access after its first
pass and started a second try with 2,341 more nets. That try still had
21,582 violations in its second pass after 40 minutes and was stopped, so
Rev B keeps its routed layout of run 14. Its next round needs the stop
fixed at the source (the pins' access after the new cells are placed, for
which ``pin_access`` ahead of detailed routing gives an early answer)
rather than more nets routed again.
Its setup miss is a different path, from the input register in the
south-west corner to lane 3's bus stage at the east end (10 endpoints).
The input register's flip-flop drives 33 fF of wire before its first
buffer, and its branch arrives 116 ps after lane 3's. Repair does not
reach it from the database as routed; it needs the input register's
branch earlier or a buffer beside each flip-flop in the crowded corner.
