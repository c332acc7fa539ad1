.. ==========================================================================
.. R14_head_lane.rst
.. Layout of the upscaling mend and the switch combiner
.. ==========================================================================

=====================================================
R14 upscaling mend and switch combiner, from RTL
=====================================================

R14 is the first layout from RTL since release 1.0 (run R12). Its sources
carry two changes: the switch combiner of release 1.1, which until then
lived as patches and an ECO stage on R12's database (run R13), and the mend
of the upscaling rate. The flow ran at twelve threads in the build folder of
this checkout, which started empty; its stages up to the eco stage ran at
commit 818203a, the eco stage at commit 80adfb8 (only flow/eco.tcl changed
in between). It is not a release run: that needs a fresh clone with an empty
build folder.

1 The rate and its causes
=========================

An upscaling pass lost output cycles at every row whose tail left fewer
than four free cycles for the next row's window, n - floor((n - 1) * h)
< 4: 992.2 output pixels per 1000 cycles at stripe 248 and h = 0xFFDD,
800.0 at stripe 8 and h = 0xFFFF (bench run ``upscale`` before the mend).
The vertical filter issued one column a cycle and the horizontal filter's
window queue took one a cycle, while a row of n outputs needs
floor((n - 1) * h) + 4 columns. Once the row change was mended, two further
limits showed in the same runs:

* the line buffers' write port: a source row of W = CE - CS + 1 pixels took
  W cycles, so a pass in which every output row needs a new source row ran
  at n / W (0.988 for interior stripes of 248 at h = 0xFFDD);
* stripe changes: each unit computed the next stripe's geometry only once
  the last row had been handed on, about 17 cycles a stripe change (0.937
  at stripe 8 with 32 rows).

The fixes, in order (commits c525351, ba7eef2, 818203a):

* A head lane in u_vscale filters each row's first four columns from flop
  copies of the line buffers' first four words (512 flops) while the
  buffers serve the previous row's tail, and u_hscale loads them from a head
  queue two rows deep into its window in one cycle at the row change.
* u_unpack writes a row's words before the tail's first address to the head
  copies only, several in one cycle, so a row takes W - 3 or W - 4 write
  cycles.
* u_unpack, u_vscale and u_hscale compute the next stripe's geometry while
  the current stripe runs.

Bench run ``upscale`` (RTL, commit 8c171f6), in output pixels per 1000
pipe_clk cycles:

============================================ ======== ======== ===========
Pass                                         Before   After    Bar
============================================ ======== ======== ===========
h 0xFFDD, v 1.0, stripe 248, 248 x 64        992.1    999.9    996
h 0xFFDD, v 1.0, stripes of 248, 496 x 32    989.5    999.9    996
h 0xFFFF, v 1.0, stripe 8, 248 x 64          696.1    999.1    996
h 0xFFFF, v 0xFFFF, stripe 248, 248 x 64     992.2    1000.0   996
h 0xFFFF, v 0x4000, stripe 8, 8 x 512        800.0    999.8    996
h 0xFFFF, v 0x4000, stripe 64, 248 x 64      948.2    989.7    stated, 985.8
h 0xF000, v 0x4000, stripe 8, 248 x 64       not run  991.7    stated, 959.3
h 0xFFFF, v 0xC000, stripe 8, 248 x 64       not run  979.9    stated, 958.3
low mode, h 0xFFFF, v 1.0, stripe 8          not run  999.5    996
low mode, h 0xFFFF, v 0xC000, stripe 8       not run  980.3    stated, 958.3
============================================ ======== ======== ===========

"Before" is the release 1.0 RTL (a copy of commit 2ce3a43) with the bench
of the mend's first commits, whose frames were smaller: 248 x 32 for the
third and fourth rows and 128 x 32 for the sixth. The passes with the vertical filter in use and
several stripes stay below 996: at VTAPS = 3 the last output row of a stripe
holds three of the four line buffers and the next stripe's first row needs
two source rows, so a stripe change waits for one source row to be written
(specification, section 3.8, states up to W + 12 cycles; the bench holds
those passes to that bound). Mixed scaling rose from 670.5 to 684.2 and the
2x downscale's fetched pixels from 998.4 to 1009.4 per 1000 cycles, since a
row's first words are written together.

2 Flow
======

Three trials reached the eco stage's database; the third is R14.

1. Commit c525351 (head lane only): the tree stage stopped with ``Error:
   cts.tcl, 90 invalid command name "NULL"``. post_cts.tcl split a leaf net
   a second time in a later slew round, and the copy buffer's name
   (``clkbuf_split_`` and the net name) already existed, so dbInst_create
   returned NULL. The split names now carry a count.
2. Commit ba7eef2 (with the write and stripe fixes): the shift stage's
   mode check stopped with ``[ERROR FLW-0964] high: negative slack after
   the shift repair``, -9.4 ps at SS from u_unpack/pixels_left to
   u_src_fifo/r_level_q[6]: the source FIFO's pop waited for the new pixel
   count. unpack now registers the count and its beat and row ends from the
   next state, and hscale registers row_end and frame_row (its window load
   path was +2.0 ps through the frame_row compare).
3. Commit 818203a: every stage to the final report passed.

=========================== ========== ========================================
Stage                       Minutes    Result
=========================== ========== ========================================
synthesis                   3          see section 3 for cells
floorplan                   1          the outline of release 1.0
placement                   7
clock tree                  6
shift                       3          high and low checked after it: setup
                                       +1.4 ps (u_hscale/window), hold
                                       +14.4 ps FF
global route                7          0 overflow; 265 setup endpoints
                                       repaired, -45.7 to +0.7 ps
detailed route              33         0 violations after five iterations
                                       (32,796, 3,648, 2,354, 59, 1, 0),
                                       peak 39 GB
final                       5          report, fill, GDS; setup -6.4 ps at SS
                                       (u_hscale/advance to tap_pixel[108]),
                                       four pins of u_rd over 320 ps of slew
eco                         7          1 setup swap, 1 slew swap, 0 cells
                                       added, 0 nets routed again
=========================== ========== ========================================

The eco stage took four trials, each a fix with its cause:

1. Its repair added one buffer for the slew pins and routed six nets again.
   The route had 269 markers after its first pass (as the release 1.0 eco
   stage had on R7 and R10) and was stopped at 44 GB. The stage now relaxes
   the trunks' non-default rules for its route and keeps and restores the
   ruled nets' wires, as the switch ECO's stage does (run R13, section 2),
   and places fillers after the route: 22, 3, 12, 1 markers, then one M3
   short that stayed for twelve passes.
2. The stage routes the nets of markers that outlast the route again, at
   most twice. The short, between two fanout nets of u_rd in the channel
   between two source FIFO macros, stayed through both rounds.
3. A net over the slew limit now first gets its driver's SLVT twin, which
   needs no new wires. The first form looked only at nets of 13 loads or
   more and found none; the second looked at every net whose driver slew is
   over 70% of the limit and swapped one flop (u_rd, 332.2 ps at its load),
   but inside the incremental global route, which took the wires of that
   flop's five nets.
4. With the swaps ahead of the incremental global route, repair_design and
   the shift hold repair found nothing, no net was routed again, and the
   stage wrote the database (the setup swap from eco_setup.tcl: one buffer
   of u_hscale to SLVT, -6.4 to +5.5 ps at the stage's estimate).

The layout picture is runs/R14_routed.png (the flow's final report, reduced
to 800 pixels).

3 Sign-off
==========

``signoff run signoff/dpu.toml --record`` on R14's database (commit
818203a's sources, 33 minutes at ten cores beside the own checks) ended::

    SIGNOFF FAIL dpu (not signed off): 26 passed; failed: ir, clocks, goals; not applicable: frozen, antenna, rebuilt, levels, record

=============== ========================================================================
Check           Result
=============== ========================================================================
slack           78 of 78: setup +5.5 ps high / +25.7 ps low at SS (u_unpack held_valid
                to lb_wr_data), +207 ps TT, +300 ps FF; hold +32.4 / +18.6 / +9.7 ps
                (SS / TT / FF); scan_shift hold +17.1 / +11.8 / +3.3 ps; the force
                gates' gating checks setup +348 ps, hold +36.1 ps (FF)
clocks          18 of 21 failed slew/high, low and scan_shift at TT: 81.8 ps (limit
                60) at u_regs/apb_pslverr and three more pclk registers, all on
                clknet_3_4_0_pclk_root_regs, a BUFx16f at 105.8 133.7 um driving three
                u_regs flops from 31 to 83 um west of it
ir              VDD 2.148% (limit 2%, 15 mV at a source FIFO macro); VSS 1.82%
goals           die_area_um2 41,886 (limit 38,424); the rate goals pass (999.9, 1000,
                1009.4)
electrical      pass: signal slew 288.3 ps worst (limit 320), after the eco stage's
                SLVT swap
routing, drc,   pass: 0 opens, shorts or rule violations; the deck's 258 rules clean;
lvs             LVS matches
gatesim,        pass; mutants 26 of 30 and 18 of 20 control caught (bench of 818203a)
mutants,
equiv, rtl
faults          5 of 5 caught (the three switch faults, handshake, irq)
record          17 figures written to runs/signoff.csv
=============== ========================================================================

Own checks on the same build (the list of ``make signoff``): switch,
switch-netlist (shortest pipe_clk pulses 508.5 / 491.5 ps against the
steady state's bounds, recovery 6.48 ns, forced levels from 26.67 ns, its
planted faults caught), xcheck, scan, check-floorplan, check-clocks
(pipe_clk 322 / 52 ps at SS, 240 / 34 ps at FF; fclk 246 / 41 and 154 / 29
ps), check-slvt (21.4% of 125,564 cells) and check-gating passed. **resets
failed** at its random seed 955631886: after fclk_rst_n for 40 ns with a
START in flight, the next frame wrote wrong words and did not end. The
geometry units of unpack, vscale and hscale, now started for the next stripe as a
stripe begins, could still be computing when the frame was aborted, and
their result then stood for the next frame's first stripe. Commit 9fc9d54
resets the geometry units on abort and clears a standing result at a frame
start; the reset testbench then passes at that seed and four others, and
the bench passes. That RTL is not laid out: R14's netlist has the defect.

The three failed items are listed in signoff/pending with their figures.
Each needs a run from RTL: the outline held at release 1.0's die, the pclk
leaf split or its buffer moved to its registers, and the supply grid or the
power brought back under 2%.

4 Not run
=========

The release run (a fresh clone with an empty build folder, ``make
signoff`` and ``signoff run signoff/dpu.toml --release``) was not made.
``make views`` was not run on R14.
