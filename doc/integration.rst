..
   ===========================================================================
   integration.rst : notes for chip integration
   ===========================================================================

===================================
Crawfish-FECD Integration Notes
===================================

These notes are for the team that places ``fecd`` or ``fecd_revb`` in the
8x200G chip, one instance per lane. The ports, registers and reset
behaviour are defined in the Crawfish-FECD Interface Specification, and the
function in the Crawfish-FECD Specification.

1. Choosing the Revision
========================

Both revisions have the same ports, function and register map. ``fecd``
is the base outline. ``fecd_revb`` is 12 um lower, for the case that the
equalizer takes the northern 12 um of the lane's height. In Rev B every
west, east and south pin and every macro keeps its base coordinates, and
the status pins (st_*) move 12 um down in the same order, so the input,
output and register wiring of the chip is the same for both.

2. Clocks and Resets
====================

clk must run at 1.0 GHz and wb_clk_i at 100 MHz, asynchronously to each
other. wb_clk_i must run whenever the core leaves reset, because the core
loads its settings from the register side before it accepts input.

At power-on both resets are asserted together, overlapping for at least 4
wb_clk_i cycles, and rst_n for at least 4 clk cycles. After the release,
software waits for STATUS.waiting to clear before it expects decoding, and
the gearbox starts sending words with in_start on every 64th valid word.
Either reset may later be asserted alone, with the outcomes given in the
Interface Specification, section 5.

3. Programming
==============

The defaults (level 3, decoding enabled) need no programming. To change a
setting, write CONTROL and then COMMAND with apply. To read the counters,
write COMMAND with snapshot, poll STATUS.busy until it clears, and read
CNT_*. Apply, clear and snapshot may be combined in one write.

4. Input Stream
===============

The gearbox must deliver at most three idle cycles in any 28 consecutive
cycles for the latency bound of 490 cycles to hold. Longer gaps change
only the latency. in_start marks the word whose lane 0 carries row 0 of a
block. An in_start at any other position restarts decoding and is counted
in CNT_RESTARTS, and the output stops for five block periods.

5. Timing at the Boundary
=========================

The port budgets are those of the chip's timing plan: in_* 400 ps input
delay, out_* and st_* 500 ps output delay, wb_* 4.5 ns both ways, each
counted from the mean clock arrival at the block's port registers. The
input and output registers stand at their edges, so each port path inside
the block is one short wire.

6. Test
=======

Scan has 20 chains: chains 0 to 15 run through the slices (slice l chain k
on scan_in and scan_out bit 4l+k) and chains 16 to 19 through the top.
Chain 19 shifts on wb_clk_i and the others on clk, so both clocks run in
shift. Shift is at 10 ns with scan_en and test_mode at 1. test_mode also
opens every clock gate.

7. Hand-off Views
=================

The hand-off views of the slice and of both tops are built from their final
layouts by ``make handoff``. Each level's views are its GDS, LEF, Liberty
by corner (slow, typical and fast), netlist, SPEF and the constraints of
each mode (func and shift).
