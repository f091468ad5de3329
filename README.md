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

*fecd routed after its third ECO round (run 32): four hardened slices in
a row over their SRAM pairs, the input register in the south-west corner
beside its pins, the input bus running east under the slices, the output
stage in the north band. Fill is left out. The slice after its last step
(run 31), Rev B after its first round (run 24), and the placed tops are in
doc/pictures/.*

**Status: not signed off.** Every level was rebuilt from commit 4742586
(runs 19 to 21, runs/09-rebuild.rst) and then taken through ECO rounds on
its routed database: a first round with every net routed again (runs 22
to 24, runs/10-routed-eco.rst), then rounds that route only the changed
nets among the old wires (runs 25 to 30, runs/11-second-round.rst and
runs/12-closing-rounds.rst), and for the slice a last step that swaps
threshold voltages without routing (run 31). The layouts that sign-off
reads are the slice's run 31, the base top's third round (run 32) and Rev
B's first round (run 24), each top with the run 31 slice. The figures
below are from the runs in runs/README.rst at the commits they name. RTL
freeze is declared at commit b179396 (section 9.2 of the specification).

The slice's whole run on run 31 (S11) passes setup (+1.8 ps at SS) and
hold at every corner (+4.0 ps at FF), clocks, DRC, LVS, IR drop,
equivalence, gate simulation, mutants and every other check but one:
10 pins on the net of place16815 are over the slew limit at FF, by at most
6.8 ps (0.3268 against 0.32 ns). Its verdict reads FAIL only because the
pending row for its setup had nothing left to cover; the row is now taken
out. The base top's third round (run 32, T15) passes setup (+22.1 ps at SS),
hold at every corner (+15.1 ps at FF), port register skew (45.8 ps at SS,
with one first-round delay stage taken out of the north band's branch and
one out of lane 1's), slew and IR drop, and every other check it ran but
`levels` and LVS. T15's LVS read a GDS merged with the run 30 slice, with
whose views the round was started (runs 30 and 31 have the same views,
since run 31 changed no cell in the slice's port cones); merged again
with the run 31 slice, LVS passes (T15l). Its verdict in T15 also reads FAIL on
the pending rows for setup and port skew, which had nothing left to cover
and are taken out; run again without them (T15b), slack, clocks and
electrical pass. Flat timing of run 32 with the run 31 slice
passes (setup +2.1 ps, hold +8.2 ps at FF). Rev B stays at its first round (run 24): its second round
stopped three times in detailed routing on a pin without access
(DRT-1231) on cells that no new cell stands beside. With the run 31 slice
(T16) it misses setup by 46.1 ps on 4 endpoints into lane 1's slice and
hold by 44.6 ps at FF on 150 endpoints, and 12 pins are over the slew
limit at SS. The tops' `levels` check stays open while the slice is not
PASS. `mutants` judges only the RTL and bench, which are unchanged since
runs M4 and M5, and was run with the slice (S11); the tops' DRC is run on
its own with `--only drc`: it passes on run 32 with the run 31 slice
(T15d); Rev B's last DRC is T12d.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | passes, +1.8 ps WNS (u_control.step_word[0] to u_window.g_bank[1].target[30]) | S11, run 31 |
| Hold, slice | >= 0 at every corner | passes (+4.0 ps worst, FF) | S11, run 31 |
| Port register skew, slice | within 50 ps of the mean | passes at every corner | S11, run 31 |
| Slew, slice | <= 0.32 ns | 10 pins over at FF (worst 0.3268 ns, the loads of place16815); SS and TT pass | S11, run 31 |
| Core clock at SS, fecd | 1.0 ns, setup slack >= 0 | passes, +22.1 ps WNS (u_reset_sync.rst_n_out to u_control.count_high[61]) | T15, run 32 |
| Hold, fecd | >= 0 at every corner | passes (+15.1 ps worst, FF) | T15, run 32 |
| Port register skew, fecd | within 50 ps of the mean | passes, 45.8 ps at SS (out_data[83] at 653.9 ps, mean 608.0 ps) | T15, run 32 |
| Slew, fecd | <= 0.32 ns | passes (0.309 ns worst, SS) | T15, run 32 |
| Core clock at SS, fecd_revb | 1.0 ns | -46.1 ps WNS, 4 endpoints (lane 1 row data into its slice, with the run 31 slice) | T16, run 24 |
| Hold, fecd_revb | >= 0 at every corner | SS passes, -8.6 ps TT (2), -44.6 ps FF (150, SRAM write data and lane to lane) | T16, run 24 |
| Flat timing, fecd | setup and hold >= 0 | passes: +2.1 ps setup, hold +24.0 ps at SS and +8.2 ps at FF | make flat-timing-fecd, runs 32 and 31 |
| Flat timing, fecd_revb | setup and hold >= 0 | -28.4 ps setup, hold +6.3 ps at SS and -44.6 ps at FF (the misses of T16) | make flat-timing-fecd_revb, runs 24 and 31 |
| DRC, LVS, IR drop | clean, 1.5% per level | slice pass (S11); fecd IR drop passes (T15, 1.21%), LVS passes (T15l, the GDS merged with the run 31 slice) and DRC passes (T15d, 520 of 2,600 windows); Rev B LVS and IR drop pass (T16), DRC passed on run 24 with the run 22 slice (T12d) and was not run again since | S11, T15, T15l, T15d, T16 |
| Pin-to-pin latency | <= 490 cycles | 473 (workload, 9 in 10); 477 at 25 in 28 | bench B1, b161125 |
| Throughput | >= 228.5 Gb/s | 230.4 Gb/s | bench B1, b161125 |
| Testbench | every run passes | 12 of 12 runs at every level | B4, eb2cfec; S11, T15, T16 |
| Coverage | 90% lines and branches | fecd 91.8% / 92.1% without exclusions; 100% with the elaboration-time code excluded, every level | C1, e32bf03; S11, T15, T16 |
| Mutants caught | 26 of 30, 14 of 20 control | fecd 28 and 19, fecd_revb 27 and 19, fecd_slice 27 and 19 | M4, c5fcad7; M5; S11 |
| Slice cells | planned 56,000 (1.5x allowed) | 62,570 at synthesis, 69,429 routed | S11 (synthesis), run 31 (floorplan check) |
| SLVT share | <= 28% | 21.2% of slice cells routed; 4.5% of the base top's | runs 31 and 32 (floorplan check) |
| Slice utilization | 48% on the final layout | 47.7% routed, core 138.7 x 277.6 um | run 31 (floorplan check) |
| Die | goal from the slice outline | fecd 640.7 x 396.9 um (0.254 mm2), fecd_revb 640.7 x 384.9 um (0.247 mm2) | runs 20, 21 |
| Channels between slices | <= 15 um base, <= 10 um Rev B | 9.98 um (floorplan check) | run 32 |
| Rev B pins | west, east, south at base coordinates | equal on the routed layouts; north pins 12 um lower in order (floorplan check) | runs 32, 24 |

## Closed and open

Closed in this state of the repository:
- Specification, interface and review table (doc/), with the lane code,
  schedule, arbiter order, word timing, resets, register port, scan chains
  and clock structure.
- Bit-exact reference model and its generated cases (model/, tests/cases/).
- Full-size RTL of both levels (rtl/), frozen at b179396.
- Self-checking top-level testbench with twelve runs at every level (tb/),
  all passing; coverage above 90% and in CI. Mutants pass at every level.
- Every level built from one commit (4742586) in a clean build folder, in
  order, to GDS (runs 19 to 21), then through ECO rounds on the routed
  database with the extracted parasitics: a first round with every net
  routed again (runs 22 to 24, `make LEVEL-eco`), and rounds that route
  only the changed nets among the old wires (slice runs 25, 27, 29 and 30,
  `make fecd_slice-eco2` to `make fecd_slice-eco5`; base top runs 26 and
  32, `make fecd-eco2` and `make fecd-eco3`), each with no routing
  violation left, and a last slice step that swaps threshold voltages on
  the routed database without routing (run 31, `make fecd_slice-eco6`).
- Slice setup and hold: the slice's whole run on run 31 (S11) passes every
  slack item at every corner and mode (+1.8 ps setup at SS, +4.0 ps hold
  at FF), and `clocks`, `drc`, `lvs`, `ir`, `rtl`, `equiv`, `gatesim`,
  `mutants` and `coverage` with them.
- Base top timing and clocks: on run 32 with the run 31 slice, setup
  (+22.1 ps at SS), hold at every corner (+15.1 ps at FF), port register
  skew (45.8 ps at SS), clock slew, slew, IR drop (T15, T15b), LVS
  (T15l) and DRC (T15d) pass, and so does flat timing across the hierarchy (+2.1 ps
  setup, +8.2 ps hold at FF).
- Slice views written from its final layout one corner a session
  (`make fecd_slice-eco6-views`), with setup arcs for a 100 ps input edge
  and that edge as each input's limit. The tops take the slice's views and
  GDS from its final layout (ECO6_LEVELS).
- Whole `signoff` runs of the slice (S10 on run 30, S11 on run 31) with
  their figures in runs/signoff.csv, and every check but `drc` and
  `mutants` of the base top on run 32 (T15) and of Rev B on run 24 (T16),
  each with the run 31 slice.
- Own checks, each seen failing on a bad input: scan shift simulation
  through every chain (`make scan-sim-LEVEL`), four-state reset simulation
  in Icarus (`make xsim`), flat timing across the hierarchy
  (`make flat-timing-TOP`), the floorplan check (`make check-final-LEVEL`),
  and the slice's pin swap check (`make pin-swaps-fecd_slice`, self-test
  `make pin-swaps-selftest`). On the final layouts the floorplan check, the
  scan shift simulation and the pin swap check (122 swaps, each keeping
  its cell's function) pass on the slice (run 31). On the base top (run
  32) the floorplan check (utilization 69.5%, SLVT 4.5%, widest channel
  9.98 um), the scan shift simulation of all 20 chains and flat timing
  pass. Rev B's floorplan check passes on run 24 against run 32 (pins at
  base coordinates), its chains shift on run 24 with the run 31 slice,
  and its flat timing reads the figures in the table above.
- `make signoff` (builds in order, then the three sign-off runs and the own
  checks side by side) and `make handoff`.

Open (each sign-off item in signoff/pending with its figure):
- Slice slew: 10 pins over the limit at FF (worst 0.3268 ns against 0.32),
  the loads of place16815 (BUFx8 SLVT, 51 loads), whose net the fifth
  round routed again and which came out long. Its driver is the fastest
  flavour already, so the net needs a buffer and one more routing round,
  which did not fit in this state's time beside the tops' rounds.
- Rev B: its second round (`make fecd_revb-eco2`) stopped in detailed
  routing on a pin without access (DRT-1231) in three tries (runs 28 and
  33), on old cells with no new cell beside them; the cause is not found.
  Run 24 stays, with setup -46.1 ps on 4 endpoints into lane 1's slice,
  hold -44.6 ps at FF on 150 endpoints, 12 slew pins and port register
  skew 61.9 ps on one chain head (T16). Its DRC was not run again since
  run T12d (run 24 with the run 22 slice).
- The tops' `levels` check stays open while the slice is not PASS.
- Reproducibility: runs 19 to 33 were built by their stage targets with
  the thread counts in runs/README.rst, not by one `make signoff`, which
  would use 4 threads and so place and route differently, and would build
  the tops' ECO rounds on the final slice's views where earlier rounds
  used those of the slice of their day. A clean `make signoff` has not been
  run as one invocation: the three levels with their ECO rounds take more
  than a session of flow and sign-off.
- Weakness found by reading the register side: a command written in the
  first one or two wb_clk_i cycles of a reset reaches a core in reset and
  is lost, which the Interface Specification does not allow for
  (specification, section 9.2).
- Hold at the slice outputs is optimistic in the views, whose
  clock-to-output arcs carry one value for early and late; flat timing
  reads the slice and the top together (figures in the table).
- ECO rounds that route only the changed nets lose setup between their
  own figures before routing and sign-off's after it: the changed nets
  come out with 1.14 (base top) to 1.54 times (slice) their estimated
  wire delay, up to 3.8 times on single nets. The rounds now estimate
  them with the wire RC scaled by 1.15 (tops) and 1.3 (slice); the slice's
  fifth round still lost 40 ps on one path (runs/12-closing-rounds.rst).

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

It runs the model's self-checks and `signoff run signoff/fecd.toml --only
lock,design,bench,mutants,coverage`. CI (.ci/run) also places the slice
(`make fecd_slice-place`), holds it to the floorplan and scan targets
(`make check-fecd_slice`) and runs `signoff run --early` on every level
(`make early`), and runs the four-state simulation, the scan shift
simulation of the placed slice and the floorplan check's self-test. A
rehearsal on a clean clone of 45126aa passed its 9 steps in 28.9 minutes
with 4 threads beside a top ECO round and sign-off runs
(23.5 minutes on an otherwise idle machine at e4e045d), over the aim of
20; the mutants with coverage and the slice's placement take most of it.

Other targets: `make LEVEL-STAGE` (synth, floorplan, place, cts, grt,
route, finish, views; in build/flow), `make LEVEL-eco` (the ECO stage, flow
variant eco, with `make LEVEL-eco-route` for its routing alone; ECO_LEVELS
names the levels whose sign-off layout it is, ECO2_LEVELS those that take
a second round, `make LEVEL-eco2`, ECO3_LEVELS a third, `make
LEVEL-eco3`, and ECO4_LEVELS to ECO6_LEVELS the slice's fourth and fifth
rounds and its threshold-voltage step, `make fecd_slice-eco4` to `make
fecd_slice-eco6`), `make pin-swaps-fecd_slice`, `make report-LEVEL REPORT_STAGE=...`
(timing of a stage), `make signoff`, `make handoff`, `make pictures`, and
`python3 model/gen_cases.py` to regenerate the cases. NUM_CORES sets the
threads of a flow run (default 4).

## Repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review, pictures |
| rtl/ | SystemVerilog, one module per file |
| sim/ | simulation model of the SRAM macro |
| tb/ | top-level testbench, four-state reset testbench |
| model/ | reference model, case generator, threshold sweep |
| tests/cases/ | generated testbench cases |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks |
| signoff/ | sign-off configurations, locked limits, open items |
| designs/ | design files read by `signoff` |
| scripts/ | floorplan check, stage timing report, scan shift simulation, flat timing, pin swap check, layout picture |
| runs/ | run table and run records |
