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

*fecd routed and mended by the top ECO (run 16): four hardened slices in
a row over their SRAM pairs, the input register in the south-west corner
beside its pins, the input bus running east under the slices, the output
stage in the north band. Fill is left out. The routed slice, routed Rev B
(run 14) and the placed tops are in doc/pictures/.*

**Status: not signed off.** Every level is routed to GDS and has had a
whole `signoff` run: the slice (S1 to S4), the base top (T1 as routed, T6
after the ECO) and Rev B (T4, T8 as routed). The figures below are from
the runs in runs/README.rst at the commits they name. RTL freeze is
declared at commit b179396 (section 9.2 of the specification).

The tops are timed with the slice as a hard macro through its Liberty
views. Flat timing showed that these views were 50 to 106 ps optimistic at
the slice inputs, because write_timing_model assumes an ideal input edge
and drops the derates (runs/08-views-eco3.rst). The views now carry a
100 ps input edge and limit, and the slice clock pins take the missing
derate as uncertainty. With them, the base top's layout of run 16 misses
setup by 70.3 ps on the slice inputs (T7), where it passed before (T6).
The cause is the clock of the lane registers, which launch about 170 ps
after the slices' load registers capture. The ECO stage's round 3 could
not recover that from the data path and did not finish (memory on the
base top, a pin without access on Rev B), so the base top keeps run 16's
layout and Rev B run 14's.
Rev B's whole run on its routed layout (T8) reads OPEN: 25 checks pass,
DRC, LVS, IR drop and mutants among them, and none fails.

With the mode func of the specification held in every level's inserted
logic entry, the slice's mutants (27 of 30) and its `rtl` check pass, so
the slice's run reads OPEN (S4): 24 checks pass and slack, clocks and
electrical are open.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | -48.7 ps WNS, -4,049 ps TNS (SRAM clock 240 ps late) | S1, S3 (3d53587) |
| Hold, slice | >= 0 at every corner | -6.9 ps at FF | S1, S3 |
| Core clock at SS, fecd | 1.0 ns, setup slack >= 0 | -70.3 ps WNS on the slice inputs, 119 endpoints (+0.7 ps with the earlier views, T6) | T7 (3d53587), run 16 |
| Hold, fecd | >= 0 at every corner | -14.3 ps SS (2 endpoints), -1.0 ps TT, +0.5 ps FF | T6, T7, run 16 |
| Flat timing, fecd | setup and hold >= 0 | -75.4 ps setup, -25.3 ps hold at SS; -30.7 ps hold at FF | make flat-timing-fecd, run 16 |
| Core clock at SS, fecd_revb | 1.0 ns | -74.0 ps WNS on the slice inputs, 112 endpoints; -57.7 ps input register to lane 3; hold -19.7 ps at FF | T8 (3d53587), run 14 |
| Flat timing, fecd_revb | setup and hold >= 0 | -71.6 ps setup, -23.6 ps hold at SS; -19.7 ps hold at FF | make flat-timing-fecd_revb, run 14 (3d53587) |
| DRC, LVS, IR drop | clean, 1.5% per level | pass at every level | S3, T6, T8 |
| Pin-to-pin latency | <= 490 cycles | 473 (workload, 9 in 10); 477 at 25 in 28 | bench B1, b161125 |
| Throughput | >= 228.5 Gb/s | 230.4 Gb/s | bench B1, b161125 |
| Testbench | every run passes | 12 of 12 runs at every level | B4, eb2cfec; S3, T8 |
| Coverage | 90% lines and branches | fecd 91.8% / 92.1% without exclusions; 100% with the elaboration-time code excluded, every level | C1, e32bf03 |
| Mutants caught | 26 of 30, 14 of 20 control | fecd 28 and 19, fecd_revb 27 and 19, fecd_slice 27 and 19 | M4, c5fcad7; M5, S3 |
| Slice cells | planned 56,000 (1.5x allowed) | 62,576 at synthesis, 71,372 routed | 12, 2f0d0f0 |
| SLVT share | <= 28% | 19.8% of slice cells routed | 12, 2f0d0f0 |
| Slice utilization | 48% on the final layout | 45.0% routed, core 143.2 x 286.7 um (open; 47.8% at the clock tree of trial run 18) | 12, 2f0d0f0 |
| Channels between slices | <= 15 um base, <= 10 um Rev B | 9.96 um in both (floorplan check) | 08, 21e47d8 |
| Rev B pins | west, east, south at base coordinates | equal on the routed layouts; north pins 12 um lower in order (floorplan check) | 14, 7b7d703 |

## Closed and open

Closed in this state of the repository:
- Specification, interface and review table (doc/), with the lane code,
  schedule, arbiter order, word timing, resets, register port, scan chains
  and clock structure.
- Bit-exact reference model and its generated cases (model/, tests/cases/).
- Full-size RTL of both levels (rtl/), frozen at b179396.
- Self-checking top-level testbench with twelve runs at every level (tb/),
  all passing; coverage above 90% and in CI. Mutants pass at every level.
- Slice flow to GDS, views written from the routed database one corner a
  session (`make fecd_slice-views`), now with setup arcs for a 100 ps input
  edge and that edge as each input's limit.
- Both tops to GDS: input bus from the south-west corner, own clock trunk
  balanced against the slices, routing on M2 to M7 with no violation, fill
  and a GDS that holds the slices' (runs/05-tops-route.rst).
- Top ECO stage on the routed database (`make fecd-eco`,
  runs/07-top-eco.rst, runs/08-views-eco3.rst). The base top's sign-off
  layout, views and own checks come from its run 16.
- Whole `signoff` runs at every level (S4, T6, T8), with their figures in
  runs/signoff.csv; the slice's `rtl` and `mutants` checks pass.
- Own checks, each seen failing on a bad input: scan shift simulation
  through every chain (`make scan-sim-LEVEL`), four-state reset simulation
  in Icarus (`make xsim`), flat timing across the hierarchy
  (`make flat-timing-TOP`), and the floorplan check
  (`make check-final-LEVEL`).
- `make signoff` (builds in order, then the three sign-off runs and the own
  checks side by side) and `make handoff`.

Open (each sign-off item in signoff/pending with its figure):
- Base top setup at the slice inputs (-70.3 ps, T7): the lane registers'
  clock must be balanced against the slice registers that capture them,
  not against the slices' mean arrival. Its hold (-14.3 ps on two output
  register paths), port skew (60 ps on two input registers) and 233 slew
  misses, most at slice inputs over the views' new 100 ps limit.
- Rev B on run 14's layout (T8): setup -74.0 ps at the slice inputs and
  -57.7 ps from the input register to lane 3, hold -19.7 ps at FF, port
  skew 90 ps, wb_clk clock slew 272 ps at TT and 584 slew misses. Its ECO
  stops in detailed routing on pins of the input
  register without access (DRT-1231), now in the third pass and after pin
  access passed at the start.
- Slice timing from the SRAM clock arriving 240 ps after the registers that
  read it, slice port skew, clock and data slew. Trial run 18 moved the
  SRAM clock step into the flow after the clock tree and met setup there,
  but its global route was stopped at -52.9 ps on window logic.
- Slice utilization 45.0% against 48%; run 18 shows the area allowance that
  gives 48% (area growth 1.05), not yet taken into the flow.
- The tops' `levels` check stays open while the slice's run is not PASS.
- The routed slice is run 12's, made at 2f0d0f0 with 8 threads for
  routing. The flow files have changed since for the tops, and a re-run of
  the slice's stages in this state placed it differently, so a clean
  checkout does not rebuild run 12's slice; the tops and their ECO are
  likewise tied to the commits of runs 14 and 16. A clean `make signoff`
  therefore builds new layouts at every level, and has not been run as one
  invocation: it takes longer than a working session, and this commit's
  levels were built and signed off by their own targets.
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
rehearsal on a clean clone of 3d53587 passed its 9 steps in 35.5 minutes
with 4 threads, on a machine busy with two routing runs, over the aim of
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
