..
   ===========================================================================
   03-tops-placement.rst : both tops at placement
   ===========================================================================

==================================
Runs 05 to 09: Tops at Placement
==================================

Both tops were placed with the slice abstract of run 04 (LEF and one
Liberty view per corner, each written in its own session). The base top
met timing at placement with +10.4 ps. Rev B, 12 um lower with every
macro, slice and non-north pin at the base coordinates, missed by 92.4 ps
on the core counters:

::

   Startpoint: u_fecd.u_control.count_low[64]$_SDFF_PP0_
   Endpoint: u_fecd.u_control.count_low[79]$_SDFF_PP0_
     5 wire buffers of about 43 ps each between the carry terms
   -92.4   slack (VIOLATED)

The counter bits of one 16-bit half were spread across the south band
and its carry terms crossed it five times. The same RTL met in the base,
so the cause is placement of u_control in the shorter die, not logic depth.
Earlier, before this run, the out_start port register also fed the block
counter and was pulled away from its east pin in Rev B; the counter now
counts the north-band start flag instead.

Run 07 tried to keep the counter registers together by a placement
region over the whole north band, where their events arrive. It made both
tops far worse, because the 192 registers spread along the 600 um band
while their carry and snapshot logic stayed in the south:

::

   fecd        worst slack max -1230.7   tns max -125135.0
   fecd_revb   worst slack max  -991.3   tns max  -31690.4
   Startpoint: u_control.carry[3]$_SDFF_PP0_
   Endpoint: u_control.count_low[31]$_SDFF_PP0_   (six wire buffers on the carry)

The region was removed again, so the flow is that of runs 05 and 06, which
run 08 repeated exactly. Run 09 tried a small region (120 x 40 um) for all
registers of the core control unit in the centre of the south band, beside
the register file that reads their snapshot. The counter paths met, but the
region displaced the lane bus that runs along the south band:

::

   Endpoint: u_fecd.g_lane[3].u_deint.lane_data[119]$_DFF_P_/D
   worst slack max -103.6   tns max -474.8

That change was not kept either. Run 10 split each counter into 12-, 10-
and 10-bit parts with registered carries. The bench passed, but the base
top then missed by 341 ps on a new path, from a carry flop through the wait
for settled carries into the clear of all 192 counter flops, and Rev B's
global placement diverged (GPL-0307). It was not kept. A counter change has
to register the settled flag as well, and the clock tree stage adds timing
repair, which placement does not have. Rev B stays open at placement.

.. table:: Tops at placement

   ==========  ==========  ========  ========  ======  ===========
   Level       Die (um)    WNS (ps)  TNS (ps)  Hold    Utilization
   ==========  ==========  ========  ========  ======  ===========
   fecd        674 x 414   +10.4     0         -5.0    69%
   fecd_revb   674 x 402   -92.4     -340      -4.7    72%
   fecd (07)   674 x 414   -1230.7   -125,135  -4.1    70%
   ==========  ==========  ========  ========  ======  ===========
