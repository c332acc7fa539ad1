.. ==========================================================================
.. R6_route.rst
.. Routing, GDS and the first sign-off of the routed database
.. ==========================================================================

======================================
R6 Routing, GDS and the first sign-off
======================================

The flow of commit b303c9b ran on from the R5 tree (``make final``, 6
threads): global route with repair, detailed route on M2 to M7 with clock
wires on M5 to M7, fill, the final report and the GDS. Detailed routing took
57 minutes with a peak of 30 GB.

Global route had no overflow (17.5% of the M2 to M7 resources used) and
setup at SS of +12.4 ps after repair with 91 hold buffers. From the detailed
router and the final report::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 490386 um.
    finish report_worst_slack: worst slack max 26.70
    pipe_clk period_min = 956.46 fmax = 1045.52
    fclk period_min = 1223.30 fmax = 817.46
    Worstcase IR drop: 1.97e-02 V

The design holds 108,603 instances (18,769 um2 with the macros, 51.2% of the
core) before fill. The final report's IR figure feeds the grid from every M9
strap and is not the sign-off figure.

The first sign-off of the routed database found the 24 supply pins of the
tree stage's scan_clk delay cells on no net. global_connect passes over
dont_touch cells. The cells' rails abut the rows, so only the logical
connection was missing (lvs, which traces supplies in the GDS, passed).
flow/eco_connect.tcl ties them on the routed database and writes
7_eco.odb, which sign-off now reads; the tree stage ties them itself for the
next run. The sign-off results are in runs/signoff_R6.rst.
