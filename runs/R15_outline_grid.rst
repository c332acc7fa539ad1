.. ==========================================================================
.. R15_outline_grid.rst
.. Fixed outline, M7 straps and clock leaf slew
.. ==========================================================================

=====================================================
R15 fixed outline, M7 straps and clock leaf slew
=====================================================

R15 lays out the sources of commit 9fc9d54 (the upscaling mend with the
stripe geometry reset on abort) from RTL, with three flow changes for the
three items that run R14 failed at sign-off. The flow ran at twelve threads
in this checkout's build folder. Synthesis to placement ran at commit
1845ff6; the tree stage and everything after it ran again at commit 2409dc9
on a copy of that build folder, since the first routed database still had
one clock leaf over the slew limit. The sign-off and the own checks read
the second routed database. It is not a release run: that needs a fresh
clone with an empty build folder.

1 Causes and fixes
==================

**Die area.** flow/outline.tcl sized the die from the synthesized area at
52% utilization, so the head lane's 15% of extra cell area grew R14's die
to 204.66 um (41,886 um2, goal 38,424). The script now writes the outline
fixed at RTL freeze (196.02 x 196.02 um die, core 2.16 um inside) and stops
if the synthesized area would fill more than 66% of the free core. R15's
synthesis fills 57.0% of it (14,408 um2 of cells, 5,637 um2 of macros).

**Static IR drop.** R14's worst VDD drop (2.148%) was at the source FIFO
macro at the die's north-west corner. The sign-off's segment currents
(ir/VDD.current.csv) put the largest currents beside it in the M6 to M7 via
stacks (up to 1.45 mA through one six-cut stack), since M7 had one strap of
each net every 12.5 um, so there were only 564 such stacks on VDD. Signals
use 0.45% of M7. Three grids were rebuilt on R14's routed database by
pdngen and judged with ``signoff run --only ir``:

============================================== ========= =========
Grid on R14's database                         VDD       VSS
============================================== ========= =========
as built (M7 pair every 12.5 um)               2.148%    1.82%
M7 pair every 6.25 um, under the M9 straps     1.44%     1.26%
and the macro M5 straps 0.216 um wide          1.38%     1.13%
============================================== ========= =========

flow/pdn.tcl takes the second grid, which leaves the macro straps and M5
alone.

**Clock pin slew.** R14 had 81.8 ps at TT at three u_regs flops whose leaf
buffer stood 31 to 83 um away. The tree stage's slew rounds sized a leaf's
driver up to BUFx16f, split a leaf of four registers or more in two, and
left smaller leaves alone. Two trials of R15 showed more of the same cause:

1. Commit 1845ff6 gave the sinks of a slow leaf with under four registers
   that lie over 20 um from the driver a copy of the driver at their
   centroid (or moved the driver there when every sink was far). The tree
   builder had also left a leaf buffer 100 um from all nine of its
   synchronizer flops (u_src_fifo, north-west corner); halving that leaf
   kept four flops on the far buffer at 95 ps at SS. The same trial's
   shift stage stopped at -0.3 ps of high-mode setup after its scan input
   buffers (post-tree repair had reached +2.9 ps).
2. Commit 30681b3 applies the far-sink copy at any register count ahead of
   a split, and post-tree repair keeps 10 ps of setup margin. This trial
   routed and signed off all but one item (section 3): 61.4 ps at TT at
   u_pipe_ctrl/u_sync/stage2[1], on a leaf of 24 registers all within
   20 um of its BUFx16f. The leaf was routed on M2 (17.8 um) and M3
   (47.9 um), not on the M5 that the estimate assumes, and its SS estimate
   was under the 50 ps target.
3. Commit 2409dc9 sets the target to 40 ps at SS. The rounds then sized 3
   buffers and split 38 nets, and no register clock pin of the tree stage's
   database was over 40 ps at TT on the estimate. This is R15.

2 Flow
======

Times in minutes, for the second routed database (stages up to placement
from the first):

=========================== ========== ========================================
Stage                       Minutes    Result
=========================== ========== ========================================
synthesis                   3          121,575 cells
floorplan                   1          196.02 um die, 57.0% utilization
placement                   11
clock tree                  10         slow setup +11.0 ps, hold +25.2 ps;
                                       fast hold +13.4 ps
shift                       5          high setup +6.0 ps at SS, hold +10.5
                                       ps at FF after the shift repair
global route                11         0 overflow; 262 setup endpoints
                                       repaired, -42.9 to +0.7 ps; 45 hold
                                       buffers
detailed route              45         0 violations after seven iterations
                                       (33,036, 4,043, 2,630, 42, 2, 2, 0)
final                       4          report, fill, GDS
eco                         12         4 shift hold buffers, 38 nets routed
                                       again (51 markers, then 0), 1 setup
                                       swap (+0.8 to +6.2 ps at SS)
=========================== ========== ========================================

The eco stage's own timing after its route (scan_shift hold -18.0 ps at SS,
-34.4 ps at FF) is read on global-route estimates of every net
(estimate_parasitics -global_routing), not on an extraction; the
sign-off's extraction of the same database passes every hold item
(section 3). On the first routed database the stage added no cell and its
figures also moved (+2.1 to +15.1 ps at FF), so this view is not a judge.

The layout picture is runs/R15_routed.png (the flow's final report, reduced
to 800 pixels).

3 Sign-off
==========

``signoff run signoff/dpu.toml --record`` on the second routed database
(32 minutes at twelve cores, the pending list empty) ended::

    SIGNOFF PASS dpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

A first run on the same database, with the clock slew row still pending,
passed every check that it reached up to power, and its clocks check
failed only because the pending row had nothing left to hold. It was
stopped there, the row was removed, and the run above started with an
empty list.

=============== ========================================================================
Check           Result
=============== ========================================================================
slack           78 of 78: setup +6.2 ps high / +20.9 ps low at SS (u_hscale/advance
                to tap_pixel[100]), +216.7 ps TT, +312.9 ps FF; hold +31.2 / +17.0 /
                +2.3 ps (SS / TT / FF, u_unpack/lb_wr_data to a line buffer at FF);
                scan_shift hold +29.3 / +16.8 / +2.3 ps; gating setup +354 ps, hold
                +35.0 ps (FF)
clocks          21 of 21: pin slew 50.0 ps worst at TT (limit 60), 0 of 10,632 over;
                port skew within its limits
ir              VDD 1.31% (9.17 mV at the north-west source FIFO macro), VSS 1.18%
power           101.2 mW at TT on the workload
goals           die_area_um2 38,424 (limit 38,424); rates 999.9, 1000, 1009.4
electrical      signal slew 289 ps worst at SS (limit 320)
routing, drc,   0 opens, shorts or rule violations; 258 deck rules; LVS matches
lvs
gatesim,        pass; mutants 27 of 30 and 18 of 20 control caught; survivors as in
mutants,        R14 (design review, section 4)
equiv, rtl
faults          5 of 5 caught
record          17 figures written to runs/signoff.csv
=============== ========================================================================

The first routed database (commit 30681b3) had passed every check but
clocks in its own sign-off run, with VDD 1.31% and the die at 38,424 um2.

Own checks on the second database, the list of ``make signoff``: switch,
switch-netlist (shortest pipe_clk pulses 508.8 / 491.2 ps at SS against
bounds of 506.2 / 488.6 ps, recovery 6.48 ns, forced levels from 26.66 ns,
its planted faults caught), xcheck, resets, scan (16 chains, the broken
chain caught), check-floorplan (57.8% utilization), check-clocks (pipe_clk
329 / 55 ps at SS, 246 / 40 ps at FF; fclk 252 / 46 and 158 / 31 ps),
check-slvt (20.8% of 126,320 cells) and check-gating all passed.

A clean clone of commit 062b785 passed .ci/run with an empty HOME in
12 minutes.

The hold margin at FF (+2.3 ps) is small; the flow's own view before the
eco stage read +0.7 ps there (high, fast).

4 Not run
=========

The release run (a fresh clone with an empty build folder, ``make
signoff`` and ``signoff run signoff/dpu.toml --release``) was not made.
``make signoff`` was not run as one command: its own checks and its
sign-off ran as listed in section 3 on the database that the flow had
built. ``make views`` ran on R15 and printed VIEWS PASS, and its check
rejected the damaged LEF and Liberty copies.
