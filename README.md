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

*fecd routed (run 14): four hardened slices in a row over their SRAM
pairs, the input register in the south-west corner beside its pins, the
input bus running east under the slices, the output stage in the north
band. Fill is left out. The routed slice and the placed tops are in
doc/pictures/.*

**Status: not signed off.** The slice and the base top are routed to GDS
and each has had a whole `signoff` run (S1 and T1). Rev B is routed to
GDS from the same flow and has had a partial run (T3), not a whole one. The figures below are from the
runs in runs/README.rst at the commits they name. RTL freeze is declared
at commit b179396 (section 9.2 of the specification).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | -48.7 ps WNS, -4,049 ps TNS (SRAM clock 240 ps late) | S1, 15c3abc |
| Hold, slice | >= 0 at every corner | -6.9 ps at FF | S1, 15c3abc |
| Core clock at SS, fecd | 1.0 ns, setup slack >= 0 | -84.7 ps WNS, -4,705 ps TNS (reset synchronizer to counters) | T1, 7b7d703 |
| Hold, fecd | >= 0 at every corner | -15.0 ps SS, -11.6 ps TT, -14.6 ps FF | T1, 7b7d703 |
| Flat timing, fecd | setup and hold >= 0 | -84.7 ps setup, -54.0 ps hold at SS | make flat-timing-fecd, 7b7d703 |
| Core clock at SS, fecd_revb | 1.0 ns | -57.7 ps WNS; hold -19.7 ps at FF (partial run) | T3, 7b7d703 |
| DRC, LVS, IR drop | clean, 1.5% per level | pass at fecd and fecd_slice; LVS passes at fecd_revb, DRC and IR not run there | T1, S1, T3 |
| Pin-to-pin latency | <= 490 cycles | 473 (workload, 9 in 10); 477 at 25 in 28 | bench B1, b161125 |
| Throughput | >= 228.5 Gb/s | 230.4 Gb/s | bench B1, b161125 |
| Testbench | every run passes | 12 of 12 runs at every level | B4, eb2cfec; T1 |
| Coverage | 90% lines and branches | fecd 91.8% / 92.1% without exclusions; 100% with the elaboration-time code excluded, every level | C1, e32bf03 |
| Mutants caught | 26 of 30, 14 of 20 control | fecd passes; slice 25 and 19 (open) | T1; M3, eb2cfec |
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
  all passing; coverage above 90% and in CI.
- Slice flow to GDS, views written from the routed database one corner a
  session (`make fecd_slice-views`), and a scripted ECO stage
  (`make fecd_slice-eco`, run E1, not taken into use).
- Base top to GDS: input bus from the south-west corner, own clock trunk
  balanced against the slices, routing on M2 to M7 with no violation, fill
  and a GDS that holds the slices' (runs/05-tops-route.rst).
- Whole `signoff` runs of the slice (S1) and the base top (T1), with the
  run's figures in runs/signoff.csv.
- Own checks, each seen failing on a bad input: scan shift simulation
  through every chain (`make scan-sim-LEVEL`, all 20 chains of the routed
  base), four-state reset simulation in Icarus (`make xsim`), flat timing
  across the hierarchy (`make flat-timing-TOP`, run on the routed base),
  and the floorplan check (`make check-final-LEVEL`).
- `make signoff` and `make handoff`.

Open (each in signoff/pending with its figure):
- Slice timing from the SRAM clock arriving 240 ps after the registers that
  read it; the ECO of run E1 fixed the clocks before routing but lost it in
  routing (runs/06-slice-eco.rst).
- Slice `rtl` check: synthesis folds four table lookups' registers into
  ROM read ports. -nordff passes the check on a resynthesized slice (run
  R1); the routed slice takes it in its next run.
- Slice utilization 45.0% against 48%; slice mutants 25 of 30.
- Base top: setup -84.7 ps, hold -15 ps, 374 slew misses and port register
  skew of 80 ps after routing, with no repair after detailed routing yet.
- Rev B: routed to GDS, floorplan check and scan simulation pass, but no
  whole `signoff` run and no views; its partial run T3 misses setup by
  57.7 ps, hold by 19.7 ps, port skew and slew. The base top's views are
  written (`make fecd-views`).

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
simulation of the placed slice and the floorplan check's self-test. CI
took 36 minutes on a clean clone of fa04b03 with 4 threads (9 steps
passed), over its aim of 20, mostly the mutants with coverage (13
minutes) and the slice's placement (16 minutes).

Other targets: `make LEVEL-STAGE` (synth, floorplan, place, cts, grt,
route, finish, views; in build/flow), `make report-LEVEL REPORT_STAGE=...`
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
