..
   ===========================================================================
   18-core-reset.rst : synchronized core reset, new top layouts begun
   ===========================================================================

==============================================
Run 40: the Synchronized Core Reset, Begun
==============================================

Cause
=====

Two faults of the core reset stood in the RTL that run 39 signed off.
The core reset synchronizer cleared core_rst_n asynchronously, and every
control flip-flop of the core (the ASAP7 scan flip-flops have no reset),
the lanes' copies of the slices' rst_n and the enable of the start-delay
clock gate took core_rst_n ahead of their D input or enable. The
assertion of rst_n so reached clk logic unsynchronized, bounded only by
the constraints' 1,000 ps: rst_n falling shortly before a clk edge could
leave a control output on its old value for one more edge, or metastable.
The register side saw the core reset only through a two-flop synchronizer
of core_rst_n, so for up to two wb_clk_i cycles after rst_n fell it could
issue a pending command to a core in reset, which drops it, and STATUS
read busy 0.

Fix (c6797ad)
=============

- core_rst_n comes from a two-flop synchronizer on clk that takes rst_n
  at its first stage's D input (fecd_sync), so the core enters reset at
  the second clk edge after rst_n falls and every control output is
  cleared at the third (Interface Specification, section 5.1).
- The register side takes a view of the core reset of its own: a reset
  synchronizer on wb_clk_i (fecd_reset_sync) that rst_n clears at once.
  The issue of transfers waits for a registered copy of it, a pending
  bit is cleared only by a transfer issued while it is high, and
  STATUS.busy includes it (Specification, section 5.2). A transfer issued
  in the first wb_clk_i cycle of a reset, before the registered copy has
  fallen, is dropped by the core and its bits stay pending, so they leave
  with the reload.
- The constraints keep the 1,000 ps bound from rst_n, which now covers the
  synchronizer's first stage and the register side's view; the crossing
  entries name the new registers.

Checks on the RTL
=================

.. table:: Checks of the new RTL and of the tops after the tree

   ======  ========  ==========================================  ==========================================
   Run     Commit    Check                                       Result
   ======  ========  ==========================================  ==========================================
   B5      1577fc6   signoff --only lock,design,bench,           PASS: 16 of 16 bench items, coverage 100%
                     coverage (the test command)                 (604 lines, 220 branches)
   M6      1577fc6   signoff --only mutants (same run)           PASS: 28 of 30 and 19 of 20 caught
   B6      1577fc6   the same bench on rtl/fecd.sv and           FAIL as it must: core_reset,
                     rtl/fecd_regs.sv of 5366372                 register_reset and registers, 13 of 16
   E2      c6797ad   make early-fecd, make early-fecd_revb       SIGNOFF PARTIAL: lock, sdc, constrained
                                                                 and exceptions pass at both tops
   X1      c6797ad   make xsim, make xsim-selftest               XSIM PASS; the self-test fails as it must
   RP1     f6f8721   make reset-paths-TOP FLAT_STAGE=4_cts,      PASS at both tops: the first stage and 8
                     make reset-paths-selftest                   register-side endpoints; 5366372: FAIL,
                                                                 391 clk endpoints
   T22     f6f8721   signoff --only crossings, both tops         PASS, 9 of 9 items at each top
                     after the tree
   T23     f6f8721   signoff --only equiv,rtl, both tops         PASS, 6 of 6 items each, at each top
                     after the tree
   CI25    1577fc6   .ci/run on a clean clone                    10 passed, 0 failed, 3,392 s in its steps
                                                                 with 4 threads, niced beside run 40
   ======  ========  ==========================================  ==========================================

T22 and T23 ran on scratch copies of the tops' sign-off configurations
that name the base flow's 4_cts.odb and the base slice views, so they are
no sign-off of a layout. No file that CI reads changed after 1577fc6, so
CI25 stands for the landed state.

The bench's core reset run checks the control outputs at every edge of a
model of the synchronizer, with rst_n falling and rising at random points
of a clk cycle, and ends with seven passes of a snapshot pending when
rst_n falls or written in the first and second wb_clk_i cycles of the
reset, and of STATUS reads there. On the RTL of 5366372 these fail:

::

   BENCH FAIL 709000: out_valid 0, st_sync 0 1 edges after rst_n falls, before the core is in reset
   BENCH FAIL 28518300: reset with no command: STATUS reads 00000002, acknowledged 0.203 ns after rst_n falls
   BENCH FAIL 29718300: snapshot pending when rst_n falls: CNT_CORRECTED reads 63 after the reload, expected 0
   BENCH FAIL 31798300: snapshot 1 to 5 clk edges into a reset: CNT_CORRECTED reads 63 after the reload, expected 0

The mutant survivors are the three of earlier runs, all in slice logic
(a block port's row data bit, the drain's column compare, a flip queue's
pending bit); none lies in the new reset logic.

The reset path check reads a top's netlist flat with the slice's, with
the clear arcs of asynchronous registers enabled, and lists the endpoint
of every timing path from rst_n. On the synthesized new RTL:

::

   first stage   clk      setup         979.1  u_reset_sync.meta$_DFF_P_/D
   register side wb_clk   recovery     1011.4  u_regs.u_sync_rst_n.rst_n_out$_DFF_PN0_/RESETN
   register side wb_clk   recovery     1011.4  u_regs.u_sync_rst_n.stage$_DFF_PN0_/RESETN
   register side wb_clk   setup         739.0  u_regs.wb_dat_o[0]$_SDFF_PN0_/D
   register side wb_clk   setup         789.3  u_regs.pending_apply$_SDFF_PP0_/D
   register side wb_clk   setup         789.3  u_regs.pending_clear$_SDFF_PP0_/D
   register side wb_clk   setup         789.3  u_regs.pending_snapshot$_SDFF_PP0_/D
   register side wb_clk   setup         888.5  u_regs.released_before$_DFF_P_/D
   register side wb_clk   setup         902.2  u_regs.u_sync_rst_n.rst_n_out$_DFF_PN0_/D

After the clock tree of run 40 the same nine endpoints are found at both
tops (Rev B's under u_fecd), with slack from 589 to 939 ps. On the
synthesis of 5366372 the check fails with 391 clk endpoints, among them
u_start_gate.u_icg/ENA and every counter of u_control. These netlists
have no parasitics, which change no path's ends; the check of the routed
layouts is one of ``make signoff``'s own checks (``make
reset-paths-TOP``). The check's first version read the path ends after a
report had deleted them and crashed OpenSTA at random; it was seen to
crash, mended (f6f8721) and run three times in a row without a fault.

The run
=======

The machine of run 39 was replaced, and its build folder with it, so run
40 started from an empty build folder: a clean clone of 5366372 in
/var/cache, ``make fecd_slice-views NUM_CORES=7`` from 19:30 UTC, with
the gate (scripts/drgate.py). The clone was brought to each later commit
of this record before the top steps that read it; the slice's inputs do
not change in them. The tops' base flows were run from c6797ad by
scripts/tops_beside.sh.

.. table:: Run 40 at its stop

   ======================  ============================================================================
   Step                    Outcome
   ======================  ============================================================================
   slice base and views    netlist, SPEF and DEF b35850d150db, dfb7596c6145, 7df1f1f9c807, equal to run
                           19; detailed routing 2 hours 7 minutes at 10 threads (20:46 to 22:53 UTC),
                           views at 23:10
   slice first round       in detailed routing from 23:29 (every net again, 8 threads) at the stop
   fecd base               synthesis, floorplan, placement and tree done; in global route's hold repair
                           at the stop (1,576 hold endpoints, the worst at word_data[464]/SI)
   fecd_revb base          to global route: setup +0.6 ps, TNS 0, hold -1.9 ps at the fast corner,
                           no overflow (9.8% usage), 72% utilization (``make report-fecd_revb
                           REPORT_STAGE=5_1_grt SLICE_VIEWS_fecd_revb=base``); held at the gate before
                           detailed routing at the stop
   ======================  ============================================================================

The base top's hold repair at global route had not ended at the stop, so
its figures at global route are not known yet. It had inserted over 2,300
buffers for 1,576 hold endpoints, and from its iteration 270 to 1,240 the
worst endpoint stayed at -15.7 ps (word_data[464]/SI, a scan input of the
input register) while the total fell slowly, from -1,773 to -141 ps. At
the tree (4_cts, placement parasitics) the same path, from
word_data[457], reads +37.5 ps of hold at the fast corner, its capture
clock 60 ps later than its launch (leaves 41 and 40 of the lane 0 tap).
What turns it into a miss at global route must be read before the base
top's flow runs again.

What it shows and what it does not
==================================

- The RTL change passes the testbench, coverage and mutants, and the
  checks written for it fail on the RTL before it.
- The slice's base flow, built again on another machine, equals run 19.
- No layout of the new RTL has been routed, and no level has been signed
  off on it. The reset path check, the scan shift simulation, flat timing,
  and sign-off's crossings, equivalence and gate simulation of the new
  reset have not run on a layout.
- The tops' later rounds were fitted to the layouts of 5366372: the base
  top's third round takes delay stages out of the branches north2 and
  lane1, Rev B's second frees two named pins and its third repairs hold
  alone. Each must be judged on the new layouts before it runs.
- Detailed routing of the slice's base flow took 2 hours 7 minutes at 10
  threads on this machine, against 37 minutes in run 39, so the chain
  will take longer than run 39's 10 hours here.
