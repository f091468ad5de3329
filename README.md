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
stage in the north band. Fill is left out. The routed slice and the placed
tops are in doc/pictures/.*

**Status: not signed off.** Every level is routed to GDS and has had a
whole `signoff` run: the slice (S1, S2), the base top (T1 as routed, T6
after the ECO) and Rev B (T4 as routed). After the ECO the base top's run
reads OPEN: 25 checks pass and none fails, and slack, clocks, electrical
and levels are open items. The base top's sign-off
layout is now the output of the ECO stage (`make fecd-eco`), which meets
setup at every corner; Rev B's ECO stopped in detailed routing and Rev B
is signed off from its routed layout. The figures below are from the runs
in runs/README.rst at the commits they name; runs 16 and T6 come from this
commit's flow/scripts/top_eco.tcl. RTL freeze is declared
at commit b179396 (section 9.2 of the specification).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | -48.7 ps WNS, -4,049 ps TNS (SRAM clock 240 ps late) | S1, 15c3abc |
| Hold, slice | >= 0 at every corner | -6.9 ps at FF | S1, 15c3abc |
| Core clock at SS, fecd | 1.0 ns, setup slack >= 0 | +0.7 ps WNS after the ECO (-84.7 ps as routed, T1) | T6, run 16 |
| Hold, fecd | >= 0 at every corner | -14.3 ps SS (2 endpoints), -1.0 ps TT, +0.5 ps FF after the ECO | T6, run 16 |
| Flat timing, fecd | setup and hold >= 0 | -75.4 ps setup, -25.3 ps hold at SS; -30.7 ps hold at FF (slice input paths) | make flat-timing-fecd, run 16 |
| Core clock at SS, fecd_revb | 1.0 ns | -57.7 ps WNS; hold -19.7 ps at FF | T4, 09e4287 |
| DRC, LVS, IR drop | clean, 1.5% per level | pass at every level, and at the base top after the ECO | S1, T4, T6 |
| Pin-to-pin latency | <= 490 cycles | 473 (workload, 9 in 10); 477 at 25 in 28 | bench B1, b161125 |
| Throughput | >= 228.5 Gb/s | 230.4 Gb/s | bench B1, b161125 |
| Testbench | every run passes | 12 of 12 runs at every level | B4, eb2cfec; T1 |
| Coverage | 90% lines and branches | fecd 91.8% / 92.1% without exclusions; 100% with the elaboration-time code excluded, every level | C1, e32bf03 |
| Mutants caught | 26 of 30, 14 of 20 control | fecd 28 and 19, fecd_revb 27 and 19; slice 25 and 19 (open, no test can reach the survivors) | M4, c5fcad7; S2 |
| Slice cells | planned 56,000 (1.5x allowed) | 62,576 at synthesis, 71,372 routed | 12, 2f0d0f0 |
| SLVT share | <= 28% | 19.8% of slice cells routed | 12, 2f0d0f0 |
| Slice utilization | 48% on the final layout | 45.0% routed, core 143.2 x 286.7 um (open) | 12, 2f0d0f0 |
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
  all passing; coverage above 90% and in CI. Mutants pass at both tops.
- Slice flow to GDS, views written from the routed database one corner a
  session (`make fecd_slice-views`), and a scripted slice ECO stage
  (`make fecd_slice-eco`, run E1, not taken into use).
- Both tops to GDS: input bus from the south-west corner, own clock trunk
  balanced against the slices, routing on M2 to M7 with no violation, fill
  and a GDS that holds the slices' (runs/05-tops-route.rst).
- Top ECO stage on the routed database (`make fecd-eco`,
  runs/07-top-eco.rst): port register branches balanced, slow clock leaves
  split, slew, setup and hold repaired from the extracted parasitics and
  only the changed nets routed again. The base top's sign-off layout, views
  (`make fecd-views`) and own checks now come from it.
- Whole `signoff` runs at every level (S2, T4, T6), with their figures in
  runs/signoff.csv.
- Own checks, each seen failing on a bad input: scan shift simulation
  through every chain (`make scan-sim-LEVEL`, all 20 chains of the base
  top after the ECO), four-state reset simulation in Icarus (`make xsim`),
  flat timing across the hierarchy (`make flat-timing-TOP`), and the
  floorplan check (`make check-final-LEVEL`, passing on the base top after
  the ECO).
- `make signoff` and `make handoff`.

Open (each in signoff/pending with its figure):
- Slice timing from the SRAM clock arriving 240 ps after the registers that
  read it; the ECO of run E1 fixed the clocks before routing but lost it in
  routing (runs/06-slice-eco.rst). Slice port skew, clock and data slew.
- Slice `rtl` check: synthesis folds four table lookups' registers into
  ROM read ports. -nordff passes the check on a resynthesized slice (run
  R1); the routed slice takes it in its next run.
- Slice utilization 45.0% against 48%. Slice mutants 25 of 30: the five
  survivors sit in logic without effect at any port (specification, section
  9.2), so the check stays open until the draw or the RTL changes.
- Base top after the ECO: hold -14.3 ps at SS on two output register
  paths, 19 data pins over the slew limit at SS, and port register skew of 60 ps on two input registers. The ECO's
  branch balance also delayed the input register's branch by one stage,
  which flat timing shows on the slice's input paths (-75.4 ps).
- Rev B: its ECO stopped twice in detailed routing on pins without access
  (DRT-1231), so it keeps its routed layout of run 14 (setup -57.7 ps,
  hold -19.7 ps, port skew 90 ps, clock and data slew); its setup miss
  needs the input register's branch earlier.
- The tops' `levels` check fails while the slice's own run fails.
- Weakness found by reading the register side: a command written in the
  first one or two wb_clk_i cycles of a reset reaches a core in reset and
  is lost, which the Interface Specification does not allow for
  (specification, section 9.2).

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
rehearsal on a clean clone of 09e4287 with an earlier state of this commit's Makefile, flow
scripts and sign-off settings (before the directed case gained its two
patterns) passed its 9 steps in 35 minutes with 4 threads, over the aim
of 20, mostly the mutants with coverage and the slice's placement.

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
