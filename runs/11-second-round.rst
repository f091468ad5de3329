..
   ===========================================================================
   11-second-round.rst : second ECO rounds, changed nets routed among the old
   ===========================================================================

==========================================
Runs 25 to 28: ECO rounds on Runs 22 to 24
==========================================

Runs 22 to 24 routed every net again after their ECO and lost 45 to 64 ps
of the repair against the ECO's own figures. The rounds recorded here keep
the old wires: only the nets that an edit changed, and the nets of the
cells beside a new or moved cell (within 1 um in its row), lose their
wires, and the detailed router routes them among the rest
(flow/scripts/eco_incremental.tcl, shared by both ECO scripts; new cells
keep a site clear on each side). Each round writes the flow variant eco2
(eco3 for the slice's third round), built by ``make fecd_slice-eco2``,
``make fecd_slice-eco3``, ``make fecd-eco2`` and ``make fecd_revb-eco2``;
Rev B's round left no layout.

Slice, run 25 (second round)
============================

Run S6 left two clock faults. The drain's data branch (u_drain.dec_data)
was clocked 96 ps ahead of the leaf that launches u_drain.source, and the
row input registers hung on four leaves behind the first round's repeater
at the end of a long wire from clkbuf_2_0_0_clk_regs. The second round:

- puts two clock buffers in series behind the drain's data clock gate
  (ECO_GATE_DELAY): its 64 registers moved from 408.3 to 454.4 ps;
- takes the first round's repeaters out (ECO_REMOVE_REPEATERS), which put
  the row input leaves back on clknet_2_0_0_clk_regs;
- looks for late leaves again, feeding them from up to six levels up the
  tree over repeaters at most 50 um apart, judged by the port registers on
  those leaves against a target 30 ps after the mean;
- repairs slew, setup (20 ps margin) and hold (15 ps margin).

Three tries stopped on EST-0104 (inconsistent parasitics state), one in
the gate delay step and two at the start of repair: nets deleted or
edited in the database stay in the estimator's list of nets to update,
and the next buffer insertion or repair refuses to start. Buffers are now
bypassed during the trials and deleted after repair, the round's own
buffers are made in the database, and each reading of the extracted
parasitics starts from a full estimate.

::

   eco: timing after loading
   eco: slow  setup WNS   -42.8 TNS   -1567.0  hold WNS    34.3 TNS       0.0 ps
   eco: u_drain.u_data_gate.u_icg: 2 delay stages, 64 registers from 408.3 to 454.4 ps
   eco: leaves on clknet_2_0_0_clk_regs left as they were
   eco: timing after placement
   eco: slow  setup WNS    20.0 TNS       0.0  hold WNS    34.3 TNS       0.0 ps
   eco: fast  setup WNS   288.5 TNS       0.0  hold WNS    15.0 TNS       0.0 ps
   eco: 88 cells added, 54 resized or moved, 2 removed, 368 nets to route again
   eco: 1160 neighbouring nets to route again

Detailed routing of the 1,528 nets reported 9,847 violations against the
old wires after its first pass and ended with none, in 35 minutes at 8
threads (28.6 GB peak), against 54 minutes for every net in run 22.

The ECO read the row input leaves at 465.8 ps once back on the long wire,
40 ps after the mean, and left them there. That figure came from an
estimate of the long wire, since the wire had changed, and it was 48 ps
too fast. Sign-off (run S7, ``signoff run signoff/fecd_slice.toml --record
-j 4``, 36 minutes) read:

::

   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.032032 ns, u_window.u_load.row_reliability[0]$_SDFFCE_PP0P_/QN to u_window.g_bank[3].g_complete.u_bank.index[427]$_DFFE_PP_/D; 169 of 15335 endpoints miss, by 2.06 ns in all
         fail hold/func/FF: -0.007438 ns, row_data[100] to u_window.u_load.row_syndrome[1]$_DFFE_PP_/D; 3 of 15335 endpoints miss
   OPEN  clocks       7 of 10 items passed
         fail port_skew/func/SS/clk: 0.087531 ns (at most 0.05), u_window.u_load.row_reliability[0]$_SDFFCE_PP0P_/CLK at 0.4863, mean 0.3988; 13 of 639 port registers over
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst _065402_/C 0.3394 ns (at most 0.32)

Of the five worst paths in the report, three start at the late row input
registers and two at u_control.step_word[5]; no drain data path is among
them. The rtl check reads as in S6 (tool row). The
slice's own checks pass on run 25: floorplan check, scan shift simulation
of its four chains and the pin swap check.

Base top, run 26 (second round)
===============================

The base top's second round (``make fecd-eco2``) read run 23 with the
slice views of run 25. Its branch margin is 40 ps and its setup margin
40 ps. A new step takes single port registers that stand apart from the
mean of all the top's registers, which is the mean that sign-off's port
skew counts from (611.3 ps at SS). The scan chains' first and last
registers count among them, since sign-off reads scan_in and scan_out as
data ports in mode func. The two early chain heads got delay stages of
their own:

::

   eco: outliers: mean of 4368 registers 611.3 ps
   eco: port register g_lane\[3\].u_deint.lane_data\[2\]$_DFF_P_ at 562.7 ps: 1 delay stages of its own
   eco: port register g_lane\[3\].u_deint.row_data\[8\]$_DFF_P_ at 546.6 ps: 2 delay stages of its own
   eco: timing after placement
   eco: slow  setup WNS     6.3 TNS       0.0  hold WNS    20.7 TNS       0.0 ps
   eco: fast  setup WNS   247.4 TNS       0.0  hold WNS     9.8 TNS       0.0 ps
   eco: 574 cells added, 115 resized or moved, 0 removed, 1367 nets to route again
   eco: 3253 neighbouring nets to route again

Sixteen late port registers (the north band's status registers, word_start
and word_valid, two lane 1 row registers, up to 672.2 ps) found no earlier
clock net within 50 um. Two tries before this run gave late registers a
way out: first by moving their whole leaf up the tree, then by a clock
buffer of their own fed from further up. Both overshot, by up to 95 ps,
and made hold misses of 80 to 131 ps. They were not kept, and the late
registers stay where they are. Detailed routing of the 4,620 nets
reported 9,847 violations after its first pass (the count the slice's
round reported too) and ended with none, in 38 minutes at 6 threads
(17.7 GB peak).

Sign-off of run 26 with the views of run 25's slice, against which it was
repaired (run T13a, ``--only slack,clocks,electrical``), passed slack and
electrical: setup +3.3 ps, hold +9.1 ps at FF, no slew pin over its
limit. Port register skew read 60.8 ps at SS on 11 late registers (word_start
at 672.3 ps against a mean of 611.5 ps). TT and FF passed, as did clock
slew (58.9 ps at TT).

Slice, run 27 (third round)
===========================

The third round (``make fecd_slice-eco3``) read run 25 with its extracted
parasitics, so the long wire to the row input leaves was read as routed:
the row input registers stood at 516.4 ps against a flip-flop mean of
426.5 ps, which matches S7's 87.5 ps. The round fed the four leaves from
delaynet_28_clk, ahead of the register tree's root buffer, over four
repeaters at most 30 um apart. It judged the tries by the port registers
on those leaves against the mean, and moved the drain's five data leaves
onto the first gate delay buffer's output:

::

   eco: leaves on clknet_2_0_0_clk_regs from clk_regs over 4 repeaters: flop mean 441.8 ps, port registers 14.2 ps outside
   eco: leaves on clknet_2_0_0_clk_regs from delaynet_28_clk over 4 repeaters: flop mean 414.3 ps, port registers 0.0 ps outside
   eco: 4 leaves moved from clknet_2_0_0_clk_regs to 4 repeaters on delaynet_28_clk: flop mean 508.9 -> 414.6 ps, port registers 0.0 ps outside 426.5 ps
   eco: 5 leaves moved from clknet_0_u_drain.data_clk to 1 repeaters on eco_gate_delay_2_net: flop mean 456.7 -> 431.6 ps, port registers 0.0 ps outside 426.5 ps
   eco: timing after placement
   eco: slow  setup WNS    20.1 TNS       0.0  hold WNS    34.2 TNS       0.0 ps
   eco: fast  setup WNS   289.4 TNS       0.0  hold WNS    15.0 TNS       0.0 ps
   eco: 73 cells added, 40 resized or moved, 0 removed, 281 nets to route again
   eco: 846 neighbouring nets to route again

Detailed routing went from 6,989 violations after the first pass to none
after six, in 27 minutes at 8 threads (28.5 GB peak). Its start waited 14
minutes, paused by hand, while the base top's routing ran, so that the two
did not run short of memory together.

Sign-off of the slice (run S8, ``signoff run signoff/fecd_slice.toml
--record -j 4``, 32 minutes) read:

::

   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.030263 ns (at least 0), u_control.loading[5]$_SDFFE_PN0P_/QN to u_window.g_bank[2].g_window.u_bank.syndrome[97]$_DFF_P_/D; 22 of 15335 endpoints miss, by 0.2453 ns in all
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 6 pins over; worst place16106/A 0.3307 ns (at most 0.32), _104173_/B 0.3265 ns (at most 0.32)
   FAIL  clocks       10 of 11 items passed
         fail pending/*: nothing fails under the pending row fecd_slice:clocks: remove the row
   SIGNOFF FAIL fecd_slice (not signed off): 24 passed; failed: clocks; open: slack, electrical

Port register skew now passes at every corner (31.3 ps at SS), as does
clock slew (52.6 ps at TT) and hold (+4.0 ps at FF). The clocks row was
taken out of signoff/pending after this run, which is all that its FAIL
asked for. The ``rtl`` check passes on this layout (6,852 of 6,859
registers' next states proved, no difference in 64 random runs). Its tool
row, which S5, R3 and S6 had needed, was taken out. The pin swap check
still runs as an own check and passes (107 swaps, each keeping its cell's
function). Left open: setup misses by 30.3 ps on 22 endpoints from the
control registers (u_control.loading) into the window banks' syndrome
registers, and 6 pins are over the slew limit at SS. The round had read
+20.1 ps and no slew miss before routing, and where those 50 ps went was
not found in the time.

.. table:: Slice, runs 22, 25 and 27

   ================================  ==============  ==============  ==============
   Figure                            Run 22, S6      Run 25, S7      Run 27, S8
   ================================  ==============  ==============  ==============
   Setup, SS                         -42.8 ps        -32.0 ps        -30.3 ps
   Endpoints missing                 139             169             22
   TNS                               -1.57 ns        -2.06 ns        -0.25 ns
   Hold, worst corner                +3.1 ps         -7.4 ps (FF)    +4.0 ps (FF)
   Port register skew, SS            86.8 ps         87.5 ps         31.3 ps
   Slew pins over 0.32 ns, SS        15              4               6
   rtl                               fails (tool)    fails (tool)    passes
   Cells                             69,122          69,208          69,281
   Utilization, SLVT share           47.6%, 21.2%    47.6%, 21.2%    47.6%, 21.2%
   ================================  ==============  ==============  ==============

With a slice whose row input registers capture about 70 ps earlier, paths
from the tops into its row inputs lose that much setup. The tops were
repaired against run 25's views (runs 26 and 28), so they are timed here
with run 27's views, as sign-off reads them.

Base top with the run 27 slice (T13)
====================================

Run T13 (``signoff run signoff/fecd.toml``, every check but ``drc`` and
``mutants``, ``-j 2 --record``) timed run 26 with the run 27 slice's
views:

::

   FAIL  lvs          1 of 3 items passed
         fail gds/cells: 1 cells differ between the GDS and the database: fecd_slice is not drawn as in its library
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.04141 ns (at least 0), g_lane[1].u_deint.row_data[34]$_DFF_P_/QN to g_lane[1].u_slice/row_data[34]; 2 of 12400 endpoints miss, by 0.05513 ns in all
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.060828 ns (at most 0.05), word_start$_SDFF_PN0_/CLK at 0.6723, mean 0.6115; 11 of 1305 port registers over
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row fecd:electrical: remove the row

Run 26's GDS had been merged with run 25's slice. Merged again with run
27's (``do-gds`` with the final slice), LVS passes (run T13l, 559 s), and
so does DRC (run T13d, 520 of 2,600 windows, 2,112 s at -j 10). The
electrical row was taken out of signoff/pending. Hold passes at every
corner (+6.8 ps at FF). The two setup misses are lane 1's row data into
its slice: run 27's slice captures its row inputs about 70 ps earlier
than run 25's. Flat timing of run 26 with run 27's slice (run F4) reads
the slice's own miss (-30.0 ps) as the worst setup, +3.9 ps hold at SS
and -2.5 ps at FF on slice 2's dec_data[21] into the north band, where
the views read hold as met. The floorplan check (utilization 69.5%, SLVT
4.4%, channel 9.98 um) and the scan shift simulation of all 20 chains
pass on run 26.

Rev B, run 28 (second round, stopped)
=====================================

Rev B's second round (``make fecd_revb-eco2``, 8 threads, run 25's slice
views) points at the cause of run 24's hold misses at FF. The first
round's leaf split had hung new clock leaf buffers on their parent net,
whose edge reaches 0.356 ns at FF at those buffers' inputs
(clkleaf_eco33525/A in T12 and T14). The second round's slew step split
one net with slew misses into groups with 11 buffers, and with that, hold
at FF went from -44.6 to -9.4 ps and setup from -36.4 to +7.0 ps, before
repair:

::

   eco: timing after loading
   eco: slow  setup WNS   -36.4 TNS     -44.6  hold WNS     6.3 TNS       0.0 ps
   eco: fast  setup WNS   253.2 TNS       0.0  hold WNS   -44.6 TNS   -3251.8 ps
   eco: port register u_fecd.g_lane\[3\].u_deint.row_data\[46\]$_DFF_P_ at 526.8 ps: 2 delay stages of its own
   eco: 1 nets with slew misses, 11 buffers, 168 changed nets estimated
   eco: timing after slew buffers
   eco: slow  setup WNS     7.0 TNS       0.0  hold WNS     6.3 TNS       0.0 ps
   eco: fast  setup WNS   253.2 TNS       0.0  hold WNS    -9.4 TNS     -17.4 ps
   eco: timing after placement
   eco: slow  setup WNS    11.3 TNS       0.0  hold WNS    20.2 TNS       0.0 ps
   eco: fast  setup WNS   253.2 TNS       0.0  hold WNS    17.9 TNS       0.0 ps
   eco: 410 cells added, 12 resized or moved, 0 removed, 765 nets to route again

Its detailed routing then stopped on a pin
without access, routed the neighbours at twice the distance again, and
stopped a second time:

::

   [ERROR DRT-1231] Pin u_fecd.g_lane\[1\].u_deint.lane_data\[125\]$_DFF_P_/D does not have access point

There was no time for a third try, so Rev B's layout stays run 24. Its
GDS was merged again with run 27's slice, and run T14 (every check but
``drc`` and ``mutants``) read setup -49.2 ps on 5 endpoints into lane 1's
slice, hold -8.6 ps at TT and -44.6 ps at FF on 150 endpoints, and 12 slew
pins at SS. LVS, IR drop, routing, rtl and the benches pass. Flat timing
(run F4) reads -31.5 ps setup on the same lane 1 path into the slice,
+6.3 ps hold at SS and -44.6 ps at FF. The floorplan check passes against
run 26 (Rev B's pins at the base coordinates).

What is left
============

- Slice: 22 setup endpoints (-30.3 ps) from the control registers, and 6
  slew pins. Each round read 20 to 50 ps more setup before routing than
  sign-off read after it, on paths the round had changed, although only
  the changed nets were routed again. The next step is to compare the
  round's parasitics of those nets with sign-off's extraction before the
  next repair.
- Both tops: repair against the run 27 slice's views, whose row inputs
  now need about 70 ps more setup from the lanes; the base top's late port
  registers in the north band and lane 1, which want their branch delay
  stages of the first round taken back rather than single moves.
- Rev B: route its second round, with wider spacing around new cells or
  the failing pin's neighbours routed again at a larger distance, then
  sign it off with DRC.
