.. ==========================================================================
.. R8_trunk.rst
.. pipe_clk trunk from the root to the unit gates
.. ==========================================================================

==================================
R8 pipe_clk trunk, to global route
==================================

R7's pipe_clk tree reached 414 ps of insertion and 84 ps of skew at SS on
the routed database, against 350 ps and 80 ps. The tree stage of R8 ran the R7 flow with the trunk below (commit
57ecf6d) from synthesis through global route, 4 threads. It was not routed in
detail: a second detailed route (30 GB) and the sign-off of R7 do not fit in
the machine's memory together.

Diagnosis
=========

The tree of R6, rebuilt from its own placement, measured 413 ps at the tree
stage. Its parts at SS:

======================================== =======
Part                                     ps
======================================== =======
pll_a pin to the switch's clock gate     45
switch gate, OR, scan mux, root buffer   69
detour through the die centre            87
padding of the small units               140 (at the FIFO gates only)
unit trees below the gates               119 to 175
======================================== =======

The builder joins the ten unit clock gates by an H-tree rooted at the centre
of their spread, so a gate beside the PLL corner is reached over the middle
of the die (211 to 227 um of wire where 62 to 97 um would do), and it pads
the FIFO gates with eight delay buffers to the largest unit. The pll_a port
also drives seven synchronizer flops of the switch, 23.7 fF in all.

Fix
===

In flow/post_cts.tcl the builder's buffers above the unit gates are
removed, and a trunk of SLVT buffers (BUFx16f at the mux, BUFx12f every
60 um) runs from the root to each gate along shortest paths, farthest gate
first, with the root net's non-default rule. Branches that end more than
30 ps early get BUFx4 stages at their tap. The switch's synchronizer flops
hang on a buffer of their own. The builder uses only BUFx16f and BUFx12f,
since BUFx8 on the middle levels cost 45 ps a stage.

Results
=======

The table compares R7 and R8 at global route (extraction estimated from
the global routes), SS unless stated.

================================= =============== ===============
Figure                            R7              R8
================================= =============== ===============
pipe_clk insertion, skew          447 ps, 83 ps   347 ps, 56 ps
pipe_clk at FF                    323 ps, 60 ps   255 ps, 43 ps
fclk insertion, skew              266 ps, 45 ps   268 ps, 44 ps
Setup, hold (FF) after repair     +26.4, +10.0 ps +26.2, +9.2 ps
Hold buffers at the tree stage    3,560           3,293
Global route overflow             0               0
================================= =============== ===============

On R7 the routed extraction read 33 ps less than the global-route estimate
(414 against 447 ps), so R8 is expected near 315 ps once routed. Not yet checked: detailed routing, the eco
stage and the sign-off of R8, and the switchover simulation with the new
buffer ahead of the switch's synchronizers.
