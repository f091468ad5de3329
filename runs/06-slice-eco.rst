..
   ===========================================================================
   06-slice-eco.rst : clock and timing ECO on the routed slice
   ===========================================================================

=====================================
Run E1: Slice ECO
=====================================

Run E1 took the routed slice of run 12 through flow/scripts/slice_eco.tcl
(``make fecd_slice-eco``, flow variant eco, 4 threads) to move the SRAM
clocks and the late port registers without changing the outline, pins or
LEF. It was not taken into the tops, because routing undid what the clock
steps gained.

Steps
=====

The session loads the routed database with the slow and fast corners and
the flow's SPEF, which reproduced sign-off's slack (-48.7 ps setup, -6.9 ps
hold). Each SRAM clock pin gets a buffer of its own, fed from the ungated
net nearest the arrival at which its read and write setup slack are equal.
The late row input registers get a repeater from a net higher in the tree.
repair_design and repair_timing follow, then detailed placement with the
untouched cells locked, new wires for the 824 changed nets, detailed
routing, fill and the stock final report and GDS.

.. table:: SRAM clock arrivals at SS (ps)

   ====  ======  =====  ======
   SRAM  Before  After  Target
   ====  ======  =====  ======
   0     555.6   455.1  448.4
   1     596.7   539.9  549.5
   2     455.5   433.9  444.3
   3     539.4   454.1  457.0
   4     533.2   502.8  505.5
   5     417.2   518.9  514.7
   ====  ======  =====  ======

Result
======

Before routing the session met setup (+0.1 ps at SS) and hold (+15.0 ps at
FF with the 15 ps margin), and the port registers stood within 33 ps of the
mean. The global route of the changed nets did not see the existing wires,
so detailed routing started from 6,355 violations, detoured wires around
them, and undid much of the gain.

.. table:: Run E1 against run S1 (signoff --only slack,clocks,electrical)

   ======================  ===================  ===================
   Figure                  S1                   E1, routed
   ======================  ===================  ===================
   Setup SS                -48.7 ps, -4.05 ns   -75.9 ps, -9.66 ns
   Hold FF                 -6.9 ps (1)          -55.4 ps (178)
   Hold TT                 +19.2 ps             -20.6 ps (28)
   Port skew SS            122 ps (12 over)     32.8 ps (0 over)
   Clock slew TT           78 ps (4 pins)       266 ps (6 pins)
   Data slew over 0.32 ns  25 pins at SS        35 pins at SS
   DRC after routing       0                    0
   ======================  ===================  ===================

The ECO took 1 h 21 min, 63 minutes of it in detailed routing, at 29 GB.
No DRC or LVS deck was run on its GDS. The next round keeps the global
route's view of the existing wires (an incremental global route that
starts before the edits failed inside repair_timing with GRT-0703 here),
or destroys every wire and keeps the guides, and then repairs once more
with extracted parasitics.
