.. ==========================================================================
.. R7_grid_eco.rst
.. Second routed database: grid, DFT ports and shift ECO
.. ==========================================================================

====================================================
R7 Second routed database: grid, ports and shift ECO
====================================================

The flow of commit 730d87a ran from synthesis to GDS (``make final``, 8
threads), and the eco stage was tried on its database. The changes against
R6 came from the sign-off of R6 (runs/signoff_R6.rst). The database that was
signed off is the final stage's (6_pre_eco), because the eco stage did not
route clean (below).

Causes and fixes
================

**rtl check.** Yosys had recoded eight state registers one-hot (the stripe
geometry units, pipe_control, vscale's row preparation, the AXI engines), so
their bits had no partner in the RTL and every register fed by them was
reported as different (620 of 9,199). The state registers now carry
``fsm_encoding = "none"``. On the new synthesis the rtl check passes, with 11
of 30,058 compare points resting on 20,000 random cycles.

**IR drop.** The sign-off fed the grid at one VDD and one VSS bump every 50
um and read 14.1% on VDD. The flow's own estimate (scripts/ir_estimate.tcl,
power spread by area) reproduced it at 11.5%, and rebuilding only the upper
mesh on the R6 database gave::

    old grid   Worstcase IR drop: 8.05e-02 V   Percentage drop: 11.51 %
    new grid   Worstcase IR drop: 8.67e-03 V   Percentage drop:  1.24 %
    new, VSS   Worstcase IR drop: 9.89e-03 V   Percentage drop:  1.41 %

M8 and M9 now hold a strap pair every 6.25 um and M7 one every 12.5 um
(specification section 9.1). M7 lost 4% of its routing resources, which it
can spare (0.3% used).

**Port buffers and scan_mode slew.** ORFS buffers the ports before global
placement, when the chain ends are not yet stitched, and skips scan_mode,
which the functional constraints hold at 0. The stitching script now
buffers each scan_in and scan_out at its pin, and the resizer sees scan_mode
as a signal (flow/pre_resize.tcl), which put a BUFx16f on it.

**Scan delay cells.** With the 15% slew margin the global-route repair
stopped with RSZ-3006 on the scan_clk net, whose first load was a
dont_touch delay cell. The cells are now left free, and the scan_clk port
buffer is a BUFx16f.

**Shift hold.** The flow repairs against the functional constraints, so
shift paths between trees, from scan_in and into the pipe reset synchronizer
were never repaired. The eco stage (flow/eco.tcl) reads the scan_shift
constraints with the final extraction and repairs them::

    eco before scan_shift slow: setup 249.1 ps, hold -4.0 ps
    eco before scan_shift fast: setup 366.9 ps, hold -51.1 ps
    5 clock buffers sized up
    Found 306 endpoints with hold violations.
    Inserted 298 hold buffers.
    1304 nets of abutting cells to route again
    301 cells added, 1872 nets to route again

A trial of the stage on the R6 database had stopped with DRT-1231 on a scan
enable pin beside a new hold buffer, on a net that had kept its wires, so
the stage routes again the signal nets of every cell that abuts a changed
one. On R7 the router still stopped twice (a D pin in u_blend and an SE pin
in u_hscale). The stage then routed those cells' nets again, and the second
attempt converged to 230 violations and stayed there for 60 iterations::

    Number of violations = 3982 / 533 / 423 / 248 / 230 ... 230
    137 Metal Spacing, 46 Lef58EolKeepOut, 22 Short, 14 Recheck,
    8 Lef58SpacingEndOfLine, 3 Lef58CutSpacingTable

Most markers pair a clock net (unit gate outputs such as u_pack/gclk and
u_hist/gclk, leaf nets of u_color and u_hscale) with a rail on M1 or M2. The
cause is not yet found; the cells' nets that the retry routed again include
their clock nets, which the first pass keeps. The stage now fails when the
router leaves violations, and the shift hold misses of R7 stand in the
pending list.

Results
=======

The table compares R6 and R7. Slack is the flow's own at SS in high mode.

============================== ================ ================
Figure                         R6               R7
============================== ================ ================
Cells at synthesis             105,299          105,860
Instances before fill          108,603          109,192
Utilization                    51.2%            51.2%
Die                            196.02 x 195.48  196.02 x 196.02
Global route overflow          0                0
Setup after global route       +12.4 ps         +26.4 ps
Detailed route                 57 min, 0        67 min, 0 violations
Signal wire                    490,386 um       490,595 um
Final setup, hold (flow)       +26.7 ps         +28.2 ps, +1.8 ps
pipe_clk insertion, skew (SS)  379 ps, 63 ps    414 ps, 84 ps
============================== ================ ================

.. image:: R7_routed.png
   :width: 400
   :alt: routed R7 database, drawn by the flow's final report

The sign-off of this database is in runs/signoff_R7.rst.
