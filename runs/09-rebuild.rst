..
   ===========================================================================
   09-rebuild.rst : every level rebuilt from one commit, top clocks by slack
   ===========================================================================

==========================================
Runs 19 to 21: Every Level Rebuilt
==========================================

Runs 12, 14 and 16 could no longer be rebuilt from the repository, since
the flow files had changed under them. Runs 19 (slice), 20 (fecd) and 21
(fecd_revb) rebuild every level from commit 4742586 in a clean build
folder, with the slice's area allowance and SRAM clock step of trial run
18 and a new balance of the tops' clock branches. The tops take the views
of run 19's slice. No ECO stage was run on any level.

Slice
=====

Three changes went into the slice's flow:

- An area growth of 1.05 in place of 1.2, since the hold buffers have an
  allowance of their own. The core is 138.7 x 277.6 um.
- The SRAM clock step of run 18 after the tree (flow/scripts/sram_clock.tcl):
  each SRAM gets a clock buffer beside its pin, fed by a tap at the driver
  of the ungated clock net whose arrival balances its read and write
  setup.
- A setup margin of 40 ps in the repair after the tree. Run 18 and the
  re-run of run 12's flow both lost 68 to 73 ps of setup between the tree
  and global routing.

Synthesis keeps the shared -noabc alone. Run 18's -nordff was left out,
because the `rtl` check had passed without it on run 12 (run S3).

.. table:: Slice, run 12 against run 19 (SS setup, FF hold)

   ================================  ==================  ==================
   Figure                            Run 12              Run 19
   ================================  ==================  ==================
   Core                              143.2 x 286.7 um    138.7 x 277.6 um
   Setup after the tree, estimated   +0.1 ps             +21.8 ps
   Setup at global route, repaired   -5.5 ps             -10.3 ps, then
                                                         -30.1 ps after hold
                                                         repair
   Utilization, routed               45.0%               47.5%
   SLVT share, routed                19.8%               21.2%
   Sign-off setup, SS                -48.7 ps (261)      -58.7 ps (879)
   Sign-off hold                     -6.9 ps at FF       passes (+5.4 ps)
   Port register skew, SS            122 ps (12)         68.9 ps (10)
   Clock slew, TT                    78 ps (4 pins)      passes
   Slew pins over 0.32 ns, SS        25                  57
   ================================  ==================  ==================

Figures of run 12 are from runs S1 and S3, those of run 19 from run S5 and
``make check-final-fecd_slice``. The SRAM step placed every SRAM clock
within 8 ps of its balance target:

::

   sram_clock: flip-flop mean arrival 437.4 ps over 6845 registers
   sram_clock: g_block\[0\].u_sram.u_macro clock 496.5 -> 403.8 ps from clk_regs and 0 delay buffers, target 405.4 ps
   sram_clock: g_block\[3\].u_sram.u_macro clock 492.0 -> 429.2 ps from delaynet_5_clk and 1 delay buffers, target 423.0 ps

The SRAM read paths, which bound run 12, now fail on only three endpoints.
Setup is bound instead by wide fanouts of a few control registers into the
window and the drain. Of the 879 failing endpoints, 450 are syndrome
registers fed by u_control.loading and 177 are index registers fed by
u_window.u_load.row_reliability; the rest hang on u_control.step_word and
u_drain.source. Each path runs through a fanout buffer and a long wire
(place12895 drives 18 loads, and the next gate sees a 123 ps edge and
takes 212 ps). Setup was -30.1 ps at the end of global routing and lost
29 ps more in detailed routing, where the earlier flows had gained.

The insert_buffer calls of the SRAM step gave a buffer and a net the same
name in three places (sram_clock17288, sram_tap17294, sram_tap17295), and
the views' SPEF reader then took 258 of those nets' nodes for pins of the
buffers. flow/scripts/net_names.tcl renames such nets after the tree. In
run 19 it was applied to the filled database before the final report,
which wrote the SPEF and views again with no warning; a clean rebuild
applies it after the tree.

The slice's `rtl` check fails on run 19 (run S5), although `equiv` passes
on the same netlist:

::

   FAIL  rtl          4 of 6 items passed, 2208 s
           fail registers: 2494 of 6818 registers' next states differ from the RTL:
             g_block[5].u_port.update_col[0], ...
           fail macros: 7 of 1590 macro inputs differ from the RTL:
             g_block[5].u_sram.u_macro/addr_in[0], ...

The same check passes on run 19's placed database and fails identically
on the database after the tree (run R2). Copies of that database were
edited one change at a time. Removing the SRAM clock buffers, the 5,203
hold buffers or 33 of the 35 cloned gates, or returning 1,227 resized
cells, left the failure as it was. Putting back the input order of the 72
gates whose inputs the repair after the tree had swapped, and changing
nothing else, made it pass, on the clock tree database and on the global
route database alike. Each swap exchanges two inputs of equal role in the
cell's function (B and C of OA211x2, A and B of XOR2x2), which a truth
table of every one confirmed, and `equiv` passes on the final netlist.
With the swaps, the check no longer pairs 14 registers that synthesis
merged with their RTL originals (u_window.stale[0] to [2],
pending_role_block, uncorrected_count, block_room), and everything fed by
them reads as different. No single swap does it. Two OA211x2 swaps in
the decoders' proposal logic (_058919_, _065360_) are needed, with at
least one more from each of two groups of 18.

The check's manual says that merged registers are handled, so the item
stands in signoff/pending as a tool row. Turning pin swapping off
(SKIP_PIN_SWAP) would pass it, but would trade timing for the check, and
was not done.

The slice's whole run S5 reads FAIL on `rtl` alone, with 23 checks passing
(DRC, LVS, IR drop, equivalence, gate simulation and mutants among them)
and slack, clocks and electrical open.

Tops
====

The tree step of the tops balanced every branch against the latest one,
which clocked the lane registers about 170 ps after the slices' input
registers (run 17). It now gives each branch, slice and the ports a
target of their own (flow/scripts/top_clock.tcl). The step reads the
worst setup slack of every path between two of these nodes at the slow
corner and the worst hold slack at the fast corner, leaving out paths
inside a node and scan shift paths. Each node in turn takes the delay
that balances its worst incoming and outgoing setup, as the SRAM step does
in the slice, within two bounds:

- Hold between nodes stays above the flow's hold margin plus 15 ps for
  routing, so that a hold buffer does not take back the setup gained.
- Port registers stay within 35 ps of their mean, the 50 ps of sign-off
  less the same 15 ps.

A register under the slices that drives exactly one slice now joins that
slice's lane (flow/scripts/top_taps.tcl). Before, two registers that feed
slice 3 rode on lane 2's branch. Repair after global routing reads the
constraints again (flow/scripts/grt_repair.tcl), so that the port budgets
count from the routed mean arrival and not from the one register that the
SDC written after the tree names.

On run 16's placement with the earlier slice views, the new step took
setup after the tree from -97.6 ps (TNS -523.7 ps, 37 endpoints) to
-16.2 ps (-34.7 ps, 5), and the lanes from 112 to 130 ps after the slices'
input registers to 2 to 23 ps after them.

.. table:: Tops, runs 20 and 21, from the flow's own reports

   ================================  ==================  ==================
   Figure                            fecd, run 20        fecd_revb, run 21
   ================================  ==================  ==================
   Delay stages in the tree          117                 145
   Setup after the tree, repaired    -8.3 ps             +1.8 ps
   Setup at global route, start      -136.4 ps           -58.9 ps
   Setup at global route, repaired   -19.0 ps (1)        +0.4 ps
   Hold buffers at global route      4,475 and 93        1,591
   Global route stage                65 min              37 min
   ================================  ==================  ==================

The balance is judged with estimated clock wires. At global routing the
branches of the base top moved apart again: lane 0, which holds 1,026 of
the 1,303 port registers, went from 9 ps after the mean arrival to 37 ps
after it, and its input registers took 4,475 hold buffers (run 16: 1,813).
The hold repair ran 53 minutes. Rev B's branches stayed within 10 ps of
the mean.

Run T9, Rev B's whole sign-off run with 2 jobs, was stopped after 89
minutes with `drc` (162 of 507 pieces checked) and `mutants` still
running, and 22 checks passed. Its `drc` was then run on its own with 12
jobs (run T9d), and passed (3 of 3 items, 507 of the die's 2,535 windows). Run T10 is the base top's run of every check but `drc`
and `mutants`, which did not fit beside the other runs in the time available;
`mutants` judges only the RTL and bench, which are unchanged since run M4.
Excerpts are in runs/reports/.

.. table:: Tops at sign-off

   ===========================  =======================  =======================
   Figure                       fecd, T10 (run 20)       fecd_revb, T9 (run 21)
   ===========================  =======================  =======================
   Setup SS                     -72.1 ps (111), reset    +21.5 ps
                                synchronizer to the
                                event counters
   Hold SS / TT / FF            -27.6 / -31.8 / -33.1    -13.0 / -6.0 / -14.7 ps
                                ps (scan shift, 1-2)     (3, 2, 36)
   Port register skew SS        88.8 ps (1,162)          65.1 ps (137)
   Clock slew TT                106.8 ps (21 pins)       77.1 ps (16 pins)
   Slew pins over limit SS      320 (8 slice inputs)     344 (6 slice inputs)
   Flat timing setup SS         -72.1 ps                 -58.5 ps
   Flat timing hold SS / FF     -27.6 / -33.1 ps         -13.0 / -14.7 ps
   ===========================  =======================  =======================

Rev B's setup now passes at every corner, against -74.0 ps on run 14. At
the base top, 107 of the 111 failing endpoints are the event counters
(u_control.count_low and count_high) behind the reset synchronizer, and
one slice input (a row_data bit) misses by 18.8 ps, against 119 slice
inputs down to -70.3 ps on run 16 (read in an OpenSTA session of the project's own
with T10's parasitics). Flat timing adds the slices' own paths,
whose misses make up most of its TNS (-56.2 ns and -51.6 ns, about four
times the slice's -13.1 ns).

The base top misses setup from the core reset synchronizer, whose branch
ended far from the event counters' once routed. Both tops fail port
register skew: at the base top the output registers arrive 89 ps before
the mean, at Rev B lane 0's input registers 65 ps after it. The clock
slew misses sit on single leaves of the input and north registers. None
of this was repaired after detailed routing, which also leaves the data
slew misses, most of them around the input register and the output
stage.

Next
====

- Balance the tops' branches again on the routed clock, as the ECO stage
  does (``make TOP-eco``), and repair slew, hold and setup after detailed
  routing there.
- Give the slice's control registers with wide fanouts (u_control.loading,
  u_control.step_word, u_load.row_reliability, u_drain.source) an earlier
  clock or copies near their loads.
- Write an own check of the slice's pin swaps that stands in for the `rtl`
  check, and try the `rtl` check again with each new version of the
  sign-off command.
- Run `make signoff` as one invocation on a machine that can hold it for
  the 5 hours or so that the stage runs of runs 19 to 21 took.
