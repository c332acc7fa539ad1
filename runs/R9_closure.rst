.. ==========================================================================
.. R9_closure.rst
.. Closure run from a fresh clone: shift, ECO, clocks, slew, IR
.. ==========================================================================

======================================
R9 closure run from a fresh clone
======================================

R7 ended SIGNOFF OPEN with shift hold and removal, clock pin slew, signal
slew and static IR drop open, and its pipe_clk tree over its insertion and
skew limits by the project's clock report. R9 puts every fix below into one
run. It was built from a fresh clone with an empty build folder (``make eco``
at commit 875c233, 8 threads, 2 h 38 min), and the checks and the whole
sign-off ran on that build (runs/signoff_R9.rst). Each class below gives the
tool's lines, the cause, the fix and the figures before and after. Setup
stays met (+14.1 ps at SS in high and low); FF hold in high and low, +4.3 ps
on R7, is -1.2 ps at one endpoint on R9 (section 2).

Three classes close on R9 (pipe_clk insertion and skew, clock pin and signal
slew, static IR drop) and removal in shift closes. Shift hold on the scan_in
paths and the eco stage's routing stay open, each after two attempts (R7's
post-route repair, then R9's stage after the tree and the reworked eco
stage); their next fixes are given below. Not run on R9: the release run
(``signoff run --release``).

1 Shift hold and removal
========================

R7's sign-off read, in scan_shift::

    hold/scan_shift/SS   -52.7 ps, 25 endpoints, scan_in[3] to u_regs/cfg_csc2_off[19]/SI
    hold/scan_shift/FF   -52.9 ps, 235 endpoints, paths between the trees into synchronizers
    removal/scan_shift/FF -45.4 ps, u_regs/pipe_hold to u_clk_pipe/u_rst/stage1/RESETN

Cause. The scan_clk delay chains to the fclk and pclk roots were RVT BUFx2,
sized at SS only, while the trees are SLVT, so their delay shrank less than
the trees' at FF and the pclk and fclk registers were clocked late against
the pipe registers. The flow repaired hold against the high-mode
constraints only, so the scan_in paths and the paths between trees had no
repair before the post-route ECO, whose routing did not converge.

Fix. The chains are SLVT BUFx2, and the stage count of each chain is the one
with the smallest worse residual over SS and FF (flow/post_cts.tcl). A new
stage, shift (flow/shift.tcl), repairs hold and removal on the built tree
against the scan_shift constraints alone with a 25 ps margin at both
corners, and flow/mode_check.tcl then fails the stage on negative setup or
hold in high or low. The tree stage of R9 printed::

    [INFO FLW-0936] shift slow: scan_clk at the u_clk_fabric registers 493 ps, +12 ps from u_clk_pipe (unmatched 446 ps)
    [INFO FLW-0936] shift fast: scan_clk at the u_clk_fabric registers 312 ps, +3 ps from u_clk_pipe (unmatched 286 ps)
    [INFO FLW-0936] shift slow: scan_clk at the u_clk_apb registers 490 ps, +8 ps from u_clk_pipe (unmatched 256 ps)
    [INFO FLW-0936] shift fast: scan_clk at the u_clk_apb registers 305 ps, -4 ps from u_clk_pipe (unmatched 164 ps)
    [INFO FLW-0961] shift before slow: setup 129.9 ps, hold 6.5 ps
    [INFO FLW-0961] shift before fast: setup 307.6 ps, hold -15.5 ps
    [INFO RSZ-0032] Inserted 263 hold buffers.
    [INFO FLW-0961] shift after slow: setup 129.9 ps, hold 43.2 ps
    [INFO FLW-0961] shift after fast: setup 307.6 ps, hold 25.0 ps
    [INFO FLW-0963] after shift repair, high slow setup: 0.0 ps
    [INFO FLW-0963] after shift repair, high fast hold: 7.7 ps
    [INFO FLW-0963] after shift repair, low slow setup: 0.6 ps
    [INFO FLW-0963] after shift repair, low fast hold: 7.7 ps

Routed, the eco stage read the paths with the flow's extraction and added
85 cells::

    [INFO FLW-0950] eco before scan_shift slow: setup 224.7 ps, hold -14.4 ps
    [INFO FLW-0950] eco before scan_shift fast: setup 353.5 ps, hold -19.9 ps
    [INFO FLW-0954] 85 cells added, 754 nets to route again

The sign-off of the eco stage's database::

    fail hold/scan_shift/SS: -0.086199 ns, scan_in[3] to u_regs/cfg_csc2_off[19]$_SDFFE_PN0P_/SI; 25 of 19290 endpoints miss
    fail hold/scan_shift/TT: -0.067273 ns, 30 of 19290 endpoints miss
    fail hold/scan_shift/FF: -0.060742 ns, 36 of 19290 endpoints miss
    removal/scan_shift: pass at SS, TT and FF

Every remaining miss is a scan_in path into a pclk register. In the
sign-off's path the input delay counts from u_hscale/tap_pixel[4]/CLK (the
register nearest the mean arrival) at 399 ps, and the capture register's
clock arrives at 537 ps. The chain to the pclk root has 16 stages (265 ps),
matched at the tree stage against a pipe root whose scan_clk wire crosses the
die from the west edge. The global-route repair, which reads the high-mode
constraints in which scan_clk is no clock, buffered that wire afterwards
(wire14252, BUFx16f), so the pipe trees now see scan_clk about 100 ps sooner
than at the match. The paths between the trees close, since the pipe, fclk
and pclk registers all move by the chain and tree delay; only the ports,
whose budget follows the pipe-dominated mean, are left early. The eco stage's
own view of these paths read -14.4 ps, so it repaired too little; why its
reading differs from the sign-off's by about 70 ps was not found.

Next fix: buffer the scan_clk wire to the pipe root in the tree stage,
before the match, and keep it from later repair; then the eco stage's view
needs the sign-off's reference register.

============================== ================ ================
Shift figure (sign-off)        R7               R9
============================== ================ ================
hold SS                        -52.7 ps, 25     -86.2 ps, 25 (scan_in only)
hold FF                        -52.9 ps, 235    -60.7 ps, 36 (scan_in only)
removal FF                     -45.4 ps         met
hold high and low, FF          +4.3 ps          -1.2 ps (1 endpoint)
============================== ================ ================

2 ECO stage in the build
========================

On R7 the eco stage inserted 298 hold buffers and sized five clock buffers
up. Its detailed route stopped on DRT-1231, and after a retry it ended with
230 markers::

    137 Metal Spacing, 46 Lef58EolKeepOut, 22 Short, 14 Recheck, 8 Lef58SpacingEndOfLine, 3 Lef58CutSpacingTable
    net:clknet_1_0_0_u_color/gclk net:VDD  on M2
    net:VSS net:clknet_0_u_hscale/gclk     on M1

Cause, read from the markers. 112 of them name VDD or VSS, and the nets on
the other side are clock nets (unit gate outputs, tree levels and the
pipe_clk delay nets), on M1 and M2 at their pins. These were the nets of the
resized clock buffers and of the cells whose nets the DRT-1231 retry
destroyed. Rerouted alone among fixed wires, a clock net's double-spacing
rule cannot be met at pins beside the rails, which the full route had
managed by moving other wires.

Fix. The ECO sizes no clock buffer (the leaves are built to the limit in the
tree stage, section 4), and clock nets keep their wires, in the retry after
DRT-1231 too. The stage still fails on any marker; ``make signoff`` runs it,
and signoff/dpu.toml reads its database (6_final).

Result. On R9 the stage added 85 cells, routed 754 nets again, stopped once
on DRT-1231 (u_hscale/entry[14][34]/SE), destroyed that cell's signal nets
and routed clean on the second attempt (0 markers, 44 minutes, 35 GB). The
sign-off then found two opens that the router did not mark::

    fail opens: 2 of 103736 nets open: pll_a (port pll_a on M4 at 155.900 20.000 um does not reach
         u_clk_pipe/u_switch/u_cg_a/u_icg/CLK), pll_b (port pll_b on M5 at 176.020 40.120 um ...)
    fail SS: 2 of 103713 loaded nets have no or partial parasitics (unrouted or open?): pll_a, pll_b

Cause. pll_a and pll_b are clock nets, and the stage left their wires, but
they came out of the stage with fewer shapes (182 and 174 in 6_pre_eco, 126
and 114 in 6_final) and the same two pins each. The ECO's detailed route
ripped them up beside its new cells and routed them again, as it moves
neighbouring wires in general, and did not reach the keep-out pins, which
lie off the routing grid (DRT-0421, DRT-0422), where the full route had.
An open is no marker, so the stage's own test passed. The next changes put
the two PLL pins on the routing grid and make the stage fail on an open net.

A check of the final stage's database before the eco stage (6_pre_eco,
``signoff run --only slack,lvs,parasitics`` on a copy of the configuration
that reads it) passed lvs and parasitics, so the opens are the eco stage's.
It also showed the same shift misses (SS -86.1 ps over 29 endpoints, FF
-60.7 ps over 44; the eco stage closed 4 and 8 of them) and one functional
hold endpoint at FF, u_color/u_csc1/product[132] to
u_hscale/entry[2][27]/SI, at -1.2 ps in high and low, which is therefore not
the eco stage's either. The flow's final report reads both corners from one
extraction, and the 10 ps hold margin of the global-route repair did not
cover the difference on this pin.

3 pipe_clk insertion and skew
=============================

R7: 414 ps and 84 ps of skew at SS (routed). The trunk of R8 (commit 57ecf6d)
was in the flow; R9 is its first routed run. At global route R9 measured::

    ok    pipe_clk high      slow   6449 sinks  insertion   346 ps  skew   44 ps
    ok    pipe_clk high      fast   6449 sinks  insertion   254 ps  skew   31 ps
    ok    fclk     high      slow   1985 sinks  insertion   269 ps  skew   44 ps
    ok    fclk     high      fast   1985 sinks  insertion   177 ps  skew   33 ps

Routed and extracted (``make check-clocks`` on 6_final), the same in low::

    ok    pipe_clk high      slow   6449 sinks  insertion   312 ps  skew   40 ps, macros 278 to 310 ps
    ok    pipe_clk high      fast   6449 sinks  insertion   223 ps  skew   26 ps, macros 201 to 220 ps
    ok    fclk     high      slow   1985 sinks  insertion   252 ps  skew   41 ps, macros 248 to 252 ps
    ok    fclk     high      fast   1985 sinks  insertion   158 ps  skew   31 ps, macros 155 to 158 ps

A buffer now drives the switch's synchronizer flops from each PLL pin, so
the switchover simulation ran again on R9's routed netlist with SDF
(``make switch-netlist``). At the pipe_clk root the shortest pulses were
0.5073 and 0.4927 ns at SS against steady-state pulses of the same length,
and 0.5018 and 0.4981 ns at FF; the longest switch was 5.86 pll_b cycles
against eight. The handshake and SDF faults were caught at both corners.

===================================== ================ ================
Figure (SS unless named)              R7               R9
===================================== ================ ================
pipe_clk insertion, skew, routed      414 ps, 84 ps    312 ps, 40 ps
pipe_clk insertion, skew, FF          291 ps, 60 ps    223 ps, 26 ps
fclk insertion, skew, routed          252 ps, 47 ps    252 ps, 41 ps
===================================== ================ ================

4 Clock pin slew
================

R7: 9 of 9,164 clock pins at 62.8 ps at TT (limit 60), the worst at
u_src_fifo/u_sync_wgray/stage1[6]/CLK. The tree stage now sizes each clock
buffer up one step a round while its sinks see more than 50 ps at SS on the
placement estimate, and splits a net whose driver is already BUFx16f or
larger in two by the median of its sinks. R9's tree stage sized one buffer
up and split one net; 15 nets stay over 50 ps on the estimate, all of them
upper tree levels whose sinks are buffers, not register pins.

The sign-off's clock slew items pass in high and low at every corner.

5 Signal slew and fanout
========================

R7: 78 pins over 320 ps at SS, worst 0.385 ns at u_rd/_5137_/B, on a select
that one BUFx10 drove to 130 loads. The resizer's estimate had passed it
within its 15% margin, and no fanout limit was set. The select fans out by
design (a wide multiplexer), so the RTL stays, and the place stage sets a
fanout limit of 32 (flow/pre_resize.tcl), which the later repairs keep from
the stage's SDC::

    [INFO RSZ-0035] Found 658 fanout violations.
    [INFO RSZ-0038] Inserted 1102 buffers in 676 nets.

The sign-off's electrical check passes: no pin over 320 ps at SS, TT or FF.

6 Static IR drop
================

R7: VDD 2.41% (16.9 mV), VSS 2.30% (16.1 mV), both at
u_src_fifo/g_lane[0].u_ram/u_macro (8.3, 168.9 um), fed at one point a bump.
Each bump is now the M9 strap points of its net under a 16 um square pad
(scripts/bump_sources.tcl: VDD at (25 + 50i, 12.5 + 50j) um, VSS 25 um above
each, 300 and 288 points). On R7's database the ir check then read VDD
1.98% and VSS 1.59% (signoff run --only ir). The segment currents of that
run show the M6 to M7 vias as the largest step near the west edge (up to
1.2 mA through one via stack), since M7 has one strap of each net every
12.5 um; the grid itself is unchanged in R9. On R9 at the workload's
97.2 mW the ir check passes with VDD 1.99% (13.9 mV) and VSS 1.59% (11.1 mV),
so the margin on VDD is 0.01 points; denser M7 straps at the west edge are
the next step if the power grows.

============================== ================ ================
Class (sign-off, SS)           R7               R9
============================== ================ ================
clock pin slew at TT           62.8 ps, 9 pins  pass
signal slew                    0.385 ns, 78     pass
IR drop VDD, VSS               2.41%, 2.30%     1.99%, 1.59%
power at the workload          96.4 mW          97.2 mW
============================== ================ ================
