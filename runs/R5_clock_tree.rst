.. ==========================================================================
.. R5_clock_tree.rst
.. Clock tree on the R4 placement
.. ==========================================================================

==============
R5 Clock tree
==============

Two trial trees were built on copies of the R1 placement before the tree
scripts were settled, and the final scripts then ran on the R4 placement
(commit b303c9b, ``make final``, 6 threads).

The first trial, a stock tree from the roots where the tree builder had
moved them, gave 470 to 579 ps of pipe_clk insertion at SS. It also delayed
the switch's own flops by the whole pipe tree, because the builder buffered
the pll_a and pll_b nets up to the switch, and the switch gate's enable then
failed setup by 60 ps. The macros sat on a separate tree, and hold repair
took 6,814 buffers.

The scripts now fix the roots where the clocks enter (the switch and pipe
scan mux at the north-west corner of the PLL keep-out, the fclk mux under
its pin, the pclk mux at the west edge), upsize the clock gates and muxes to
SLVT, estimate clock wires on M5, disconnect the macro clock pins before the
tree and give each macro its own copy of the nearest leaf buffer after it,
remove the buffers between the PLL pins and the switch, and match scan_clk
into the fclk and pclk roots with delay chains (565, 585 and 571 ps to the
three trees in scan shift).

From the clock report on the R4 tree (every register and macro clock pin,
insertion from the PLL or fclk pin)::

    FAIL  pipe_clk high      slow   6461 sinks  insertion   413 ps  skew   67 ps, macros 359 to 413 ps
    ok    pipe_clk high      fast   6461 sinks  insertion   299 ps  skew   46 ps, macros 261 to 299 ps
    ok    fclk     high      slow   1993 sinks  insertion   265 ps  skew   45 ps, macros 261 to 265 ps
    FAIL  pipe_clk low       slow   6461 sinks  insertion   412 ps  skew   67 ps, macros 358 to 412 ps

and from the tree stage after repair::

    post-cts slow setup: worst slack 43.4 ps
    post-cts slow hold: worst slack 27.1 ps
    post-cts fast setup: worst slack 327.7 ps
    post-cts fast hold: worst slack 8.2 ps
    Inserted 3390 hold buffers.

pipe_clk insertion misses 350 ps by 63 ps at SS. About 107 ps go from the
PLL pin to the mux output, 140 ps in the root tree from the corner to the
unit clock gates, 25 ps in each gate and 115 to 175 ps below it. The planned
spine of SLVT buffers on M7 to one tap per region, with the unit gates moved
to the taps, is not built yet; it is the next fix for DR-10. Skew (67 ps),
fclk (265 ps) and the FF corner are within their limits.
