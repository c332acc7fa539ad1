.. ==========================================================================
.. R12_release.rst
.. Release run: make signoff from an empty build folder, then --release
.. ==========================================================================

===========================================
R12 release 1.0: fresh clone, empty build
===========================================

R12 is the release procedure run as it is stated: a fresh clone of commit
6420c25 with an empty build folder, ``make signoff`` (synthesis to the eco
stage's database, the own checks and the whole sign-off run), and after it
``signoff run signoff/dpu.toml --release`` on the same build. The flow ran
at eight threads (NUM_CORES = 8, the Makefile's default). No file of the
project was changed between the two runs, and no stage of the build came
from an earlier run.

1 Flow
======

Stage times, from the end times of the stages' logs:

=========================== ========== ========================================
Stage                       Minutes    Result
=========================== ========== ========================================
synthesis                   3.5        105,997 cells
floorplan                   2.5        die 196.02 x 196.02 um, 21 macros
placement                   14
clock tree                  9
shift                       6          4,844 shift hold buffers; high and low
                                       checked after it
global route                13         0 overflow
detailed route              68         0 violations after five iterations
                                       (28,554, 3,422, 2,321, 53, 0)
final                       8          report, fill, GDS
eco                         14         0 cells added, 0 nets rerouted, 1 Vt
                                       swap; report and GDS
total                       138        11:17 to 13:36
=========================== ========== ========================================

The eco stage's netlist (6_final.v) and DEF (6_final.def) are byte for byte
those of R11 (runs/R11_closure.rst), whose stages up to the tree stage came
from R10's build. The SPEF differs from R11's only in its date line; the
GDS, record by record (15,080,624 records), only in the dates of its
library and structure records; the SDC only in the order of two derate
lines of one macro; the flow's layout pictures are equal; the database
files have the same size and were not compared further.
So the flow repeats exactly at a fixed thread count, and R11's figures
stand for this database too. The layout picture is runs/R12_routed.png
(the flow's final report, reduced to 800 pixels).

2 make signoff
==============

``make signoff`` took 3 h 14 min: the flow above, the own checks (16 min,
13:36 to 13:52) and the whole sign-off run (40 min, 13:52 to 14:32). Every
own check passed:

================== ======================================================================
Check              Figure
================== ======================================================================
switch             RTL, 64 phase cells a direction: shortest pulse 0.500 / 0.500 ns
                   (limit 0.500), longest switch 5.76 pll_b cycles; naive mux caught
switch-netlist     pipe_clk root 506.9 / 493.1 ps at SS and 502.0 / 498.0 ps at FF, each
                   equal to its steady state (517 switch windows); longest switch 5.87
                   pll_b cycles at SS; handshake and SDF faults caught
xcheck             XCHECK PASS; the unreset output flop caught
resets             seeds 409146943 (with the four planted faults, all caught), 9096590
                   and 687427203: RESETS PASS
scan               TRACE PASS, SCAN PASS 16 chains, 9,145 scan flops; broken chain 7
                   caught
check-floorplan    die 196.02 x 196.02 um, 52.3% utilization, macros, halos, keep-out,
                   804 pins, layers, grid, chains
check-clocks       pipe_clk 307 / 40 ps at SS, 223 / 32 ps at FF (low 306 / 222 ps);
                   fclk 253 / 42 ps and 160 / 32 ps
check-slvt         108,819 cells: LVT 18,741, RVT 65,196, SLVT 24,882 (22.9%); a 5%
                   limit fails as it must
================== ======================================================================

Its sign-off run ended::

    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make views`` ran on the same build beside the own checks (13:38 to
13:44): VIEWS PASS (804 pins in the LEF and both Liberty models, 1,014 arcs
each, fclk to axi_arvalid 387.0 ps at SS and 232.2 ps at FF), and the
damaged LEF (irq removed) and Liberty copies were rejected.

3 Release run
=============

``signoff run signoff/dpu.toml --release --out build/signoff-release`` was
started on the same build when ``make signoff`` had ended, with nothing
else running, and took 41 minutes (14:32 to 15:13). It ended::

    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check ran with the release bars. The faults check caught all four
project faults: the bypassed switch handshake (the switchover simulation
exited 1 with SWITCH FAIL), the unreset irq flop (XCHECK FAIL), and the
two release-only layout faults, eight buffers after the fclk root (the
clock report exited 2 on its fclk line) and one scan flop's SI moved to
its own D net (SCAN FAIL 1 of 16 chains). The record check compared 19
figures with runs/signoff.csv and passed; no figure moved.

The table gives the release run's checks with the seconds that its report
gives for each (checks run side by side).

============ ====== ========
Check        Result Time (s)
============ ====== ========
lock         pass          0
design       pass         79
bench        pass        113
coverage     pass        104
mutants      pass       1736
gatesim      pass       2150
size         pass         63
equiv        pass        172
rtl          pass       1925
structure    pass         73
crossings    pass        264
frozen       n/a           0
placement    pass         50
macros       pass        287
grid         pass        237
routing      pass       1789
antenna      n/a          31
power        pass       1003
ir           pass       1510
drc          pass       1633
lvs          pass        398
corners      pass        363
parasitics   pass        358
slack        pass        363
clocks       pass       1173
electrical   pass        356
sdc          pass       1175
constrained  pass       1175
exceptions   pass       1175
rebuilt      n/a           0
levels       n/a           0
goals        pass          0
faults       pass        301
record       pass          0
============ ====== ========

Main figures of the release run, high, low and scan_shift at SS, TT and FF
from the one routed database:

====================== ========== ========== ==========
Slack (ps)             SS         TT         FF
====================== ========== ========== ==========
setup, high            +13.4      +223.8     +334.7
hold, high             +36.4      +23.8      +9.7
setup, low             +14.0      +223.8     +334.7
hold, low              +36.4      +23.8      +9.7
setup, scan_shift      +243.7     +315.2     +353.9
hold, scan_shift       +9.6       +9.5       +6.7
====================== ========== ========== ==========

Clock pin slew 49.2 ps worst (TT); power 97.65 mW at TT on the workload;
static IR drop 1.99% (13.9 mV) on VDD; 105,997 cells at synthesis (94,783
logic), 108,819 placed; cell area 13,618.5 um2, 53.0% utilization with the
macros; wire length 511,498 um; 0 router violations; line coverage 99.6%;
mutants 93.3% (control 90.0%).

What the release run did not run or judge, as its report says: the four
not-applicable checks (nothing frozen in the configuration; the kit has no
antenna rules; no rebuilt view is listed; no macro is a hardened block);
glitch power (activity from a simulation without cell delays); the SRAM
macros' own power, timing and layout beyond their Liberty and LEF views
(they are black boxes); devices in LVS (the kit has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins); the drc deck ran on
80 of the die's 400 windows, and 53,702 markers of 19 rules that stock
blocks also break are not judged; equivalence with scan_en and scan_mode
at 0 only, 11 of 29,971 compare points resting on 20,000 random cycles;
the run's copies of the project lack 56 built files over 1 MB. Four
mutants survive (doc/design_review.rst, section 4).

4 Other runs beside R12
======================

Before R12's detailed route began, the eco stage's trial of R11 (slew
repair margin 15%: two buffers, 16 nets routed again) was repeated on a
copy of R11's build at commit 5ac5553 with four threads, to see the
router's markers. It read the same 249 markers after the first iteration
(metal spacing 61 on M1 and 123 on M2, 8 shorts on M2, eol keep-out 18 on
M2); the first iteration swept the whole die in 26 minutes at 34 GB, as
long as the main route's, with no marker in the first 20% of the sweep.
It was stopped at the second iteration so as not to run beside R12's
detailed route. The cause stays open (doc/design_review.rst, section 4).
