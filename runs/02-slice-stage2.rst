..
   ===========================================================================
   02-slice-stage2.rst : closing the slice's grant stage at placement
   ===========================================================================

=======================================
Runs 02 to 04: Slice Grant Stage
=======================================

The requirements name the collision check, grant and state write as the
slice's timing risk, and the first placed slice confirmed it.

Run 02 (DECODERS = 4, first window) placed at -308 ps. The worst paths ran
from the grant registers through the admission chain and the relabelling
of writes after a bank shift into the P0 syndrome flops, and the `shifted`
flop drove 575 loads. The placer's routability loop ended at a weighted
congestion of 1.08 with 34% cell inflation, so the state file is wire-bound
as the plan expected.

The window was restructured without changing its behaviour at its ports
(640 lockstep runs against the previous version, and the top-level bench).
The physical bank shift moved to the end of step 0, so grants of step-63
reads land in the banks they were read from and the relabelling muxes went
away. Each decoder reads its index one step ahead, and the room check
became an AND-OR of threshold flags. Run 03 then placed at -184 ps with a
different worst path:

::

   Startpoint: u_window.grant_block[8]$_DFF_P_
   Endpoint: u_window.g_bank[1].g_window.u_bank.syndrome[150]$_DFF_P_
     ... _076019_/Y (AO221x2_ASAP7_75t_SL)   561.6   free count and room flags
     ... place15258/Y (BUFx3_ASAP7_75t_L)    948.1   fan-out to 64 entries
   -184.0   slack (VIOLATED)

The slice passed the window a free count that it derived from the grant
register (block match, count and subtraction), so the room check began
about 450 ps into the cycle. The slice now passes each role's registered
queue room, and the window keeps its own registered count of pending
grants per role, so the free count is one subtraction of two registers.
Run 04 placed at -14.8 ps with a TNS of -27.5 ps, within the 50 ps aimed at
for placement. Its worst path now starts at the step word's buffer tree
into the decoders' read-ahead registers:

::

   Endpoint: u_window.g_decoder[1].column_ahead[1]$_DFF_P_/D  941.03  955.86  -14.84 (VIOLATED)
   Endpoint: u_window.pending_collide[1]$_DFF_P_/D            942.22  936.29    5.93 (MET)

.. table:: Slice at placement

   ====  ========  ==========  ========  ==============
   Run   WNS (ps)  TNS (ps)    Hold      Congestion
   ====  ========  ==========  ========  ==============
   02    -308      -524,402    +8.6      1.08
   03    -184      -217,965    +6.3      not read
   04    -14.8     -27.5       +3.8      1.06
   ====  ========  ==========  ========  ==============

Not yet checked: clock tree, routing, and whether the cells that the placer
packed around the centre of the slice (see the layout picture) route on M1
to M6.
