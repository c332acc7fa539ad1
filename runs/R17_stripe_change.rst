.. ==========================================================================
.. R17_stripe_change.rst
.. Layout of the stripe-change mend with v = 1.0
.. ==========================================================================

=====================================================
R17 stripe change with v = 1.0, from RTL
=====================================================

R17 lays out the sources of commit 815c829 from RTL, in a fresh clone with
an empty build folder, at twelve threads (``make eco NUM_CORES=12``, 222
minutes). The own checks and ``signoff run signoff/dpu.toml`` read the
eco stage's database of that build.

1 The stripe change
===================

With v = 1.0 the sources of R16 spent one output cycle at each stripe
change: u_unpack began the next stripe only once its row count read zero,
a cycle after the last row ended, and u_vscale took the next stripe's first
row only after the rebase, a cycle after the last read of the stripe. The
mend (commit 815c829): u_unpack begins the next stripe in the cycle of the
last row's end, and u_vscale takes the next stripe's first row in the
cycle of the rebase (formed from the tail lane's registers, since with no
row in the head lane the rebase is the tail lane's last read), its
readiness counted against the next stripe's rows while the rebase is due.

Bench (``tb/run.sh``, -O1) on 815c829 and, for the column before the
mend, on a copy with rtl/unpack.v and rtl/vscale.v of commit 4378439:

=================================================== ======== ======= ======= =======
Pass (output pixels per 1000 cycles)                before   VTAPS 3 VTAPS 4 VTAPS 5
=================================================== ======== ======= ======= =======
h 1.0, v 1.0, 256 x 8, stripe 8                     985.0    999.7   999.7   999.7
h 1.0, v 1.0, 256 x 16, stripe 8                    992.3    999.7   999.7   999.7
h 1.0, v 1.0, 512 x 8, stripe 16                    992.7    1000.1  1000.1  1000.1
h 0xFFFF, v 1.0, 256 x 8, stripe 8                  984.2    999.7   999.7   999.7
low mode, h 1.0, v 1.0, 256 x 8, stripe 8           985.2    1000.7  1000.2  1000.2
low mode, h 0xFFFF, v 1.0, 256 x 8, stripe 8        988.8    1000.7  1000.2  1000.2
stripes: unscaled 256 x 8 in 32 stripes of 8,       31.2     0.0
cycles over the pixels (3 allowed)
=================================================== ======== ======= ======= =======

Before the mend ``stripes`` and ``uprate`` failed (1 and 6 errors); on
815c829 all twelve runs pass, and ``uprate`` passes at VTAPS 4 and 5. The
refill figures with the vertical filter in use are unchanged (977.1 to
997.0 at VTAPS 3). ``make check-rtl switch xcheck resets`` passed on
815c829.

2 Flow
======

=========================== ========== ========================================
Stage                       Minutes    Result
=========================== ========== ========================================
synthesis                   7          121,482 cells
floorplan                   3
placement                   21
clock tree                  21         slow setup +10.9 ps, hold +35.1 ps;
                                       fast hold +10.9 ps
shift                       about 10   shift hold +34.7 ps SS, +15.6 ps FF;
                                       0 swaps for high setup (+10.9 ps)
global route                19         0 overflow; setup +0.1 ps; 40 hold
                                       buffers
detailed route              102        0 violations after seven iterations
                                       (33,442, 3,996, 2,363, 50, 4, 4, 0)
final                       12         report, fill, GDS
eco                         about 11   1 setup swap (u_wr/fanout11579, LVT to
                                       SLVT: -1.9 to +12.7 ps at SS), 0 cells
                                       added; report and GDS
=========================== ========== ========================================

The bench builds at VTAPS 4 and 5 and a CI run of commit 7a11773 shared
the machine. The picture is runs/R17_routed.png (the flow's final report,
reduced to 800 pixels).

3 Sign-off
==========

``signoff run signoff/dpu.toml --out build/signoff-r17`` in the clone, at
/work beside this checkout so that the lock is compared (69 minutes,
beside the own checks), ended::

    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures: setup +12.7 ps (SS), hold +4.9 ps (FF), 121,460 synthesized
cells, die 38,424 um2, 603,220 um of wire, 101.1 mW; record 19 of 19
within 2% of runs/signoff.csv (R16's figures, which the file still
holds). The mutant draw caught the same as at fa7eac4; survivors 3, 4 and
15 (all), 99 (u_vscale's free_keep_row) and 106 (u_pack's beat counter on
abort). The bench's runs took 63 s.

Own checks on the same database: switch, switch-netlist, xcheck, resets,
check-floorplan, check-clocks, check-slvt and check-gating passed. scan
failed at its trace, not at its flush: the 16 chains shifted clean
(SCAN PASS 16 chains), but the trace of each flop's SE to scan_en stopped
after 64 buffers, and on R17 the repair's fanout chain from scan_en to
u_wr/hold0[113] is 66 buffers deep (input1149, then fanout and place
buffers). The trace (tests/scan/trace_chains.py) now walks without a depth
limit and fails on a loop; on R17's netlist it prints TRACE PASS, and it
fails on a copy whose scan_en input buffer is an inverter and on a copy
with a buffer loop. ``make scan`` was not run again in full after that
change.

4 Not run
=========

``signoff run --record`` and ``--release`` were not run on R17, nor
``make views``; doc/integration_pins.rst still lists R16's pins.
