..
   ===========================================================================
   05-tops-route.rst : tops routed against the routed slice
   ===========================================================================

=====================================
Run 14: Tops to GDS
=====================================

Both tops were built again from synthesis against the views of the routed
slice of run 12, with 4 threads to global route and 5 from detailed
route on. Timing below is at the slow corner for setup and the fast
corner for hold, 30 ps setup and 8 ps hold uncertainty, 5% derate.

Global route
============

Run 13's global route did not converge. Its overflow sat on M6 over the
west part of slice 0 and in the west strip:

::

   M6             2894986        443389           15.32%             2 /  1 / 1995
   Total         17572833       2751532           15.66%             5 /  7 / 2225
   [ERROR GRT-0116] Global routing finished with congestion.

The nets in the reports were the outputs of the 1,024-bit input register,
which stood in the 25 um west strip beside pins spread over 300 um of the
west edge. Its fan-out goes to each lane's gap under the slices, so the
router took the bus east over slice 0, where M6 is the only layer that
runs east, and then down the channel to slice 1. Run 14 places the input
pins on every other M4 track at the foot of the west edge (1.1 to 99.5
um) and holds the input register to the south-west corner, west of the
first SRAM pair, so that the bus runs east under the slices where every
layer is free.

Registers kept
==============

The first trial of run 14 missed setup by 253 ps at slice 3's cfg_level
pin. Synthesis had merged each lane's copies of the reset and settings,
and each lane's row valid and row start, into single registers, so one
register in the north band drove all four slices:

::

   g_lane[3].slice_level[0]$_DFF_P_/CLK    718.9   (clock tap north1)
   g_lane[3].u_slice/cfg_level[0]         1360.4   -252.6 slack (VIOLATED)
   g_lane[3].slice_rst_n$_DFF_P_  ->  g_lane[0].u_slice/rst_n

The tops' synthesis now sets keep on every register before optimization
(flow/scripts/synth_keep.tcl, SYNTH_CANONICALIZE_TCL), which brings back
exactly the 25 registers that the RTL replicates: the per-lane copies,
row valid and row start, lane valid and the bus valid. The same trial hung
the top's SRAMs on a slice's clock net, because the leaf search counted
the slice's clock pin as a register, and hold repair stopped at its buffer
cap (19,881, RSZ-0060). The leaf search now skips hardened blocks.

.. table:: Run 13 against run 14 (fecd)

   =========================  ======================  ======================
   Figure                     Run 13                  Run 14
   =========================  ======================  ======================
   Global route overflow      2,225 (not converged)   0
   Global route wire          1,727,583 um            988,474 um
   Global route time          43 min, failed          36 min with repair
   Setup after the tree       -202 ps (input bus)     -8.2 ps (slice scan_in)
   Setup at global route      not reached             -60.2 ps (out_start)
   Hold at global route       not reached             -3.6 ps
   Hold buffers               9,237                   9,310 + 1,813
   =========================  ======================  ======================

Rev B's global route also ended with no overflow (1,005,660 um of wire);
its last overflow, before iteration 15, sat in the north band over
channel 1, which is 12 um lower than in the base.

Rev B's first trial of run 14 showed -368 ps at the u_control counters,
from a copy of the snapshot clock gate that the tree builder had made and
left without a tree, so that one x1 gate drove 92 registers with a 1.44 ns
edge. A second call of the tree builder on that net crashed, so
top_clock.tcl now gives such registers a buffer for each group of 16 and a
root buffer beside the gate (on the stored database the path then met
setup by 328 ps). The base has no such copy, and the step finds nothing
there.

Detailed routing and sign-off
=============================

The base routed in 64 minutes on 5 threads at 15 GB, from 11,179
violations after the first iteration to none. Its GDS takes the slice's
GDS (ADDITIONAL_GDS). The whole sign-off run T1 took 69 minutes, most of
it drc:

::

   PASS  drc          3 of 3 items passed, 4115 s
   PASS  lvs          7 of 7 items passed, 837 s
   FAIL  slack        35 of 42 items passed, 467 s
           fail setup/func/SS: -0.084733 ns ... u_reset_sync.rst_n_out$_DFF_PN0_/QN
                to u_control.count_low[79]$_SDFF_PP0_/D; 109 of 12400 endpoints miss
   FAIL  clocks       13 of 16 items passed, 709 s
           fail port_skew/func/SS/clk: 0.079867 ns (at most 0.05), out_data[65]$_DFF_P_/CLK
                at 0.5777, mean 0.6576; 258 of 1303 port registers over
   FAIL  electrical   7 of 13 items passed, 467 s
           fail slew/func/SS: 374 pins over; worst g_lane[2].u_deint.lane_data[182]$_DFF_P_/D 0.519 ns
   SIGNOFF FAIL fecd (not signed off): 24 passed; failed: structure, slack, clocks, electrical, levels

The structure failure was the register map's reserved write bits (30
unread inputs), which are now listed with their reason; run T2 passes it.
levels fails because the slice's own run is FAIL. The verdict lines are in
runs/reports/fecd_signoff_T1.txt and the worst paths of both levels in
runs/reports/.

.. table:: Base top after routing (run T1)

   =======================  ==========================
   Figure                   Run 14, fecd
   =======================  ==========================
   Setup SS / TT / FF       -84.7 ps / met / met
   Hold SS / TT / FF        -15.0 / -11.6 / -14.6 ps
   Port register skew SS    80 ps (limit 50)
   Clock slew TT            126 ps on 48 wb_clk pins
   Data slew over 0.32 ns   374 pins at SS
   DRC, LVS, IR             pass
   =======================  ==========================

Own checks on the routed base
=============================

The scan shift simulation (``make scan-sim-fecd``) passed all 20 chains
on the routed databases of the base and the slice in 250 s. Chain 19 now
holds 249 registers of wb_clk and chains 16 to 18 hold 1,456, 1,456 and
1,454. Flat timing (``make flat-timing-fecd``) first stopped on 2,704
drivers without parasitics, all of them unread inputs and the tree's
dummy loads, which have no load to annotate. It now counts only drivers
with loads:

::

   fecd  func  slow   -84.7   -22222.6   -54.0    -160.5   0   638.8  FAIL setup, hold
   fecd  func  fast   202.4        0.0   -32.8   -7995.3   0   398.8  FAIL hold
   fecd  shift slow  4362.2        0.0   -54.0    -160.5   0       -  FAIL hold
   fecd  shift fast  4755.9        0.0   -32.8   -7995.3   0       -  FAIL hold

The flat setup TNS counts the slices' own misses as well. The flat hold
miss at the slow corner is on the top's scan_in ports in func mode, whose
input delay the flat script counts from a register inside a slice.

``make flat-timing-selftest`` still fails on each of its bad inputs (a
short period, loosened constraints, a missing SPEF, a missing slice). No
self-test feeds it a partly annotated SPEF, so the new count of drivers
with loads has been seen to pass, never to fail.

Rev B
=====

Rev B, built again from the clock tree with the group buffers, routed with
no violation and streamed its GDS. The floorplan check on the routed
layout passes (every west, east and south pin and every macro at the base
coordinates, the outline 12 um lower) and the scan shift simulation passes
all 20 chains. Only part of sign-off has run on it (run T3):

::

   FAIL  slack   setup/func/SS: -0.057708 ns ... u_fecd.word_data[879]$_DFF_P_/QN to
                 u_fecd.g_lane[3].u_deint.lane_data[111]$_DFF_P_/D; 10 of 12402 endpoints miss
                 hold/func/FF: -0.019722 ns; 36 of 12205 endpoints miss
   FAIL  clocks  port_skew/func/SS/clk: 0.089724 ns (at most 0.05); slew/func/TT: 272.26 ps
   FAIL  electrical  slew/func/SS: 394 pins over; worst wire16693/A 0.5797 ns
   PASS  lvs     7 of 7 items passed, 742 s

drc, the bench, mutants, coverage and the other checks were not run on Rev
B in this state.
