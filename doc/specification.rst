..
   ===========================================================================
   specification.rst : Crawfish-FECD functional and physical specification
   ===========================================================================

=====================================
Crawfish-FECD Specification
=====================================

Crawfish-FECD is the staircase FEC decoder of one 200G lane. It takes 256
soft positions a cycle from the gearbox at 1.0 GHz, de-interleaves the four
streams of the lane, decodes each stream in its own slice and returns 256
corrected hard bits a cycle. The block is built in ASAP7 as the top level
``fecd`` over four hardened copies of ``fecd_slice``, with 32 SRAMs of the
type fakeram7_64x256. Rev B of the top, ``fecd_revb``, has the same RTL and
slice database on a shorter outline.

The ports and registers, the register-port protocol and the behaviour of
each reset are given in the Crawfish-FECD Interface Specification. This
document defines the function, the microarchitecture, the floorplan and the
clocking.

1. Lane Code
============

1.1 Staircase blocks
--------------------

Each of the four streams is a staircase code of 64 x 64-position blocks
B(j). Row r of the pair [transpose(B(j-1)) B(j)] is a codeword of an
extended Hamming (128,120) code. Positions 0 to 63 of codeword r of pair j-1
are column r of B(j-1), so position i is B(j-1)[i][r]. Positions 64 to 127
are row r of B(j), so position 64+c is B(j)[r][c]. A pair is named by its
left block, and codeword r of pair L is written (L, r).

The eight parity positions are 120 to 127, the last eight columns of each
block row. A block row carries 56 information positions, so the rate is 7/8.

1.2 Parity-check matrix
-----------------------

The parity-check matrix H has 8 rows and 128 columns. Every column has odd
weight, and all 128 odd-weight 8-bit values are used once. The column of
position p is the value h(p) defined below, with bit k of h(p) in row k.

.. table:: Columns of the parity-check matrix

   =============  ===========================================================
   Position p     h(p)
   =============  ===========================================================
   0 to 119       the (p+1)-th smallest 8-bit value of odd weight 3, 5 or 7
   120 to 127     1 << (p - 120)
   =============  ===========================================================

The first columns are h(0) = 0x07, h(1) = 0x0B, h(2) = 0x0D, h(3) = 0x0E,
h(4) = 0x13, and the last information column is h(119) = 0xFE. The syndrome
of a received codeword is the XOR of h(p) over the positions p whose hard
bit is 1. A single error gives an odd syndrome s, and the position in error
is the unique p with h(p) = s, written pos(s). Two errors give an even,
non-zero syndrome.

1.3 Positions and lanes
-----------------------

A position is 4 bits. Bit 0 is the hard bit and bits 3 to 1 are the
reliability, where 0 is least reliable. An input word holds 256 positions,
and position k is in_data[4k+3:4k]. Lane l is positions 64l to 64l+63 and
carries stream l, so position 64l+c of a word is column c of a row of a
block of stream l. The output word holds one hard bit per position, and
out_data[64l+c] is column c of the corresponding row of stream l.

1.4 Transmitter skew and start marker
-------------------------------------

The transmitter delays stream l by 32l valid words, so lane l of input word
n carries the row of stream l that was due at word n-32l. The receiver
delays lane l by 32(3-l)+2 valid words, so all four streams leave the
de-interleaver aligned, with row r of block j of every stream in one word.
in_start is asserted with the input word whose lane 0 carries row 0 of a
block, once every 64 valid words.

1.5 Valid words and the gearbox rule
------------------------------------

Every unit advances one step per valid input word and holds in a cycle
without one, so the output bits depend only on the sequence of valid words.
The gearbox delivers at most three idle cycles in any 28 consecutive cycles.
This covers the line rate of 228.57 Gb/s (25 valid cycles in 28) and the
sustained test rate of 9 valid cycles in 10. The latency bound of section 8
is stated under this rule. Gaps that break the rule change only the latency.

2. Top Level
============

2.1 Data flow
-------------

The input register takes in_valid, in_start and in_data at the west edge in
every cycle. The lane bus carries the four lanes east along the south band
to the SRAM pair of each lane, with one more register stage at the pair.
Each lane has a de-interleaver of two SRAMs. The de-interleaved row of each
lane is registered in the datapath gap under its slice and drives the
slice's row input. The slices return 64 corrected hard bits each, which the
output stage in the north band registers and joins into out_data in input
position order, with out_valid and out_start.

2.2 De-interleaver
------------------

Lane l has the delay D(l) = 32(3-l)+2 valid words, which is 98, 66, 34 and 2
for lanes 0 to 3. Each lane has two 64x256 SRAMs, even and odd. At valid
word n the lane data of word n is written to SRAM (n mod 2) at address
floor(n/2) mod (D/2), and the other SRAM is read at address
floor((n+1)/2) mod (D/2), which holds the lane data of word n+1-D. The read
data is held by the macro until its next read and is taken into the row
register at valid word n+1, which gives the delay of D words. Lane 0 uses
49 addresses of each SRAM and lane 3 one.

in_start is delayed by 98 valid words in a shift register of flags, so that
row_start reaches every slice with row 0 of a block. After a core reset the
flags are clear, so no slice starts before the first accepted in_start has
passed the delay, and every row that a started slice receives was written
after the reset.

2.3 Output and status
---------------------

out_data, out_valid and out_start are the slices' dec_data, dec_valid and
dec_start, registered twice: once in the north band above each slice and
once at the east edge. The four slices run in lock step, so slice 0's
dec_valid and dec_start stand for all four.

The status outputs are registered at the north edge in the core domain.
st_valid pulses once per block period with the slices' ev_valid. With it,
st_corrected carries the sum of the four slices' ev_corrected, and
st_uncorrected is set when any slice reports a non-zero ev_uncorrected.
st_sync is slice 0's ev_sync, high while decoded output is being delivered.

2.4 Counters and settings
-------------------------

The core domain keeps six 32-bit wrapping counters, listed in the
Interface Specification, which add the slices' event counts at each ev_valid.
It also keeps its own applied copy of the settings (reliability level and
decode enable), which drives the slices' cfg_* inputs. Settings, counter
clears and counter snapshots cross between the clocks through one
request and acknowledge handshake, defined in the Interface Specification.

3. Slice
========

3.1 Steps, periods and block roles
----------------------------------

A slice step is one valid row at the slice. A block period is 64 steps,
numbered w = 0 to 63 within the period. In period t, row w of block B(t)
arrives at step w. Block B(j) loads during period j, sits in the window
during periods j+1 to j+4, and drains during period j+5. The roles of the
six blocks held by a slice during period t are listed below.

.. table:: Block roles in period t

   =========  ===========  ==================================================
   Block      Role         Pairs
   =========  ===========  ==================================================
   B(t)       loading      right block of the completing pair t-1
   B(t-1)     window       right of P2, left of the completing pair
   B(t-2)     window       right of P1, left of P2
   B(t-3)     window       right of P0, left of P1
   B(t-4)     window       left of P0
   B(t-5)     draining     none
   =========  ===========  ==================================================

The window pairs are P0 = pair t-4 (oldest), P1 = pair t-3 and P2 = pair
t-2, with 192 codewords. The completing pair is t-1, whose codeword r is
completed at step r. Each block is held in its own SRAM, one row per
address, and the SRAM roles rotate by one every period.

3.2 Start-up and restart
------------------------

After a core reset the slice is idle and ignores rows until row_start. The
first row with row_start is row 0 of the first block, and its step is step
0 of the first period. Each block has a loaded flag, set for a block whose
row 0 was received while the slice was started, and cleared by reset and
restart. A pair is valid when both of its blocks are loaded. Only valid
pairs are decoded, and dec_valid is asserted only for rows of a loaded
block, so the first decoded row leaves five periods after the first start.

While started, row_start is expected only at step 0, where it changes
nothing. A missing row_start at step 0 is not an error, and the slice keeps
its count. A row_start at any other step is a misplaced start. It clears
every loaded flag, every flip queue, any row update in progress and the
decode pipeline, pulses ev_restart, and makes its own row row 0 of a new
first block at step 0. The event counts of the interrupted period are
discarded. Decoded output stops from the restart step, which outputs no
decoded row, and resumes five periods later.

3.3 Load unit
-------------

The load unit writes each arriving row to the loading SRAM at the row's
address and updates two sets of state from it.

The column accumulators hold, for each column c, the column part of
codeword (t, c): an 8-bit syndrome, the least reliability seen and its row.
At step w, for every column c, h(w) is XORed into the syndrome when the hard
bit of B(t)[w][c] is 1, and the row w and reliability are taken when the
reliability is strictly less than the least seen. At step 0 the
accumulators start afresh from row 0.

The completing entries hold codewords (t-1, c). At step w, entry w is
completed with row w of B(t): the XOR of h(64+c) over the columns c whose
hard bit is 1 is XORed into the syndrome, and the least reliable position of
the row, with the lowest column on a tie, replaces the entry's index when
its reliability is strictly less than the entry's. A replaced index clears
the entry's used flag, also when a granted flip hits the old index in the
same step. The tie rule therefore always keeps the
lowest-numbered least reliable position of the codeword.

3.4 State file
--------------

The state file holds 64 entries for each of P0, P1 and P2, and 64
completing entries, in flip-flops. The fields are listed below.

.. table:: State file entry fields

   ===========  ======  ============================  ========================
   Field        Bits    Window entry (P0, P1, P2)     Completing entry
   ===========  ======  ============================  ========================
   syndrome     8       current syndrome              partial, then full
   index        7       least reliable position       column part, then full
   armed        1       double-error step allowed     not held
   reliability  3       not held                      least reliability
   used         1       not held                      index already flipped
   ===========  ======  ============================  ========================

At the end of step 63 the banks shift by one role: P0 leaves, P1 becomes
P0, P2 becomes P1, the completing entries become P2, and the column
accumulators become the completing entries with the used flag clear. An
entry entering P2 is armed when its used flag is clear and its reliability
is at or below cfg_level as applied at that moment. Writes of the last step
of a period land in the banks before they shift.

Every granted flip of a bit is XORed into the syndrome of both codewords
that contain the bit, at the bit's position in each, when that codeword is
in P0, P1, P2 or the completing pair. A granted flip at the position held
in an entry's index disarms a window entry and sets the used flag of a
completing entry. A flip into a pair that has left the window is dropped.

3.5 Decode schedule
-------------------

The decoders are numbered from the newest pair to the oldest, and decoder k
at step w reads the entry given below. The parameter DECODERS is 3 or 4,
and 3 is built (section 9.1).

.. table:: Entry read by each decoder at step w

   ===========  ==========================  ================================
   DECODERS     Decoder: pair, codeword     Decodes per codeword in window
   ===========  ==========================  ================================
   3            0: P2, w  1: P1, w          3
                2: P0, w
   4            0: P2, 2w mod 64            4
                1: P2, 2w+1 mod 64
                2: P1, w  3: P0, w
   ===========  ==========================  ================================

A decoder on pair L and one on pair L+1 share exactly one bit, B(L+1)[c][c']
for codewords (L, c) and (L+1, c'). Two decoders on the same pair share no
bit.

3.6 Component decode
--------------------

A decode is a two-step pipeline. In the read step the decoder reads its
entry, as it stands at the start of the step, and proposes flips. In the
next step, the grant step, the arbiter grants or refuses them and the state
is written at the end of that step.

A decode of a pair that is not valid does nothing. Otherwise, with syndrome
s, index i and the armed flag, the proposal is as follows.

.. table:: Decode proposals

   ===========================  =============================================
   Syndrome                     Proposal
   ===========================  =============================================
   0                            none (clean)
   odd                          flip pos(s)
   even, non-zero, armed        flip i and pos(s XOR h(i)) (two flips)
   even, non-zero, not armed    none (failed)
   ===========================  =============================================

When cfg_enable is 0 no decoder proposes a flip. The second flip of the
double-error step is never i itself, since s is not zero.

A flip at position p of codeword (L, c) is the bit B(L)[p][c] for p < 64 and
B(L+1)[c][p-64] otherwise. Its crossing codeword is (L-1, p) at position
64+c for p < 64, and (L+1, p-64) at position c otherwise.

3.7 Collision arbiter
---------------------

In the grant step the arbiter takes the decodes read in the previous step
and works in this order.

1. A decode with a proposal is cancelled whole when its entry was written
   at the end of its read step, since its proposal rests on a stale
   syndrome.
2. A bit proposed by two surviving decodes is one flip, granted once.
3. Queue room is checked in decoder order. A decode needs one entry in the
   flip queue of a bit's block for each of its flips that no earlier
   admitted decode has taken. It is admitted when every queue it needs has
   that many entries free after the earlier admissions, and held back
   otherwise. A held decode flips nothing of its own.
4. Every bit flipped by an admitted decode is granted once, pushed to its
   block's flip queue and written to the state (section 3.4).

A queue's free entries are its depth less its occupancy at the start of the
grant step. Every decode carries its pair's identity through both steps, so
the grants of a read at step 63 land in the shifted banks, and the writes
for a pair that has just left the window are dropped while its flips are
still queued.

3.8 Flip queues and row updates
-------------------------------

Each block has a flip queue of FLIP_QUEUE_DEPTH = 8 entries (row, column).
The queue of a window block is applied to its SRAM by read-modify-write, one
flip at a time. In a step where the SRAM has no write due, a non-empty queue
(as at the start of the step) pops its head and reads its row. The row is
written back at the next step with the hard bit of the flip's column
inverted, so one row update takes two steps. No row update is started on
the oldest window block at step 63, because its write would fall on the
first drain read.

Flips still queued when a block drains, including those granted at step 0
from P0 reads of step 63, are applied on the drain output. The queue of a
block is emptied at the end of step 0 of its next loading period.

3.9 Drain
---------

At step w the draining SRAM is read at row w. At the next step (step 0 of
the next period for row 63) the row's 64 hard bits are inverted at every
column that the block's flip queue holds for that row, and registered onto
dec_data with dec_valid, and with dec_start for row 0. A block is output
only if it is loaded. Every granted flip of a block is therefore applied
exactly once, so a block leaves as received with each granted flip applied.

3.10 Events
-----------

Each slice counts the events listed below over the grant steps from step 63
of the previous period to step 62, and presents them with ev_valid at the
end of step 63.

.. table:: Slice event counts

   ===============  ========================================================
   Output           Count in the period
   ===============  ========================================================
   ev_corrected     granted flips (bits)
   ev_uncorrected   P0 decodes of a valid pair that read a non-zero syndrome
                    and are not admitted (failed, cancelled or held), and
                    every such decode while cfg_enable is 0
   ev_cancelled     cancelled decodes
   ev_held          held decodes
   ===============  ========================================================

ev_restart pulses on a misplaced start. ev_sync changes at the end of step
63 to show whether the block that drains in the next period is loaded, and
falls at a restart.


3.11 Word timing
----------------

The timing of the decoded stream in valid words is fixed by the
architecture, so the reference model predicts every output word exactly.
Let input word K carry the in_start that starts a slice. Slice step s is
made by input word K+98+s, because the de-interleaver delays lane 0 by 98
words and every other register stage advances in every cycle. Row r of the
block that the slice received from step 64j is output at step 64(j+5)+r+1,
so it is produced by input word K+98+64(j+5)+r+1, and a block's row 0
leaves 419 valid words after it entered on lane 0. The cycle stages add
fixed offsets, which the latency budget of section 8 counts. At the slice,
the outputs of a step change at the clk edge after the one that takes its
row. At the top, out_* and st_* (st_sync included) change six clk edges
after the edge that takes the input word of the step.

4. Memories
===========

The block uses 32 instances of fakeram7_64x256, each behind the wrapper
``fecd_sram``, eight in the top (one pair per lane) and six in each slice
(one per block). The macro is 33.25 x 46.8 um and single-port, with all pins
on one 46.8 um edge on M4. Its read data changes only on a read and is held
through writes and idle cycles. Its Liberty view is typical only, so its
timing carries a 10% derate and every figure that rests on it is an
estimate.

5. Clocks, Resets and Test
==========================

5.1 Clocks and modes
--------------------

.. table:: Clocks

   ========  ==========  ====================================  ===========
   Clock     Port        Period                                Domain
   ========  ==========  ====================================  ===========
   clk       clk         1.0 ns in func, 10 ns in shift        core
   wb_clk    wb_clk_i    10 ns, asynchronous to clk            registers
   ========  ==========  ====================================  ===========

The modes are func (scan_en and test_mode at 0) and shift (both at 1, every
clock at 10 ns). Uncertainty is 30 ps for setup and 8 ps for hold in both
modes. Timing is signed off at the slow, typical and fast corners with 5%
on-chip variation.

In the slice the tree builder grows the tree from the clk pin with LVT
BUFx12 buffers, one gated branch under each of the 61 clock gates and a
register tree for the ungated flip-flops. The SRAMs' clock pins are taken
off the clock net before the tree is built and joined to the nearest leaf
of the register tree afterwards, because the builder would otherwise give
them a macro tree of their own, clocked well ahead of the registers that
they talk to. Port budgets count from the mean clock arrival at the
registers, so the constraints are read again once the tree exists.

The top has a trunk of its own. Repeaters at most 100 um apart run from
the clk pin along the south band and up the channels, to a tap buffer for
each region of top registers and to a driver under each slice's clock pin.
The tree builder grows trees only under the taps. Each register branch,
each slice and the ports then take an arrival of their own, reached by
BUFx2 stages in front of the branch. The arrival balances the worst setup
slack of the paths into the branch against that of the paths out of it, at
the slow corner and between branches only. Hold between branches at the
fast corner stays at least 15 ps above the flow's hold margin, and the
port registers stay within 35 ps of their mean, so that routing keeps them
inside the 50 ps (5% of the period) allowed at sign-off. The lane
registers are thereby clocked just after the slices' input registers,
which sit early in the slice's tree, instead of at the slices' mean
arrival. A register under the slices that drives exactly one slice belongs
to that slice's lane, wherever it was placed. The tree builder may copy a
clock gate whose registers stand far from it and leave the copy's net
without a tree. Such registers get a buffer for each group of 16 and a
root buffer beside the gate. The SRAM pairs hang on the nearest leaf of
their lane's register tree, never on a slice's clock net.

After routing, every level goes through an ECO stage (``make LEVEL-eco``)
that mends it from the extracted parasitics. Only new and resized cells are
placed, every net then gets a new guide, and every signal wire is routed
again, since routing only the changed nets among the old wires left
thousands of violations and undid the repair. At a top the branches that
hold port registers are delayed by further BUFx2 stages until their mean
arrival lies within 10 ps of the latest such branch as routed, because the
branches were balanced on estimated wires and the routed output branch
arrived 80 ps early. A clock net whose sinks see an edge slower than 45 ps
at the slow corner is split into groups no wider than 25 um. The group
nearest the leaf buffer stays on it, and each other group gets a BUFx12 at
its centre on the leaf buffer's input net, so that no register gains a
stage. A net not driven by a buffer gets a buffer for each group, or one
beside a distant group. This mends the Wishbone register tree, whose leaves
spread over 80 um.

Further ECO rounds (``make LEVEL-eco2``, ``make TOP-eco3``, ``make
fecd_slice-eco3`` to ``make fecd_slice-eco5`` and ``make
fecd_slice-eco7``) start
from the previous round's routed layout and route only the changed nets,
and the nets of cells within 1 um of a new or moved cell in its row (of
the cells that touch one in the slice's fourth and fifth rounds), among
the old wires; new cells keep one site clear on each side. Routing every
net again had cost 45 to 64 ps of the first round's repair. In the slice,
such a round can delay a clock gate's branch by clock buffers in series
behind the gate, and feed late leaves from up to six levels up the tree
over repeaters at most 30 to 50 um apart, judged by the port registers on
those leaves. At a top, a port register that stands more than 35 ps early
of the mean of all the top's registers, the mean from which sign-off's port
skew counts, moves to a clock net nearby whose registers lie nearer the
mean, or takes delay stages of its own. The scan chains' first and last
registers count among the port registers, since sign-off reads scan_in
and scan_out as data ports in mode func.

Nets that a round changes are estimated, the others keep their extracted
parasitics. Routed among the old wires, changed nets came out with 1.14
(base top) to 1.54 times (slice) their estimated wire delay, so later
rounds estimate them with the signal wire resistance and capacitance
scaled by 1.15 at the tops and 1.3 in the slice. A top round may take out
delay stages that the first round put in front of a branch (the base
top's third round takes one from the north band's branch and one from
lane 1's). A pin that the router finds without access (DRT-1231) has its
cell's nets, those of its row neighbours and the nets whose route guides
pass over it routed again, up to three more times, and a round can free
the pins that an earlier try left without access before it routes (Rev
B's second and third rounds). The slice's sixth step (``make
fecd_slice-eco6``) swaps cells on its worst paths to their SLVT flavour,
which has the same pins and obstructions, so the routed wires stay;
registers, cells that drive clock nets and the cells in the port cones
are left alone, so that the slice's views keep their arcs, and a swap
that takes hold under 15 ps is undone. Its seventh round (``make
fecd_slice-eco7``) hands the loads of one long net (place16815) beyond 28
um to a new buffer of the driver's cell at their centroid and changes
nothing else. Rev B's third round repairs hold alone, with unscaled
estimates, since the scaled wire RC that serves setup makes hold look
better than it routes.

The slice enters the tops' timing through its Liberty views, which are
written from the routed slice one corner a session. write_timing_model
assumes an ideal edge at every input and removes the derates, so a view
alone was up to 106 ps optimistic against flat timing at the slice inputs.
The setup arcs are therefore written for a 100 ps input edge, which each
timed input also carries as its max_transition, and the tops' constraints
give the slice clock pins 90 ps of setup and 28 ps of hold uncertainty in
place of the missing 5% derate. The hold arcs keep the ideal edge. Hold
at the slice outputs stays up to 16 ps optimistic in the views, because
their clock-to-output arcs carry one value for early and late, and flat
timing is the check of those paths.

5.2 Resets
----------

rst_n is asynchronous. A two-flop synchronizer on clk takes both of its
edges, and its output core_rst_n is the synchronous reset of the core's
control flip-flops, so no path from rst_n reaches any other register or
clock gate on clk. core_rst_n, registered once more in each lane, is the
slices' synchronous rst_n, and the settings reach each slice through a
copy register of the lane as well.

The register side keeps a view of the core reset: a reset synchronizer on
wb_clk_i that rst_n clears at once and that is released through two
flip-flops. It holds back the issue of transfers, keeps the pending
command bits and sets STATUS.busy from the first wb_clk_i edge after rst_n
falls, before core_rst_n can pass its own synchronizer to the register
side. In the cycle where rst_n falls the view is asynchronous to wb_clk_i,
so it reaches only registers that are right with either value: the
pending bits, the busy bit of the read data, and one register whose
output holds back the issue, so that a pending bit is never cleared
without its transfer.

wb_rst_i is synchronous to wb_clk_i. Control flip-flops use a synchronous
reset, because the ASAP7 scan flip-flops have none. Datapath registers,
SRAMs and the core's counter snapshot have no reset. Each domain has one
reset synchronizer, and each handshake between the domains completes its
next transfer after a reset of either side.

5.3 Test
--------

Scan is full. Flip-flops are replaced by scan flip-flops and stitched by
location in the physical flow. Clock gates are instances of
``fecd_clock_gate`` on the kit's ICG cell, with test_mode on its scan
enable, and synchronizers are instances of ``fecd_sync``. Each clock has
chains of its own, and no chain ends on a synchronizer's first stage.

The function is defined in mode func, with scan_en and test_mode at 0, and
the testbench holds both there. With test_mode at 1 every clock gate is
open, so a chain shifts whatever the gates' enables are. The scan shift
simulation depends on this and is the check of test_mode.

The slice has four chains of 6,845 scan flip-flops in all. Each top has 20
chains: chains 0 to 15 pass through the slices (slice l, chain k on
scan_in[4l+k] and scan_out[4l+k]), and chains 16 to 19 hold the top's own
flip-flops. The ASAP7 scan flip-flop has only an inverted output, so a
chain inverts where it holds an odd number of inverting stages. The
lengths below were traced by the scan shift simulation (section 5.4) on
the routed slice and the routed base top (run 14).

.. table:: Scan chains

   ======  =========  ======  ========  ========
   Level   Chains     Length  Output    Clock
   ======  =========  ======  ========  ========
   slice   0 to 2     1712    true      clk
   slice   3          1709    inverted  clk
   top     16, 17     1456    true      clk
   top     18         1454    true      clk
   top     19         249     inverted  wb_clk
   ======  =========  ======  ========  ========

The two flip-flops of the core reset synchronizer have an asynchronous
reset, which no ASAP7 scan flip-flop has, and stay out of the chains. The
core reset therefore cannot be controlled from scan in capture. Shifting is
not affected.

5.4 Own checks
--------------

Short checks of the project's own complement the sign-off command. The
slice bench (``make slice-bench``, part of the test command) runs one
fecd_slice with DECODERS 3 and with DECODERS 4, which the top's testbench
cannot set since the top builds 3, on the rows of one lane of the
reference model's cases, with and without idle cycles between rows. It
compares every decoded row, period event and restart with the model's
slice, and the cycle in which each leaves. The scan
shift simulation (``make scan-sim-LEVEL``) traces every chain of a level's
database, through the slices at a top, and shifts a random pattern, all
zeros and all ones through every chain of the gate netlist in Verilator.
The four-state reset simulation (``make xsim``) runs the top's elaborated
RTL in Icarus from an unknown state and fails if any control output is
unknown after the reset of the Interface Specification, section 5.3. Flat
timing (``make flat-timing-TOP``) times each top with the slices' own
netlists and parasitics in place of their views. The pin swap check (``make
pin-swaps-fecd_slice``) proves by truth table that every input pin swap of
timing repair between the placed and the final slice netlist keeps its
cell's function. Each check has a self-test target that feeds it a bad
input and passes only if the check fails.

6. Reference Model
==================

The reference model is a word-level program of sections 1 to 3 and of the
counters. It takes the sequence of accepted input words and returns the
sequence of output words and the counter totals, and it writes the test
inputs of the testbench and of the slice bench with their expected
results.

7. Floorplan
============

The floorplan follows the data flow. Its sizes are derived in the flow's
floorplan scripts and recorded in section 7.3.

7.1 Slice
---------

The slice is twice as high as wide. Its signals route on M2 to M5, and M6
carries only its supply straps, which are its supply pins. The top, whose
only other layer over a slice is the vertical M7, routes across the slices
on M6 between the straps. The six SRAMs
stand in two columns of three in the southern part, flush with the west and
east core edges, with their pins facing a central strip. The strip holds
the input register, the load unit's row logic, the six SRAM datapaths, the
flip queues and the drain. The state file, decoders and arbiter fill the
northern part across the full width, with the banks in schedule order P0,
P1, P2 and completing, so that each crossing update goes to a neighbouring
bank. Row input pins stand at the centre of the south edge and decoded
output pins at the centre of the north edge. The core is sized for 48%
utilization on the final layout, counting standard cells with taps but
without fill or decap, and the SRAMs.

7.2 Top
-------

The top is about 1.6 times as wide as high and routes on M1 to M7, with M6
open over the slices. The four
slices stand in one row, west to east, slice 0 taking lane 0, with channels
of 10 um in both revisions. Under each slice its SRAM pair stands with pins
facing a datapath gap under the slice's row input pins, where the lane
bus stage and the row register are placed. The input pins stand on every
other track at the foot of the west edge, and the input register is held
to the south-west corner beside them, so that the input bus runs east
under the slices, where every layer is free, to each lane's gap. Over a
slice only M6 runs east, and an input register spread up the west strip
overflowed it there. The output stage, status
logic and output register are in the north band, with out_* pins on the
upper part of the east edge. The register file and test logic are in the
south band with their pins. The monitor keep-out is a 35 x 35 um placement
and M1 to M4 routing blockage at the south-east corner, clear of the SRAM
pair under slice 3.

Rev B removes the northern 12 um. In the base every west, east and south
pin, every macro and every slice lies below that strip, so Rev B keeps
their coordinates, and only the north edge and the status pins move 12 um
down, in order.

7.3 Sizes
---------

The floorplan scripts derive the outlines from the synthesized netlist, so
they follow the RTL. The slice core is the synthesized cell area with scan
flip-flops times 1.2, plus five hold buffers on each of the 1,584 SRAM
inputs, plus the six SRAMs, over 48%, at an aspect of 2. The top adds a
25 um west strip, four slices with 10 um channels and a 20 um east band in
width, and a 40 um south band, the SRAM pairs, a 4 um gap, the slice and a
24 um north band in height. The outlines of the placed runs are listed
below.

.. table:: Outlines at placement

   ============  ===================  ======================================
   Level         Outline (um)         Basis
   ============  ===================  ======================================
   fecd_slice    core 138.7 x 277.6   62,570 synthesized cells (run 19)
   fecd          die 640.7 x 396.9    slice outline of run 19
   fecd_revb     die 640.7 x 384.9    base less the northern 12 um
   ============  ===================  ======================================

8. Budgets
==========

8.1 Latency
-----------

A word advances through 419 valid-word stages: 98 in the de-interleaver,
320 in the slice (five block periods) and one in the drain. Under the
gearbox rule a span of N cycles holds at least N - 3 ceil(N/28) valid
cycles, so 419 valid words take at most 470 cycles. This leaves 20 cycles
under the bound of 490 for the stages that advance in every cycle: the
input register, the lane bus stage, the slice's input register, the
decoded-output register and the two output stages. At 9 valid cycles in 10
the same words take at most 466 cycles.

8.2 Port budgets
----------------

The port budgets of the top are the requirements': in_* 400 ps input
delay, out_* and st_* 500 ps output delay, and wb_* 4.5 ns both ways on
wb_clk, held in func only. Every slice input is driven from a flip-flop of
the top and every slice output is registered, so the slice's own budgets
are 250 ps input and 250 ps output delay, which leaves each side of a
boundary path at least 720 ps of the period after uncertainty.

8.3 Power and IR drop
---------------------

The static IR drop limit of 3% per rail is shared equally, 1.5% inside the
slice and 1.5% in the top. Each SRAM counts at 3 mW.

8.4 Size
--------

The requirements estimate 28,000 cells per slice and 16,000 in the top.
The first synthesis counts cells by unit, and DECODERS is set within 3 to 6
to come nearest the estimate (section 9.1).

9. Implementation Record
========================

9.1 Decoders and size
---------------------

The first synthesis of the slice, flattened and mapped to the RVT cells at
the slow corner, counted the cells below. DECODERS = 3 comes nearest the
requirements' estimate of 28,000 cells per slice and is built, so every
codeword is decoded three times in the window, once in each pair. Most of
the cells are the crossing-update logic of the state file, as the plan
expected. The planned size is corrected to about 49,000 cells per slice and
7,300 in the top, about 204,000 in all, against the requirements' 130,000.

.. table:: First synthesis of the slice

   ==========  ========  ===========  ==========
   DECODERS    Cells     Flip-flops   SRAMs
   ==========  ========  ===========  ==========
   3           48,965    6,786        6
   4           57,377    6,888        6
   ==========  ========  ===========  ==========

For BPSK with white Gaussian noise at a pre-FEC bit error rate of 4e-3,
the reliability being \|y\| in steps of 0.125 up to 7, the reference model
leaves residual errors at level 3 of 2.7e-5 with three decoders and 1.9e-5
with four.

9.2 RTL freeze
--------------

The RTL is frozen at c6797ad, whose last change gave the core reset its
synchronized assertion and the register side its own view of the core
reset (section 5.2). A later RTL change needs a reason from a report, a review or a
failing test. Such reasons stand open. The mutant runs found five pieces
of slice logic without effect at any port, so no test can catch a mutant
in them:

- the disarm of a bank 0 entry by P0's own write, which nothing reads
  before the next shift;
- the reliability bits of the block SRAMs, in the loading writes as in the
  row-update writes, which are never read back;
- bit 5 of the drain's column compare, because an entry still queued at
  the drain was read at step 46 or later, so its column is always 46 to
  63;
- the step term of a queue entry's clock-gate enable, because an early
  write puts the same values into free slots that the next step writes;
- the restart term of a block's row-update enable, because a restart
  clears the loaded flags and every block is written again before it is
  read.

The two low bits of pending_nonzero in the window are never read either,
because only the role-0 decoder is counted, so uncorrected_count[1] stays
0. In Rev B's draw, a stuck bit of the window's pending_collide register
only adds a crossing write into an entry that P0 has just read and that the
next shift overwrites, and a lost reset of lane 0's lane_valid only writes
and reads SRAM address 0 during reset, before word 0 rewrites it.

The slice's sign-off run also reports registers whose next states differ
from the RTL. This is a synthesis effect and no RTL fault. Yosys folds the
index registers of four code-table lookups in the window into ROM read
ports and rebuilds them behind the tables, so those registers have no
partner in the RTL. Synthesis with -nordff keeps them in place, and the
check then passes on the synthesized slice. The routed slice takes the
setting in its next run. The tops' synthesis keeps every register of the
RTL, because it would otherwise merge the registers that each lane
replicates on purpose (the slice's copies of the reset and settings, row
valid and row start) into one register that drives all four slices.

9.3 Outline for the goals
-------------------------

The routed slice of run 19 holds 8,952 um2 of cells with taps and 9,337
um2 of SRAMs in a core of 138.7 x 277.6 um, which is 47.5%. With the bands
and channels of section 7, the base top's die is 640.7 x 396.9 um
(0.254 mm2) and Rev B's 640.7 x 384.9 um (0.247 mm2), as built in runs 20
and 21.

9.4 Build from a clean checkout
-------------------------------

``make signoff`` builds every level from a clean checkout and runs the
sign-off command and the own checks on each. The slice is built first: its
base flow to GDS, then its seven steps on the routed database (six ECO
rounds and the threshold-voltage step), with the views of its base
layout, of its second round, of its sixth step and of its final layout.
The two tops follow side by side: each base flow, then three ECO rounds.
Each top step reads the slice views of the slice round that stood when the
signed-off layouts were made, since a top's repair depends on them: the
base flows and first rounds read the base slice's, the base top's second
round the second round's, its third round and Rev B's second the sixth
step's, and Rev B's third round the final slice's. A round's final
report and GDS read the slice views that the round read, but each top's
last round, whose GDS is merged with the final slice's; the tops' views,
the sign-off runs and flat timing read the final slice. The sign-off
runs then go one at a time once every level is built: the slice's first,
since each top's sign-off takes the slice's own passing run on the same
GDS (its check ``levels``, which also adds the slices' power to the
top's); then the base top's beside the own checks; then Rev B's. The
hand-off views come last. A top's sign-off run takes about 14 GB, and two
runs together reached 40 GB of the machine's 47, so none runs beside a
detailed routing or another sign-off run. In run 39 the chain, run on
in one build folder over two sessions, reached its end: its last
``make signoff`` read SIGNOFF PASS at every level and passed every own
check.

Detailed routing gives the same layout again only at the same thread
count, so the counts of the signed-off runs are fixed in the Makefile: 6
threads for the slice's base flow up to global route and 10 for its
detailed routing, 8 for its rounds, 6 for the tops' base flows, and 6, 6
and 7 (base) and 6, 7 and 6 (Rev B) for the tops' three rounds.

The chain takes longer than a working session on a machine of 15 cores
and 47 GB. A stage is built again only when the content of one of its
inputs changes: each make gives every tracked file back the date at which
its content was first used with the build folder, from a list kept there,
so an interrupted ``make signoff``, run again in the same build folder
from a fresh checkout, goes on from the last finished stage.

The tops' base flows and first rounds read only the base slice's views,
and each later top round only the views of the slice round it names, so
they can be built beside the slice's later rounds by their own targets
as those views are made, and ``make signoff`` then finds them made. The machine's memory
allows one slice routing (about 29 GB) or two top routings (16 to 19 GB
each) at a time, so steps run so side by side are held by a gate
(scripts/drgate.py), which stops each process at the start of its
detailed routing until those running leave it room. In runs 38 and 39
the steps that waited so came out equal to their recorded runs.
