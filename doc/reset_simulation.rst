..
   ===========================================================================
   reset_simulation.rst : four-state reset check of fecd
   ===========================================================================

===============================================
Crawfish-FECD Four-State Reset Simulation
===============================================

The four-state reset simulation runs ``fecd`` in Icarus Verilog from a
state in which every flip-flop, latch and SRAM word is unknown (X), applies
the power-on reset of the Interface Specification, section 5.3, and checks
that no control output and none of a set of internal control states is
unknown afterwards. It complements the Verilator testbench, which is
two-state and cannot see an unknown.

1. Setup
========

1.1 Design
----------

The RTL files of designs/fecd.json are elaborated by Yosys (``read_slang
--keep-hierarchy``) and written back as Verilog, which Icarus then
simulates together with the SRAM model sim/fakeram7_64x256.sv and the clock
gate model tb/ICGx1_ASAP7_75t_R.sv. The detour is needed because Icarus 13
rejects the packed-array parameters of ``fecd_window_pkg``. No optimisation
is run: the netlist is the elaborated RTL, with unused wires removed and
the 40 bit-wise multiplexers (``$bwmux``) split into plain ones, because
Yosys writes them as instances of its own cell, which Icarus has no model
for. The hierarchy is kept because Icarus compiles the flattened netlist
about seven times more slowly.

The clock gate model holds the OR of ENA and SE in a latch that is open
while CLK is low, and gives GCLK as the AND of CLK and the latch output, as
the kit's cell does. A gate with an unknown enable gives an unknown gated
clock, and Icarus treats a change from 0 to X as a rising edge, so the
flip-flops behind it load their inputs.

1.2 Stimulus
------------

clk runs at 1.0 ns and wb_clk_i at 10 ns, with the first rising edge of
wb_clk_i at 6.3 ns so that the clocks share no edge. The inputs are held at
the idle values listed below for the whole run.

.. table:: Idle inputs

   ===================================  ======
   Inputs                               Value
   ===================================  ======
   in_valid, in_start, in_data          0
   wb_cyc_i, wb_stb_i, wb_we_i          0
   wb_adr_i, wb_sel_i, wb_dat_i         0
   scan_en, test_mode, scan_in          0
   ===================================  ======

rst_n falls and wb_rst_i rises at time 0. Both are released together 1 ns
after the fourth rising edge of wb_clk_i, which is the minimum overlap of
the Interface Specification and holds rst_n for 37 clk cycles. The run then
continues for 600 clk cycles (60 wb_clk_i cycles). The plusarg
``+reset_cycles=N`` sets another overlap.

2. Checks
=========

Every watched signal is sampled at the falling edge of its clock, half a
period after it changes. A sample with any bit at X or Z is an unknown.
Control outputs on clk are checked from the third rising edge of clk
after the reset is asserted, at which the Interface Specification, section
5.1, has them cleared, and wb_ack_o from the second rising edge of
wb_clk_i. Internal states are checked from the
release. Data outputs are reported but never fail the run. The roles are
given below.

.. table:: Watched signals

   ==========================  ========  =======  ==================================
   Signal                      Role      Clock    Note
   ==========================  ========  =======  ==================================
   out_valid, out_start        control   clk
   st_valid, st_sync           control   clk
   st_uncorrected              control   clk
   st_corrected                control   clk      status register, reset to 0
   scan_out                    control   clk      tied low until stitching
   wb_ack_o                    control   wb_clk
   core_rst_n                  internal  clk      reset synchronizer output
   waiting, acknowledge        internal  clk      settings handshake, core side
   cfg_level, cfg_enable       internal  clk      settings in the core
   word_valid, word_start      internal  clk      input register
   bus_valid, bus_start        internal  clk      lane bus stage
   start_delay                 internal  clk      98 start flags
   row_valid, row_start        internal  clk      de-interleaver outputs, 4 lanes
   dec_valid, dec_start        internal  clk      slice outputs, 4 slices
   ev_valid, ev_restart        internal  clk      slice outputs, 4 slices
   ev_sync                     internal  clk      slice outputs, 4 slices
   started, loaded, loading    internal  clk      slice control, 4 slices
   u_regs.request              internal  wb_clk   settings handshake, register side
   u_regs.busy                 internal  wb_clk   STATUS.busy
   out_data                    data      clk
   wb_dat_o                    data      wb_clk   no read is made
   ==========================  ========  =======  ==================================

The run ends with ``XSIM PASS``, or with ``XSIM FAIL`` giving the number of
unknown control outputs and internal states and the first of them with its
time, and a nonzero exit.

3. Running
==========

The simulation is run with ``make xsim``, which works in build/xsim and
takes about 18 s on one thread. ``make xsim-selftest`` repeats it on a copy
of the RTL in build/xsim/selftest in which the reset of the slices' loaded
flags is deleted, and passes only if that run fails on a control output.

4. Results
==========

With the minimum overlap of 4 wb_clk_i cycles, every control output and
every internal state is known throughout its window, and the run ends with
``XSIM PASS``. The results are listed below.

.. table:: Results, both resets for 4 wb_clk_i cycles

   ==========================  ========  =========================
   Signal                      Result    Unknown at (ns)
   ==========================  ========  =========================
   every control output        pass      never
   every internal state        pass      never
   out_data                    unknown   throughout
   wb_dat_o                    known     never
   ==========================  ========  =========================

The first run of the check failed on STATUS.busy, which was unknown for
the first two wb_clk_i cycles after the release (at 41.3 and 51.3 ns). The
core's acknowledge has no reset and becomes known only after u_regs.request
has been reset and has crossed the synchronizer, and the settled flag
followed it through idle_before. A STATUS read in that window returned bit
0 as X. idle_before is now held low through either reset, so busy reads 1
from the first register cycle of a reset until the reload's acknowledge
returns, as the Interface Specification, section 5.1, now states.

In the self-test, st_sync is unknown from 41.0 ns to the end of the run,
together with the slices' loaded flags and ev_sync, and the run fails as
required.

5. Limits
=========

The netlist treats an unknown differently from the RTL. An if or case on an
unknown condition becomes a multiplexer, which gives X in every bit where
its inputs differ, where an RTL simulation would take the else branch or
no branch. The check is therefore more pessimistic than an RTL simulation,
closer to the gates, and can report an unknown that the RTL would hide.
Two constructs lean the other way. The register read multiplexer is kept
as a casez function that returns its default for an unknown address, and an
unknown index into a packed array (in the flip queues and the decode
window) gives the merge of the elements rather than X.

The run carries no input words, so pipeline states that only traffic
reaches are not covered, and neither is a core or register reset alone,
shift mode or ``fecd_revb``.
