.. ==========================================================================
.. R11_closure.rst
.. Closure run: the flow's shift view, shift hold before routing
.. ==========================================================================

==========================================
R11 shift hold: the flow's view corrected
==========================================

R10 ended with shift hold open at every corner (sign-off: -42.9 ps at SS,
-32.2 ps at TT, -33.4 ps at FF) while the flow's own view of the same
database read +23.2 ps at SS and +10.7 ps at FF. R11 finds the cause of that
difference, corrects the flow's view and repairs shift hold before routing
against it.

1 Cause: the flow timed 244 of 9,145 scan inputs in shift
=========================================================

Sessions outside the flow (openroad, one corner or two, R10's routed
database, its sign-off parasitics and constraints) narrowed the difference
down step by step:

================================================ ============ ============
Session on R10's routed database                 SS, worst    FF, worst
================================================ ============ ============
sign-off (release run)                           -42.85 ps    -33.45 ps
one corner, sign-off's libraries and SPEF        -42.85 ps    -33.45 ps
two corners, sign-off's libraries and SPEF       -42.62 ps    -30.50 ps
one corner, the kit's libraries, sign-off's SPEF +23.21 ps    (not run)
eco stage of the flow (its own log)              +23.2 ps     +10.7 ps
================================================ ============ ============

So neither the SPEF (the flow's and the sign-off's have the same 105,261
nets, and the sign-off reads one extraction at every corner) nor the number
of corners makes the difference: the libraries do. The sign-off reads copies
of the kit's SEQ libraries in which the ICG cells' delay arc from CLK to
GCLK has lost its condition ``when : "(ENA) + (!ENA * SE)"`` (10 arcs a
library; the pulse-width and power groups keep theirs). With the kit's
libraries and scan_en held at 1, OpenSTA passes no clock through the unit
gates in shift, and the registers behind them have no hold check: on R10's
tree, 244 of the 9,145 scan inputs had a hold path at the slow corner with
the kit's libraries, and all 9,145 with the copies. R10's shift stage and
eco stage therefore repaired only the paths into ungated registers.

Fix (commit 0ea9304). flow/liberty_icg.tcl writes run-time copies of the
kit's SEQ libraries without that condition on the delay arc, and the shift
stage, the mode checks, eco_setup.tcl and eco.tcl read them. The shift and
eco stages fail unless every connected scan input has a hold path at the
slow corner (FLW-0984). On the kit's libraries (R10's tree) the check
fails as it should::

    [INFO FLW-0983] slow: 244 of 9145 connected scan inputs have a hold path
    [ERROR FLW-0984] slow: only 244 of 9145 connected scan inputs have a hold path

2 Shift stage margins
=====================

The first trial (margin 35 ps for every path, commit 0ea9304) put 11,428
hold buffers in, left two first flops of a chain at -5.3 ps at FF
(RSZ-0064: the resizer stopped with two buffers on each path, none of them
dont_touch), and a second trial's rounds of one buffer in front of each
scan input still under the margin added 2,784 more. Both trials were
stopped before detailed routing.

The margins were then taken from R10, whose tree and chains the shift
stage's input shares: for each of the 9,145 scan inputs, the hold slack on
the placement estimate (R10's tree-stage database, as the shift stage reads
it) against the routed extraction (R10's final database with the sign-off's
SPEF), both with the copies:

======================================= =============== ===============
Routed minus estimate, scan inputs      SS              FF
======================================= =============== ===============
worst, from a scan_in port              -47.9 ps        -43.6 ps
worst, between registers                -19.2 ps        -17.2 ps
0.1% quantile, all                      -15.6 ps        -13.2 ps
1% quantile, all                        -8.0 ps         -7.1 ps
median                                  -0.3 ps         -1.3 ps
======================================= =============== ===============

The FIFO pointer synchronizers' D inputs moved by -0.7 to +7 ps. At FF,
8,638 scan inputs read under 35 ps on the estimate and 3,819 under 20 ps,
and none that read 15 ps or more missed once routed. The stage now repairs
to 20 ps with the resizer, then puts one BUFx2 (RVT) in front of each scan
input still under its margin, 20 ps or 55 ps where the path starts at a
scan_in port, round by round; it fails if a scan input or any shift hold
path is still negative at either corner (FLW-0986, FLW-0988). R11's shift
stage::

    [INFO FLW-0983] slow: 9145 of 9145 connected scan inputs have a hold path
    [INFO FLW-0961] shift before slow: setup 113.3 ps, hold -26.4 ps
    [INFO FLW-0961] shift before fast: setup 300.1 ps, hold -30.6 ps
    [INFO RSZ-0032] Inserted 4805 hold buffers.
    [INFO FLW-0985] round 1: 16 scan inputs under their margin, one buffer each
    [INFO FLW-0985] round 2: 13 scan inputs under their margin, one buffer each
    [INFO FLW-0985] round 3: 9 scan inputs under their margin, one buffer each
    [INFO FLW-0985] round 4: 1 scan inputs under their margin, one buffer each
    [INFO FLW-0987] 39 buffers put in front of scan inputs after the resizer
    [INFO FLW-0961] shift after slow: setup 113.3 ps, hold 30.8 ps
    [INFO FLW-0961] shift after fast: setup 300.1 ps, hold 16.7 ps
    [INFO FLW-0963] after shift repair, high slow setup: 0.2 ps, u_wr/hold1[210]$_SDFFE_PN0P_/D
    [INFO FLW-0963] after shift repair, high fast hold: 15.4 ps, u_rd/rdata_q[222]$_SDFF_PN0_/D

The typical corner is not timed by the flow; the margins are meant to
cover it as well, which only the sign-off shows.

3 Route, final and eco stages
=============================

R11 was built in a clone of commit 6bbcd0e, brought forward to 46f44fa
(commits that changed only the shift stage's margins, scripts outside the
flow, documents and the eco stage), whose build folder started as a copy of
R10's: synthesis, floorplan, placement and the tree stage were up to date
by their input hashes (their inputs are R10's) and ran again from the shift
stage on, at 8 threads. The first shift trial (35 ps margin) was stopped in
global route and the second (35 ps and the extra rounds) before detailed
routing; the figures below are from the third.

Global route: 0 overflow; the stage's repair read 214 setup endpoints
(R10: 195) and ended at +0.39 ps; 3 hold buffers. Detailed route: 0
violations after 7 iterations, 511,465 um of wire, 1 h 21 min (R10: 61
min; the first iteration took 23 min against 17). The final report read
setup +2.79 ps at the worst path.

The eco stage's first trial repaired slew and load to the placement
stages' margins (15% and 10%), put two buffers on one u_blend net at 272.4
ps against the 320 ps limit, and routed 16 nets again; its detailed route
read 249 markers after the first iteration (184 metal spacing on M1 and M2,
23 shorts), as R10's and R7's did, and was stopped. The stage now repairs
to 5% on the routed extraction. Its second run::

    [INFO FLW-0966] eco before high slow: setup 2.8 ps, hold 36.4 ps
    [INFO FLW-0966] eco before high fast: setup 357.7 ps, hold 7.7 ps
    [INFO FLW-0969] swap u_hscale/fanout10117: BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    [INFO FLW-0966] eco after high slow: setup 13.4 ps, hold 36.4 ps
    [INFO FLW-0983] slow: 9145 of 9145 connected scan inputs have a hold path
    [INFO FLW-0950] eco before scan_shift slow: setup 243.7 ps, hold 9.6 ps
    [INFO FLW-0950] eco before scan_shift fast: setup 357.7 ps, hold 6.1 ps
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0954] 0 cells added, 0 nets to route again
    [INFO FLW-0952] 1 setup swaps from eco_setup.tcl applied

The eco stage's view of shift hold on the routed database (+9.6 ps at SS,
+6.1 ps at FF) is positive, so it adds no cell; the markers of its detailed
route on added cells stay a listed weakness.

4 Sign-off figures, R10 and R11
===============================

The sign-off's figures on the eco stage's database of each run are compared
below (R11: the whole run of ``make signoff`` at commit ed4cc68,
runs/signoff_R11.rst).

============================== ================== ==================
Figure (sign-off)              R10                R11
============================== ================== ==================
shift hold SS                  -42.9 ps, 12       +9.6 ps
shift hold TT                  -32.2 ps, 25       +9.5 ps
shift hold FF                  -33.4 ps, 47       +6.7 ps
removal, scan_shift FF         met                +44.1 ps
hold high and low, FF          +7.0 ps            +9.7 ps
setup high, SS                 +14.2 ps           +13.4 ps
setup low, SS                  +20.0 ps           +14.0 ps
pipe_clk insertion, skew, SS   308 ps, 40 ps      307 ps, 40 ps
pipe_clk insertion, skew, FF   223 ps, 30 ps      223 ps, 32 ps
fclk insertion, skew, SS       250 ps, 40 ps      253 ps, 42 ps
IR drop VDD, VSS               1.99%, 1.59%       1.99%, 1.59%
power, workload at TT          97.6 mW            97.65 mW
cell area                      13,298 um2         13,618.5 um2
wire length                    503,553 um         511,498 um
SLVT share                     23.8%              22.9%
============================== ================== ==================

The worst shift hold path of R11 at every corner runs between the trees,
from u_fab_ctrl/fclk_done to the pclk synchronizer u_regs/u_sync/stage1[3];
the scan_in paths, R10's misses, are no longer the worst. The 4,844 shift
hold buffers cost about 2.4% of cell area and 0.04 mW of workload power, and
left the IR drop unchanged at two decimals.
