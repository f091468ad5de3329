..
   ===========================================================================
   README.rst : table of implementation runs
   ===========================================================================

==============
Run Table
==============

Every run that decided something is listed below, with its record. Timing
is setup and hold at placement, with estimated parasitics and ideal
clocks, slow corner for setup and fast for hold, 30 ps uncertainty and 5%
derate, from ``make report-LEVEL`` (scripts/report_place.tcl). Overflow is
the placer's final weighted routing congestion before routing, and the
global router's overflow and usage after it. Area is standard-cell area without the macros, and
utilization counts cells, taps and macros over the core.

.. table:: Runs

   ====  ==========  ==========  =========  ========  ==========  ========  ==========  =====  ===========  ======
   Run   Commit      Level       Stage      WNS (ps)  TNS (ps)    Hold      Overflow    DRC    Cells (um2)  Util.
   ====  ==========  ==========  =========  ========  ==========  ========  ==========  =====  ===========  ======
   01    60b030c     fecd_slice  synthesis  -         -           -         -           -      -            -
   02    (note 1)    fecd_slice  placement  -308      -524,402    +8.6      1.08        -      9,798        44.2%
   03    a2b25a3     fecd_slice  placement  -184      -217,965    +6.3      not read    -      (note 2)     44%
   04    e35eb01     fecd_slice  placement  -14.8     -27.5       +3.8      1.06        -      8,264        42.9%
   05    e35eb01     fecd        placement  +10.4     0           -5.0      not read    -      (note 3)     69%
   06    e35eb01     fecd_revb   placement  -92.4     -340        -4.7      not read    -      (note 3)     72%
   07    4ffef0b     fecd        placement  -1230.7   -125,135    -4.1      not read    -      (note 3)     70%
   07    4ffef0b     fecd_revb   placement  -991.3    -31,690     +2.1      not read    -      (note 3)     72%
   08    21e47d8     fecd        placement  +10.4     0           -5.0      not read    -      (note 3)     69.4%
   08    21e47d8     fecd_revb   placement  -92.4     -340        -4.7      not read    -      (note 3)     71.6%
   09    (note 4)    fecd_revb   placement  -103.6    -474.8      -9.5      not read    -      (note 3)     72%
   10    (note 5)    fecd        placement  -341.2    -10,470     -5.8      not read    -      (note 3)     -
   10    (note 5)    fecd_revb   global     diverged  -           -         -           -      -            -
   11    (note 6)    fecd_slice  routed     -14.5     -295        +13.6     0 (25.2%)   0      9,087        44.9%
   12    2f0d0f0     fecd_slice  routed     -48.7     -4,049      -8.4      0 (30.8%)   0      9,135        45.0%
   13    15c3abc     fecd        CTS        -202      -151,205    +15.0     not conv.   -      -            -
   14    7b7d703     fecd        routed     -84.7     -4,705      -15.0     0 (9.3%)    0      (note 7)     70%
   14    7b7d703     fecd_revb   routed     -57.7     -225        -19.7     0 (10.0%)   0      -            -
   15    (note 8)    fecd        ECO        -28.5     -252        +0.8      -           0      -            -
   16    (note 8)    fecd        ECO        +0.7      0           -14.3     -           0      -            -
   16    (note 8)    fecd_revb   ECO        stopped   -           -         -           -      -            -
   17    3d53587     fecd        ECO        -69.8     -1,077      +13.4     -           -      -            -
   17    3d53587     fecd_revb   ECO        -84.8     -1,476      +12.4     -           -      -            -
   18    (note 9)    fecd_slice  CTS        -9.1      -37         +14.6     -           -      -            47.8%
   19    4742586     fecd_slice  routed     -58.7     -13,130     +5.4      0 (32.8%)   0      8,840        47.5%
   20    4742586     fecd        routed     -72.1     -4,628      -33.1     0 (9.0%)    0      -            -
   21    4742586     fecd_revb   routed     +21.5     0           -14.7     0 (10.8%)   0      -            -
   22    5867b8f     fecd_slice  ECO        -42.8     -1,567      +3.1      -           0      -            -
   23    5867b8f     fecd        ECO        -18.5     -207        -7.6      -           0      -            -
   24    5867b8f     fecd_revb   ECO        -34.8     -35         -44.6     -           0      -            -
   25    3c59add     fecd_slice  ECO 2      -32.0     -2,060      -7.4      -           0      -            47.6%
   26    3c59add     fecd        ECO 2      -41.4     -55         +6.8      -           0      -            69.5%
   27    6913c41     fecd_slice  ECO 3      -30.3     -245        +4.0      -           0      8,991        47.6%
   28    3c59add     fecd_revb   ECO 2      stopped   -           -         -           -      -            -
   29    ad8d625     fecd_slice  ECO 4      -14.6     -168        +18.0     -           0      -            -
   30    dab8dce     fecd_slice  ECO 5      -10.0     -15         +4.0      -           0      -            -
   31    843aedd     fecd_slice  Vt swap    +1.8      0           +4.0      -           0      9,009        47.7%
   32    986cba8     fecd        ECO 3      +22.1     0           +15.1     -           0      -            69.5%
   33    dd20b98     fecd_revb   ECO 2      stopped   -           -         -           -      -            -
   34    41a0731     fecd_slice  ECO 7      -10.2     -44         +3.0      -           0      -            -
   35    0b773ac     fecd_slice  ECO 7      +4.0      0           +3.2      -           0      9,009        47.7%
   36    0b773ac     fecd_revb   ECO 2      +22.1     0           -17.7     -           0      -            -
   37    c21ddba     fecd_revb   ECO 3      +18.5     0           +10.1     -           0      -            71.8% 
   38    a71f097     fecd_slice  clean      = 19      = 19        = 19      = 19        0      = 19         = 19
   38    a71f097     fecd_slice  ECO        = 22      = 22        = 22      -           0      -            -
   38    a71f097     fecd_slice  ECO 2      = 25      = 25        = 25      -           0      -            -
   38    a71f097     fecd        grt        = 20      -           -         -           -      -            -
   38    a71f097     fecd_revb   grt        = 21      -           -         -           -      -            -
   38    925abaa     fecd_slice  ECO 3      = 27      = 27        = 27      -           0      -            = 27
   38    925abaa     fecd_slice  ECO 4      = 29      = 29        = 29      -           0      -            -
   38    925abaa     fecd_slice  ECO 5      = 30      = 30        = 30      -           0      -            -
   38    925abaa     fecd_slice  Vt swap    = 31      = 31        = 31      -           0      = 31         = 31
   38    925abaa     fecd_slice  ECO 7      = 35      = 35        = 35      -           0      = 35         = 35
   38    925abaa     fecd        routed     = 20      = 20        = 20      -           0      -            -
   38    925abaa     fecd_revb   routed     = 21      = 21        = 21      -           0      -            -
   38    925abaa     fecd        ECO        = 23      = 23        = 23      -           0      -            -
   38    925abaa     fecd_revb   ECO        = 24      = 24        = 24      -           0      -            -
   38    925abaa     fecd_revb   ECO 2      = 36      = 36        = 36      -           0      -            -
   39    11af69c     fecd_slice  clean      = 19      = 19        = 19      = 19        0      = 19         = 19
   39    11af69c     fecd_slice  ECO        = 22      = 22        = 22      -           0      -            -
   39    11af69c     fecd        routed     = 20      = 20        = 20      -           0      -            -
   39    11af69c     fecd_revb   routed     = 21      = 21        = 21      -           0      -            -
   39    11af69c     fecd_slice  ECO 2      = 25      = 25        = 25      -           0      -            -
   39    11af69c     fecd        ECO        = 23      = 23        = 23      -           0      -            -
   39    11af69c     fecd_revb   ECO        = 24      = 24        = 24      -           0      -            -
   39    11af69c     fecd_slice  ECO 3      = 27      = 27        = 27      -           0      -            -
   39    11af69c     fecd        ECO 2      = 26      = 26        = 26      -           0      -            -
   39    11af69c     fecd_slice  ECO 4      = 29      = 29        = 29      -           0      -            -
   39    8b032ed     fecd_slice  ECO 5      = 30      = 30        = 30      -           0      -            -
   39    8b032ed     fecd_slice  Vt swap    = 31      = 31        = 31      -           0      = 31         = 31
   39    8b032ed     fecd_revb   ECO 2      = 36      = 36        = 36      -           0      -            -
   39    8b032ed     fecd        ECO 3      +22.1     0           +15.1     -           0      -            69.5%
   39    8b032ed     fecd_slice  ECO 7      = 35      = 35        = 35      -           0      = 35         = 35
   39    fdccdcf     fecd_revb   ECO 3      = 37      = 37        = 37      -           0      -            -
   40    5366372     fecd_slice  routed     = 19      = 19        = 19      = 19        0      = 19         = 19
   40    c6797ad     fecd        global     stopped   -           -         -           -      -            -
   40    c6797ad     fecd_revb   global     +0.6      0           -1.9      0 (9.8%)    -      -            72%
   41    bb0209c     fecd        global     -5.6      -17.8       -17.3     0 (9.0%)    -      -            69%
   41    bb0209c     fecd        routed     -1.7      -1.7        -49.8     -           0      -            -
   41    bb0209c     fecd_revb   routed     -4.3      -4.3        -18.4     -           0      -            -
   41    678d862     fecd_revb   ECO        -60.1     -60.1       +2.6      -           0      -            -
   41    678d862     fecd        ECO        stopped   -           -         -           -      -            -
   ====  ==========  ==========  =========  ========  ==========  ========  ==========  =====  ===========  ======

Note 1: the RTL of that run was the working tree before 60b030c, with
DECODERS = 4 and the first decode window. Note 2: design area 18,181 um2
with the macros. Note 3: the tops ran with the slice abstract of run 04,
with the block counter fed from the north band; their design area with
macros and slices is 184,171 um2 (fecd) and 184,250 um2 (fecd_revb). Hold
at placement is before any hold repair and with ideal clocks. Note 6: run 11 routed the slice's signals on M2 to M6 (before 2f0d0f0);
its WNS, TNS and hold are at global route. Run 12's timing is from the
flow's extraction of the routed slice; run 13's is after the clock tree,
and its global route did not converge (runs/04-slice-route.rst). Note 7:
run 14's fecd has 185,253 um2 of design area with macros and slices. Its
timing is sign-off's (run T1), and its hold is the worst of the three
corners (-15.0 ps at SS). Rev B's timing is sign-off's (run T3), hold the
worst of the three corners (-19.7 ps at FF). Note 8: runs 15 and 16 are
rounds of the top ECO on run 14's routed tops (runs/07-top-eco.rst); run
16 is the state of flow/scripts/top_eco.tcl in the commit that records it,
run 15 an earlier state of the same script. Their timing is sign-off's
(runs T5 and T6) and DRC is the router's count. Rev B's run 16 stopped in
detailed routing on a pin without access and was not finished. Run 17 is
round 3 of the top ECO with the corrected slice views
(runs/08-views-eco3.rst); its timing is the ECO's own after placement,
and neither top finished detailed routing. Note 9: run 18 is a trial of
the slice on a scratch configuration with three changes (area growth,
-nordff, SRAM clock step) described in runs/08-views-eco3.rst, stopped in
global route; its timing is at the clock tree with estimated parasitics.
Note 10: runs 19 to 21 rebuild every level from commit 4742586 in a clean
build folder (runs/09-rebuild.rst), the slice with 6 threads up to global
route and 10 for detailed routing, the tops with 6 throughout. Their
timing is sign-off's (runs S5, T10 and T9), hold the worst of the three
corners, and overflow and usage are the global router's. In run 19 the
nets that shared a buffer's name were renamed on the filled database,
where a clean rebuild renames them after the tree.

Note 11: runs 22 to 24 are the ECO stage on runs 19 to 21, with every
net routed again from fresh guides (runs/10-routed-eco.rst), with the
scripts of commit 5867b8f (runs 22 and 24 began before the routing was
split into a stage of its own, with the same commands in the ECO
session); the
tops' ECO read run 19's slice views, and their GDS was merged with run 22's
slice. The slice ECO ran with 8 threads, the tops' with 6 (Rev B's
placement part with 4). Their timing is sign-off's (runs S6, T11 and T12),
hold the worst of the three corners, and DRC is the router's count.

Note 12: runs 25 to 28 are ECO rounds that route only the changed nets
and their neighbours among the old wires (runs/11-second-round.rst). Run
25 is the slice's second round on run 22 and run 27 its third on run 25,
both with 8 threads; run 26 is the base top's second round on run 23 and
run 28 Rev B's on run 24, with 6 and 8 threads, both with run 25's slice
views. Run 28 stopped twice in detailed routing on a pin without access
(DRT-1231) and left no layout. Their timing is sign-off's (runs S7, T13
with the run 27 slice, and S8), hold the worst of the three corners, and
DRC is the router's count. Run 26's GDS was merged again with the run 27
slice before its LVS (run T13l) and DRC (run T13d), and run 24's likewise
before T14.

Note 13: runs 29 to 33 are recorded in runs/12-closing-rounds.rst. Runs
29 and 30 are the slice's fourth and fifth rounds (8 threads), routing
only the changed nets and the cells that touch them; run 31 swaps
threshold voltages on run 30 with no routing; run 32 is the base top's
third round on run 26 and run 33 Rev B's second round on run 24 (7
threads each), both with the run 31 slice's views. Run 33 stopped in
detailed routing on DRT-1231 and left no layout. Run 29's timing is its
own extraction timed in sta (which equalled sign-off's on run 27), with
hold at SS; runs 30 and 31 are sign-off's (S10, S11) and run 32's is
T15, hold the worst of the three corners. Run 30's commit is the last of
the fifth round's script fixes (the round ran from the working tree of
0c26c1e's parent with that fix).

Note 14: runs 34 to 37 are recorded in runs/13-last-rounds.rst. Run 34
is the slice's seventh round as first tried (repair_design on every net
near the slew limit), timed in sta with its own extraction and not kept;
run 35 is the seventh round that splits one net, on run 31 (8 threads).
Run 36 is Rev B's second round on run 24 with the run 31 slice's views
(7 threads), run 37 its third on run 36 with the run 35 slice's views (6
threads). Timing of runs 35 to 37 is sign-off's (S12, T18a and T18b),
hold the worst of the three corners.
S12 ran while the last commit was 0b773ac, with the sign-off
configuration (the slice's run 35 files, pending rows taken out) that
9a946f2 records; T18b and T18 ran likewise with the configuration that
f3ff29f records, and T18a with that of c21ddba.

Note 15: run 38 is ``make signoff`` from a clean checkout
(runs/14-clean-build.rst), with the thread counts and slice views of the
recorded runs. "= 19" means equal to run 19: the same netlist, SPEF and
DEF (date lines left out) for the slice's base flow and, for its first
round and second round, to runs 22 and 25; the tops' rows are their base flows up to global route,
with the same instances at the same places as runs 20 and 21.
The run was stopped at the start of the slice's third round. Its second
part (runs/15-clean-build-2.rst, clone at 925abaa, which changes only
documentation after a71f097) built the slice's third to seventh steps,
each equal to its recorded run, both tops' base flows to the end (equal
to runs 20 and 21) and their first rounds (netlist, SPEF and DEF equal to
runs 23 and 24; the SDC names another reference register) and Rev B's
second round (equal to run 36), and was stopped in the base top's second
round and Rev B's third. Sign-off run S13 on its slice reads SIGNOFF
PASS.

Note 16: run 39 is ``make signoff`` from an empty build folder again
(runs/16-clean-build-3.rst), since run 38's build folder, and the kept
folder of runs 19 to 37, went with the machine they were on. "= 19"
means the same netlist, SPEF and DEF (date lines left out) as the values
recorded for run 19 in runs/14-clean-build.rst and
runs/15-clean-build-2.rst; for the base top's second round, "= 26" means
the values that the third part of run 38 read off run 26's files and did
not record before the machine was lost. A round's report and GDS read
the slice views of the round itself (commit 11af69c). The run was stopped
in the slice's fifth round, before its detailed routing.

Note 17: run 39's second part (runs/17-clean-build-4.rst) went on in the
same build folder, the slice's steps by ``make fecd_slice-views`` (the
first step of ``make signoff``), the base top's third round and Rev B's
second beside them by their own targets, Rev B's third round by ``make
fecd_revb-views``, from clones at 8b032ed and fdccdcf, whose build files
are those of 11af69c. "= 37" means the values that the third part of run
38 read off run 37's files and did not record. The base top's third round
has no recorded values to compare; its timing is T19's, equal to T17's
on run 32 to the last digit.

Note 18: run 40 (runs/18-core-reset.rst) is ``make fecd_slice-views``
and scripts/tops_beside.sh from an empty build folder on another machine,
after the core reset changed at c6797ad. The slice's RTL and inputs are
those of 5366372, and "= 19" means the same netlist, SPEF and DEF as run
19 (scripts/layout_hashes.sh). The tops are new layouts of the RTL of
c6797ad; their rows are the flow's report at global route
(``make report-TOP REPORT_STAGE=5_1_grt``). The session ended in the
slice's first round and before the tops' detailed routing.

Note 19: run 41 (runs/19-new-top-layouts.rst) routes the tops of the RTL
of c6797ad in run 40's build folder, with the base slice views. The
global-route row is the flow's report there (``make report-fecd
REPORT_STAGE=5_1_grt``). The routed rows are the flow's extraction of
6_final as the first round reads it, both corners loaded, with hold the
worst of the two corners (FF for the base top, SS for Rev B); they are
not sign-off's. The ECO rows are the first rounds with the branch target
of 678d862: Rev B's is read on its 6_final with each corner's extraction
(scripts/read_final.tcl), hold the worse corner (FF); the base top's was
stopped in detailed routing, since it could not end within the session.

The testbench and mutant runs are recorded in the same way.

.. table:: Verification runs

   ====  ==========  ===================================  ==============================================
   Run   Commit      Check                                Result
   ====  ==========  ===================================  ==============================================
   B1    b161125     signoff --only lock,design,bench     PASS, 16 of 16 items, latency 473 cycles,
                                                          230.4 Gb/s
   B2    a2b25a3     signoff --only lock,design,bench     PASS, 16 of 16 items
   M1    a2b25a3     signoff --only mutants               FAIL, 21 of 30 caught (26 needed), 13 of 20
                                                          in control (14 needed), 929 s
   B3    21e47d8     signoff --only lock,design,bench     PASS, 16 of 16 items (CI rehearsal on a
                                                          clean clone)
   M2    21e47d8     signoff --only mutants               PASS, 28 of 30 and 19 of 20 caught, 476 s
   C1    e32bf03     signoff --only coverage, each level  PASS, fecd 91.8% lines and 92.1% branches
                                                          before exclusions, 100% after
   B4    eb2cfec     signoff --only bench, each level     PASS, 12 of 12 runs at fecd, fecd_revb and
                                                          fecd_slice
   M3    eb2cfec     signoff --only mutants               fecd PASS 28 of 30 and 19 of 20; fecd_slice
                                                          FAIL 25 of 30 (26 needed), 19 of 20
   S1    15c3abc     signoff fecd_slice, whole run        FAIL: 22 checks pass; mutants, rtl, slack,
                                                          clocks, electrical, record fail (listed
                                                          in signoff/pending)
   R1    3eb2e6b     signoff --only rtl, slice            PASS on a slice synthesized with -nordff
                                                          (scratch configuration, 158 s); not taken
                                                          into the routed slice yet
   E1    3eb2e6b     signoff --only slack,clocks,         FAIL: port skew passes (32.8 ps), setup
                     electrical on the slice ECO          -75.9 ps, hold -55.4 ps (runs/06-slice-eco.rst)
   T1    7b7d703     signoff fecd, whole run, --record    FAIL: 24 checks pass (drc, lvs, ir, rtl,
                                                          equiv, gatesim, mutants, coverage among
                                                          them); structure, slack, clocks,
                                                          electrical, levels fail
   T2    7b7d703     signoff fecd --only structure        PASS with the reserved register bits listed
   T3    7b7d703     signoff fecd_revb --only slack,      FAIL: lvs passes; setup -57.7 ps, hold
                     clocks,electrical,lvs                -19.7 ps, port skew 90 ps, clock slew
                                                          272 ps, 394 slew pins at SS
   T4    09e4287     signoff fecd_revb, whole run,        FAIL: 24 checks pass (drc, lvs, ir, rtl,
                     --record                             equiv, gatesim, coverage among them);
                                                          mutants 25 of 30 and levels fail; slack,
                                                          clocks, electrical open
   S2    09e4287     signoff fecd_slice, whole run,       as S1, with the figures written to
                     --record                             runs/signoff.csv
   M4    c5fcad7     signoff --only lock,design,bench,    fecd_revb PASS 27 of 30 and 19 of 20; fecd
                     mutants (new directed patterns)      PASS 28 of 30; fecd_slice bench PASS
   T5    (note 8)    signoff fecd --only slack,clocks,    run 15: hold passes, setup -28.5 ps (17
                     electrical                           endpoints), port skew 57 ps (2 registers),
                                                          clock slew passes, 45 slew pins at SS
   T6    (note 8)    signoff fecd, whole run, --record    OPEN on run 16: 25 checks pass (drc, lvs,
                                                          ir, rtl, equiv, gatesim, mutants, coverage
                                                          among them); slack, clocks, electrical
                                                          and levels open, none failed
   M5    6294703     signoff fecd_slice --only lock,      PASS mutants: 27 of 30 and 19 of 20, with
                     design,bench,mutants                 mode func held in the inserted-logic
                                                          entry; the test pin mutant is set aside
                                                          by rule
   CI7   3d53587     .ci/run on a clean clone             9 passed, 0 failed, 2,132 s with 4 threads
                                                          beside two routing runs
   S3    3d53587     signoff fecd_slice, whole run,       23 checks pass, rtl and mutants among them;
                     --record                             slack, clocks, electrical open; FAIL only
                                                          on the pending row of the passing rtl check
   T7    3d53587     signoff fecd --only timing groups    on run 16 with the corrected views: setup
                     and levels                           -70.3 ps (119 endpoints), hold -14.3 ps,
                                                          233 slew pins, port skew 60 ps
   T8    3d53587     signoff fecd_revb, whole run,        OPEN on run 14: 25 checks pass (drc, lvs,
                     --record                             ir, rtl, equiv, gatesim, mutants, coverage
                                                          among them); slack, clocks, electrical
                                                          and levels open, none failed
   S4    0a9e6bb     signoff fecd_slice, whole run,       OPEN: 24 checks pass (drc, lvs, ir, rtl,
                     --record                             equiv, gatesim, mutants, coverage among
                                                          them); slack, clocks, electrical open
   S5    4742586     signoff fecd_slice, whole run,       FAIL on rtl alone (2,494 registers read as
                     --record, on run 19                  differing, equiv passing); 23 checks pass
                                                          (drc, lvs, ir, equiv, gatesim, mutants,
                                                          coverage among them); slack, clocks,
                                                          electrical open
   R2    4742586     signoff --only rtl, slice, on        PASS on 3_place; FAIL on 4_cts and 5_1_grt,
                     edited copies of run 19's stages     also without the SRAM clock buffers and
                                                          clones; PASS on 4_cts and 5_1_grt with the
                                                          repair's pin swaps undone
   T9    4742586     signoff fecd_revb, whole run,        stopped after 89 minutes in drc and mutants:
                     --record, on run 21                  22 checks pass (lvs, ir, rtl, equiv,
                                                          gatesim, coverage, routing among them);
                                                          slack, clocks, electrical open
   T9d   075281c     signoff fecd_revb --only drc,        PASS, 3 of 3 items, 507 of 2,535 windows, 1,710 s
                     -j 12, on run 21
   T10   075281c     signoff fecd, on run 20, every       PARTIAL: 23 checks pass (lvs, ir, rtl,
                     check but drc and mutants            equiv, gatesim, coverage, routing among
                                                          them); slack, clocks, electrical and
                                                          levels open
   CI8   075281c     .ci/run on a clean clone             9 passed, 0 failed, 1,819 s with 4 threads
                                                          beside two sign-off runs
   R3    1bb37f0     signoff --only rtl, slice, run 19,   FAIL as in S5 (2,494 registers read as
                     with signoff 1.6d again              differing), 166 s
   S6    5867b8f     signoff fecd_slice, whole run,       OPEN: 23 checks pass (drc, lvs, ir, equiv,
                     -j 2 --record, on run 22             gatesim, mutants, coverage among them);
                                                          rtl (tool row), slack, clocks, electrical
                                                          open, none failed, 4,300 s
   P1    5867b8f     make pin-swaps-fecd_slice and        PASS: 96 input pin swaps between the placed
                     pin-swaps-selftest, on run 22        and the final netlist, each keeping its
                                                          cell's function, no other difference;
                                                          self-test fails a planted A1/B swap of an
                                                          AOI21 and passes a planted A1/A2 swap
   T11   5867b8f     signoff fecd, on run 23, every       PARTIAL: 23 checks pass (lvs, ir, rtl,
                     check but drc and mutants, -j 2      equiv, gatesim, coverage, routing among
                                                          them); slack, clocks, electrical and
                                                          levels open, 1,902 s
   T12   5867b8f     signoff fecd_revb, on run 24,        PARTIAL: 23 checks pass (lvs, ir, rtl,
                     every check but drc and mutants,     equiv, gatesim, coverage, routing among
                     -j 2 --record                        them); slack, clocks, electrical and
                                                          levels open, 1,598 s
   T11d  5867b8f     signoff fecd --only drc -j 8,        PASS, 3 of 3 items, 520 of 2,600 windows, 2,469 s
                     on run 23
   T12d  5867b8f     signoff fecd_revb --only drc         PASS, 3 of 3 items, 507 of 2,535 windows,
                     -j 12, on run 24                     1,742 s (a first try at -j 4 beside other
                                                          runs was stopped for time)
   F3    5867b8f     make flat-timing-fecd and            fecd: setup -42.5 ps (the slices' own
                     flat-timing-fecd_revb, runs 22       miss), hold -22.6 ps at SS and -10.7 ps at
                     to 24                                FF; fecd_revb: setup -42.5 ps, hold +6.3 ps
                                                          at SS and -44.6 ps at FF
   CI9   5867b8f     .ci/run on a clean clone             9 passed, 0 failed, 1,701 s with 4 threads
                                                          beside two DRC runs
   CI10  e4e045d     .ci/run on a clean clone             9 passed, 0 failed, 1,408 s with 8 threads
   S7    3c59add     signoff fecd_slice, whole run,       OPEN: 23 checks pass (drc, lvs, ir, equiv,
                     -j 4 --record, on run 25             gatesim, mutants, coverage among them);
                                                          rtl (tool row), slack, clocks, electrical
                                                          open, none failed, 1,800 s
   S8    6913c41     signoff fecd_slice, whole run,       FAIL on the clocks row alone, which had
                     -j 4 --record, on run 27             nothing left to cover (clocks passes); 24
                                                          checks pass (rtl, drc, lvs, ir, equiv,
                                                          gatesim, mutants, coverage among them);
                                                          slack and electrical open, 1,917 s
   T13a  3c59add     signoff fecd --only slack,clocks,    slack and electrical pass (+3.3 ps setup,
                     electrical, on run 26 with run 25's  +9.1 ps hold), port skew 60.8 ps at SS
                     slice views
   T13   6913c41     signoff fecd, on run 26 with the     FAIL on lvs (GDS merged with the run 25
                     run 27 slice, every check but drc    slice) and the electrical row (slew
                     and mutants, -j 2 --record           passes); 22 checks pass; slack (-41.4 ps,
                                                          2 endpoints), clocks and levels open
   T13l  6913c41     signoff fecd --only lvs, run 26      PASS, 7 of 7 items, 559 s
                     merged with the run 27 slice
   T13d  b1602c7     signoff fecd --only drc -j 10,       PASS, 3 of 3 items, 520 of 2,600 windows,
                     run 26 merged with the run 27 slice  2,112 s (a first try at -j 4 was stopped
                                                          for time after 144 windows)
   CI11  6913c41     .ci/run on a clean clone             9 passed, 0 failed, 1,548 s with 8 threads
                                                          beside sign-off and flow runs
   CI12  b1602c7     .ci/run on a clean clone             9 passed, 0 failed, 1,536 s with 8 threads
                                                          beside sign-off runs
   O3    6913c41     make check-final, scan-sim and       slice, run 25 and run 27: floorplan check,
                     pin-swaps on the slice               scan shift (4 chains) and pin swap check
                                                          (106 and 107 swaps) pass
   T14   6913c41     signoff fecd_revb, on run 24 with    PARTIAL: 23 checks pass (lvs, ir, rtl,
                     the run 27 slice, every check but    equiv, gatesim, coverage, routing among
                     drc and mutants, -j 2 --record       them); slack (-49.2 ps setup, -44.6 ps
                                                          hold at FF), clocks, electrical and
                                                          levels open, 1,791 s
   F4    6913c41     make flat-timing-fecd and            fecd: setup -30.0 ps (the slices' own
                     flat-timing-fecd_revb, runs 26,      miss), hold +3.9 ps at SS and -2.5 ps at
                     24 and 27                            FF; fecd_revb: setup -31.5 ps (lane 1
                                                          into its slice), hold +6.3 ps at SS and
                                                          -44.6 ps at FF
   O4    6913c41     make check-final-fecd and            PASS: utilization 69.5%, SLVT 4.4%,
                     scan-sim-fecd, run 26;               channel 9.98 um; all 20 chains shift;
                     check-final-fecd_revb, run 24        Rev B's pins at the base coordinates of
                                                          run 26
   CI13  4d29c53     .ci/run on a clean clone             9 passed, 0 failed, 1,684 s with 4 threads,
                                                          niced beside a slice ECO round
   S10   dab8dce     signoff fecd_slice, whole run,       OPEN: 25 checks pass (drc, lvs, ir, equiv,
                     -j 4 --record, on run 30             gatesim, mutants, rtl, clocks among
                                                          them); slack (-10.0 ps, 3 endpoints) and
                                                          electrical (10 slew pins at FF) open
   S11   843aedd     signoff fecd_slice, whole run,       FAIL on the slack row alone, which had
                     -j 4 --record, on run 31             nothing left to cover (every slack item
                                                          passes: +1.8 ps setup, +4.0 ps hold at
                                                          FF); 25 checks pass; electrical open (10
                                                          slew pins at FF, up to 0.3268 ns)
   O5    843aedd     make check-final, scan-sim and       PASS: utilization 47.7%, SLVT 21.2% of
                     pin-swaps on the slice, run 31       69,429 cells; 4 chains shift; 122 pin
                                                          swaps, each keeping its cell's function
   T16   986cba8     signoff fecd_revb, on run 24 with    PARTIAL: 23 checks pass (lvs, ir, rtl,
                     the run 31 slice, every check but    equiv, gatesim, coverage, routing among
                     drc and mutants, -j 2 --record       them); slack (-46.1 ps setup, -44.6 ps
                                                          hold at FF), clocks, electrical and
                                                          levels open
   F5    986cba8     make flat-timing-fecd_revb and       fecd_revb: setup -28.4 ps, hold +6.3 ps at
                     scan-sim-fecd_revb, run 24 with      SS and -44.6 ps at FF; all 20 chains shift
                     the run 31 slice
   T15   986cba8     signoff fecd, on run 32 with the     FAIL on lvs (GDS merged with the run 30
                     run 31 slice, every check but drc    slice) and on the pending rows for slack
                     and mutants, -j 4 --record           and clocks, which had nothing left to
                                                          cover (every slack and clocks item
                                                          passes: +22.1 ps setup, +15.1 ps hold at
                                                          FF, port skew 45.8 ps); 23 checks pass;
                                                          levels open
   T15l  986cba8     signoff fecd --only lvs, run 32      PASS, 7 of 7 items, 555 s
                     merged with the run 31 slice
   T15b  44cccf7     signoff fecd --only slack,clocks,    PASS, slack 42 of 42, clocks 16 of 16,
                                                          electrical 13 of 13 items, 602 s
                     electrical, run 32, rows taken out
   T15d  44cccf7     signoff fecd --only drc -j 8, run    PASS, 3 of 3 items, 520 of 2,600 windows,
                                                          about 40 minutes
                     32 merged with the run 31 slice
   F6    986cba8     make flat-timing-fecd, runs 32 and   PASS: setup +2.1 ps, hold +24.0 ps at SS
                     31                                   and +8.2 ps at FF
   O6    986cba8     make check-final-fecd, scan-sim-     PASS: utilization 69.5%, SLVT 4.5%,
                     fecd, run 32; check-final-fecd_revb  channel 9.98 um; all 20 chains shift;
                     on run 24                            Rev B's pins at the base coordinates of
                                                          run 32
   CI14  45126aa     .ci/run on a clean clone             9 passed, 0 failed, 1,735 s with 4 threads,
                                                          niced beside a top ECO round and sign-off
                                                          runs
   CI15  0b773ac     .ci/run on a clean clone             9 passed, 0 failed, 1,819 s with 4 threads,
                                                          niced beside slice and Rev B rounds
   O7    0b773ac     make check-final, scan-sim and       PASS: utilization 47.7%, SLVT 21.2% of
                     pin-swaps on the slice, run 35       69,430 cells; 4 chains shift; 122 pin
                                                          swaps, each keeping its cell's function
   S12   9a946f2     signoff fecd_slice, whole run,       SIGNOFF PASS, 27 checks: setup +4.0 ps at
                     -j 6 --record, on run 35             SS, hold +3.2 ps at FF, slew 0.281 ns at
                                                          FF, drc, lvs, mutants among them, 1,403 s
   T18a  c21ddba     signoff fecd_revb --only slack,      setup +22.1 ps, slew and port skew (39.4
                     clocks,electrical, run 36 with the   ps) pass; hold -17.7 ps at FF on 61 SRAM
                     run 35 slice                         write data endpoints; clocks and
                                                          electrical FAIL only on their stale rows
   T17   9a946f2     signoff fecd, whole run, -j 6        SIGNOFF PASS, 29 checks with levels, drc
                     --record, on run 32 merged with      and mutants: setup +22.1 ps, hold +15.1
                     the run 35 slice                     ps at FF, port skew 45.8 ps, 3,958 s
   F7    9a946f2     make flat-timing-fecd, runs 32       PASS: setup +4.3 ps, hold +23.8 ps at SS
                     and 35                               and +8.2 ps at FF
   O8    9a946f2     make check-final-fecd and            PASS: utilization 69.5%, SLVT 4.5%,
                     scan-sim-fecd, run 32 with run 35    channel 9.98 um; all 20 chains shift
   T18b  f3ff29f     signoff fecd_revb --only slack,      every item passes: setup +18.5 ps, hold
                     electrical, run 37                   +10.1 ps at FF, slew 0.308 ns at SS; FAIL
                                                          only on the stale pending rows
   F8    f3ff29f     make flat-timing-fecd_revb, runs     PASS: setup +4.3 ps, hold +17.8 ps at SS
                     37 and 35                            and +8.2 ps at FF
   O9    f3ff29f     make check-final-fecd_revb and       PASS: utilization 71.8%, SLVT 4.2% of
                     scan-sim-fecd_revb, run 37 with      40,652 cells, pins and macros at the
                     run 35                               base's coordinates; all 20 chains shift
   T18   f3ff29f     signoff fecd_revb, whole run, -j 8   SIGNOFF PASS, 29 checks with levels, drc
                     --record, on run 37 with the run     and mutants: setup +18.5 ps, hold +10.1
                     35 slice                             ps at FF, port skew 40.1 ps, 3,006 s
   CI16  2850c8a     .ci/run on a clean clone             9 passed, 0 failed, 1,896 s with 4 threads,
                                                          niced beside sign-off run T18
   CI17  83a0b11     .ci/run on a clean clone             9 passed, 0 failed, 1,456 s with 8 threads
                                                          on an otherwise idle machine
   CI18  20b24ca     .ci/run on a clean clone             10 passed, 0 failed, 1,732 s with 4 threads,
                                                          niced beside run 38
   CI19  a71f097     .ci/run on a clean clone             10 passed, 0 failed, 1,790 s with 4 threads,
                                                          niced beside run 38
   S13   925abaa     signoff fecd_slice, whole run, -j 4  SIGNOFF PASS, 28 checks with drc, lvs and
                     (make signoff-fecd_slice's           mutants: setup +4.0 ps, hold +3.2 ps at
                     command), on run 38's slice          FF, as S12; 2,262 s beside the tops' rounds
   CI20  1e2cf4e     .ci/run on a clean clone             10 passed, 0 failed, 1,659 s with 4 threads,
                                                          niced beside run 38
   CI21  11af69c     .ci/run on a clean clone             10 passed, 0 failed, 1,303 s in its steps, 4
                                                          threads, niced beside run 39
   CI22  54fe30d     .ci/run on a clean clone             10 passed, 0 failed, 1,396 s in its steps, 4
                                                          threads, niced beside run 39
   CI23  fdccdcf     .ci/run on a clean clone             10 passed, 0 failed, 1,320 s in its steps, 4
                                                          threads, niced beside run 39
   S14   fdccdcf     signoff fecd_slice, whole run, -j 7  SIGNOFF PASS, 28 checks with drc, lvs and
                     in make signoff, on run 39's slice   mutants: setup +4.0 ps, hold +3.2 ps at
                                                          FF, as S12; record 16 of 16; 968 s
   T19   fdccdcf     signoff fecd, whole run, -j 7 in     SIGNOFF FAIL: 28 checks pass with drc
                     make signoff beside S14, on run      (timing equal to T17: setup +22.1 ps, hold
                     39's third round                     +15.1 ps at FF, port skew 45.8 ps); levels
                                                          and record fail, since S14 had emptied the
                                                          slice's folder when T19 started
   O10   fdccdcf     make check-final, scan-sim (all      PASS; flat timing and the reset simulation
                     levels) and pin-swaps-fecd_slice     were stopped unread
                     in make signoff, run 39
   CI24  6e3ed80     .ci/run on a clean clone             10 passed, 0 failed, 1,399 s in its steps, 4
                                                          threads, niced beside run 39
   S15   6e3ed80     signoff fecd_slice, whole run, -j 7  SIGNOFF PASS, 28 checks with drc, lvs and
                     in make signoff, alone, on run 39's  mutants: setup +4.0 ps, hold +3.2 ps at
                     slice                                FF; record 16 of 16; 954 s
   T20   6e3ed80     signoff fecd, whole run, -j 7 in     SIGNOFF PASS, 30 checks with levels, drc,
                     make signoff after S15, on run 39's  mutants and record (17 of 17): setup +22.1
                     third round                          ps, hold +15.1 ps at FF, port skew 45.8 ps,
                                                          as T17
   O11   6e3ed80     make signoff's own checks beside     PASS: floorplan check of the three levels,
                     T20: check-final, scan-sim (all      scan shift of all chains, 122 pin swaps,
                     levels), pin-swaps, flat-timing      flat timing +4.3 ps setup and +8.2 ps hold
                     (both tops), xsim, on run 39         at FF on both tops (as F7, F8), XSIM PASS
   T21   6e3ed80     signoff fecd_revb, whole run, -j 7   SIGNOFF PASS, 30 checks with levels, drc,
                     in make signoff after T20, on run    mutants and record (17 of 17): setup +18.5
                     39's third round                     ps, hold +10.1 ps at FF, port skew 40.1 ps,
                                                          as T18; make signoff then ends with every
                                                          step passed
   B5    1577fc6     signoff --only lock,design,bench,    PASS: 16 of 16 bench items on the new core
                     coverage (the test command)          reset, coverage 100% (604 lines, 220
                                                          branches) with the listed exclusions
   M6    1577fc6     signoff --only mutants (in the       PASS: 28 of 30 and 19 of 20 caught; the
                     same run)                            survivors are those of S15, in slice logic
   B6    1577fc6     the same bench with rtl/fecd.sv and  FAIL as it must: core_reset,
                     rtl/fecd_regs.sv of 5366372          register_reset and registers, 13 of 16
   E2    c6797ad     make early-fecd, early-fecd_revb     SIGNOFF PARTIAL: lock, sdc, constrained and
                                                          exceptions pass at both tops
   X1    c6797ad     make xsim, make xsim-selftest        XSIM PASS; the self-test fails as it must
   RP1   c6797ad     scripts/reset_paths.tcl (make        PASS on the new synthesis and on run 40's
                     reset-paths-TOP FLAT_STAGE=4_cts),   tops after the tree: the first stage and 8
                     make reset-paths-selftest            register-side endpoints; FAIL on 5366372's
                                                          synthesis, 391 clk endpoints
   CI25  1577fc6     .ci/run on a clean clone             10 passed, 0 failed, 3,392 s in its steps, 4
                                                          threads, niced beside run 40
   T22   f6f8721     signoff --only crossings, both tops  PASS, 9 of 9 items at each top (scratch
                     after the tree (run 40)              configurations naming 4_cts.odb)
   T23   f6f8721     signoff --only equiv,rtl, both tops  PASS: equiv 6 of 6 and rtl 6 of 6 items at
                     after the tree (run 40)              each top, in func with scan_en and
                                                          test_mode at 0
   RP2   bb0209c     make reset-paths-TOP FLAT_STAGE=     PASS at both tops: the first stage (+864.3
                     6_final, ECO level lists empty       and +894.9 ps) and 8 register-side
                     (run 41's routed base layouts)       endpoints (runs/reports/TOP_reset_paths_RP2.txt)
   T24   903a321     signoff --only slack,clocks,         FAIL on slack (setup -60.1 ps on one endpoint,
                     electrical, Rev B's first round of   lane 1's row_data[15] into slice 1; every
                     run 41 with the base slice views     hold item passes, +2.6 ps at FF) and
                     (scratch configuration)              electrical (9 slew pins at SS, worst 0.3826
                                                          ns); clocks passes 16 of 16, port skew
                                                          49.2 ps
   T25   903a321     signoff --only slack,clocks,         FAIL, as a base layout before its rounds:
                     electrical, the base top's routed    setup -1.7 ps (1 endpoint), hold -43.6 ps at
                     base of run 41 with the base slice   FF (203 endpoints), port skew 104.9 ps at
                     views (scratch configuration)        SS, clock slew 168.7 ps at TT (146 pins),
                                                          428 slew pins at SS
   CI26  678d862     .ci/run on a clean clone             10 passed, 0 failed, 3,053 s in its steps, 4
                     (LOCK N/A: no shared folder beside   threads, niced beside two top routings
                     the clone)
   ====  ==========  ===================================  ==============================================

Run M1 left survivors that needed more decoding activity than the
near-threshold workload gives. A stress case beyond the threshold, which
the generator checks for the rare rules in every lane, went into the
clustered-gap run, and the bench gained checks on the reset edge and on
outputs that change only when valid. The survivors of M2 are a
reliability bit of a block SRAM's write data, which nothing reads back, a
drain comparator for a queue entry and column that no input reaches, and
one queue write enable that needs a rare mix of pushes. Mutants whose only
effect is on the event and valid flags of slices 1 to 3 cannot be seen at
the ports, because the top takes those flags from slice 0.
