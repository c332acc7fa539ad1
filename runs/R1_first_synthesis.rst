.. ==========================================================================
.. R1_first_synthesis.rst
.. First synthesis and placement at VTAPS = 4
.. ==========================================================================

=================================
R1 First synthesis and placement
=================================

The full RTL at VTAPS = 4 was synthesized at the slow corner (hierarchy kept,
empty adder map, no ABC, LVT, RVT and SLVT) and placed on the scripted
floorplan with scan flops swapped in. The run was made on the working tree
that became commit 9967077.

Synthesis counted 102,717 cells, 12,060 um2 of standard cells and 5,988 um2
of macros. The outline script turned this into a core of 191.70 x 191.16 um
at 52% utilization. Placement removed 10,907 synthesis buffers and ended at
94,277 cells. From the timing report of the placed design::

    high mode, slow corner: WNS 8.6 ps, TNS 0.0 ps
    cells 94277: LVT 16525, RVT 56106, SLVT 21646 (23.0%, limit 25%)

The unit counts were about twice the plan's (u_color 28,657 against 11,500,
u_hscale 22,206 against 7,000). The multipliers of the matrices and filters
carry most of it. The worst paths at +8 to +56 ps were the CSC multiply
stages (about 924 ps of logic), hscale's advance signal into u_blend's
destination check, the coefficient products of both filters, vscale's credit
logic and the histogram loop. They went back to the RTL (R3).

A synthesis at VTAPS = 3 in a separate folder counted 100,430 cells, nearer
the planned 49,000, so the design moved to VTAPS = 3.

Not checked in this run: clock tree, hold (expected to fail at the macro
inputs at FF before repair), routing.
