.. ==========================================================================
.. signoff_R9.rst
.. Checks and whole sign-off run on the fresh-clone build of R9
.. ==========================================================================

=====================================
Sign-off of R9, from a fresh clone
=====================================

R9 was built from a fresh clone of commit 875c233 with an empty build folder
(``make eco``, 8 threads, 2 h 38 min: detailed route 54 min at 32 GB, eco
stage 44 min). The clone was then brought to commit 21a3e38, whose flow
inputs are the same (every stage reported up to date), and the steps of
``make signoff`` were run on that build: the project's own checks one after
another, and beside them ``signoff run signoff/dpu.toml --record``, which
wrote runs/signoff.csv. The sign-off read the eco stage's database
(6_final).

1 Own checks
============

The table gives each own check of ``make signoff`` and its result.

================== ====== ================================================================
Check              Result Figure
================== ====== ================================================================
switch             pass   RTL: 500 ps shortest pulses, 64 phase cells a direction; naive
                          mux caught
switch-netlist     pass   pipe_clk root 507.3 / 492.7 ps at SS, 501.8 / 498.1 ps at FF,
                          each equal to its steady state; longest switch 5.86 pll_b
                          cycles; handshake and SDF faults caught
xcheck             pass   no control output unknown after reset; planted fault caught
resets             fail   a table access after pclk_rst_n during HIST_CLEAR is lost
                          (listed under ``resets``); the three planted faults are caught
scan               pass   TRACE PASS, SCAN PASS 16 chains, 9,142 scan flops; cut chain
                          caught
check-floorplan    pass   52.3% utilization, macros, halos, pins, layers, chains
check-clocks       pass   pipe_clk 312 ps / 40 ps at SS, 223 ps / 26 ps at FF; fclk 252 /
                          41 ps and 158 / 31 ps; high and low alike
check-slvt         pass   23.8% SLVT of 102,859 cells; a 5% limit fails as it must
================== ====== ================================================================

``make views`` on the same build wrote the hand-off views from 6_final and
its check printed VIEWS PASS (804 pins in the LEF and both Liberty models,
1,014 arcs each, fclk to axi_arvalid 389.7 ps at SS and 230.7 ps at FF); the
damaged LEF and Liberty copies were rejected.

2 Whole sign-off run
====================

The first whole run took 42 minutes and ended::

    SIGNOFF FAIL dpu (not signed off): 22 passed; failed: routing, ir, lvs, parasitics, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

clocks, electrical and ir failed only on their pending rows of R7, under
which nothing failed any more. routing, lvs and parasitics failed on the two
opens that the eco stage left on pll_a and pll_b, and slack on the scan_in
shift hold, one FF hold endpoint and the stale removal row. The table gives
each check's verdict in that run.

============ ======== ===========================================================
Check        Verdict  Figure or cause
============ ======== ===========================================================
lock         PASS
design       PASS     14 items
bench        PASS     19 items; pixels_per_kcycle 1000, upscale 999.9,
                      downscale 998.4, mixed 670.5
coverage     PASS     lines 99.6%, branches 99.4%
mutants      PASS     93.3% (control 90.0%); the four known survivors
gatesim      PASS     24 of 24
size         PASS     105,860 cells at synthesis (94,574 logic)
equiv        PASS     6 items (scan_en and scan_mode at 0)
rtl          PASS     7 items
structure    PASS     7 items
crossings    PASS     13 items
placement    PASS     4 items
macros       PASS     15 items
grid         PASS     7 items
routing      FAIL     opens: pll_a and pll_b do not reach the switch's clock gates
power        PASS     97.2 mW at TT on the workload
ir           FAIL     drops pass (VDD 1.99%, VSS 1.59%); stale pending row
drc          PASS     3 items
lvs          FAIL     opens on pll_a and pll_b (metal traced, no device deck)
corners      PASS     14 items
parasitics   FAIL     pll_a and pll_b with partial parasitics at SS, TT and FF
slack        FAIL     setup met in all modes (high and low +14.1 ps at SS);
                      hold high and low FF -1.2 ps (1 endpoint); scan_shift hold
                      SS -86.2 ps (25), TT -67.3 ps (30), FF -60.7 ps (36);
                      removal met; stale removal row
clocks       FAIL     all 21 items pass, clock pin slew included; stale row
electrical   FAIL     all slew and capacitance items pass; stale row
sdc          PASS     33 items
constrained  PASS     26 items
exceptions   PASS     3 items
goals        PASS     4 of 4, die area 38,424 um2
faults       PASS     2 of 2 (the two layout faults run only with --release)
record       N/A      17 figures written to runs/signoff.csv
============ ======== ===========================================================

A check of the database before the eco stage (6_pre_eco, ``--only
slack,lvs,parasitics`` on a copy of the configuration that reads it) passed
lvs and parasitics and showed the same slack misses (shift hold SS -86.1 ps
over 29 endpoints; FF hold -1.2 ps).

The pending rows were then brought up to the run (commit 0d68052) and the
whole run was repeated on the same build:

::

    PASS  clocks       21 of 21 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN dpu (not signed off): 26 passed; open: routing, lvs, parasitics, slack; not applicable: frozen, antenna, rebuilt, levels

It took 40 minutes. Every miss of the second run stands under a pending row,
and its figures equal the first run's (record passes against
runs/signoff.csv). Not run: ``signoff run --release``, and with it the two
layout faults.
