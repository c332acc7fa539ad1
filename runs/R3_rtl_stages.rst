.. ==========================================================================
.. R3_rtl_stages.rst
.. Placement after the RTL stage fixes
.. ==========================================================================

===================================
R3 Placement after the stage fixes
===================================

The paths of R1 were shortened in the RTL, bit-exact against the bench: each
CSC multiply takes two stages (two 12 x 6 partial products, then their sum),
hscale's issue decision and vscale's credit and buffer-release logic come
from registers computed a cycle ahead, and both filters register their
products before the sum. The design was at VTAPS = 3.

Placed at SS in high mode with ideal clocks, the worst slack moved as the
table shows.

=============================================== ========= =========
Path                                            R1 (ps)   R3 (ps)
=============================================== ========= =========
design WNS                                      +8.6      +44.4
csc2 coefficient to csc2 product                +8.1      +121
csc1 row result to csc2 product                 +11.8     +110
hscale advance to u_blend destination check     +15.6     > +200
hscale coefficient to product                   +25.5     +100
vscale coefficient to product                   +39       +132
vscale credits to buffer release                +45       > +200
histogram read data to write data               +55.6     +79
=============================================== ========= =========

The new worst stage is hscale's shift count into its window-ready flag
(+44.4 ps), then a 14 x 6 product in csc1 (+59.5 ps, 880 ps of logic with the
ripple adders of this synthesis setting) and hscale's end-of-row compare
(+72.5 ps). These leave little for the clock tree.
