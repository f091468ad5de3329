..
   ===========================================================================
   21-slice-final.rst : the slice's last steps and final views rebuilt
   ===========================================================================

=================================================
Run 43: the Slice's Last Steps and Final Views
=================================================

Where it stood
==============

Run 42 (runs/20-slice-rounds.rst) rebuilt the slice's first and second
rounds equal to runs 22 and 25, and its third round was in detailed
routing at the session's stop. Its detailed routing had in fact ended
(14:29 UTC) before the stop, and the stop came in the report step that
follows it. The build folder of runs 40 to 42 was still on the machine;
the clone was brought to a1e15da, which changed documents only.

The run
=======

``make fecd_slice-eco7`` went on from the third round's report (the
recorded thread counts: 8 for the rounds), alone on the machine but for
three short reads of Rev B's layouts (below), with the routing gate
(scripts/drgate.py) running. The hashes are those of
scripts/layout_hashes.sh (netlist, SPEF and DEF of each step's 6_final).

.. table:: Run 43

   ======================  ============================================================================
   Step                    Outcome
   ======================  ============================================================================
   slice eco3              report and GDS from 15:57 to 16:05 UTC (the 6_1_fill of run 42 was
                           complete: detailed routing 1 hour 12 minutes, 29.3 GB peak, no violation
                           left); 538ce8126139, 4b4f4f01dfcc, 95fd92cdb7ae, equal to run 27
   slice eco4              from 16:05; after placement setup +30.3 ps at SS, hold +15.0 ps at FF;
                           69 cells added, 33 resized or moved, 236 nets and 49 neighbours routed
                           again; detailed routing 1 hour 13 minutes, 28.8 GB peak, no violation
                           left; report and GDS at 17:47; 004455803fac, f3bd63e769b6,
                           15a2d05f2293, equal to run 29
   slice eco5              from 17:47; after placement setup +30.3 ps at SS, hold +15.0 ps at FF; 80
                           cells added, 32 resized or moved, 1 removed, 255 nets and 54 neighbours
                           routed again; detailed routing 1 hour 13 minutes, 29.1 GB peak, no
                           violation left; report and GDS at 19:34; 04a14330e303, 9b55e9483966,
                           4c273d9bcc0b, equal to run 30
   slice eco6              threshold-voltage step from 19:34, no routing: setup -10.0 ps (TNS -15.4) at
                           SS before, +1.8 ps after 8 swaps to SLVT, hold +8.2 ps at FF in its own
                           read; SLVT 21.2% of 69,429 cells; report and GDS at 19:48;
                           cd42f40444a3, f75d9751ce03, 56e06a2f6f83, equal to run 31
   slice eco7              from 19:48; after placement setup +4.4 ps at SS, hold +8.2 ps at FF; 1 cell
                           added, 2 nets routed again; detailed routing 1 hour 2 minutes (the whole
                           slice checked, as in each slice round), 29.7 GB peak, no violation left;
                           report and GDS at 21:16; 0d1c82e66a85, d8cd8e3cbb63, ff69ee485544, equal
                           to run 35
   final slice views       ``make fecd_slice-eco7-views``: LEF and the slow, typical and fast views,
                           each corner in a run of its own, at 21:22
   ======================  ============================================================================

Every step came out equal to its recorded run, so with run 42 the
slice's seven steps stand as in run 39 for the present commit, and the
final slice's views, which the tops' later rounds read, exist in the
build folder. The tops' rounds with them and every sign-off run of the
new layouts have not run.

The trial second round of Rev B read again
===========================================

Run 42's trial second round on Rev B (scratch flow variant eco2try, base
slice views, stopped before detailed routing) ended its setup repair with
slice 0's scan_in[0] at -36.2 ps, where the placed database read with
the extraction for every net that has one gave +48.5 ps. Two reads of
this session explain the difference (session scratch scripts, not kept;
base slice views, slow corner, 4 threads each):

- Rev B's first round, routed, read with its extraction: the path into
  scan_in[0] of slice 0 has +22.6 ps. It runs from the port through five
  buffers; the stage from place16739 to place16737 (about 170 um) takes
  83.0 ps and the one from wire30618 to wire32876 (about 150 um) 130.0 ps
  with wire32876 in RVT.
- The trial's placed database, every net with an extraction, then one net
  of the path after another estimated by the platform's estimate with the
  wire RC scaled by 1.15, as the round estimates the nets that it changes:

  ::

     extraction for every net                         +48.5 ps
     net30613 (wire30618 to wire32876) estimated      +27.3 ps
     net32871 (wire32876 to the slice pin) estimated  +26.4 ps
     net1049 (input1050 to place16739) estimated      +26.1 ps
     net16734 (place16739 to place16737) estimated    -35.4 ps

  With the unscaled estimate the same steps read +48.5, +50.4, +54.1,
  +53.9 and +19.9 ps.

The trial resized input1050 (BUFx2 to BUFx6f) and wire32876 (RVT to
SLVT), which speed the path up; place16739 and place16737 end the round
as they were. The round's -36.2 ps is reproduced only with net16734
estimated, so the resizer, which estimates again the nets around a cell
that it sizes, most likely sized one of that net's cells and then took the
size back (its resize count falls from 12 to 11 at iteration 22, where
scan_in[0] falls from +22.9 to -35.8 ps), leaving the net with its
estimate. The round does not route net16734 again, since its cells are
unchanged, so the -36.2 ps of the round's own figures is not what the
round would route: the routed endpoint should lie near the extraction's
figure, less what routing net30613 again (its load was resized) costs, 0
to 21 ps in the two estimates above. This is a reading, not a routed
result: the real second round is routed and read before its figures are
taken as its outcome (Open).

Open
====

- The tops' rounds with the final slice's views: the base top's first
  round (every net routed again, ``make fecd-eco``), then its second and
  third; Rev B's second round (``make fecd_revb-eco2``, only the changed
  nets) and third. The base top's first round and Rev B's second can run
  side by side (about 17 GB each in detailed routing); neither can run
  beside a slice routing.
- Rev B's second round: whether slice 0's scan_in[0] routes near the
  extraction's figure, as read above, is shown only by routing it. If the
  resizer's estimates of unrouted nets mislead the round's later steps,
  the round's script would have to read the extraction again after each
  repair; flow/scripts/top_eco.tcl is an input of Rev B's routed first
  round as well, so such a change would make that round out of date
  unless it goes into a file that only the later rounds read.
- Sign-off of all three levels on the new layouts, with ``--record``;
  the reset path check, flat timing, the scan shift simulation and the
  floorplan check on the final layouts.
