# Crawfish-FECD

Crawfish-FECD is the low-latency staircase FEC decoder of one 200G lane of
an 8x200G short-reach optical DSP. It takes 256 soft positions a cycle at
1.0 GHz, de-interleaves the four streams of the lane through eight SRAMs,
decodes each stream in one of four hardened `fecd_slice` partitions
(extended Hamming (128,120) components, rate 7/8, three decodes of every
codeword in the window) and returns 256 corrected hard bits a cycle. It is
built in ASAP7 as the top `fecd` and its Rev B outline `fecd_revb`, with
32 fakeram7_64x256 SRAMs and a 32-bit Wishbone register port.

![fecd_slice routed](doc/pictures/fecd_slice_6_final.png)

*fecd_slice routed (run 12): the six block SRAMs in two flush columns in
the south, the logic in the central strip and the northern window, fill
elsewhere. The tops at placement are in doc/pictures/.*

**Status: not signed off.** The slice is routed to GDS and has had a whole
`signoff` run; the tops are placed and have their clock trees, and their
global route does not yet converge. The figures below are from the runs in
runs/README.rst at the commits they name. RTL freeze is declared at commit
b179396 (section 9.2 of the specification).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | -48.7 ps WNS, -4,049 ps TNS routed (flow extraction; SRAM clock 240 ps late) | 12, 2f0d0f0 |
| Hold at FF, slice | >= 0 | -8.4 ps routed (flow extraction) | 12, 2f0d0f0 |
| Core clock at SS, tops | 1.0 ns | -202 ps after the clock tree (input bus), not routed | 13, 15c3abc |
| Pin-to-pin latency | <= 490 cycles | 473 (workload, 9 in 10); 477 at 25 in 28 | bench B1, b161125 |
| Throughput | >= 228.5 Gb/s | 230.4 Gb/s | bench B1, b161125 |
| Testbench | every run passes | 12 of 12 runs at every level | B4, eb2cfec |
| Coverage | 90% lines and branches | fecd 91.8% / 92.1% without exclusions; 100% with the elaboration-time code excluded, every level | C1, e32bf03 |
| Mutants caught | 26 of 30, 14 of 20 control | fecd 28 and 19; slice 25 and 19 (open) | M3, eb2cfec |
| Slice cells | planned 56,000 (1.5x allowed) | 62,576 at synthesis, 71,372 routed | 12, 2f0d0f0 |
| SLVT share | <= 28% | 19.8% of slice cells routed | 12, 2f0d0f0 |
| Slice utilization | 48% on the final layout | 45.0% routed, core 143.2 x 286.7 um (open) | 12, 2f0d0f0 |
| Channels between slices | <= 15 um base, <= 10 um Rev B | 9.96 um in both (floorplan check) | 08, 21e47d8 |
| Rev B pins | west, east, south at base coordinates | equal; north pins 12 um lower in order (floorplan check) | 08, 21e47d8 |
| Static IR drop | 1.5% per level | slice passes the sign-off ir check; tops not run | S1, 15c3abc |

## Closed and open

Closed in this state of the repository:
- Specification, interface and review table (doc/), with the lane code,
  schedule, arbiter order, word timing, resets, register port, scan chains
  and clock structure.
- Bit-exact reference model and its generated cases (model/, tests/cases/).
- Full-size RTL of both levels (rtl/), frozen at b179396.
- Self-checking top-level testbench with twelve runs at every level (tb/),
  all passing; coverage above 90% and in CI.
- Slice flow to GDS: clock tree with the SRAMs on the register tree, routing
  on M2 to M5 with no violation, fill, GDS, and views written from the
  routed database one corner a session (`make fecd_slice-views`).
- Own checks, each seen failing on a bad input: scan shift simulation
  through every chain (`make scan-sim-LEVEL`), four-state reset simulation
  in Icarus (`make xsim`, which found STATUS.busy unknown after reset, now
  fixed), flat timing across the hierarchy (`make flat-timing-TOP`), and the
  floorplan check on the routed layout with utilization, channels, SLVT
  share and Rev B pins (`make check-final-LEVEL`).
- `make signoff` (every level to GDS, the sign-off command and the own
  checks) and `make handoff` (GDS, LEF, Liberty by corner, netlist, SPEF and
  SDC of each level).

Open (each in signoff/pending with its figure):
- Slice timing after routing, from the SRAM clock arriving 240 ps after the
  registers that read it (runs/04-slice-route.rst gives the fix).
- Slice utilization 45.0% against 48%: a core of 138.7 x 277.4 um gives
  48% with the same content.
- Slice mutants 25 of 30 (26 needed); the five survivors have no effect at
  any port and point at two pieces of logic that do nothing.
- Tops: global route converges too slowly in the west strip, where the
  1,024-bit input register sits; setup after the clock tree is -202 ps on
  the input bus. No top has been routed, so neither top has a GDS or a
  whole `signoff` run, and flat timing and the tops' scan simulation on a
  routed layout have not run.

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
takes about 30 minutes, over its aim of 20, mostly the mutants with
coverage and the slice's placement.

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
