# Crawfish-FECD

Crawfish-FECD is the low-latency staircase FEC decoder of one 200G lane of
an 8x200G short-reach optical DSP. It takes 256 soft positions a cycle at
1.0 GHz, de-interleaves the four streams of the lane through eight SRAMs,
decodes each stream in one of four hardened `fecd_slice` partitions
(extended Hamming (128,120) components, rate 7/8, three decodes of every
codeword in the window) and returns 256 corrected hard bits a cycle. It is
built in ASAP7 as the top `fecd` and its Rev B outline `fecd_revb`, with
32 fakeram7_64x256 SRAMs and a 32-bit Wishbone register port.

![fecd routed](doc/pictures/fecd_6_final.png)

*fecd routed after its third ECO round (run 32, the RTL of 5366372): four
hardened slices in a row over their SRAM pairs, the input register in the
south-west corner beside its pins, the input bus running east under the
slices, the output stage in the north band. Fill is left out. The slice
after its seventh round (run 35), Rev B after its third round (run 37),
the placed tops, and Rev B of the new RTL at global route (run 40,
doc/pictures/fecd_revb_5_1_grt.png) are in doc/pictures/.*

**Status: not signed off at this commit.** The RTL (rtl/, frozen at
c6797ad) synchronizes rst_n on both edges, so that every core register and
control output enters reset at one clk edge, and gives the register side a
view of the core reset of its own, so that a command written in the first
wb_clk_i cycles of a reset stays pending and STATUS.busy reads 1 from the
first wb_clk_i edge (Interface Specification, section 5.1). No layout of
this RTL is signed off at any level, and no hand-off view is written from
one. The layouts that read SIGNOFF PASS at every level (S15, T20 and T21,
run 39 at 6e3ed80) are of the RTL before c6797ad, whose core reset loses
such a command, reads STATUS.busy 0 in those cycles and takes rst_n
unsynchronized into the clk logic: they are not the product, and the
top-level rows of the table below are theirs.

`make signoff` builds the layouts of the present RTL from a clean
checkout (Specification, section 9.4): the slice's base flow and seven
steps, whose RTL and flow inputs are those of 5366372 and whose pinned
thread counts make them repeat runs 19 to 35 exactly; each top's base flow
and three rounds, the base top's first round and both tops' later rounds
with the final slice's views; then the sign-off runs of the three levels,
the own checks on the final layouts and the hand-off views. Run again in
the same build folder, it goes on from the last finished stage. Run 44
(runs/22-new-build.rst) builds that chain from an empty folder, the
slice by `make fecd_slice-views` and the tops by scripts/tops_beside.sh
beside it: the slice's base flow and first three rounds and both tops' base
layouts are built in the build folder of this machine, each equal to its
recorded run (runs 19, 22, 25 and 27, and run 41's tops). The slice's
fourth to seventh steps and its final views, every round of the tops, the
sign-off runs, the own checks on the final layouts and the hand-off views
have not run in it.

The testbench checks the reset at the edges that section 5.1 gives, with
rst_n falling and rising at random points of a clk cycle, and ends its
core reset run with seven passes of a snapshot and of STATUS reads in the
first wb_clk_i cycles of a reset, which fail on the RTL before c6797ad.
`make reset-paths-TOP` lists every timing path from rst_n in a top's
netlist, read flat with the slice's and through the clear arcs of
asynchronous registers, and fails on one that ends at a clk register or
clock gate other than the synchronizer's first stage: it passes on both
tops' routed base layouts (RP2, the same layouts as run 44's) and fails
with 391 clk endpoints on the RTL before c6797ad (`make
reset-paths-selftest`). It has not run on a final layout.

## Targets and results

The top-level rows are those of run 39, whose tops were built from the
RTL before c6797ad.


| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | passes, +4.0 ps WNS (u_control.loading[5] to u_window.g_bank[2].g_window.u_bank.syndrome[97]) | S12, run 35; S15, run 39 |
| Hold, slice | >= 0 at every corner | passes: +26.5 ps SS, +17.0 ps TT, +3.2 ps FF | S12, run 35; S15, run 39 |
| Port register skew, slice | within 50 ps of the mean | passes, 24.1 ps at SS | S12, run 35; S15, run 39 |
| Slew, slice | <= 0.32 ns | passes, 0.281 ns worst (FF) | S12, run 35; S15, run 39 |
| Core clock at SS, fecd | 1.0 ns, setup slack >= 0 | passes, +22.1 ps WNS (u_reset_sync.rst_n_out to u_control.count_high[61]) | T17, run 32; T20, run 39 |
| Hold, fecd | >= 0 at every corner | passes: +28.4 ps SS, +25.7 ps TT, +15.1 ps FF | T17, run 32; T20, run 39 |
| Port register skew, fecd | within 50 ps of the mean | passes, 45.8 ps at SS | T17, run 32; T20, run 39 |
| Slew, fecd | <= 0.32 ns | passes, 0.309 ns worst (SS) | T17, run 32; T20, run 39 |
| Core clock at SS, fecd_revb | 1.0 ns, setup slack >= 0 | passes, +18.5 ps WNS (u_fecd.g_lane[0].slice_rst_n into its slice) | T18, run 37; T21, run 39 |
| Hold, fecd_revb | >= 0 at every corner | passes: +17.8 ps SS, +18.5 ps TT, +10.1 ps FF | T18, run 37; T21, run 39 |
| Port register skew, fecd_revb | within 50 ps of the mean | passes, 40.1 ps at SS | T18, run 37; T21, run 39 |
| Slew, fecd_revb | <= 0.32 ns | passes, 0.308 ns worst (SS) | T18, run 37; T21, run 39 |
| Flat timing, fecd | setup and hold >= 0 | passes: +4.3 ps setup, hold +23.8 ps at SS and +8.2 ps at FF | make flat-timing-fecd, runs 32 and 35; make signoff, run 39 |
| Flat timing, fecd_revb | setup and hold >= 0 | passes: +4.3 ps setup, hold +17.8 ps at SS and +8.2 ps at FF | make flat-timing-fecd_revb, runs 37 and 35; make signoff, run 39 |
| DRC, LVS, IR drop | clean, 1.5% per level | slice: pass, IR drop 0.39% (S12); fecd: pass, IR drop 1.21% (T17); fecd_revb: pass, IR drop 0.93% (T18) | S12, T17, T18 |
| Reset paths | rst_n reaches no clk register or clock gate but the synchronizer's first stage | passes on the new synthesis, on both tops of run 40 after the tree and on both routed base layouts of run 41 (1 first stage, 8 register-side endpoints); not run on a final layout | RP1, f6f8721; RP2, bb0209c |
| Pin-to-pin latency | <= 490 cycles | 473 (workload, 9 in 10); 477 at 25 in 28 | bench B1, b161125; S12, T17, T18 |
| Throughput | >= 228.5 Gb/s | 230.4 Gb/s | bench B1, b161125; T17 |
| Testbench | every run passes | 12 of 12 runs at fecd on the new RTL; 12 of 12 at every level on run 39 | B5, 1577fc6; S15, T20, T21 |
| Slice bench (own), DECODERS 3 and 4 | every run passes | 10 of 10 runs (5 at each count); the self-test's flip queue mutant fails both stress_lane0 runs of DECODERS 4 | SB1, SB2, 0745c93 |
| Coverage | 90% lines and branches | 100% (604 lines, 220 branches) with the elaboration-time code excluded, fecd on the new RTL; 91.8% / 92.1% without exclusions | B5, 1577fc6; C1, e32bf03 |
| Mutants caught | 26 of 30, 14 of 20 control | fecd 28 and 19 on the new RTL; on run 39 fecd 28 and 19, fecd_revb 27 and 19, fecd_slice 27 and 19 | M6, 1577fc6; S15, T20, T21 |
| Slice cells | planned 56,000 (1.5x allowed) | 62,570 at synthesis, 69,430 routed | S12 (synthesis), run 35 (floorplan check) |
| SLVT share | <= 28% | 21.2% of slice cells routed; 4.5% of the base top's; 4.2% of Rev B's | runs 35, 32 and 37 (floorplan check) |
| Slice utilization | 48% on the final layout | 47.7% routed, core 138.7 x 277.6 um | run 35 (floorplan check) |
| Die | goal from the slice outline | fecd 640.7 x 396.9 um (0.254 mm2), fecd_revb 640.7 x 384.9 um (0.247 mm2) | T17, T18 |
| Channels between slices | <= 15 um base, <= 10 um Rev B | 9.98 um (floorplan check) | runs 32, 37 |
| Rev B pins | west, east, south at base coordinates | equal on the routed layouts; north pins 12 um lower in order (floorplan check) | runs 32, 37 |

## Closed and open

Closed in this state of the repository:
- Specification, interface and review table (doc/), with the lane code,
  schedule, arbiter order, word timing, resets, register port, scan chains
  and clock structure.
- Bit-exact reference model and its generated cases (model/, tests/cases/).
- Full-size RTL of both levels (rtl/), frozen at c6797ad.
- Self-checking top-level testbench with twelve runs (tb/), all passing
  on the new RTL (B5); coverage above 90% and in CI; mutants pass (M6).
- Slice bench (tb/fecd_slice_tb.sv, `make slice-bench`, in the test
  command): one fecd_slice with DECODERS 3 and with DECODERS 4, which the
  top does not build (Specification, section 3.5), on the rows of one lane
  of the stress, workload and misplaced cases, with and without idle
  cycles, compared row by row, event by event and cycle by cycle with the
  model's slice (cases in tests/slice, written and checked by
  model/gen_slice_cases.py). All 10 runs pass (SB1). With DECODERS 3 grant
  slots 6 and 7 never carry a grant, so a fault in the flip queue's rank
  of slot 7 reaches no port of fecd or fecd_revb; with DECODERS 4 decoder
  3 pushes two flips into one queue in one step, and the self-test (`make
  slice-bench-selftest`, a CI step) sees the bench fail on the RTL with
  rank[7] taking pending[6] off instead of adding it, and the case check
  fail on a changed expected row (SB2).
- Core reset synchronized on both edges of rst_n, with the register side's
  own view of the core reset (c6797ad, Interface Specification section
  5.1, Specification section 5.2). The testbench checks the control
  outputs at the third clk edge after rst_n falls, and commands and STATUS
  reads in the first wb_clk_i cycles of a reset; these checks fail on the
  RTL before the change. The four-state reset simulation passes on the new
  RTL (`make xsim`). `make reset-paths-TOP` (own check, in `make signoff`)
  passes on the new synthesis and fails on the old one (`make
  reset-paths-selftest`).
- ECO rounds on the routed database with the extracted parasitics: a
  first round with every net routed again (`make LEVEL-eco`), rounds that
  route only the changed nets among the old wires (`make LEVEL-eco2` and
  `make LEVEL-eco3`, the slice's `make fecd_slice-eco4`, `-eco5` and
  `-eco7`), and a step that swaps threshold voltages on the routed
  database without routing (`make fecd_slice-eco6`). The slice's steps
  (runs 19 and 22 to 35) leave no routing violation.
- Slice sign-off: the whole runs on the slice's final layout (S12 on run
  35, S15 on run 39) read SIGNOFF PASS, 27 checks. The slice's RTL and
  flow inputs are those of 5366372, and its steps repeat those runs
  exactly (runs 40, 42 and 43; run 44 as far as it has gone).
- Sign-off of the RTL before c6797ad, which is not the product: the base
  top (T17 on run 32, T20 on run 39) and Rev B (T18 on run 37, T21 on run
  39) read SIGNOFF PASS, 29 checks, `levels`, `drc` and `mutants` among
  them, with the final slice; on those layouts the floorplan check, the
  scan shift simulation of all 20 chains of each top and flat timing
  passed. Their rounds' settings are fitted to those layouts and kept in
  flow/rounds-5366372.mk, which the build does not read; they run at
  5366372, where they stand in the Makefile.
- Incremental routing no longer stops on a pin without access (DRT-1231):
  the retry had looked the failing cell up without the backslashes that
  odb keeps in flat names and freed nothing; it now frees the cell's
  neighbours and the nets whose guides pass over the pin, and a round can
  free known pins ahead of routing (ECO_FREE_PINS,
  flow/scripts/eco_incremental.tcl).
- Slice views written from its final layout one corner a session
  (`make fecd_slice-eco7-views`), with setup arcs for a 100 ps input edge
  and that edge as each input's limit; the tops take the slice's views and
  GDS from its final layout (ECO7_LEVELS), and `make TOP-merge` merges a
  top's layout again with the slice's GDS. The tops' own views are written
  the same way (LEVEL_CORNER.lib and LEF beside their final layout).
- Own checks, each seen failing on a bad input: scan shift simulation
  through every chain (`make scan-sim-LEVEL`), four-state reset simulation
  in Icarus (`make xsim`), flat timing across the hierarchy
  (`make flat-timing-TOP`), the floorplan check (`make check-final-LEVEL`),
  the reset path check (`make reset-paths-TOP`) and the slice's pin swap
  check (`make pin-swaps-fecd_slice`, self-test `make pin-swaps-selftest`).
  On the slice's final layout (run 35) the floorplan check, the scan shift
  simulation and the pin swap check (122 swaps, each keeping its cell's
  function) pass.
- `make signoff` (the slice, then the two tops side by side, then the
  sign-off runs one at a time, the slice's first, the base top's beside
  the own checks, then the hand-off views), which goes on from the last
  finished stage when run again in the same build folder, and `make
  handoff`. On the RTL before c6797ad it built every level from an empty
  build folder, each step equal to its recorded run, and ended with
  SIGNOFF PASS at every level and every own check passing (run 39).

Open (signoff/pending is empty: its items are those of the RTL before
c6797ad, every one of which passed in S15, T20 and T21):
- No level is signed off on the RTL of c6797ad, and no hand-off view is
  written from its layouts. Run 44 has built the slice's base flow and
  first three rounds and both tops' base layouts; left are the slice's
  fourth to seventh steps and final views, every round of both tops, the
  sign-off runs of the three levels, the reset path check, the scan shift
  simulation, flat timing and the floorplan check on the final layouts,
  and the hand-off views.
- The tops' rounds take the Makefile's generic settings until their own
  reads call for more. Earlier builds of the same base layouts showed
  what they may meet: Rev B's first round, routed with the base slice's
  views, left one setup endpoint at -60.1 ps (lane 1's row data into slice
  1), 9 slew pins and a port skew of 49.2 ps against the limit of 50
  (T24); a trial second round's own estimate put slice 0's scan_in[0] at
  -36.2 ps where the extraction reads +48.5 ps, from a net that the
  resizer estimated again but that the round does not route again
  (runs/21-slice-final.rst). Only the routed round shows which holds.
- The chain is longer than a session: on this machine the slice's base
  detailed routing takes 56 minutes at 10 threads and its rounds' up to an
  hour, each top's about an hour, and a slice routing cannot share the
  memory with a top's. `make signoff` has reached its end only on the RTL
  before c6797ad, in five invocations over two sessions in one build
  folder (run 39), where two orders of the sign-off runs failed (a top's
  sign-off run beside Rev B's detailed routing ran out of memory; the
  slice's sign-off beside the base top's emptied the folder that the
  top's check `levels` reads).
- A build folder lives only as long as its machine: the loss of a
  machine takes every finished stage with it (runs 38 and 44), and a
  chain longer than a session then starts again from an empty folder.
- A session that ends in the middle of a flow step can leave a
  half-written file with a fresh date, which make would take as
  finished; the Makefile now deletes the target of a recipe that fails
  (.DELETE_ON_ERROR), but not one whose make is killed. The stops so far
  came in detailed routing, which writes nothing until it ends.
- In the wb_clk_i cycle in which rst_n falls, the register side's view of
  the core reset is asynchronous to wb_clk_i. It reaches only the pending
  command bits, the busy bit of the read data and one register that holds
  back the issue of transfers, each right with either value (Specification,
  section 5.2), but a pending bit taken in that window may still leave
  with a transfer that the core drops, as a transfer in progress at the
  fall does.
- Hold at the slice outputs is optimistic in the views, whose
  clock-to-output arcs carry one value for early and late; flat timing
  reads the slice and the top together (figures in the table).
- ECO rounds that route only the changed nets lose setup between their
  own figures before routing and sign-off's after it: the changed nets
  come out with 1.14 (base top) to 1.54 times (slice) their estimated
  wire delay. The rounds estimate them with the wire RC scaled by 1.15
  (tops) and 1.3 (slice), which serves setup but makes hold look better
  than it routes: Rev B's second round read +15.3 ps of hold at FF
  before routing and -17.7 ps after (T18a), and its third round repaired hold
  with unscaled estimates.
- Margins are thin where sign-off passes: the slice has +4.0 ps of setup
  and +3.2 ps of hold at FF, and each slice round's detailed routing
  checks the whole slice and takes about 29 GB however few nets change.
- DECODERS 4 is checked only by the slice bench, on the RTL: sign-off's
  bench, coverage and mutants run the built DECODERS 3 (coverage excludes
  the DECODERS 4 arms), and no netlist and no top has DECODERS 4. Of the
  slice bench's cases only stress_lane0 has double steps of decoder 3
  whose two flips go to one queue (14 with DECODERS 4); the other two
  have none. The slice bench does not check ev_sync or the scan ports,
  and runs level 3 with enable 1 only.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off
command, which judges every level), OpenROAD-flow-scripts at `$FLOW_HOME`
with OpenROAD, OpenSTA and Yosys (with `read_slang`), Verilator 5, Icarus
Verilog, Python 3 with NumPy, and KLayout. ImageMagick's `convert` is used only by
`make pictures`.

The test command, run by CI, is:

```
make test
```

It runs the model's self-checks, `signoff run signoff/fecd.toml --only
lock,design,bench,mutants,coverage` and the slice bench with DECODERS 3
and 4 (`make slice-bench`, about a minute). CI (.ci/run) also places the slice
(`make fecd_slice-place`), holds it to the floorplan and scan targets
(`make check-fecd_slice`) and runs `signoff run --early` on every level
(`make early`), and runs the four-state simulation, the scan shift
simulation of the placed slice, the slice bench's self-test, the
floorplan check's self-test and the self-test of the date restore (`make
restamp-selftest`). A rehearsal on a clean clone of 0745c93 passed its 11
steps in 1,816 s with 8 threads, niced, beside nothing but runs SB1 and SB2 (CI28). One
of 1577fc6 passed its 10 steps in 3,392 s with 4 threads,
niced beside run 40 on a slower machine (CI25); one of 11af69c passed in
22 minutes beside run 39 (CI21), and one of 83a0b11 in 24.3 minutes with
8 threads on an otherwise idle machine (CI17), over the aim of 20; the
mutants with coverage and the slice's placement take most of it.

Other targets: `make LEVEL-STAGE` (synth, floorplan, place, cts, grt,
route, finish, views; in build/flow), `make LEVEL-eco` (the ECO stage, flow
variant eco, with `make LEVEL-eco-route` for its routing alone; ECO_LEVELS
names the levels whose sign-off layout it is, ECO2_LEVELS those that take
a second round, `make LEVEL-eco2`, ECO3_LEVELS a third, `make
LEVEL-eco3`, ECO4_LEVELS to ECO7_LEVELS the slice's fourth and fifth
rounds, its threshold-voltage step and its seventh round, `make
fecd_slice-eco4` to `make fecd_slice-eco7`, and ECO2VT_LEVELS a top's
threshold-voltage step on its second round, `make TOP-eco2vt`, which no
top uses), `make TOP-merge` (a top's final layout merged again with the
slice's GDS), `make pin-swaps-fecd_slice`, `make report-LEVEL
REPORT_STAGE=...` (timing of a stage), `make signoff`, `make handoff`,
`make pictures`, `make reset-paths-TOP` and `make reset-paths-selftest`
(the reset path check and its self-test), `scripts/layout_hashes.sh
RESULTS_DIR` (the hashes that the run records compare), and `python3
model/gen_cases.py` to regenerate the cases. Thread counts are pinned per level and step (CORES_fecd_slice 6
up to global route, CORES_fecd_slice_route 10 for its detailed routing,
CORES_fecd_slice_eco 8 for its rounds, 6 for the tops' flow and 7 for
their rounds), since detailed routing gives the same layout again only at
the same count; NUM_CORES (default 4) sets the rest and the sign-off
jobs. A stage is built again when the content of one of its inputs
changes, not its date: every make gives each tracked file back the date
at which its content was first used with the build folder
(scripts/restamp.py, with its list in build/ and a self-test in CI), so a
fresh checkout beside a kept build folder finds the finished stages up to
date, and an interrupted `make signoff` run again goes on from the last
finished stage. Flow steps started by hand beside one another can share the
machine's 47 GB through `python3 scripts/drgate.py`, which holds each
detailed routing stopped at its start until those running leave room for
it (slice 30 GB, top 19 GB, 40 GB in all); `make signoff` does not use it.
`scripts/tops_beside.sh TOP`, started beside the slice's chain and the
gate, runs each of a top's steps by the Makefile's own commands as soon as
the slice views it reads are made: the base flows and Rev B's first round
go on beside the slice's rounds, and every other round waits for the final
slice's views. Beside `make fecd_slice-views` it carries both tops to their
last rounds, and a later `make signoff` finds them made; beside `make
signoff` itself, whose top steps start once the slice is built, it would
start the same targets twice, so there it serves only the steps that read
the base slice's views. The gate counts detailed routings only: a top's
sign-off run (about 14 GB) beside a top's routing ran the machine out of
memory in run 39, and `make signoff` starts its sign-off runs, one at a
time, only once both tops are built.

## Repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review, pictures |
| rtl/ | SystemVerilog, one module per file |
| sim/ | simulation model of the SRAM macro |
| tb/ | top-level testbench, slice bench, four-state reset testbench |
| model/ | reference model, case generators, threshold sweep |
| tests/cases/ | generated testbench cases |
| tests/slice/ | generated slice bench cases |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks |
| signoff/ | sign-off configurations, locked limits, open items |
| designs/ | design files read by `signoff` |
| scripts/ | floorplan check, stage timing report, final and placed-round timing reads, scan shift simulation, flat timing, reset path check, pin swap check, layout picture, layout hashes, date restore, detailed-routing memory gate, tops' steps beside the slice's |
| runs/ | run table and run records |
