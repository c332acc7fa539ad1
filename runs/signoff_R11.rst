.. ==========================================================================
.. signoff_R11.rst
.. make signoff and the release run on the build of R11
.. ==========================================================================

=======================
Sign-off of R11
=======================

R11 is R10's build run again from the shift stage on (runs/R11_closure.rst,
section 3): its flow stages ran at commit 46f44fa. A first whole sign-off
run on the eco stage's database, ``signoff run signoff/dpu.toml --record``
at commit 46f44fa (40 minutes, beside the own checks and ``make views``),
wrote the moved figures into runs/signoff.csv and ended::

    SIGNOFF FAIL dpu (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record
    fail pending/hold/scan_shift/*: nothing fails under the pending row dpu:slack:hold/scan_shift/*: remove the row

Every shift hold item passed, so the pending row was removed and the figures
committed (commit ed4cc68). ``make signoff`` and the release run then ran on
the same build at commit ed4cc68, side by side; section 2 says why neither
ended, and section 3 gives the runs at commit 5ac5553 that replaced them.

1 Own checks
============

The table gives each own check of ``make signoff`` at commit ed4cc68 and its
result, and the reset testbench's result after its fix (commit 5ac5553).

================== ====== ================================================================
Check              Result Figure
================== ====== ================================================================
switch-netlist     pass   pipe_clk root 506.9 / 493.1 ps at SS, 502.0 / 498.0 ps at FF,
                          each equal to its steady state; longest switch 5.87 pll_b
                          cycles; handshake and SDF faults caught
xcheck             pass   no control output unknown after reset; planted fault caught
resets             FAIL   four planted faults caught; the run at seed 687427203 failed
                          once (round 22, pclk_rst_n for 40 ns, HIST_CLEAR in flight:
                          pipe handshake state 3), see section 2
scan               pass   TRACE PASS, SCAN PASS 16 chains, 9,145 scan flops; cut chain
                          caught
check-floorplan    pass   52.3% utilization, macros, halos, pins, layers, chains
check-clocks       pass   pipe_clk 307 ps / 40 ps at SS, 223 ps / 32 ps at FF (low 306 and
                          222 ps); fclk 253 / 42 ps and 160 / 32 ps
check-slvt         pass   22.9% SLVT of 108,819 cells; a 5% limit fails as it must
================== ====== ================================================================

The same own checks run once before, beside the first sign-off run, all
passed; their reset testbench ran at seeds 890177633 and 557275897 (the
planted faults and the clean run). ``make views`` on the same build wrote
the hand-off views from 6_final and its check printed VIEWS PASS (804 pins
in the LEF and both Liberty models, 1,014 arcs each, fclk to axi_arvalid
387.0 ps at SS and 232.2 ps at FF); the damaged LEF and Liberty copies were
rejected.

2 Runs at commit ed4cc68
========================

The reset testbench's failure::

    ERROR at 57789.101 ns [round 22, pclk_rst_n for 40 ns, HIST_CLEAR in flight]: round 22, pclk_rst_n
          for 40 ns, HIST_CLEAR in flight: pipe handshake state 3, ack 0, done 0, table ack 0, flush 0,
          previous requests 0 1
    RESETS FAIL

A trace of the round showed the RTL doing what the specification (sections
2.3 and 6.2) states: the pclk reset drops the table request about 45 ns into the
clear, the pipe side finishes the clear on its own (256 pll_b cycles, to
58,063 ns) and shows it only by its busy level, and the register file holds
the round's next LUT write until that level falls, after which the write and
its read-back pass. The testbench's settle step expected the pipe handshake
idle four pclk cycles after STATUS read idle, which STATUS does not promise.
On the unchanged testbench 5 of 8 further random seeds failed the same way;
R10's runs at seeds 1 to 4 had not drawn such a round. The fix (commit
5ac5553) makes settle wait for the busy level, at most 264 pll_b cycles,
and fail if it is still high; ``make resets`` now also runs seed 687427203.
With it that seed and 26 further seeds pass, the planted faults are caught,
and a limit cut to 100 ns fails the seed as it must.

``make signoff``'s whole sign-off run at ed4cc68 had passed lock, placement,
size, structure, design, coverage, bench, equiv, crossings, lvs, grid,
electrical, parasitics, slack (66 of 66 items) and corners when it was
stopped after 38 minutes, since its own checks had already failed. The
release run started beside it had passed every check it had finished
(lock, placement, size, structure, design, coverage, bench, equiv, grid,
crossings, parasitics, electrical, slack, corners, lvs, macros, power,
exceptions, clocks, constrained, sdc and ir) when its process was ended
after 49 minutes in place of the other run's, by a wrong process id. Both
were started again at commit 5ac5553.

3 Runs at commit 5ac5553
========================

``make signoff`` at commit 5ac5553 ran on the same build (every flow stage
up to date by its input hash). Its own checks all passed (switch-netlist,
xcheck, scan, check-floorplan, check-clocks and check-slvt as in section
1; resets at seeds 578727684 with the planted faults, 347429979 and
687427203), and its whole sign-off run ended::

    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took 69 minutes (own checks 16, sign-off 52). ``signoff run
signoff/dpu.toml --release`` on the same build started at 09:42 and ended
after 67 minutes at 10:50, beside ``make signoff`` for all but its first
minute, and ended::

    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check ran; none was left out. The faults check caught all four
project faults: the bypassed switch handshake (SWITCH FAIL), the unreset
irq flop (XCHECK FAIL), and the two release-only layout faults, eight
buffers after the fclk root (the clock report's fclk line fails) and one
scan flop's SI moved to its own D net (SCAN FAIL 1 of 16 chains). The
release run notes that its copies of the project leave out 56 built files
over 1 MB, the project being over 3 GB.

The table gives the release run's checks with their times.

============ ====== ========
Check        Result Time (s)
============ ====== ========
lock         pass          0
design       pass         73
bench        pass        100
coverage     pass         88
mutants      pass       2858
gatesim      pass       3705
size         pass         57
equiv        pass        181
rtl          pass       3051
structure    pass         67
crossings    pass        270
frozen       n/a           0
placement    pass         44
macros       pass        321
grid         pass        263
routing      pass       2931
antenna      n/a          28
power        pass        905
ir           pass       2564
drc          pass       2747
lvs          pass        421
corners      pass        364
parasitics   pass        353
slack        pass        363
clocks       pass       1418
electrical   pass        355
sdc          pass       1420
constrained  pass       1420
exceptions   pass       1417
rebuilt      n/a           0
levels       n/a           0
goals        pass          0
faults       pass        333
record       pass          0
============ ====== ========

The not-applicable checks: nothing is frozen in the configuration, the kit
has no antenna rules, no rebuilt view is listed, and no macro is a hardened
block.

Main figures of the release run, all on the one routed database:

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

Power 97.65 mW at TT on the workload; IR drop 1.99% (13.9 mV) on VDD;
105,997 cells at synthesis (94,783 logic), 108,819 placed; cell area
13,618.5 um2, 53.0% utilization with the macros; wire length 511,498 um; 0
router violations, 0 DRC violations; mutants 93.3%, line coverage 99.6%.

Not as the release procedure asks: the build was not made again from an
empty build folder for R11. Its stages up to the tree stage come from R10's
fresh-clone build, copied and found up to date by input hash.
