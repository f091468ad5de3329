# Crawfish-FECD

Crawfish-FECD is the low-latency staircase FEC decoder of one 200G lane of
an 8x200G short-reach optical DSP. It takes 256 soft positions a cycle at
1.0 GHz, de-interleaves the four streams of the lane through eight SRAMs,
decodes each stream in one of four hardened `fecd_slice` partitions
(extended Hamming (128,120) components, rate 7/8, three decodes of every
codeword in the window) and returns 256 corrected hard bits a cycle. It is
built in ASAP7 as the top `fecd` and its Rev B outline `fecd_revb`, with
32 fakeram7_64x256 SRAMs and a 32-bit Wishbone register port.

![fecd at placement](doc/pictures/fecd_place.png)

*fecd at placement (run 05): four slices west to east, an SRAM pair under
each, the monitor keep-out at the south-east corner. The slice and Rev B
are in doc/pictures/.*

**Status: not signed off.** The design is at full size and placed at every
level; clock tree, routing, GDS and the whole `signoff` run are the next
work. The figures below are from the runs in runs/README.rst at the commits
they name.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | -14.8 ps WNS, -27.5 ps TNS at placement (estimated parasitics, ideal clock) | 04, e35eb01 |
| Core clock at SS, fecd | 1.0 ns | +10.4 ps at placement | 05, e35eb01 |
| Core clock at SS, fecd_revb | 1.0 ns | -92.4 ps at placement (core counters, open) | 06, e35eb01 |
| Pin-to-pin latency | <= 490 cycles | 473 (workload, 9 in 10); 477 at 25 in 28 | bench B1, b161125 |
| Throughput | >= 228.5 Gb/s | 230.4 Gb/s | bench B1, b161125 |
| Testbench | every run passes | 12 of 12 runs pass | bench B3, 21e47d8 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | M2, 21e47d8 |
| Slice cells | planned 56,000 (1.5x allowed) | 62,576 at synthesis | 04, e35eb01 |
| Top's own cells | planned 32,000 | about 7,300 (Yosys, slice as a black box) | first synthesis |
| SLVT share | <= 28% | 27.6% of slice cells at synthesis | 04, e35eb01 |
| Slice utilization | 48% on the final layout | 42.9% at placement, core 143.2 x 286.7 um | 04, e35eb01 |
| Channels between slices | <= 15 um base, <= 10 um Rev B | 9.96 um in both (floorplan check) | 08, 21e47d8 |
| Rev B pins | west, east, south at base coordinates | equal; north pins 12 um lower in order (floorplan check) | 08, 21e47d8 |
| Static IR drop | 1.5% per level | not yet run | - |
| Hold at FF | >= 0 | not yet repaired (no clock tree) | - |

## Closed and open

Closed in this state of the repository:
- Specification, interface and review table (doc/), with the lane code,
  schedule, arbiter order, word timing, resets and register port.
- Bit-exact reference model and its generated cases (model/, tests/cases/).
- Full-size RTL of both levels (rtl/), DECODERS = 3 by the first count.
- Self-checking top-level testbench with twelve runs (tb/), all passing.
- Flow through placement for the slice and both tops, with own floorplan,
  macro and pin placement, keep-out, power grid, scan swap and stitch
  (flow/, constraints/), `signoff run --early` passing on all three levels,
  and the floorplan check (scripts/check_floorplan.tcl).

- Mutants above both bars after a stress case beyond the threshold was
  added (28 of 30 and 19 of 20; the survivors are listed in the run table).
- Integration notes (doc/integration.rst).

Open:
- Placed timing: Rev B at -92.4 ps (run 06, the core counters' carry; a
  placement region for the counters made it worse, run 07, and was
  removed) and the slice at -14.8 ps (run 04). Both are listed in
  signoff/pending.
- Clock trees, routing, antenna repair, fill, GDS, hand-off views and the
  whole `signoff` run at each level; coverage in CI; the project's own
  checks (flat timing, scan shift simulation, four-state simulation,
  utilization, channels, skew, SLVT share and Rev B pins on the final
  layout); RTL freeze.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off
command, which judges every level), OpenROAD-flow-scripts at `$FLOW_HOME`
with OpenROAD and Yosys (with `read_slang`), Verilator 5, Python 3 with
NumPy, and KLayout. ImageMagick's `convert` is used only by
`make pictures`.

The test command, run by CI, is:

```
make test
```

It runs the model's self-checks and `signoff run signoff/fecd.toml --only
lock,design,bench,mutants`. CI (.ci/run) also places the slice
(`make fecd_slice-place`), holds it to the floorplan and scan targets
(`make check-fecd_slice`) and runs `signoff run --early` on every level
(`make early`). CI takes about 25 minutes, over its aim of 20, mostly the
mutants (8 minutes) and the slice's placement (13 minutes).

Other targets: `make place` (every level through placement, in
build/flow), `make report-LEVEL` (placed timing), `make pictures`, and
`python3 model/gen_cases.py` to regenerate the cases. NUM_CORES sets the
threads of a flow run (default 4).

## Repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review, pictures |
| rtl/ | SystemVerilog, one module per file |
| sim/ | simulation model of the SRAM macro |
| tb/ | top-level testbench |
| model/ | reference model, case generator, threshold sweep |
| tests/cases/ | generated testbench cases |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks |
| signoff/ | sign-off configurations, locked limits, open items |
| designs/ | design files read by `signoff` |
| scripts/ | floorplan check, placed timing report, layout picture |
| runs/ | run table and run records |
