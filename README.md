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

*fecd routed after its second ECO round (run 26): four hardened slices in
a row over their SRAM pairs, the input register in the south-west corner
beside its pins, the input bus running east under the slices, the output
stage in the north band. Fill is left out. The slice after its third round
(run 27), Rev B after its first (run 24), and the placed tops are in
doc/pictures/.*

**Status: not signed off.** Every level was rebuilt from commit 4742586
(runs 19 to 21, runs/09-rebuild.rst) and then taken through ECO rounds on
its routed database: a first round with every net routed again (runs 22
to 24, runs/10-routed-eco.rst), then rounds that route only the changed
nets among the old wires (runs 25 to 27, runs/11-second-round.rst,
scripts of commits 3c59add and 6913c41). The layouts that sign-off reads
are the slice's third round (run 27), the base top's second round (run
26) and Rev B's first round (run 24), each top with the run 27 slice. The
figures below are from the runs in runs/README.rst at the commits they
name. RTL freeze is declared at commit b179396 (section 9.2 of the
specification).

The slice's whole run (S8) passes 24 checks, among them `rtl` (no longer a
tool row: it passes on this layout), `clocks` (port register skew 31.3 ps,
clock slew 52.6 ps), hold at every corner, DRC, LVS, IR drop, equivalence,
gate simulation and mutants. Open are setup, which misses by 30.3 ps on 22
endpoints from the control registers into the window banks (from 42.8 ps
on 139 in S6), and 6 pins over the slew limit at SS. Its verdict reads
FAIL only because the clocks row in signoff/pending had nothing left to
cover; the row is now taken out. The base top (T13, every check but `drc`
and `mutants`, with T13l for LVS) passes hold at every corner, slew, IR
drop and LVS. Setup misses by 41.4 ps on 2 endpoints where lane 1 feeds
its slice's row inputs: the slice of run 27 captures them about 70 ps
earlier than the run 25 slice the round was repaired against, with whose
views the same layout read +3.3 ps (T13a). Port register skew is 60.8 ps
on 11 late registers at SS. Rev B (T14) stays at its first round (run 24): its second round, which
had mended its hold at FF and its setup before routing, stopped twice in
detailed routing on a pin without access. With the run 27 slice it misses
setup by 49.2 ps on 5 endpoints into lane 1's slice and hold by 44.6 ps
at FF on 150 endpoints, and 12 pins are over the slew limit; port register skew is 61.9 ps on one scan chain head. The tops' `levels` check stays open
while the slice is not PASS. `mutants` judges only the RTL and bench,
which are unchanged since runs M4 and M5, and was run with the slice (S8);
the tops' DRC is run on its own with `--only drc`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | -30.3 ps WNS, -0.25 ns TNS, 22 endpoints (control registers to the window banks' syndrome registers) | S8, run 27 |
| Hold, slice | >= 0 at every corner | passes (+4.0 ps worst, FF) | S8, run 27 |
| Port register skew, slice | within 50 ps of the mean | 31.3 ps at SS | S8, run 27 |
| Core clock at SS, fecd | 1.0 ns, setup slack >= 0 | -41.4 ps WNS, 2 endpoints (lane 1 row data into its slice, with the run 27 slice); +3.3 ps with the run 25 slice (T13a) | T13, run 26 |
| Hold, fecd | >= 0 at every corner | passes (+6.8 ps worst, FF) | T13, run 26 |
| Port register skew, fecd | within 50 ps of the mean | 60.8 ps at SS (11 late registers); TT and FF pass | T13, run 26 |
| Core clock at SS, fecd_revb | 1.0 ns | -49.2 ps WNS, 5 endpoints (lane 1 row data into its slice, with the run 27 slice) | T14, run 24 |
| Hold, fecd_revb | >= 0 at every corner | SS passes, -8.6 ps TT (2), -44.6 ps FF (150, SRAM write data and lane to lane) | T14, run 24 |
| Flat timing, fecd | setup and hold >= 0 | -30.0 ps setup (the slices' own miss), hold +3.9 ps at SS and -2.5 ps at FF on one endpoint (slice 2's dec_data[21] into the north band, where the views read hold as met) | make flat-timing-fecd, runs 26 and 27 |
| Flat timing, fecd_revb | setup and hold >= 0 | -31.5 ps setup (lane 1 row data into its slice), hold +6.3 ps at SS and -44.6 ps at FF (the misses of T14) | make flat-timing-fecd_revb, runs 24 and 27 |
| DRC, LVS, IR drop | clean, 1.5% per level | slice pass (S8); fecd LVS (T13l) and IR drop (T13, 1.21%) pass, DRC passes (T13d, 520 of 2,600 windows); Rev B LVS and IR drop pass (T14), DRC passed on run 24 with the run 22 slice (T12d) and was not run again with the run 27 slice | S8, T13, T13l, T13d, T14 |
| Pin-to-pin latency | <= 490 cycles | 473 (workload, 9 in 10); 477 at 25 in 28 | bench B1, b161125 |
| Throughput | >= 228.5 Gb/s | 230.4 Gb/s | bench B1, b161125 |
| Testbench | every run passes | 12 of 12 runs at every level | B4, eb2cfec; S8, T13, T14 |
| Coverage | 90% lines and branches | fecd 91.8% / 92.1% without exclusions; 100% with the elaboration-time code excluded, every level | C1, e32bf03; S8, T13, T14 |
| Mutants caught | 26 of 30, 14 of 20 control | fecd 28 and 19, fecd_revb 27 and 19, fecd_slice 27 and 19 | M4, c5fcad7; M5; S8 |
| Slice cells | planned 56,000 (1.5x allowed) | 62,570 at synthesis, 69,281 routed | S8 (synthesis), run 27 (floorplan check) |
| SLVT share | <= 28% | 21.2% of slice cells routed; 4.4% of the base top's | runs 27 and 26 (floorplan check) |
| Slice utilization | 48% on the final layout | 47.6% routed, core 138.7 x 277.6 um | run 27 (floorplan check) |
| Die | goal from the slice outline | fecd 640.7 x 396.9 um (0.254 mm2), fecd_revb 640.7 x 384.9 um (0.247 mm2) | runs 20, 21 |
| Channels between slices | <= 15 um base, <= 10 um Rev B | 9.98 um (floorplan check) | run 26 |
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
  order, to GDS (runs 19 to 21), then through ECO rounds on the routed
  database with the extracted parasitics: a first round with every net
  routed again (runs 22 to 24, `make LEVEL-eco`), and rounds that route
  only the changed nets and their neighbours among the old wires (slice
  runs 25 and 27, `make fecd_slice-eco2` and `make fecd_slice-eco3`; base
  top run 26, `make fecd-eco2`), each with no routing violation left.
- Slice views written from its final layout one corner a session
  (`make fecd_slice-eco3-views`), with setup arcs for a 100 ps input edge
  and that edge as each input's limit. The tops take the slice's views and
  GDS from its final layout (ECO3_LEVELS).
- Whole `signoff` runs of the slice (S7 on run 25, S8 on run 27) with their
  figures in runs/signoff.csv, and every check of the base top on run 26
  but `drc` and `mutants` (T13, LVS in T13l), and of Rev B on run 24 (T14).
- The slice's `rtl` check passes on run 27, so its tool row is closed.
- Own checks, each seen failing on a bad input: scan shift simulation
  through every chain (`make scan-sim-LEVEL`), four-state reset simulation
  in Icarus (`make xsim`), flat timing across the hierarchy
  (`make flat-timing-TOP`), the floorplan check (`make check-final-LEVEL`),
  and the slice's pin swap check (`make pin-swaps-fecd_slice`, self-test
  `make pin-swaps-selftest`). On the final layouts the floorplan check and
  the scan shift simulation pass on the slice (run 27) and the base top
  (run 26), the pin swap check passes on the slice (107 swaps, each
  keeping its cell's function), and flat timing reads the figures in the
  table above. Rev B's floorplan check passes on run 24 against the base
  top's run 26 (pins at base coordinates), and its chains shifted on run
  24 in the previous state (the slice inside it changed since).
- `make signoff` (builds in order, then the three sign-off runs and the own
  checks side by side) and `make handoff`.

Open (each sign-off item in signoff/pending with its figure):
- Slice setup (-30.3 ps, 22 endpoints, from u_control.loading into the
  window banks' syndrome registers) and 6 slew pins at SS. The third round
  read +20.1 ps and no slew miss before routing; where the difference
  comes from is not yet found.
- Base top: setup -41.4 ps on 2 endpoints into lane 1's slice row inputs,
  which the run 27 slice captures earlier than the run 25 slice the round
  was repaired against; port register skew 60.8 ps on 11 late registers of
  the north band and lane 1 at SS, where no earlier clock net lies near
  them. DRC of run 26 with the run 27 slice passes (T13d).
- Rev B: its second round (`make fecd_revb-eco2`) split one net with
  slew misses, which took hold at FF from -44.6 to -9.4 ps (the first
  round had hung split clock leaves on their parent net, whose edge is
  0.356 ns at FF), and read +11.3 ps setup and +17.9 ps hold at FF before
  routing; its detailed routing stopped twice on a pin without
  access (DRT-1231), so run 24 stays, with setup -49.2 ps on 5 endpoints
  into lane 1's slice, hold -44.6 ps at FF on 150 endpoints and 12 slew
  pins (T14). Its DRC was not run again with the run 27 slice inside.
- The tops' `levels` check stays open while the slice's run is not PASS.
- Reproducibility: runs 19 to 27 were built by their stage targets with
  the thread counts in runs/README.rst, not by one `make signoff`, which
  would use 4 threads and so place and route differently, and would build
  the tops' ECO rounds on the final slice's views where runs 23 and 24
  used those of run 19 and run 26 those of run 25. A clean `make signoff` has not been run
  as one invocation: the three levels with their ECO rounds took about 9
  hours of flow and sign-off here.
- Weakness found by reading the register side: a command written in the
  first one or two wb_clk_i cycles of a reset reaches a core in reset and
  is lost, which the Interface Specification does not allow for
  (specification, section 9.2).
- Hold at the slice outputs is optimistic in the views, whose
  clock-to-output arcs carry one value for early and late; flat timing
  reads the slice and the top together (figures in the table).
- Between an ECO round's figures before routing and sign-off's after it,
  20 to 50 ps of setup were lost on paths that the round changed (runs 25
  to 27), although the old wires stay; the cause is not yet found.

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
rehearsal on a clean clone of b1602c7 passed its 9 steps in 25.6 minutes
with 8 threads beside sign-off runs (23.5 minutes on an otherwise idle
machine at e4e045d), over the aim of 20; the mutants with coverage
and the slice's placement take most of it.

Other targets: `make LEVEL-STAGE` (synth, floorplan, place, cts, grt,
route, finish, views; in build/flow), `make LEVEL-eco` (the ECO stage, flow
variant eco, with `make LEVEL-eco-route` for its routing alone; ECO_LEVELS
names the levels whose sign-off layout it is, ECO2_LEVELS those that take
a second round, `make LEVEL-eco2`, and ECO3_LEVELS those that take a
third, `make fecd_slice-eco3`), `make pin-swaps-fecd_slice`, `make report-LEVEL REPORT_STAGE=...`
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
