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
