..
   ===========================================================================
   01-first-synthesis.rst : slice cell count and the choice of DECODERS
   ===========================================================================

==================================
Run 01: First Synthesis Count
==================================

The whole slice RTL was synthesized flat by Yosys and mapped by ABC to the
ASAP7 RVT cells at the slow corner, once for each decoder count. The plan
sets DECODERS within 3 to 6 nearest the requirements' 28,000 cells.

.. table:: Slice cells by decoder count

   ==========  ========  ==========  =====
   DECODERS    Cells     Flip-flops  SRAMs
   ==========  ========  ==========  =====
   3           48,965    6,786       6
   4           57,377    6,888       6
   ==========  ========  ==========  =====

By unit at DECODERS = 4 the window held about 42,700 cells, of which the
bank write logic (the crossing updates of P0, P1, P2 and the completing
pair) was about 20,700, the completing bank 7,500 and the load unit 5,200.
The rest of the slice (SRAM ports, flip queues, drain, events) was about
15,800 cells. DECODERS = 3 was chosen. Both counts are well above the
estimate, so the planned size was corrected in the specification rather
than cutting function. The flow's own synthesis of run 04 (LVT, RVT and
SLVT, with its adder settings) counts 62,576 cells for the same RTL.
