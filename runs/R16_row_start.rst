.. ==========================================================================
.. R16_row_start.rst
.. Layout of the vertical filter's row start mend
.. ==========================================================================

=====================================================
R16 vertical filter row start, from RTL
=====================================================

R16 lays out the sources of commit 71a57b2 (the vertical filter's row
start) from RTL. The flow ran at twelve threads in a fresh clone with an
empty build folder. Synthesis to the tree stage ran at commit 74c9e9a,
whose inputs to those stages are the same files as 71a57b2's; its shift
stage stopped on high-mode setup (section 2), and the shift stage and every
stage after it ran again at commit ab692a2 in the same folder, whose
content stamps kept the stages before it. The own checks and the sign-off
read the eco stage's database of that build. Its record and release runs,
on the same database at commit fa7eac4, are section 5.

1 The rate and its causes
=========================

Run R15's sources lost output cycles in three kinds of upscaling pass:

* Vertical scaling alone: 885.5 output pixels per 1000 cycles at stripe 8
  (h 1.0, v 0xFFFF), 938.7 with v 0xC000, 941.2 at stripe 16 and 985.0 at
  64. Each row passed the head stage: its coefficients were loaded a cycle
  after the row was taken, the tail lane's reads started no earlier than
  two cycles after the take, and the buffer release that follows those
  reads held the writer for two cycles every other row.
* Interior stripes whose source rows are W = n + 3 pixels with v just
  below 1: 938.7 inside stripes 1 and 2 at stripe 8 (h = v = 0xFFFF),
  969.7 at 16, 992.7 at 64, 998.6 at 248. A row's write takes n cycles,
  and the prepared row became ready only a cycle after the writer's last
  pixel, so every other row waited for a free buffer.
* Stripe changes with the vertical filter in use (section 3).

The bench rates above are commit 71a57b2's new runs on the sources of
R15, at -O0 in a worktree outside the repository; each is held to 996, so
each failed there.

The fix (commit 71a57b2): the row's coefficient read is issued two cycles
earlier, in the preparation step that picks its buffers, so the
coefficients stand when the row can first be taken and are loaded with
the take; the tail lane may start in the cycle after. A prepared row is
ready in the cycle in which u_unpack takes its last tap row's last pixel
(lb_row_end), not one cycle later.

Bench run ``uprate`` (the rate runs of ``upscale`` alone), counted from 20%
to 90% of the write beats of the frame or of the stripe named, on the
sources of commit 74c9e9a at each accepted tap count (``tb/run.sh uprate``
with VTAPS 3, 4 and 5, -O1; ``make bench-taps`` runs the last two):

======================================================= ======= ======= =======
Pass (high mode unless named)                           VTAPS 3 VTAPS 4 VTAPS 5
======================================================= ======= ======= =======
h 0xFFDD, v 1.0, stripe 248                             1000.0  1000.0  1000.0
h 0xFFDD, v 1.0, stripes 248 of a 496 frame             1000.0  1000.0  1000.0
h 0xFFFF, v 1.0, stripe 8                               999.2   1000.0  1000.0
h 0xFFFF, v 0xFFFF, stripe 248                          1000.1  1000.1  1000.1
h 0xFFFF, v 0x4000, stripe 8 of an 8 frame              1000.1  1000.1  1000.1
h 1.0, v 0xFFFF, stripe 8 of an 8 frame                 998.6   998.6   998.6
h 1.0, v 0xC000, stripe 8 of an 8 frame                 998.6   998.6   998.6
h 1.0, v 0xFFFF, stripe 16 of a 16 frame                1000.0  1000.0  1000.0
h 1.0, v 0xFFFF, stripe 64 of a 64 frame                999.7   999.7   999.7
h 0xFFFF, v 0xFFFF, stripe 8, inside stripe 1           998.6   998.6   998.6
h 0xFFFF, v 0xFFFF, stripe 8, inside stripe 2           998.6   1005.7  998.6
h 0xFFFF, v 0xE000, stripe 8, inside stripe 1           998.6   998.6   998.6
h 0xFFFF, v 0xE000, stripe 8, inside stripe 2           1005.7  998.6   998.6
h 0xFFFF, v 0xFFFF, stripe 16, inside stripe 1          1000.0  1000.0  1000.0
h 0xFFFF, v 0xFFFF, stripe 16, inside stripe 2          1000.0  1000.0  1000.0
h 0xFFFF, v 0xFFFF, stripe 64, inside stripe 1          1000.5  999.7   999.7
h 0xFFFF, v 0xFFFF, stripe 64, inside stripe 2          999.7   999.7   999.7
h 0xFFFF, v 0xFFFF, stripe 248, inside stripe 1         999.9   1000.4  1000.4
low mode, h 0xFFFF, v 1.0, stripe 8                     999.6   1000.3  1000.4
low mode, h 1.0, v 0xFFFF, stripe 8 of an 8 frame       998.6   998.6   998.6
low mode, h 0xFFFF, v 0xFFFF, stripe 8, inside stripe 1 1002.8  998.6   998.6
low mode, h 0xFFFF, v 0xFFFF, stripe 8, inside stripe 2 1002.8  998.6   998.6
======================================================= ======= ======= =======

The window counts write beats of eight pixels, which leave the output FIFO
in bursts, so a short window can read over 1000.

2 Flow
======

The first build stopped at the shift stage's mode check::

    [INFO FLW-0963] after shift repair, high slow setup: -2.0 ps, u_vscale/g_line[0].u_line/u_macro/addr_in[2]
    [ERROR FLW-0964] high: negative slack after the shift repair

It was the only endpoint of the design under 10 ps. After the tree the
same pin had +50.0 ps (high, SS, placement estimate). The shift repair,
which reads the scan_shift constraints alone, had put two hold buffers
(59 ps) on the shared end of the paths into that address: the short one
from u_vscale/head_tail_addr, whose shift hold was 13.3 ps at FF against
the stage's 20 ps margin, and the long one from the hstep decode through
a BUFx2 fanout chain (101 ps in its second stage). In scan_shift that
path has hundreds of ps of setup, so the resizer saw no cost. The fix
(commit ab692a2) is a session after the shift repair, flow/shift_setup.tcl,
that reads the high-mode constraints and repairs setup below the post-tree
margin of 10 ps by sizing and Vt swaps only; on R16 it swapped one cell
(u_vscale/fanout11448, BUFx2 LVT to SLVT), for +10.3 ps. The mode checks
now read scan_shift too.

Times in minutes at twelve threads:

=========================== ========== ========================================
Stage                       Minutes    Result
=========================== ========== ========================================
synthesis                   6          121,801 cells
floorplan                   4          196.02 um die, 53.9% effective
                                       utilization
placement                   23
clock tree                  22         slow setup +10.2 ps, hold +26.9 ps;
                                       fast hold +11.2 ps
shift                       11         shift hold +32.5 ps SS, +18.4 ps FF;
                                       1 swap for high setup (-2.0 to +10.3
                                       ps); high fast hold +8.6 ps
global route                21         0 overflow; 258 setup endpoints
                                       repaired, worst +0.2 ps; 19 hold
                                       buffers
detailed route              112        0 violations after eight iterations
                                       (33,032, 3,938, 2,532, 54, 6, 5, 5,
                                       then 0)
final                       10         report, fill, GDS; setup -5.2 ps at
                                       SS on the final extraction
eco                         19         1 setup swap (-5.2 to +14.2 ps at
                                       SS), 0 cells added, 0 nets routed
                                       again; report and GDS
=========================== ========== ========================================

The synthesis, placement and tree times include three bench builds and a
CI run that shared the machine. The layout picture is runs/R16_routed.png
(the flow's final report, reduced to 800 pixels).

3 Stripe changes
================

With the vertical filter in use, the last output row of a stripe holds
VTAPS of the VTAPS + 1 line buffers, each read in every cycle in which
that row takes a column, and the first row of the next stripe needs
VTAPS - (VTAPS - 1) / 2 source rows. So a change waits for R = VTAPS - 1 -
(VTAPS - 1) / 2 source rows (one at VTAPS 3, two at 4 and 5) to be
written after the last row has been read. This is not mended: the
memories that the requirements fix leave no buffer to write the second
row into while the last row drains. The bench holds each such frame to
the stated bound (specification, section 3.8), counted from its first to
its last write beat:

============================================ ================ ================
Frame (high mode unless named)               VTAPS 3 (bound)  VTAPS 4, 5
                                                              (bound)
============================================ ================ ================
248 x 64, h 0xFFFF, v 0x4000, stripe 64      989.9 (985.8)    978.7 (972.0)
248 x 64, h 0xF000, v 0x4000, stripe 8       993.5 (959.3)    980.8 (921.7)
248 x 64, h 0xFFFF, v 0xC000, stripe 8       990.6 (958.3)    976.0 (920.0)
64 x 64, h 0xFFFF, v 0xC000, stripe 8        991.6 (962.2)    978.3 (927.1)
512 x 64, h = v = 0x8000, stripe 128         997.0 (992.8)    997.0 (985.8)
256 x 64, h 0xFFFF, v 0xC000, stripe 64      989.3 (985.7)    978.0 (971.9)
512 x 32, h 1.0, v 0x8000, stripe 128        977.1 (975.0)    977.1 (951.2)
low mode, 248 x 64, h 0xFFFF, v 0xC000, 8    991.1 (958.3)    976.5 (920.0)
============================================ ================ ================

Every one but the 2x frame misses 996.

4 Sign-off
==========

``signoff run signoff/dpu.toml --out build/signoff-r16`` on the eco
stage's database (73 minutes, beside the own checks; the pending list
empty) ended::

    SIGNOFF PASS dpu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock was not applicable because the clone lies outside this
checkout's tree; ``signoff lock`` in this checkout printed LOCK PASS.

=============== ========================================================================
Check           Result
=============== ========================================================================
slack           78 of 78: setup +14.2 ps high / +27.6 ps low at SS, +208.3 ps TT,
                +300.4 ps FF; hold +26.3 / +14.6 / +8.0 ps (SS / TT / FF);
                scan_shift hold +14.0 / +14.6 / +8.0 ps, setup +174.2 ps at SS
clocks          21 of 21: pin slew 42.3 ps worst at TT (limit 60), 0 of 10,626 over;
                port skew within its limits
ir              VDD 1.31% (9.16 mV), VSS 1.16% (8.09 mV)
power           101.1 mW at TT on the workload
goals           die 38,424 um2; rates 1000.0, 1000.0, 1012.4, mixed 687.8
electrical      signal slew 275 ps worst at SS (limit 320)
routing, drc,   0 router markers; 258 deck rules on 80 of 400 windows; LVS matches
lvs
gatesim,        pass; mutants 27 of 30 and 18 of 20 control caught; survivors 3, 4, 15
mutants,        (all) and 99 as before, and control 111 (u_unpack rows_left == 0
equiv, rtl      stuck at 0 in stripe_begin), caught from commit fa7eac4 (section 5)
faults          5 of 5 caught
record          19 of 19 figures within 2% of runs/signoff.csv (R15's)
=============== ========================================================================

Own checks of ``make signoff`` on the same database, all passed: switch,
switch-netlist (pipe_clk shortest pulses 508.2 / 491.8 ps at SS against
bounds of 504.8 / 488.4 ps, recovery 6.48 ns, forced levels from 26.67 ns,
its planted faults caught), xcheck, resets, scan (16 chains, the broken
chain caught), check-floorplan (57.9% utilization), check-clocks
(pipe_clk 350 / 54 ps at SS, 265 / 45 ps at FF, limit 350 / 80; fclk 254 /
47 and 158 / 30 ps), check-slvt (21.5% of 126,513 cells) and check-gating
(setup +352.6 ps SS, hold +35.4 ps FF). ``make signoff`` ran the flow and
these checks; its own sign-off step was stopped once the checks had
passed, since the run above had started beside them on the same build.

A clean clone of commit 9407b96 passed .ci/run with an empty HOME in 22
minutes, beside the flow.

5 Record and release runs at commit fa7eac4
===========================================

Commit fa7eac4 adds the stripe-change case to bench run ``stripes`` and
changes documents only; between ab692a2 and fa7eac4 no file under rtl/,
flow/, constraints/, scripts/, signoff/, model/ or tests/ changed, nor
design.json or the Makefile. The R16 clone was moved to fa7eac4 and its
flow's content stamps read every stage up to date. The two runs below ran
one after the other, beside bench builds outside the repository (and a
CI run of commit 91c507f during the release run's last 15 minutes), from
a second clone of fa7eac4 beside this checkout (so that the lock is
compared) whose build folder is a link to R16's.

``signoff run signoff/dpu.toml --record`` (68 minutes) ended::

    SIGNOFF PASS dpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It wrote its 17 figures into runs/signoff.csv, which until then held
R15's. The figures equal R16's first sign-off (section 4): setup +14.2 ps,
hold +8.0 ps, power 101.1 mW, 121,780 synthesized cells, 603,263 um of
wire. The bench's runs took 60 s together (the sign-off notes that over
40 s makes gatesim and mutants slow). The mutant draw caught 27 of 30 and
18 of 20 control; control 111 (u_unpack's ``rows_left == 14'd0`` stuck at
0 in stripe_begin), R16's survivor, is now caught by ``stripes``, and
control 106 (u_pack's beat counter not cleared on abort), which R16's
draw had set aside by rule, survives, as it did in release 1.0's draw.
Survivors: 3, 4 and 15 (all), 99 and 106 (control).

``signoff run signoff/dpu.toml --release`` (82 minutes) then ended::

    SIGNOFF PASS dpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the release bars applied, the lock compared (2 of 2), all seven
project faults caught (the two release-only ones among them:
fclk_root_delay by check-clocks, scan_si_to_d by the scan flush) and the
record check 19 of 19 against the file just written.

``make views`` in the R16 clone (stamps up to date) wrote the ten views
and printed VIEWS PASS: 804 signal pins in netlist, LEF, both Liberty
views and both SPEF files; 1,012 arcs at SS and FF; fclk to axi_arvalid
391.2 ps at SS and 233.3 ps at FF. Its check rejected the damaged LEF
copy (irq missing) and the damaged Liberty copy.

6 Not run
=========

The vertical-only and interior-stripe runs were not repeated at VTAPS 4
and 5 on R15's sources; the figures before the fix are at VTAPS 3.
``make signoff`` was not run again at fa7eac4: its own checks do not read
the bench, and section 4 gives their results on this database.
