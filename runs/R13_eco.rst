.. ==========================================================================
.. R13_eco.rst
.. Switch combiner ECO on the release 1.0 database
.. ==========================================================================

=================================================
R13 switch combiner ECO: route of added cells
=================================================

R13 is the first functional ECO on the release 1.0 database (run R12,
commit 6420c25): the switch combiner of release 1.1 (specification,
section 2.1). The patches of eco/ were applied to a copy under
build/eco/src, the copy was synthesized again, eco/cell_patch.py listed
the cells that the new netlist adds to the switch, and the ECO stage
(eco/eco_switch.tcl, ``make eco-stage``) copied them into R12's routed
database, placed them with every other cell locked, routed the nets whose
pins changed and wrote the GDS. The stage ran three times at eight
threads with three different fixes of its route (section 2); the third,
run again after one more change to put the clock trunks' wires back, is
the ECO's database. The own checks and the sign-off of signoff/dpu_eco.toml
ran on that database, at commit 731e17d for the stage and its checks.

1 What the ECO adds
===================

The resynthesized switch matches the release's 34 cells of clock_switch
(registers by name, gates by function and inputs) and adds ten;
cell_patch.py lists them with the release nets that they join. The stage
adds one more, a tie cell for the force flops' unused set and reset pins,
because the flow had given every release tie pin its own tie cell.

============================ =========================== ======================
Cell                         Type                        Place (um)
============================ =========================== ======================
u_force_a, u_force_b         AND2x2_ASAP7_75t_L          147.4 44.6, 147.1 44.6
force_a, force_a_stage1_n    DFFASRHQNx1_ASAP7_75t_L     141.5 46.7, 142.6 47.0
force_b, force_b_stage1_n    DFFASRHQNx1_ASAP7_75t_L     144.1 51.8, 141.6 38.1
reset_seen_stage1_n,         DFFHQNx1_ASAP7_75t_L        59.9 78.0, 66.4 70.2,
reset_seen_stage2,                                       70.2 71.3
reset_long_n
inverter of reset_long_n     INVx1_ASAP7_75t_SL          66.5 71.3
tie high                     TIEHIx1_ASAP7_75t_L         151.7 45.4
============================ =========================== ======================

The force flops take their falling-edge clocks from the cloned pll_a and
pll_b inverters nearest the switch, like the switch's other flops. The
pclk flops sit beside the pclk leaf nearest the switch
(clknet_3_5__leaf_pclk_root_regs, 110 um west of it), whose wire alone
would not carry the tree's 60 ps slew limit to the switch; reset_long_n
runs from there to the force flops. pipe_rst_n is taken from its input
buffer's net (net1140). The OR gate u_or keeps its place and pins; its
inputs now come from the AND gates.

17 nets of the release lost their wires and were routed again (the pclk
leaf, two pll inverter nets, net1140, gclk_a and gclk_b, and the 11 new
nets). The router moved 5 more release nets beside the new cells
(eco/wire_check.py: 11 release nets routed again, 11 new, none removed,
none of the 72 nets with a non-default rule changed). Cells: 108,819
placed in the release, 108,830 after the ECO; no release cell moved
(frozen placement: 0 changes).

2 Route of added cells
======================

Every earlier trial of the eco stage that routed nets again left 180 to
250 markers on M1 and M2 (R7: 230; R10: 182; R11's trial and its repeat
beside R12: 249), and the cause had not been found. R13's first attempt
kept the main flow's order (fillers out before the edits, the router with
the main flow's arguments, fillers back after the route) and wrote the
router's markers after every iteration.

2.1 Attempt 1: the cause
------------------------

The router ran its first three iterations in its incremental mode, which
routes only nets without wires and keeps the others as they are. It
reported 300 markers after the first and 222 after the second, and the
markers rose in steps as the sweep passed regions far from the ECO's
cells:

=================== ====== ====== ====== ======
After iteration 0   M1     M2     M3     M4
=================== ====== ====== ====== ======
metal spacing       61     120    4      3
short               0      31     9      11
eol keep-out        0      15     9      15
end of line         0      3      3      4
=================== ====== ====== ====== ======

The 222 markers of the second iteration were read against the release
database net by net:

============================================================ =======
Markers after iteration 1, by the nets they name             Count
============================================================ =======
metal spacing, M2: clock trunk net with a non-default rule
against VDD or VSS                                            104
metal spacing, M1: the same                                   36
metal spacing, M1: such a net against a cell's pin            19
metal spacing, M2: such a net against a signal net            12
other markers on such nets                                    9
short and eol keep-out, M2: a new cell against a signal net
of the release                                                24
markers on the ECO's own nets against release nets or a
supply                                                        13
others between release nets and cells                         5
============================================================ =======

180 of the 222 markers lie on 69 of the 72 nets that carry the clock
tree's non-default rule (double spacing), none of which the ECO touched,
on M1 and M2 at the pins of tree buffers and clock gates. These are the
markers of every earlier trial: R7's report had 92 metal spacing markers
on M2 between clock nets and the supplies, and R11's trial had 61 on M1
and 123 on M2. The main route lays those nets with the rule and tapers
each to the default rule at its pins; the wires in the database mark the
tapered segments (TAPER in the DEF). The router's reader of routed wires
skips those marks, so when a routed database is read back every tapered
pin segment is judged at double spacing against the rails and the pins
beside it, and the router cannot repair wires that it did not lay. That
is why the markers stayed from iteration 6 to 64 in R7's report. The
fillers played no part: they were out for the whole route.

2.2 Attempt 2: rules taken off the nets
---------------------------------------

The second attempt took the non-default rule off every net that kept its
wires before the detailed route and put it back after it. The markers of
the first class were gone (118 after iteration 0, M1 metal spacing 1, M2
metal spacing 0; 42 after iteration 1, 40 after iteration 2, all shorts
and end-of-line markers on M2 next to the new cells) and the fourth
iteration, the first in repair mode, ended with 0 markers. But the router
wrote the 72 nets back as it held them during the route, without the
rule, so every segment of them was marked tapered. Their geometry was
unchanged (eco/wire_check.py: no shape of a net with a rule moved), but
the sign-off's frozen comparison counted them, with the 28 nets that the
route changed and the 11 new ones, as 111 nets rerouted, against the
ECO's target of 30. The new flops had been placed under M2 wires of
u_hscale, and 20 of its nets, with two other neighbours, were routed
again to make room.

2.3 Attempt 3: rules relaxed, new cells on clear sites
------------------------------------------------------

The third attempt leaves the nets and their rule assignment alone and
relaxes the rules instead: each layer rule of the 26 non-default rules
takes the layer's default spacing for the detailed route and gets its
double spacing back after it. The router then judges the tapered pin
segments as the main route laid them, and writes back only the nets it
routed. The new cells go on the free site near their place over which
the fewest M1 and M2 wires of the release run (eco_switch.tcl, FLW-0973),
so that fewer release nets must make way for their pins.

=================== ========= ========= ========= ========= ==========
Markers             iter. 0   iter. 1   iter. 2   iter. 3   route (min)
=================== ========= ========= ========= ========= ==========
attempt 1           300       222       stopped             18 for
                                                            iter. 0
attempt 2           118       42        40        0         33
attempt 3           102       10        9         0         12
=================== ========= ========= ========= ========= ==========

Attempt 3 by type and layer after iteration 0, all next to the ECO's cells
and nets (the count rose only in the sweep's columns that hold them):

=================== ====== ====== ====== ====== ====== ====== ======
After iteration 0   M1     M2     M3     V3     M4     V4     M5
=================== ====== ====== ====== ====== ====== ====== ======
metal spacing       2      3      4      0      3      0      0
short               0      11     11     0      12     0      2
eol keep-out        0      9      9      0      15     0      3
end of line         0      1      3      0      4      0      0
cut spacing         0      0      0      4      0      2      0
=================== ====== ====== ====== ====== ====== ====== ======

After iteration 1 nine markers were left, all on M2 (five shorts, three
eol keep-out, one metal spacing) between the new nets and their release
neighbours, and the first repair iteration removed them:

    [INFO DRT-0199]   Number of violations = 102.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

The third attempt's first run showed that the router still writes back
the 50 ruled nets in the regions where it works, tapered marks dropped,
without moving them; the sign-off's frozen comparison then counted 65
nets rerouted. The stage now keeps each ruled net's wires in its
global-wire slot during the route and puts them back after it, once the
router's shapes for the net are found equal to the kept ones (FLW-0971
fails otherwise). The run recorded here did that for all 72 ruled nets,
with the markers and the route above repeated exactly (102, 10, 9, 0;
detailed route 11 min 40 s, 17.1 GB at its peak against 34 GB in the
earlier trials). The whole stage, from the release database to the GDS
and the gating checks, took 30 minutes. The layout pictures are
runs/R13_routed.png (the flow's final report) and runs/R13_switch_zoom.png
(eco/switch_picture.tcl: the 22 um square around the switch, the ECO's
cells in green and its nets in yellow; reset_long_n leaves to the west
towards the pclk flops).

3 Checks of the ECO
===================

``make eco-checks`` ran the release's own checks in the patched copy, whose
build/flow is the ECO's flow folder, and the ECO's own ones; every check
passed and every planted fault was caught. The force gates' gating checks
ran in ``make eco-stage``.

================== ======================================================================
Check              Figure
================== ======================================================================
gating             high and low, SS and FF: setup and hold ends on both AND gate enable
                   pins; worst setup +324.8 ps (SS), worst hold +46.0 ps (u_force_a,
                   FF); the OR gate has none, and the check fails on it as it must
switch (RTL)       580 switches, 64 of 64 phase cells a direction; 128 reset phases a
                   source; shortest pulse 0.500 ns in and out of reset (limit 0.500);
                   longest switch 5.72 pll_b cycles; recovery after the CLKSEL write
                   with pll_a stopped 3.81 pll_b cycles (limit 8); come-up 32.4 ns
                   after pipe_rst_n rises; 16 levels ended by a force, shortest 26.6
                   ns (limit 20); 580 force sets, 0 force-timing errors; naive mux
                   caught
switch-netlist     SS: pipe_clk shortest high 0.5080 / low 0.4920 ns in and out of
                   reset, equal to the steady state; longest switch 5.83 pll_b cycles;
                   recovery 6.48 ns; shortest forced level 26.7 ns. FF: 0.5022 / 0.4978
                   ns, 5.79 cycles, 6.42 ns, 26.7 ns. 198 of 198 SDF interconnects;
                   handshake and SDF faults caught; force set at once and no force
                   caught at SS and FF
xcheck             XCHECK PASS; unreset output flop caught
resets             seeds 409146943 (four planted faults caught), default and 687427203:
                   RESETS PASS
scan               16 chains, 9,145 scan flops (the new flops are not on a chain);
                   broken chain 7 caught
check-clocks       pipe_clk 327 / 40 ps at SS, 243 / 32 ps at FF (low 327 / 242 ps);
                   fclk 253 / 42 ps and 160 / 32 ps (limits 350 and 80)
check-slvt         108,830 cells, SLVT 24,883 (22.9%); a 5% limit fails as it must
wires              11 release nets routed again, 11 new, 0 removed, 0 of 72 ruled nets
                   changed; a copy with one trunk's wires destroyed fails as it must
================== ======================================================================

pipe_clk's insertion grew by 20 ps at SS (307 to 327 ps) and FF (223 to
243 ps), the AND gate's stage; its skew did not change.

4 Sign-off
==========

``signoff run signoff/dpu_eco.toml --record`` on the ECO's database took
50 minutes (22:47 to 23:37, beside the own checks and a CI trial for the
first 15 minutes) and ended::

    SIGNOFF PASS dpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Its record check was not applicable because this first run wrote the
ECO's 17 main figures to runs/signoff.csv. The frozen comparison against
R12's database:

    figures: cells_added=11 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22

and its clock tree item passed with the ten changes that the except list
allows (the nine added flops and gates and the OR gate's inputs). The goals
passed (cells added 11 of at most 12, none removed, 22 nets rerouted of at
most 30). The main figures, high, low and scan_shift at SS, TT and FF:

====================== ========== ========== ==========
Slack (ps)             SS         TT         FF
====================== ========== ========== ==========
setup, high            +13.4      +223.8     +334.7
hold, high             +26.0      +17.1      +9.0
setup, low             +14.0      +223.8     +334.7
hold, low              +26.0      +17.1      +9.0
setup, scan_shift      +244.8     +315.9     +354.4
hold, scan_shift       +9.6       +9.5       +6.7
====================== ========== ========== ==========

Against R12, setup is unchanged, and hold in high and low fell from
+36.4 / +23.8 / +9.7 ps to +26.0 / +17.1 / +9.0 ps. The worst hold paths
are now the ECO's own: at SS enable_a_stage1 to enable_a_stage2 in the
switch, whose cloned clock inverter now also drives force flops, and at TT
and FF the new pclk flops' stage reset_seen_stage2 to reset_long_n. The
sign-off's slack check also times the force gates' clock gating checks
(gating hold +101.3 ps at SS, +46.0 ps at FF in high, as eco/gating_check.tcl
found). Clock pin
slew 55.0 ps worst (limit 60); power 97.66 mW at TT on the workload; static
IR drop 1.99% on VDD; 106,007 cells at synthesis, 108,830 placed; wire
length 511,780 um; 0 router violations; DRC and LVS pass; equivalence with
the resynthesized copy and with the patched RTL pass (11 of 29,992 compare
points of the RTL check rest on random cycles). The faults check caught
the five faults that run without ``--release``: the release 1.0 switch in
the patched copy (``SWITCH FAIL stophigh``), the force taken from the
pipe domain's synchronized reset (``SWITCH FAIL recovery``), the force
set at once from pipe_rst_n (``SWITCH FAIL resetphase``), and release
1.0's handshake and irq faults.

The mutation draw of the patched RTL left four survivors (90.0%, control
95.0%): the three of release 1.0's draw and one new, force_b never set
(clock_switch.v), which no bench run reached because the bench's pll_b
never stopped. The patched bench now stops a selected pll_b high and
recovers with pipe_rst_n (run ``clkswitch``, eco/tests.patch); that case
fails with the mutant in a copy of the RTL ("pll_b stopped high: the pipe
domain stays in reset, pipe_clk does not run") and passes without it.
``signoff run signoff/dpu_eco.toml --only lock,design,bench,coverage,mutants``
with the patched bench (commit bab06bf, 23:52 to 00:12) passed: bench 19 of
19, lines 99.6%, branches 99.4%, mutants 93.3% (control 95.0%); mutant 19
is caught by the run ``clkswitch``, and the three survivors are those of
release 1.0's draw (doc/design_review.rst, section 4).

Release 1.0's configuration was run again on R12's database with the
bench's new cases (commit 28117b3; ``signoff run signoff/dpu.toml``, 23:40
to 00:34, beside the runs above) and ended::

    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the record check passing 19 of 19 against runs/signoff.csv. ``make
signoff`` (its own checks around the sign-off) was not run again.

5 Not run, open
===============

- The release run of 1.1 (a fresh clone with an empty build folder,
  ``make eco-signoff``, then ``signoff run signoff/dpu_eco.toml
  --release`` and ``make signoff`` on the same build) was not run; the two
  release-only layout faults of dpu_eco therefore have not run either.
- The stage ran at commit 731e17d. Since then only a comment figure of
  eco/eco_switch.tcl (50 ruled nets, not 44) and the bench case above in
  eco/tests.patch changed; both are inputs of the stage's hash, so the
  next ``make eco-stage`` runs the stage again.
- The pclk flops sit 110 um from the switch, at the pclk leaf, and
  reset_long_n crosses that distance; it is bounded by set_max_delay
  (1000 ps) and was not given a buffer.
- scan_shift has no clock gating check on the force gates, because the
  switch's output clocks no register in that mode (design review E-5).
- Metastability of the first pclk stage is not simulated; it can add one
  pclk cycle to the assertion and release of the force (specification,
  section 2.1).
