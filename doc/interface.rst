..
   ===========================================================================
   interface.rst : Crawfish-FECD ports, registers and resets
   ===========================================================================

=========================================
Crawfish-FECD Interface Specification
=========================================

This document gives everything that is seen at the ports and registers of
``fecd`` and ``fecd_revb``, and at the ports of the ``fecd_slice``
partition. The function behind them is defined in the Crawfish-FECD
Specification.

1. Ports
========

1.1 Top level
-------------

The ports of ``fecd`` are listed below. ``fecd_revb`` has the same ports.
Inputs on clk are sampled at its rising edge and outputs on clk change after
it. The same holds for wb_clk_i.

.. table:: fecd ports

   ===============  ====  =====  =====  ==================  ==============================
   Port             Dir   Width  Edge   Clock               Function
   ===============  ====  =====  =====  ==================  ==============================
   clk              in    1      South  -                   core clock, 1.0 GHz
   rst_n            in    1      South  async               core reset, active low
   in_valid         in    1      West   clk                 input word valid
   in_start         in    1      West   clk                 word carries row 0 on lane 0
   in_data          in    1024   West   clk                 256 positions of 4 bits
   out_valid        out   1      East   clk                 output word valid
   out_start        out   1      East   clk                 word is row 0 of a block
   out_data         out   256    East   clk                 corrected hard bits
   st_valid         out   1      North  clk                 one pulse per block period
   st_corrected     out   12     North  clk                 bits corrected in the period
   st_uncorrected   out   1      North  clk                 a codeword left uncorrected
   st_sync          out   1      North  clk                 decoded output running
   wb_clk_i         in    1      South  -                   register clock, 100 MHz
   wb_rst_i         in    1      South  wb_clk              register reset, active high
   wb_cyc_i         in    1      South  wb_clk              bus cycle
   wb_stb_i         in    1      South  wb_clk              strobe
   wb_we_i          in    1      South  wb_clk              write enable
   wb_adr_i         in    8      South  wb_clk              word address
   wb_sel_i         in    4      South  wb_clk              byte selects
   wb_dat_i         in    32     South  wb_clk              write data
   wb_dat_o         out   32     South  wb_clk              read data
   wb_ack_o         out   1      South  wb_clk              acknowledge
   scan_en          in    1      South  -                   scan shift enable
   test_mode        in    1      South  -                   test mode, opens clock gates
   scan_in          in    20     South  clk, bit 19 wb_clk  scan chain inputs
   scan_out         out   20     South  clk, bit 19 wb_clk  scan chain outputs
   ===============  ====  =====  =====  ==================  ==============================

st_corrected and st_uncorrected are meaningful only in the cycle of
st_valid, and hold their value until the next pulse. out_start is asserted
only together with out_valid. Outside a core reset, out_data changes only
in a cycle with out_valid, and st_corrected and st_uncorrected only with
st_valid. Scan chains 0 to 15 are
the slices' chains, slice l chain k on bit 4l+k, and chains 16 to 19 are the
top's own.

1.2 Slice partition
-------------------

The ports of ``fecd_slice`` are listed below. All are on clk. Every input
is driven from a flip-flop of the top and every output is registered in the
slice.

.. table:: fecd_slice ports

   ===============  ====  =====  =====  ====================================================
   Port             Dir   Width  Edge   Function
   ===============  ====  =====  =====  ====================================================
   clk              in    1      South  core clock
   rst_n            in    1      South  synchronous reset, active low, at least 4 clk cycles
   row_valid        in    1      South  row valid (one slice step)
   row_start        in    1      South  row 0 of a block
   row_data         in    256    South  64 positions of 4 bits
   cfg_level        in    3      South  reliability level of section 3.4
   cfg_enable       in    1      South  decoders propose flips
   dec_valid        out   1      North  decoded row valid
   dec_start        out   1      North  decoded row 0 of a block
   dec_data         out   64     North  corrected hard bits
   ev_valid         out   1      North  end of a block period
   ev_corrected     out   10     North  granted flips in the period
   ev_uncorrected   out   7      North  P0 decodes left uncorrected
   ev_cancelled     out   9      North  cancelled decodes
   ev_held          out   9      North  held decodes
   ev_restart       out   1      North  misplaced start
   ev_sync          out   1      North  draining block loaded
   scan_en          in    1      South  scan shift enable
   test_mode        in    1      South  test mode
   scan_in          in    4      South  scan chain inputs
   scan_out         out   4      South  scan chain outputs
   ===============  ====  =====  =====  ====================================================

The ev_* counts are meaningful only in the cycle of ev_valid, and
dec_start only with dec_valid. ev_restart is high for one cycle, with the
outputs of the restart step. The slice holds every state in a cycle without
row_valid, and its outputs then keep their value with dec_valid, ev_valid
and ev_restart low.

2. Input and Output Streams
===========================

A word is accepted in each cycle with in_valid at 1 once the core is ready
(section 5.1). The format of a word, the lane skew and the meaning of
in_start are given in the Specification, section 1. The gearbox must keep
to at most three idle cycles in any 28 consecutive cycles for the latency
bound of section 6 to hold. Decoding does not depend on where the gaps
fall.

The output repeats the valid-word pattern of the input, delayed. Every
output word with out_valid is one row of one block of all four streams, the
blocks in order and rows 0 to 63 of each, with out_start on row 0. A row
leaves 419 valid words after it entered on lane 0.

3. Registers
============

3.1 Register map
----------------

The register file is a 32-bit Wishbone slave on wb_clk_i. wb_adr_i is a word
address. The registers are listed below. An address not in the table reads
0 and ignores writes, and is acknowledged like any other.

.. table:: Register map

   =======  ==============  ======  ===========  ===============================
   Address  Name            Access  Reset        Content
   =======  ==============  ======  ===========  ===============================
   0x00     ID              RO      0x46454344   block identifier "FECD"
   0x01     PARAMS          RO      0x00004083   slices, queue depth, decoders
   0x02     CONTROL         RW      0x00000103   settings to apply
   0x03     COMMAND         WO      -            apply, clear, snapshot; reads 0
   0x04     APPLIED         RO      0x00000103   settings of the core
   0x05     STATUS          RO      -            handshake and sync state
   0x08     CNT_CORRECTED   RO      0            snapshot: corrected bits
   0x09     CNT_UNCORR      RO      0            snapshot: uncorrected codewords
   0x0A     CNT_CANCELLED   RO      0            snapshot: cancelled decodes
   0x0B     CNT_HELD        RO      0            snapshot: held decodes
   0x0C     CNT_RESTARTS    RO      0            snapshot: misplaced starts
   0x0D     CNT_BLOCKS      RO      0            snapshot: blocks delivered
   =======  ==============  ======  ===========  ===============================

3.2 Fields
----------

The fields of the registers with more than one field are listed below.
Bits not listed read 0.

.. table:: Register fields

   ==========  =======  ====================================================================================
   Register    Bits     Field
   ==========  =======  ====================================================================================
   PARAMS      3:0      DECODERS (3)
   PARAMS      11:4     FLIP_QUEUE_DEPTH (8)
   PARAMS      15:12    slices (4)
   CONTROL     2:0      level: reliability level of the double-error step (3)
   CONTROL     8        enable: decoders propose flips (1)
   COMMAND     0        apply: send CONTROL to the core
   COMMAND     1        clear: set the core's counters to 0
   COMMAND     2        snapshot: copy the core's counters to CNT_*
   APPLIED     2:0, 8   the settings in the core, or on their way to it
   STATUS      0        busy: a command, reset or reload is in progress
   STATUS      1        sync: st_sync, synchronized, at most 3 wb_clk_i cycles late
   STATUS      2        waiting: the core waits for its settings after rst_n, at most 3 wb_clk_i cycles late
   ==========  =======  ====================================================================================

The counters are defined in the Specification, section 3.10: CNT_CORRECTED
adds ev_corrected of all slices, CNT_UNCORR ev_uncorrected, CNT_CANCELLED
ev_cancelled and CNT_HELD ev_held. CNT_RESTARTS counts ev_restart of slice 0
and CNT_BLOCKS counts out_start. All wrap at 2^32.

4. Wishbone Protocol
====================

4.1 Classic cycles
------------------

A request is a cycle with wb_cyc_i and wb_stb_i both at 1. The slave
answers with wb_ack_o for exactly one cycle, at the rising edge after the
request is first seen, and never waits on the core clock. A write updates
its register at that same edge. Read data is on wb_dat_o in the cycle of
wb_ack_o and is 0 otherwise. A master that keeps wb_stb_i at 1 after the
acknowledge makes a new request, which is acknowledged two cycles after
the first, so back-to-back cycles take two cycles each.

For CONTROL, only the bytes with wb_sel_i set are written. COMMAND takes
its bits when wb_sel_i[0] is set. Reads return the whole word whatever
wb_sel_i holds.

4.2 Commands
------------

A write to COMMAND sets the pending bits that it holds, OR-ed with those
already pending. A write without a command bit changes nothing. When no
transfer is in progress, all pending bits leave in one transfer at the next
wb_clk_i edge and are cleared. An apply transfer carries the value of
CONTROL at that moment, which is also copied into APPLIED. A transfer that
carries no apply carries the APPLIED settings again. STATUS.busy is set
from the write until the core's acknowledge has returned. A transfer takes
at most 8 wb_clk_i cycles plus 8 clk cycles.

In the core, a transfer first loads the settings, then takes the snapshot,
then clears the counters, so a command with both clear and snapshot reads
the counts before the clear. When the acknowledge of a transfer with
snapshot returns, CNT_* take the snapshot. A counter that is cleared in a
cycle where it would also count loses that cycle's count.

4.3 Requests that meet
----------------------

The cases where two requests meet on one register or resource are listed
below with their outcome.

.. table:: Outcomes of meeting requests

   =================================================  ===========================
   Case                                               Outcome
   =================================================  ===========================
   COMMAND written while a transfer is in progress    bits wait, then leave
                                                      together in one transfer
   CONTROL written while an apply is pending          the value at the transfer
                                                      is sent
   CNT_* read while a snapshot is in transfer         previous snapshot until
                                                      the acknowledge returns
   clear and snapshot in one transfer                 snapshot first
   settings loaded while words are decoded            take effect within 4 clk
                                                      cycles, at no defined word,
                                                      the same in all four slices
   =================================================  ===========================

5. Resets
=========

5.1 Core reset alone
--------------------

rst_n must be held low for at least 4 clk cycles. A two-flop synchronizer
on clk takes both of its edges, so the core enters reset at the second
rising edge of clk after rst_n falls and leaves it at the second rising
edge after rst_n rises. Every control output (out_valid, out_start,
st_valid, st_sync, st_corrected and st_uncorrected) is cleared at the
third rising edge of clk after rst_n falls. Where rst_n changes inside the setup
and hold window of the first edge, each of these comes one edge later.
The reset clears the core's control state: the input and start pipelines,
every slice's start state, loaded flags, flip queues and decode pipeline,
the event counts, the output and status registers and the six counters.
SRAM contents and datapath registers keep their values, which are never
used before they are written again. The core's settings return to their
defaults and the core waits for its settings: after rst_n is released, the
register side sends the APPLIED settings again without software action,
and the core accepts no input word until they have arrived. This takes at
most 8 wb_clk_i cycles plus 8 clk cycles after the release, so wb_clk_i
must run. Decoding then starts at the first accepted in_start, and
out_valid stays low until the first loaded block drains, about 418 valid
words later.

The register side sees the core reset from the moment rst_n falls. A
transfer in progress at that moment is dropped by the core, and its
settings arrive with the reload after the release. Its snapshot or clear
is lost, and the CNT_* registers keep their values. A command that is
pending when rst_n falls, or written while the core is in reset, stays
pending and leaves with the reload. STATUS.busy reads 1 from the first
wb_clk_i edge after rst_n falls until the reload's acknowledge has
returned.

5.2 Register reset alone
------------------------

wb_rst_i must be held high for at least 2 wb_clk_i cycles. A request made
while it is high is not acknowledged, and the first request in the cycle
after it ends is served normally. Because the acknowledge is registered, a
request made in the cycle before wb_rst_i rises is still acknowledged in
the first reset cycle, and its write takes effect. It returns CONTROL, the pending command bits and
the CNT_* registers to their reset values. It does not change the
settings in the core, APPLIED, a transfer in progress, the counters in the
core or the decoded output. A snapshot in transfer is copied to CNT_* after
wb_rst_i ends. STATUS.busy reads 1 during wb_rst_i and for one
wb_clk_i cycle after it.

5.3 Both resets
---------------

When wb_rst_i is high while the core is in reset, APPLIED and the
handshake also return to their reset values, and the core then loads the
default settings. This is the power-on reset. Both resets must overlap for
at least 4 wb_clk_i cycles for it to take effect.

6. Latency and Throughput
=========================

The pin-to-pin latency, from the cycle in which a word enters at in_* to
the cycle in which its corrected bits leave at out_*, is at most 490 cycles
under the gearbox rule. At 9 valid words in 10 the output carries 230.4
Gb/s of corrected bits, against the 228.57 Gb/s of the lane.
