.. ==========================================================================
.. signoff_R7.rst
.. Whole sign-off run on the routed database of R7
.. ==========================================================================

=================================
Sign-off of R7, one whole run
=================================

``signoff run signoff/dpu.toml`` ran once, with every check and all three
modes at SS, TT and FF, on the final stage's database of R7 (6_pre_eco, flow
of commit 730d87a). It took 48 minutes and wrote runs/signoff.csv with
``--record``. Its verdict was SIGNOFF FAIL: three pending rows of R6 no
longer matched a failure (gatesim, record and the DFT port buffers), and the
sign-off fails a pending row with nothing under it. Every other miss stood
under a pending row. The rows were brought up to date and the run was
repeated on the same database (48 minutes)::

    PASS  gatesim      24 of 24 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN dpu (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every miss of the second run stands under a pending row, and its figures
equal the first run's.

The table gives each check's verdict in the first run.

============ ======== ===========================================================
Check        Verdict  Figure or cause
============ ======== ===========================================================
lock         PASS
design       PASS     14 items
bench        PASS     19 items; pixels_per_kcycle 1000, upscale 999.9,
                      downscale 998.4, mixed 670.5
coverage     PASS
mutants      PASS     four survivors, the same as before (design review)
gatesim      PASS     24 of 24 runs on the synthesized and final netlists (the
                      25th item was the stale pending row)
size         PASS     94,574 logic cells at synthesis, buffers and ties aside
                      (105,860 in all); at most 147,000, 98,000 planned
equiv        PASS     final netlist equals the synthesized one
rtl          PASS     10 of 29,962 compare points rest on random cycles
structure    PASS     84 constant outputs, 5 unread inputs, listed
crossings    PASS     13 items
placement    PASS
macros       PASS     21 macros
grid         PASS
routing      PASS     490,600 um of signal wire, no violation, open or short
antenna      N/A      the kit has no antenna rules
power        PASS     96.4 mW on the workload
ir           OPEN     VDD 2.41% (16.9 mV), VSS 2.30% (16.1 mV) at a source FIFO
                      macro on the west edge; limit 2%
drc          PASS     the deck ran on 80 of the die's 400 windows
lvs          PASS     metal and vias traced to the cells' pins (no ASAP7 deck)
corners      PASS
parasitics   PASS
slack        OPEN     high and low met at SS, TT and FF (setup +28.2 ps high,
                      +55.2 ps low at SS; hold +4.3 ps at FF); shift hold SS
                      -52.7 ps (25 endpoints), FF -52.9 ps (235); removal FF
                      -45.4 ps (2)
clocks       OPEN     9 of 9,164 clock pins at 62.8 ps of slew at TT (limit 60)
electrical   FAIL     78 pins over the 320 ps slew limit on one u_rd select
                      (open); the port buffers now pass, and the stale row failed
sdc          PASS     33 items
constrained  PASS
exceptions   PASS     99 exceptions with reasons
goals        PASS
record       FAIL     figures written (first record); the stale row failed
============ ======== ===========================================================

From the slack check::

    fail hold/scan_shift/SS: -0.052749 ns (at least 0), scan_in[3] to u_regs/cfg_csc2_off[19]$_SDFFE_PN0P_/SI; 25 of 19290 endpoints miss
    fail hold/scan_shift/FF: -0.052905 ns (at least 0), u_src_fifo/w_gray[5]$_SDFF_PN0_/QN to u_src_fifo/u_sync_wgray/stage1[5]$_DFF_P_/D; 235 of 19290 endpoints miss
    fail removal/scan_shift/FF: -0.04535 ns (at least 0), u_regs/pipe_hold$_SDFFE_PN0P_/QN to u_clk_pipe/u_rst/stage1$_DFF_PN0_/RESETN; 2 of 2 endpoints miss

The shift misses fell from -89 ps to -53 ps at SS, since the chain ends now
have port buffers, but the cause stands: the flow repairs hold against the
functional constraints, and the eco stage that repairs the shift mode does
not yet route clean (runs/R7_grid_eco.rst).

From the IR check::

    fail drop/VSS: 2.3039 % (at most 2), 16.1 mV at u_src_fifo/g_lane[0].u_ram/u_macro (8.338, 168.912)
    fail drop/VDD: 2.4103 % (at most 2), 16.9 mV at u_src_fifo/g_lane[0].u_ram/u_macro (8.338, 168.912)

The new upper mesh took the drop from 14.1% to 2.4%. The worst point is now
a macro 15 um west of the first bump column, at the die's edge.

The project's own checks on the same database:

================================ ============================================
Check                            Result
================================ ============================================
scan flush (tests/scan)          passed on all sixteen chains, 9,142 flops
switchover, netlist, SS and FF   passed; bypassed handshake and stripped SDF
                                 caught
floorplan check                  passed; die 196.02 x 196.02 um, 52.0%
SLVT share                       24.1% of 101,466 cells
clock report                     failed: pipe_clk 414 ps, 84 ps skew at SS
                                 (291 ps, 60 ps at FF); fclk 252 ps, 47 ps
================================ ============================================

The hand-off views (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF
and the SDC of each mode) were written from this database by
scripts/views.tcl, one corner a session.
