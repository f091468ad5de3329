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

*fecd routed (run 20): four hardened slices in a row over their SRAM
pairs, the input register in the south-west corner beside its pins, the
input bus running east under the slices, the output stage in the north
band. Fill is left out. The routed slice (run 19), routed Rev B (run 21)
and the placed tops are in doc/pictures/.*

**Status: not signed off.** Every level was rebuilt from commit 4742586
(runs 19 to 21, runs/09-rebuild.rst), in order and from a clean build
folder, with the slice at 48% and the tops' clock branches balanced by
slack. The figures below are from the runs in runs/README.rst at the
commits they name. RTL freeze is declared at commit b179396 (section 9.2
of the specification).

The slice's whole run (S5) reads FAIL on its `rtl` check alone, with 23
checks passing (DRC, LVS, IR drop, equivalence, gate simulation and
mutants among them) and slack, clocks and electrical open. The `rtl`
failure comes from the input pin swaps that timing repair makes after the
clock tree: with those swaps put back and nothing else changed, the same
check passes on the slice's database after the tree, and `equiv` passes on
the final netlist. It stands in signoff/pending as a tool row. The slice now misses
setup by 58.7 ps on wide fanouts of a few control registers, and meets
hold at every corner and its 48% utilization (47.5%).

The tops' clock branches now take arrivals that balance setup into and out
of each branch. On Rev B (run 21, T9) setup passes at every corner
(+21.5 ps at SS), where run 14 missed it by 74 ps, and hold misses by up to
14.7 ps on a few endpoints. The base top (run 20, T10) misses setup by
72.1 ps on 111 endpoints, 107 of them event counters behind the core reset
synchronizer and one a slice input (-18.8 ps, where run 16 had 119 down to
-70.3 ps), and hold by up to 33.1 ps on two scan shift endpoints. At both
tops the branches were balanced on estimated clock wires and moved apart
when routed, which costs port register skew, and neither top has had a
repair after detailed routing, which leaves 320 to 344 slew misses.

Rev B's whole run (T9) was stopped in `drc` and `mutants` after 89
minutes, with 22 checks passing; its `drc`, run again on its own with 12
jobs (T9d), passed (3 of 3 items, 507 of the die's 2,535 windows). Run T10
(base top) is every check but `drc` and `mutants`, which did not fit
beside the other runs in the time available; `mutants` judges only the RTL
and bench, which are unchanged since run M4.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | -58.7 ps WNS, -13.13 ns TNS, 879 endpoints (control fanouts) | S5, 4742586, run 19 |
| Hold, slice | >= 0 at every corner | +5.4 ps worst | S5, run 19 |
| Core clock at SS, fecd | 1.0 ns, setup slack >= 0 | -72.1 ps WNS, 111 endpoints (107 from the reset synchronizer to the event counters, one slice input at -18.8 ps) | T10, 075281c, run 20 |
| Hold, fecd | >= 0 at every corner | -27.6 ps SS, -31.8 ps TT, -33.1 ps FF (scan shift, 1 or 2 endpoints) | T10, run 20 |
| Core clock at SS, fecd_revb | 1.0 ns | +21.5 ps WNS (passes) | T9, 4742586, run 21 |
| Hold, fecd_revb | >= 0 at every corner | -13.0 ps SS, -6.0 ps TT, -14.7 ps FF (36 endpoints) | T9, run 21 |
| Flat timing, fecd | setup and hold >= 0 | -72.1 ps setup (TNS -56.2 ns, the slices' own misses included), -27.6 ps hold at SS, -33.1 ps at FF | make flat-timing-fecd, run 20 |
| Flat timing, fecd_revb | setup and hold >= 0 | -58.5 ps setup (TNS -51.6 ns, the slices' own misses included), -13.0 ps hold at SS, -14.7 ps at FF | make flat-timing-fecd_revb, run 21 |
| DRC, LVS, IR drop | clean, 1.5% per level | slice pass (S5); Rev B LVS and IR drop pass, DRC passes (T9d); fecd LVS and IR drop pass, DRC not run (T10) | S5, T9, T9d, T10 |
| Pin-to-pin latency | <= 490 cycles | 473 (workload, 9 in 10); 477 at 25 in 28 | bench B1, b161125 |
| Throughput | >= 228.5 Gb/s | 230.4 Gb/s | bench B1, b161125 |
| Testbench | every run passes | 12 of 12 runs at every level | B4, eb2cfec; S5, T9, T10 |
| Coverage | 90% lines and branches | fecd 91.8% / 92.1% without exclusions; 100% with the elaboration-time code excluded, every level | C1, e32bf03; S5, T9, T10 |
| Mutants caught | 26 of 30, 14 of 20 control | fecd 28 and 19, fecd_revb 27 and 19, fecd_slice 27 and 19 | M4, c5fcad7; M5, S5 |
| Slice cells | planned 56,000 (1.5x allowed) | 62,570 at synthesis, 68,860 routed | S5, run 19 |
| SLVT share | <= 28% | 21.2% of slice cells routed; 4.6% of the base top's | run 19, run 20 (floorplan check) |
| Slice utilization | 48% on the final layout | 47.5% routed, core 138.7 x 277.6 um | run 19, 4742586 |
| Die | goal from the slice outline | fecd 640.7 x 396.9 um (0.254 mm2), fecd_revb 640.7 x 384.9 um (0.247 mm2) | runs 20, 21 |
| Channels between slices | <= 15 um base, <= 10 um Rev B | 9.98 um (floorplan check) | run 20 |
| Rev B pins | west, east, south at base coordinates | equal on the routed layouts; north pins 12 um lower in order (floorplan check) | runs 20, 21 |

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
  order, to GDS: the slice at 47.5% with an SRAM clock step that balances
  each SRAM's read and write setup, and both tops with clock branches
  balanced by slack, all routed with no violation (runs 19 to 21).
- Slice views written from the routed database one corner a session
  (`make fecd_slice-views`), with setup arcs for a 100 ps input edge and
  that edge as each input's limit.
- A whole `signoff` run of the slice (S5), with its figures in
  runs/signoff.csv; Rev B's whole run (T9), stopped in `drc` and `mutants`,
  with `drc` run again on its own (T9d); and every check but `drc` and
  `mutants` on the base top (T10).
- Own checks, each seen failing on a bad input: scan shift simulation
  through every chain (`make scan-sim-LEVEL`), four-state reset simulation
  in Icarus (`make xsim`), flat timing across the hierarchy
  (`make flat-timing-TOP`), and the floorplan check
  (`make check-final-LEVEL`). On runs 19 to 21 the scan shift simulation
  and the floorplan check pass at every level, and flat timing reads the
  figures in the table above.
- `make signoff` (builds in order, then the three sign-off runs and the own
  checks side by side) and `make handoff`.

Open (each sign-off item in signoff/pending with its figure):
- Slice setup (-58.7 ps, 879 endpoints) on wide fanouts of control
  registers (u_control.loading, u_control.step_word,
  u_load.row_reliability, u_drain.source) into the window and drain, which
  lost 29 ps in detailed routing after -30.1 ps at global route. Next:
  useful skew or replication for those registers. Slice port skew 68.9 ps
  on 10 row input registers and 57 data pins over 0.32 ns.
- Slice `rtl`: a tool row. The check fails on function-preserving pin
  swaps of the repair after the tree; no own check stands in yet beyond
  `equiv`, and turning pin swapping off was not done, since it would trade
  timing for the check.
- Base top: setup -72.1 ps from the reset synchronizer, hold on two scan
  shift endpoints, port skew, 320 slew misses; `drc` and `mutants` not run
  on run 20.
- Rev B: hold on a few endpoints, port skew 65.1 ps at SS, clock slew
  77.1 ps at TT on 16 input register clock pins, 344 slew misses.
- Both tops balance their clock branches on estimated clock wires; routed,
  lane 0 of the base top moved 37 ps after the mean arrival. A balance on
  the routed clock (the ECO stage, `make TOP-eco`, not run on runs 20 and
  21) and a repair after detailed routing are the next steps.
- The tops' `levels` check stays open while the slice's run is not PASS.
- Reproducibility: runs 19 to 21 were built by their stage targets with
  the thread counts in runs/README.rst (note 10), not by one `make
  signoff`, which would use 4 threads and so place and route differently.
  A clean `make signoff` has still not been run as one invocation: the
  three levels took about 5 hours of flow and sign-off here.
- Weakness found by reading the register side: a command written in the
  first one or two wb_clk_i cycles of a reset reaches a core in reset and
  is lost, which the Interface Specification does not allow for
  (specification, section 9.2).
- Hold at the slice outputs stays up to 16 ps optimistic in the views,
  whose clock-to-output arcs carry one value for early and late; flat
  timing is the check of those paths.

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
rehearsal on a clean clone of 075281c passed its 9 steps in 30.3 minutes
with 4 threads, on a machine busy with two sign-off runs, over the aim of
20; the mutants with coverage and the slice's placement take most of it.

Other targets: `make LEVEL-STAGE` (synth, floorplan, place, cts, grt,
route, finish, views; in build/flow), `make TOP-eco` (the top ECO, flow
variant eco; ECO_LEVELS names the levels whose sign-off layout it is), `make report-LEVEL REPORT_STAGE=...`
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
| scripts/ | floorplan check, stage timing report, scan shift simulation, flat timing, layout picture |
| runs/ | run table and run records |
