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

*fecd routed after its ECO (run 23): four hardened slices in a row over
their SRAM pairs, the input register in the south-west corner beside its
pins, the input bus running east under the slices, the output stage in the
north band. Fill is left out. The slice (run 22) and Rev B (run 24) after
their ECO, and the placed tops, are in doc/pictures/.*

**Status: not signed off.** Every level was rebuilt from commit 4742586
(runs 19 to 21, runs/09-rebuild.rst) and then taken through its ECO stage
once, with every net routed again after the edits (runs 22 to 24,
runs/10-routed-eco.rst, scripts of commit 5867b8f). The layouts that
sign-off reads are these ECO layouts. The figures below
are from the runs in runs/README.rst at the commits they name. RTL freeze
is declared at commit b179396 (section 9.2 of the specification).

No level fails a check outright. The slice's whole run (S6) reads OPEN
with 23 checks passing (DRC, LVS, IR drop, equivalence, gate simulation
and mutants among them); `rtl` is a tool row, and slack, clocks and
electrical are open: setup misses by 42.8 ps on 139 endpoints (from 58.7 ps
on 879), port register skew is 86.8 ps and 15 pins are over the slew
limit. The base top (T11, every check but `drc` and `mutants`) misses setup
by 18.5 ps on 22 reset-to-counter endpoints (from 72.1 ps), hold by 7.6 ps
on two endpoints (from 33.1 ps), and port register skew on nine scan chain
heads; its clock slew passes and 12 pins are over the slew limit (from
320). Rev B (T12) now passes clock slew and hold at SS, with port register
skew on one register and 12 slew pins (from 344), but hold at FF rose to
44.6 ps on 150 endpoints and one slice reset input misses setup by 34.8 ps,
where run 21 had passed setup. The tops' `levels` check stays open while
the slice is not PASS.

DRC of both tops' ECO layouts was run on its own with `--only drc` (runs
T11d and T12d, figures in the table). `mutants` judges only the RTL and
bench, which are unchanged since runs M4 and M5, and was run on the slice
(S6).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | -42.8 ps WNS, -1.57 ns TNS, 139 endpoints (late row input registers, drain data branch early) | S6, run 22 |
| Hold, slice | >= 0 at every corner | passes (+3.1 ps worst, FF) | S6, run 22 |
| Core clock at SS, fecd | 1.0 ns, setup slack >= 0 | -18.5 ps WNS, 22 endpoints (reset synchronizer to the event counters) | T11, run 23 |
| Hold, fecd | >= 0 at every corner | -7.6 ps SS, -5.9 ps FF (2 endpoints each), TT passes | T11, run 23 |
| Core clock at SS, fecd_revb | 1.0 ns | -34.8 ps WNS, 1 endpoint (lane 3's slice reset) | T12, run 24 |
| Hold, fecd_revb | >= 0 at every corner | SS passes, -8.6 ps TT (2), -44.6 ps FF (150, SRAM write data and lane to lane) | T12, run 24 |
| Flat timing, fecd | setup and hold >= 0 | -42.5 ps setup (the slices' own miss), -22.6 ps hold at SS and -10.7 ps at FF (slice event outputs into the north band) | make flat-timing-fecd, run 23 |
| Flat timing, fecd_revb | setup and hold >= 0 | -42.5 ps setup (the slices' own miss), hold +6.3 ps at SS and -44.6 ps at FF (the misses of T12) | make flat-timing-fecd_revb, run 24 |
| DRC, LVS, IR drop | clean, 1.5% per level | slice pass (S6); fecd LVS and IR drop pass (T11), DRC passes (T11d); Rev B LVS and IR drop pass (T12), DRC passes (T12d) | S6, T11, T11d, T12, T12d |
| Pin-to-pin latency | <= 490 cycles | 473 (workload, 9 in 10); 477 at 25 in 28 | bench B1, b161125 |
| Throughput | >= 228.5 Gb/s | 230.4 Gb/s | bench B1, b161125 |
| Testbench | every run passes | 12 of 12 runs at every level | B4, eb2cfec; S6, T11, T12 |
| Coverage | 90% lines and branches | fecd 91.8% / 92.1% without exclusions; 100% with the elaboration-time code excluded, every level | C1, e32bf03; S6, T11, T12 |
| Mutants caught | 26 of 30, 14 of 20 control | fecd 28 and 19, fecd_revb 27 and 19, fecd_slice 27 and 19 | M4, c5fcad7; M5; S6 |
| Slice cells | planned 56,000 (1.5x allowed) | 62,570 at synthesis, 69,122 routed | S5 (synthesis), run 22 (floorplan check) |
| SLVT share | <= 28% | 21.2% of slice cells routed; 4.6% of the base top's | run 22, run 20 (floorplan check) |
| Slice utilization | 48% on the final layout | 47.6% routed, core 138.7 x 277.6 um | run 22 (floorplan check) |
| Die | goal from the slice outline | fecd 640.7 x 396.9 um (0.254 mm2), fecd_revb 640.7 x 384.9 um (0.247 mm2) | runs 20, 21 |
| Channels between slices | <= 15 um base, <= 10 um Rev B | 9.98 um (floorplan check) | run 20 |
| Rev B pins | west, east, south at base coordinates | equal on the routed layouts; north pins 12 um lower in order (floorplan check) | runs 23, 24 |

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
  order, to GDS (runs 19 to 21), and then through its ECO stage on the
  routed database with the extracted parasitics, with every net routed
  again from fresh guides and no routing violation left (runs 22 to 24,
  `make LEVEL-eco`, routing alone `make LEVEL-eco-route`).
- Slice views written from its ECO layout one corner a session
  (`make fecd_slice-eco-views`), with setup arcs for a 100 ps input edge and
  that edge as each input's limit. The tops take the slice's views and GDS
  from its ECO layout.
- A whole `signoff` run of the slice (S6) with its figures in
  runs/signoff.csv, and every check of both tops on their ECO layouts
  (T11 and T12 for all but `drc` and `mutants`, T11d and T12d for `drc`).
- Own checks, each seen failing on a bad input: scan shift simulation
  through every chain (`make scan-sim-LEVEL`), four-state reset simulation
  in Icarus (`make xsim`), flat timing across the hierarchy
  (`make flat-timing-TOP`), the floorplan check (`make check-final-LEVEL`),
  and the slice's pin swap check (`make pin-swaps-fecd_slice`, self-test
  `make pin-swaps-selftest`). On runs 22 to 24 the floorplan check and the
  scan shift simulation pass at every level, the pin swap
  check passes on the slice (96 swaps, each keeping its cell's function),
  and flat timing reads the figures in the table above.
- `make signoff` (builds in order, then the three sign-off runs and the own
  checks side by side) and `make handoff`.

Open (each sign-off item in signoff/pending with its figure):
- Slice setup (-42.8 ps, 139 endpoints) and port register skew (86.8 ps):
  the row input registers hang on late leaves at the end of a long clock
  wire, and the drain's data branch is clocked 96 ps ahead of the leaf
  that launches u_drain.source. Next: delay the drain data clock gate by
  about 40 ps and feed the row input leaves from the level above. 15 pins
  are over the slew limit.
- Slice `rtl`: a tool row. The check fails on function-preserving input
  pin swaps of timing repair; with them put back it passes. Standing in:
  `equiv`, the check's pass on the placed slice (run R2) and
  `make pin-swaps-fecd_slice`, which proves each of the 96 swaps by truth
  table. Pin swapping was not turned off, since that would trade timing
  for the check.
- Base top: setup -18.5 ps on the reset synchronizer's path to the event
  counters, which lost 45 ps when every net was routed again after the
  ECO; hold on two endpoints; port register skew on nine scan chain heads,
  which the ECO's branch balance does not count; 12 slew pins.
- Rev B: setup on lane 3's slice reset (-34.8 ps), hold at FF on 150
  endpoints (SRAM write data, lane to lane), which its ECO read as met
  before routing; the cause is not yet found. Port register skew on one
  scan chain head, 12 slew pins.
- A second ECO round on the base top (`make fecd-eco2`, routing only the
  changed nets) read +6.7 ps setup before routing, but was stopped for
  time after its first routing pass; ECO2_LEVELS stays empty.
- The tops' `levels` check stays open while the slice's run is not PASS.
- Reproducibility: runs 19 to 24 were built by their stage targets with
  the thread counts in runs/README.rst (notes 10 and 11), not by one
  `make signoff`, which would use 4 threads and so place and route
  differently, and would build the tops on the ECO slice's views where runs
  20 and 21 used run 19's. A clean `make signoff` has not been run as one
  invocation: the three levels with their ECO stages took about 7 hours of
  flow and sign-off here.
- Weakness found by reading the register side: a command written in the
  first one or two wb_clk_i cycles of a reset reaches a core in reset and
  is lost, which the Interface Specification does not allow for
  (specification, section 9.2).
- Hold at the slice outputs is optimistic in the views, whose
  clock-to-output arcs carry one value for early and late; flat timing of
  run 23 reads -22.6 ps on slice event outputs into the north band, where
  the top's own run passes them.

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
rehearsal on a clean clone of e4e045d passed its 9 steps in 23.5 minutes
with 8 threads on an otherwise idle machine (28.4 minutes with 4 threads
beside two DRC runs on 5867b8f), over the aim of 20; the mutants with
coverage and the slice's placement take most of it.

Other targets: `make LEVEL-STAGE` (synth, floorplan, place, cts, grt,
route, finish, views; in build/flow), `make LEVEL-eco` (the ECO stage, flow
variant eco, with `make LEVEL-eco-route` for its routing alone; ECO_LEVELS
names the levels whose sign-off layout it is, and ECO2_LEVELS those that
take a second round, `make TOP-eco2`), `make pin-swaps-fecd_slice`, `make report-LEVEL REPORT_STAGE=...`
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
