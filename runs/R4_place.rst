.. ==========================================================================
.. R4_place.rst
.. Placement with scan chains at VTAPS = 3
.. ==========================================================================

=========================================
R4 Placement with stitched scan chains
=========================================

Commit b303c9b, built from a clean build folder with ``make place``
(6 threads). The RTL is at VTAPS = 3 with the stage fixes of R3 and the
unit clock gates opening on reset. Scan flops are swapped after the
floorplan and stitched into sixteen chains after global placement.

Synthesis counted 105,299 cells (12,545 um2 of standard cells, 5,637 um2 of
macros). The outline script kept a core of 191.70 x 191.16 um, aspect 1.003.
From the timing report of the placed design (SS, high mode, ideal clocks,
5% derates, 30 ps setup uncertainty)::

    high mode, slow corner: WNS 82.7 ps, TNS 0.0 ps
    cells 96123: LVT 17539, RVT 54933, SLVT 23651 (24.6%, limit 25%)

The floorplan check passed every item::

    ok    utilization 52.0% (cells 12610 um2, macros 5637 um2, free core 35058 um2)
    ok    21 macros in N, FN, S or FS, on grid, in the core
    ok    16 scan chains hold 9164 of 9164 scan flops

The worst path is a bounded crossing, the pipe reset state into the fclk
synchronizers, whose 1000 ps bound holds with 389 ps to spare despite five
buffers on the reset net. The placed bar of the specification (within 50 ps
of the period) is met. The SLVT share is 0.4 points under its limit, so the
clock tree and repair have almost no SLVT left to spend.

Not checked in this run: clock tree, hold and routing (R5).
