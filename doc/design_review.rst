..
   ===========================================================================
   design_review.rst : findings of the plan reviews and their cover
   ===========================================================================

=================================
Crawfish-FECD Design Review
=================================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was later worked from
the same two documents. Each finding below has a failing case, a severity,
the fix taken into the specification or the reason for none, and the test
or run that covers it. Runs are those of the top-level testbench
(``+test=NAME``) and of the physical flow.

1. First Review
===============

The findings of the first review are listed below.

.. table:: First review findings

   ====  ====================================  ========  ===================================  ==================
   ID    Failing case                          Severity  Fix                                  Cover
   ====  ====================================  ========  ===================================  ==================
   R1    A decode read at step 63 is granted   serious   Decodes carry their pair; writes     directed
         after the bank shift, so its writes             routed by pair, dropped for a pair
         land in the wrong pair; P0's flips              that left; no row update on the
         race the drain of row 0                         oldest SRAM at step 63; drain
                                                         applies queued flips (spec 3.7 to
                                                         3.9)
   R2    Three decoders fill one flip queue    serious   Room reserved in decoder order        directed, workload
         with six flips while each checked               against the queue's occupancy (spec
         room for two                                    3.7); queue overflow assertion in
                                                         the RTL
   R3    A collision is resolved before the    serious   Cancel first, then collisions         directed
         stale cancel, so a bit is never                 among survivors (spec 3.7)
         flipped
   R4    The double-error step always          serious   Step taken at or below the level      directed
         succeeds, so a tied minimum adds                and once per entry; tie rule fixed
         errors                                          (spec 3.3, 3.4; see S1 and S2)
   R5    With three decoders half of P2 is     serious   One decoder on a pair takes           directed, with
         never decoded                                   codeword w (spec 3.5)                 DECODERS = 3
                                                                                               built
   R6    After a core reset the first block    serious   Loaded flags; no decode of a pair     core_reset,
         has no predecessor and the drain                until both blocks are loaded;         misplaced
         reads unwritten SRAMs                           out_valid low until the first
                                                         loaded block drains (spec 3.2)
   R7    A register reset alone clears         serious   Applied copy in the core; payload     register_reset
         counters or changes settings                    and request phase kept through
                                                         wb_rst_i (interface 5.2)
   R8    The latency bound rests on an         serious   Gearbox rule stated and checked by    line_rate,
         unstated input rule                             the bench; clustered-gap run for      gaps
                                                         function (spec 1.5, 8.1)
   R9    Slice cell estimate short (38,000     serious   None to the rule: DECODERS set        first synthesis
         against 28,000)                                 within 3 to 6 nearest the estimate,   (spec 9.1)
                                                         size corrected if still off
   R10   Utilization sized on the synthesized  serious   Core sized from synthesized area x    first placement
         area                                            1.2 plus SRAM hold buffers (spec 7)
   R11   De-interleaver read the SRAM being    minor     Read of word n+1-D issued at word n   every model
         written                                         to the other SRAM (spec 2.2)          compare
   R12   No room for the column's minimum      minor     Reliability held in completing        directed
         reliability                                     entries (spec 3.4)
   R13   Core reset could tear a snapshot      minor     Snapshot registers have no reset      core_reset
   R14   Three stacked SRAMs 140.4 um with no  minor     Columns take 145 um with a halo       floorplan check
         halo
   R15   Throughput limit had 0.2% margin      minor     Limit 228.5 Gb/s                      workload
   R16   Own scripts would repeat sign-off     minor     Budgets and crossings set in the      signoff runs
         checks                                          sign-off configurations
   ====  ====================================  ========  ===================================  ==================

2. Second Set of Cases
======================

The second set of cases is listed below. Each was taken into the
specification before the RTL was written.

.. table:: Second set of cases

   ====  ====================================  ========  ===================================  ==================
   ID    Failing case                          Severity  Fix                                  Cover
   ====  ====================================  ========  ===================================  ==================
   S1    A double-error decode flips back a    serious   Any granted flip at the stored        directed
         least reliable bit that a crossing              index disarms the entry, in the
         decode already corrected                        completing pair too; only a row
                                                         that replaces the index clears it
                                                         (spec 3.3, 3.4)
   S2    The unique-minimum condition blocks   serious   Uniqueness dropped; the lowest        directed
         the correction of a four-error                  least reliable position is kept on
         square with tied minima                         a tie (spec 3.3)
   S3    A register reset sends a false        serious   Request phase and payload kept        register_reset,
         request that loads defaults into                through wb_rst_i; a new request       power_on
         the core                                        waits for the acknowledge; the core
                                                         adopts the phase in reset
                                                         (interface 4.2, 5)
   S4    After a core reset alone the          serious   The register side sends APPLIED       core_reset
         settings differ from those the                  again after rst_n, and the core
         register file reports                           accepts no input until it has them
                                                         (interface 5.1)
   S5    The line rate breaks the input gap    serious   Rule of at most three idle cycles     line_rate
         rule, so latency is checked under               in any 28; latency budgeted in
         easier traffic                                  words (spec 1.5, 8.1)
   ====  ====================================  ========  ===================================  ==================
