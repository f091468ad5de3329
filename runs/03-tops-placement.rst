..
   ===========================================================================
   03-tops-placement.rst : both tops at placement
   ===========================================================================

====================================
Runs 05 and 06: Tops at Placement
====================================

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

The next fix is to keep the counters together near the north band, where
their event inputs arrive, by a placement region, and to rerun Rev B. Rev
B stays open at placement until then.

.. table:: Tops at placement

   ==========  ==========  ========  ========  ======  ===========
   Level       Die (um)    WNS (ps)  TNS (ps)  Hold    Utilization
   ==========  ==========  ========  ========  ======  ===========
   fecd        674 x 414   +10.4     0         -5.0    69%
   fecd_revb   674 x 402   -92.4     -340      -4.7    72%
   ==========  ==========  ========  ========  ======  ===========
