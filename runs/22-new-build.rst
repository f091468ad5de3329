..
   ===========================================================================
   22-new-build.rst : the chain of the new RTL started again from an empty folder
   ===========================================================================

=================================================
Run 44: the Chain Started Again
=================================================

Where it stood
==============

The build folder of runs 40 to 43 (the slice's base flow and seven steps,
its final views, both tops routed and Rev B's first round) was no longer
on the machine, so every stage had to be built again from committed
files. The RTL is that of c6797ad; the slice's RTL and every input of its
flow are those of 5366372, so its steps are expected to repeat runs 19 to
35 exactly at the pinned thread counts, and the tops' base flows to repeat
run 41.

Order
=====

A clean clone of 7d1ae82 in /var/cache (build folder beside it), brought
to f91a222 before the tops' steps began (that commit changes only
scripts/tops_beside.sh, which no stage reads). The routing gate
(scripts/drgate.py, 40 GB) ran throughout.

- ``make fecd_slice-views``: the slice's base flow, its base views, then
  its seven steps and the final views, alone in detailed routing.
- ``make fecd-synth`` and ``make fecd_revb-synth`` beside the slice's
  synthesis; then ``scripts/tops_beside.sh fecd`` and ``scripts/tops_beside.sh
  fecd_revb``, which wait for the base slice views and run each top's base
  flow by the Makefile's own commands.
- The Rev B script was stopped during its global route and its base flow
  finished by the same commands, so that Rev B's first round (every net
  routed again, base slice views) does not take the gate ahead of the
  slice's rounds: it can route beside the base top's first round, which
  waits for the final slice views, where alone it would hold the gate for
  an hour on its own.

The machine routes the slice's base flow in 56 minutes at 10 threads,
against 37 minutes in run 39 and 2 hours 7 minutes in run 40.

The run
=======

Hashes are those of scripts/layout_hashes.sh (netlist, SPEF and DEF of
each step's 6_final).

.. table:: Run 44

   ======================  ============================================================================
   Step                    Outcome
   ======================  ============================================================================
   slice base              from 16:24 UTC; detailed routing 56 minutes at 10 threads (17:03 to 17:59),
                           26.7 GB peak, 0 violations; b35850d150db, dfb7596c6145, 7df1f1f9c807,
                           equal to run 19; base views at 18:06
   slice eco               from 18:06; after placement setup +20.8 ps, hold +34.1 ps at SS and +15.0
                           ps at FF (as run 42); 262 cells added, 109 resized or moved, 888 nets
                           changed, every net routed again; detailed routing 58 minutes at 8 threads
                           (18:17 to 19:16), 29.1 GB peak; f416608aecd3, b268d9a0d773,
                           a3930294ac26, equal to run 22
   fecd base               global route ended with hold repair short of its margin (1,576 hold
                           endpoints, 72 hold buffers, RSZ-0064), tns max -14.3 ps, tns min -39.7 ps
                           in the flow's read; held at the gate from 19:04, detailed routing 19:16
                           to 20:17 beside Rev B's, 15.3 GB peak, 0 violations; GDS at 20:26;
                           1aae9161fcc3, 14293fab4b64, 59fc5ddbf82f, equal to run 41
   fecd_revb base          global route: 1,221 hold endpoints, 19 hold buffers, tns max 0, tns min
                           -1.9 ps; held at the gate from 18:54, detailed routing 19:16 to 20:18,
                           15.4 GB peak, 0 violations; GDS at 20:25; 0ea8930d3c65, 215668418f6e,
                           bf9b636fff7d, equal to run 41
   slice eco2              placed by 19:33 (after placement setup +20.0 ps, hold +34.3 ps at SS and
                           +15.0 ps at FF; 88 cells added, 54 resized or moved, 2 removed, 368
                           changed nets and 1,160 neighbours routed again); held at the gate while
                           the tops routed, detailed routing 20:18 to 21:03, 28.9 GB peak, 0
                           violations; GDS at 21:08; a97b5ad61cba, 7e24fc4f8dbf, f223de30f00a,
                           equal to run 25
   slice eco3              placed by 21:19 (after placement setup +20.1 ps, hold +34.2 ps at SS and
                           +15.0 ps at FF; 73 cells added, 40 resized or moved, 281 changed nets and
                           846 neighbours routed again); detailed routing 21:19 to 21:56, 28.6 GB
                           peak, 0 violations; GDS at 22:01; 538ce8126139, 4b4f4f01dfcc,
                           95fd92cdb7ae, equal to run 27
   slice eco4              started at 22:01, before detailed routing at the session's stop; it
                           starts again from its stage start
   ======================  ============================================================================

What it shows and what it does not
==================================

- Every step finished so far, built again on this machine from committed
  files, equals its recorded run (runs 19, 22, 25 and 27, and both tops'
  base layouts of run 41), so the chain repeats exactly at the pinned
  thread counts and with the gate's pauses.
- No round of a top on the present RTL has been routed in this build,
  and no level has been signed off on it. The reset path check of run
  41 (RP2) read the same routed base layouts as this run.
- The build folder is kept on the machine under /var/cache; whether a
  later session finds it again depends on the machine. A session that
  finds it goes on from the last finished stage by the same commands.

Left
====

- The slice: its fourth and fifth rounds, the threshold-voltage step and the
  seventh round (runs 29 to 35), then its final views (``make
  fecd_slice-views`` goes on from where it stopped).
- Rev B's first round (``scripts/tops_beside.sh fecd_revb``, which finds
  the base flow made): routed beside the base top's first round, once
  the final slice views exist.
- The base top's three rounds and Rev B's second and third, with the
  final slice views (``scripts/tops_beside.sh fecd``, already waiting
  for them at the stop, and the Rev B script above).
- ``make signoff`` on the finished build, with ``--record`` sign-off
  runs; the own checks on the final layouts; the hand-off views.
