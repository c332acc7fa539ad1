.. ==========================================================================
.. design_review.rst
.. Review findings of the implementation plan
.. ==========================================================================

==============
Design review
==============

1 Findings
==========

The plan was reviewed twice before the RTL was written, each time by working
concrete cases through it. The table below keeps each finding with its
failing case, its severity, the fix taken (or the reason for none) and the
test or run that covers it. Bench runs are named by their ``+test`` argument.
A run marked *planned* is not built yet.

Resets have a testbench of their own (tests/resets, ``make resets``). It
asserts each reset alone in mid-frame, starts a transfer in the first cycle
after each release, applies every reset at its minimum length of 40 ns alone,
in pairs and all three together from random states, and asserts a reset in
every interval between clock edges across the START handshake, the table
handshake and both pointer crossings of the source FIFO. Outputs are checked
at the clock edges that the two-flop synchronizers give. A one-stage
synchronizer, a reset that misses the register file, a FIFO side that
ignores the other side's reset and a register file that does not wait for
the pipe side's table busy level are each caught.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 16-beat 256-bit destination burst fills 32 half-width entries in 16
       cycles, so half the data is lost or RREADY stalls the source.
     - serious
     - Destination reads are 128-bit narrow bursts (ARSIZE = 4), one entry per
       beat, taken from the byte lanes that the address selects.
     - ``axi`` (RREADY never low outside reset, interleaved IDs),
       ``workload`` at 150 ns
   * - DR-2
     - At 2x upscale each row change costs three cycles, 993.8 pixels per
       1000 cycles.
     - serious
     - A head lane in u_vscale filters each row's first four columns from
       flop copies of the line buffers' first words, and u_hscale loads
       them from a head queue in one cycle at the row change. The first
       fix, a second window loaded while the row drains, still stalled
       every row whose tail left fewer than four free cycles, that is
       n - floor((n - 1) * h) < 4 (0.992 at stripe 248 and h = 0xFFDD,
       0.800 at stripe 8 and h = 0xFFFF).
     - ``upscale``, goal bench_upscale_pixels_per_kcycle >= 996, and four
       upscaling passes held to 996 (stripes 248, 64 and 8, high and low
       mode), which gave 992.1 to 800.0 before the head lane; vertical-only
       passes and interior stripes whose rows are W = n + 3 pixels, held to
       996 (``uprate``; 885.5 and 938.7 at STRIPE_WIDTH 8 before the row's
       coefficients were read ahead and a row was made ready as its last
       pixel was written, commit 71a57b2)
   * - DR-3
     - The three overlap columns of every scaled stripe row pass the
       single-port line buffers, so distinct source pixels arrive at 253/256.
     - serious
     - None within the macro set; the specification states the rate, and
       fetched pixels still run at one per cycle. When scaling, a row's
       words before the tail's first address now go to the head copies
       together, so a row takes W - 3 or W - 4 write cycles.
     - ``downscale``, goal bench_downscale_input_per_kcycle >= 996;
       ``upscale``, three write-bound passes against the stated bound
   * - DR-4
     - Emitting whole 8 x 8 tiles from raster pixels needs seven rows of
       storage.
     - serious
     - Beats leave u_pack in raster order, each one tile row, written as a
       one-beat burst to its tile address.
     - every case compares the whole tiled output region
   * - DR-5
     - pipe_rst_n in mid-frame leaves u_rd and u_wr in the old frame, waiting
       forever.
     - serious
     - A reset of any domain aborts the frame in all three (flush, drain,
       WSTRB = 0 completion, IRQ_STATUS.ABORT).
     - ``resets``; reset testbench (tests/resets: each reset alone in
       mid-frame, reset points across the START handshake)
   * - DR-6
     - fclk_rst_n alone with transactions outstanding gives stale beats to the
       next frame.
     - serious
     - fclk_rst_n is the interface reset, asserted with the fabric's; valid
       and ready outputs low in reset.
     - ``resets`` (bench slave reset with fclk_rst_n; no handshake in reset);
       reset testbench (AXI outputs checked at every fclk edge after release)
   * - DR-7
     - Handshakes reset from one side hang, and a pclk reset moves pipe_clk
       or starts a spurious frame.
     - serious
     - Each pair reset from both sides; PSLVERR and a 64-cycle timeout;
       frames start only on a request's rising edge; CLKSEL is held under
       the pipe reset.
     - ``resets``, ``apb``; reset testbench (table and START handshakes swept
       over every clock-edge interval, transfers in the first cycle after
       each release)
   * - DR-8
     - At three-cycle spacing the histogram's read collides with the write
       of the previous value.
     - serious
     - Read in the slot's first cycle, write in the second from the macro's
       read data. A later value for the same bank is read only after that
       write, so no bypass is needed and none is built.
     - ``hist`` (spacings two, three and four)
   * - DR-9
     - In scan shift the switch flops have no clock and D-pin hold arcs time
       paths between the trees.
     - serious
     - The scan_shift constraints also clock the switch flops with pll_a and
       pll_b; matched scan_clk delays; lockup latches.
     - scan_shift constraints and the early sign-off run; scan flush
       simulation (tests/scan); sign-off timing in scan_shift on the
       routed database of R11 (hold and removal met at SS, TT and FF: hold
       +9.6 ps at SS, +6.7 ps at FF; R10: -42.9 ps at SS, -33.4 ps at FF;
       R9: -86.2 ps at SS)
   * - DR-10
     - pipe_clk insertion from the corner root is about 450 ps against 350.
     - serious
     - Spine of buffers on upper layers to one tap per region, unit clock
       gates at the taps; a trial tree on the first floorplan.
     - clock report script (scripts/clock_report.tcl) on the routed and
       extracted database of R11: 307 ps and 40 ps of skew at SS, 223 ps
       and 32 ps at FF, in high (R10: 308 ps; R9: 312 ps; R5: 413 ps)
   * - DR-11
     - Macros clocked early use the skew budget and still need hold repair at
       FF.
     - serious
     - Macro clock pins balanced with their flops; delay cells at macro
       inputs; register file write masks tied high.
     - tree stage of R5 (FF hold +8.2 ps after repair, macro clock pins on
       their own leaf buffers); sign-off hold at FF in high and low on
       R11 (met, +9.7 ps; R9: one SI endpoint at -1.2 ps); clock report of
       R11 (macro clock pins 273 to 299 ps against 307 ps of insertion at
       SS)
   * - DR-12
     - An fclk root at the south-east corner runs 358 um before any fanout.
     - serious
     - Each root and its reset synchronizer sit where the clock enters.
     - clock report script: fclk 265 ps at SS, 45 ps skew (R5)
   * - DR-13
     - The north band's west half is too narrow for three regfile pairs.
     - minor
     - Band split at 95 and 70 um.
     - floorplan check script (pin channels of 10 um, halos, orientations)
   * - DR-14
     - A macro-launched stage has about 650 ps, not 800.
     - minor
     - Stated in the pipeline rules.
     - placed timing at SS (R4: +82.7 ps)
   * - DR-15
     - Vertical down with horizontal up runs at about 0.66 of a pixel per
       cycle.
     - minor
     - Stated in the specification; about 0.65 on whole 160-pixel stripes
       (h = 2/3, v = 2.0).
     - ``low`` (case mixed, rate printed and checked)
   * - DR-16
     - The destination FIFO holds only 256 ns of pixels.
     - minor
     - 150 ns is the stated latency for the full rate.
     - throughput runs at 150 ns
   * - DR-17
     - The cells shift the duty cycle, so a bare 500 ps bound fails on a
       netlist with no switch.
     - minor
     - On the netlist pulses are compared with steady-state pulses at the
       same node.
     - switchover simulation on the RTL and on the routed netlist with SDF
       at SS and FF (``make switch-netlist``)
   * - DR-18
     - A switch away from a stopped source never completes.
     - minor
     - Stated; pipe_rst_n is the recovery (see R2-3).
     - switchover simulation, ``clkswitch``

2 Second review
===============

The second review found four further cases. All four held for the plan and
were fixed as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Scaled stripes end inside a 256-bit output beat, so a later stripe's
       first beat overwrites the earlier stripe's pixels.
     - serious
     - Stripes are defined in output columns, STRIPE_WIDTH and OUT_WIDTH are
       multiples of 8, so every stripe starts on a tile column and no beat
       or destination entry is shared.
     - ``stripes`` (three scaled stripes), ``low`` (case mixed)
   * - R2-2
     - The plan said both that a pclk reset aborts a frame and that it does
       not disturb it.
     - serious
     - The abort rule holds for all three resets; the other sentence is gone.
     - ``resets`` (pclk_rst_n in mid-frame)
   * - R2-3
     - pipe_rst_n with the reset source stopped hangs: the reset synchronizer
       never releases and CLKSEL cannot reach the switch.
     - serious
     - The reset source is pll_a; pipe_rst_n clears both enables with no
       clock; CLKSEL is a pclk register under the pipe reset, read by the
       switch's own synchronizers.
     - ``clkswitch``, switchover simulation (stopped source)
   * - R2-4
     - An access that timed out with PSLVERR still takes effect when
       pipe_clk returns.
     - serious
     - After a timeout the pipe domain is held in reset until it shows a
       clock edge, which discards the request; accesses end with PSLVERR
       until then.
     - ``apb`` (START with pll_a stopped, no later traffic)

3 Review of the first full pass
===============================

The landed records of the routed database R7 were read again once its whole
sign-off run had ended SIGNOFF OPEN. Nothing was run for this review; the
runs that followed are named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Shift hold between the trees misses at FF (-52.9 ps, 235 endpoints):
       the scan_clk delay chains were matched at SS only, in RVT BUFx2,
       while the trees are SLVT.
     - serious
     - SLVT chains sized for both corners; shift hold and removal repaired
       in a stage of its own after the tree, against the scan_shift
       constraints alone.
     - sign-off slack in scan_shift at SS and FF (runs R9 to R11: the
       paths between the trees met on R9; on R10 the FIFO pointer
       synchronizers missed by up to 19.4 ps at FF, which the flow did not
       see (section 4); on R11 every shift path meets hold, +6.7 ps at FF)
   * - R-2
     - The ECO stage is outside ``make signoff`` and does not route clean
       (230 markers).
     - serious
     - Clock nets keep their wires in the ECO, clock leaves are sized in
       the tree stage, and the stage fails on any marker; ``make signoff``
       runs it and sign-off reads its database.
     - ``make signoff`` from a fresh clone (runs R9 to R11; on R10 the
       stage's 22 hold buffers left 182 markers, so it now routes only
       what its own view finds negative, section 4; on R11 it added no
       cell and routed no net)
   * - R-3
     - IR drop of 2.41% at a west-edge FIFO macro with one feed point a bump.
     - serious
     - Each bump is modelled as the M9 strap points under its 16 um pad at
       the stated 50 um pitch (scripts/bump_sources.tcl).
     - sign-off ir (R7: 1.98% VDD, 1.59% VSS with the pads; runs R9 to
       R11: 1.99% and 1.59%)
   * - R-4
     - A u_rd select drives 130 loads through one BUFx10 (385 ps of slew).
     - serious
     - Fanout limit of 32 in the flow.
     - sign-off electrical (runs R9 to R11)
   * - R-5
     - A PLL output that stops high cannot be switched away from.
     - serious
     - No RTL change in release 1.0; its integration notes require outputs
       that stop low. Release 1.1 fixes it by an ECO (section 5).
     - section 4 of this document, integration notes section 3; run R13
   * - R-6
     - With the head lane's power (101 mW) VDD drops 2.15% at the
       north-west source FIFO macro: only 564 M6 to M7 via stacks on VDD,
       up to 1.45 mA through one, and the outline script grows the die for
       the larger synthesis (41,886 um2 against the 38,424 um2 goal).
     - serious
     - M7 straps every 6.25 um under the M9 straps; the outline held at
       the one fixed at RTL freeze.
     - sign-off ir and goals (run R15: VDD 1.31%, VSS 1.18%, die 38,424
       um2)
   * - R-7
     - A clock leaf buffer stands far from its registers (R14: 81.8 ps at
       TT at three u_regs flops 31 to 83 um away), or a compact leaf routed
       on M2 and M3 is slower than its M5 estimate (61.4 ps at TT).
     - serious
     - Far sinks get a driver of their own in the tree stage at any
       register count, and the leaf target is 40 ps at SS.
     - sign-off clocks (run R15: 50.0 ps worst of 10,632 pins)

4 Weaknesses found later
========================

The cases below were found while the units were built and tested, and
later in the runs. Each is kept here with its reason; a row says so where
it has since been fixed.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Case
     - Severity
     - Reason it stands
     - Seen by
   * - A PLL output that stops high cannot be switched away from, even with
       pipe_rst_n: the ICG of that source holds its latch closed while its
       clock is high, so clearing the enable does not reach the gate and
       pipe_clk stays high.
     - serious
     - Stands for release 1.0, whose integration notes require outputs
       that stop low. Fixed in release 1.1 by the switch combiner ECO
       (section 5): a force flop of each source ends the level through an
       AND gate in front of the OR gate.
     - switch unit tests (reasoning, confirmed in simulation); for release
       1.1 the switchover simulation's stop-high cases on the patched RTL
       and on R13's routed netlist at SS and FF, and the planted fault
       ``release_10_switch`` (the release 1.0 switch in the patched copy),
       which the stop-high case catches
   * - pclk_rst_n during HIST_CLEAR leaves the pipe side of the table
       handshake busy. STATUS then reads idle, and the next table access
       takes the old acknowledge, ends OKAY and is lost.
     - serious
     - Fixed in the RTL (commit 166dbf0, from this failing test): the pipe
       side drives a busy level from the start of an access until its
       acknowledge is withdrawn, synchronized into pclk, and the register
       file raises a new request only once the acknowledge and the busy
       level read low (specification section 6.2).
     - reset testbench (table access after pclk_rst_n during HIST_CLEAR),
       which failed before the fix and passes after it at seeds 1 to 4; its
       planted fault ``busy`` (the wait left out) is caught. The testbench's
       own settle step then failed at seed 687427203 (R11): it expected the
       pipe side idle four pclk cycles after STATUS read idle, while the
       clear runs on for up to 256 pipe_clk cycles; it now waits for the
       busy level (commit 5ac5553), and ``make resets`` runs that seed too
   * - The switch needs CLKSEL to stay put for about 6 ns; a select that
       flips back while both enables are off can enable both sides.
     - minor
     - CLKSEL is a pclk register and an APB write takes at least 20 ns, so
       no access pattern reaches it.
     - zero-delay sweep of select hold times
   * - In scan mode every domain runs on scan_clk at 100 MHz, so HIST_CLEAR
       (256 pipe cycles) outlasts the 64-cycle APB timeout.
     - minor
     - Scan mode is for test; functional clearing runs at 600 MHz or more.
     - bench ``clkswitch`` (the scan check avoids HIST_CLEAR)
   * - Three mutants survive: the p0 value in horizontal bypass, the pipe
       clock-gate enable and u_pack's beat counter not cleared on abort.
     - minor
     - In horizontal bypass the mutated p0 is x0 x 65536 instead of 0, so
       it differs only in bits 16 and up, and u_hscale reads p0[15:0]
       alone. With the pipe clock-gate enable held on, the units run while
       idle but hold their state; the FIFO levels left stale by a gated
       side are rewritten at the first gated edge of the next frame, one
       cycle before any unit reads them. For u_pack, the bench run
       ``sweep`` drives fclk_rst_n across the last output beats of a frame
       (69 points 0.5 ns apart) and so aborts in the cycle of the last
       beat, which leaves pack_done set in the mutant; u_pipe_ctrl ignores
       pack_done in the next frame's start cycle, and frame_start clears
       it and reloads both counters in that cycle. With each mutant in a
       copy of the RTL every bench run passed, and a signature of all AXI
       and APB outputs at every fclk and pclk edge, taken in a copy of the
       bench outside the repository, equalled the unmodified design's. The
       sign-off did not prove them equivalent, so they stay survivors
       (93.3%, control 95.0%).
     - sign-off mutants; bench ``sweep``
   * - An aborted frame could leave the next stripe's geometry, computed
       ahead since the upscaling mend, standing for the next frame's first
       stripe: after fclk_rst_n with a START in flight the next frame wrote
       wrong words and did not end.
     - serious
     - Fixed in the RTL (commit 9fc9d54): the geometry units are reset by
       the abort and a frame start clears a standing result. Run R14's
       netlist predates the fix; run R15 lays it out.
     - reset testbench at seed 955631886 (failed on R14's RTL, passes after
       the fix, as do four other seeds); bench
   * - Two mutants of the head lane's draw survive (commit 818203a):
       u_hscale's frame_on set again at the end of a stripe that is not the
       last, and u_vscale's free_keep_row inverted.
     - minor
     - frame_on is already 1 there: stripe_on is set only while frame_on is
       1 and both clear together, and an output issues only while
       stripe_on is 1, so the mutant changes no state that the design
       reaches. free_keep_row decides the writer's room only while the tail
       lane has no read left, the head lane holds no row and no row is
       prepared; a row is prepared within five cycles of the head lane
       taking the last one, and in that gap the writer, which needs at
       least two cycles a row, never holds all four buffers. Frames with
       sources of two to seven columns, steps of 1/16 to 1/4 and fast
       memory did not catch it. That reasoning was written for the row
       start before commit 71a57b2. On the current RTL a copy of the
       bench outside the repository counted the cycles in which the
       release choice reaches free_keep_row and u_unpack asks for a
       buffer in the next one: none in 28 frames of stripe widths 8 to
       512, steps of 1/16 to 3 and read latencies of 20 to 300 ns, and 5
       in the twelve runs. Four are a frame's first row, whose source came
       before u_vscale's preparation reached PREP_WAIT; free_keep_row is
       1 there and the mutant holds the row back one cycle, which no bench
       check times to the cycle. One, in run ``random``, finds the writer
       four rows beyond the oldest kept row, so free_keep_row is 0 and the
       mutant lets a fifth row start into that row's buffer in the cycle
       in which the next row is taken; that run's output still matched.
       The second event contradicts the reasoning above (the writer holds
       all four buffers in that gap). No bench run catches the mutant and
       nothing proves it harmless; the frame_on survivor rests on the
       reasoning above. A third survivor of that draw, u_unpack's address bit 0
       cleared while no pixel is taken, is caught by the starved-source
       case added to bench run ``upscale``.
     - sign-off mutants (26 of 30 and 18 of 20 control caught at commit
       818203a, before the starved-source case; both survive again at
       commit fa7eac4); bench ``upscale``
   * - force_b never set, a mutant of the release 1.1 switch that the
       sign-off's draw of the patched RTL left alive (run R13): the bench's
       pll_b never stopped, so no run needed the force.
     - minor
     - Answered by a better test in the patched bench (eco/tests.patch):
       run ``clkswitch`` now stops a selected pll_b high, pulses
       pipe_rst_n at its minimum length and requires pipe_clk to come up
       on pll_a and a frame to run. With the mutant in a copy of the RTL
       the run fails ("the pipe domain stays in reset, pipe_clk does not
       run"); without it the run passes.
     - bench ``clkswitch`` of the patched copy; sign-off mutants of
       dpu_eco with the patched bench (caught by ``clkswitch``, run R13)
   * - u_regs reloading the held table fields (the fourth survivor of
       release 1.0's draw).
     - minor
     - Answered by a better test: a LUT write times out with pll_a stopped
       after each of the first 48 pll_a edges of the transfer, a register
       write follows, then scan_mode, which holds the pipe reset released.
       Where the request was still in the pipe side's synchronizer it lands
       once scan_clk runs, and the word must hold the timed-out write's
       data. The mutant writes the register write's data and is caught.
       The case also showed that a timed-out table write can land in scan
       mode; the interface and the specification now say so.
     - bench ``apb``; sign-off mutants (caught)
   * - The netlist switchover simulation does not stress the
       synchronizers: Icarus ignores timing checks, so every flop samples
       ideally, and OpenSTA writes the reset-to-output arcs of the switch
       flops as zero delay, so reset asserts 72 to 83 ps early in the
       simulation.
     - minor
     - The synchronizers' metastability is a property of the two-flop
       structure, which the crossings check covers; no check of the
       simulation depends on the reset delay.
     - netlist switchover simulation
   * - The eco stage cannot add cells to the routed database reliably: on
       R10 its 22 hold buffers stopped the detailed route on DRT-1231, and
       after the retry 182 markers were left, most of them clock nets
       against VDD and VSS on M1 and M2 (R7 showed the same); on R11 two
       slew buffers and 16 nets rerouted read 249 markers after the
       router's first iteration (184 metal spacing on M1 and M2), and the
       trial was stopped. The same trial repeated on R11's database at
       commit 5ac5553 (four threads) read the same 249 markers; its first
       iteration swept the whole die in 26 minutes at 34 GB, as long as
       the main route's first iteration, with no marker in the first 20%
       of the sweep and the count rising in steps after it. It was stopped
       there again, to leave the memory to the detailed route of R12.
     - serious
     - Cause found in R13's markers (runs/R13_eco.rst, section 2): 180 of
       the 222 markers left after the router's second pass lay on 69 of
       the 72 clock trunk nets that carry the tree's non-default rule,
       none of them touched, at the pins of tree buffers and clock gates.
       The main route tapers those nets to the default rule at their pins
       and marks the tapered segments in the wires; the router's reader of
       routed wires skips the marks, so read back every tapered segment is
       judged at double spacing, and the router cannot repair wires that
       it did not lay. The fillers played no part. The switch ECO's stage
       (eco/eco_switch.tcl) relaxes the 26 non-default rules to the default
       spacing for its route and restores them after it, keeps the ruled
       nets' wires aside and puts them back once the router's shapes are
       found equal, and places new cells where few M1 and M2 wires run. It
       routed clean (0 markers after the fourth pass). The release 1.0
       eco stage (flow/eco.tcl) is unchanged and still routes nothing.
     - runs R10, R11 and R12 (runs/R10_closure.rst, section 3;
       runs/R11_closure.rst, section 3; runs/R12_release.rst, section 4);
       run R13 (cause and fix)
   * - The flow's view of shift hold differed from the sign-off's by 30 to
       65 ps on the scan_in paths and the FIFO pointer synchronizers
       between the trees (R10 before the eco stage: +23.2 ps at SS and
       +10.7 ps at FF in the flow's view, -42.9 ps and -33.4 ps in the
       sign-off's).
     - serious
     - Cause found after R10 and fixed in the flow (commit 0ea9304): the
       kit's ICG delay arc (CLK to GCLK) carries the condition
       ``(ENA) + (!ENA * SE)``; with scan_en held at 1 OpenSTA then passes
       no clock through the unit gates, so the flow's shift view had hold
       paths at 244 of the 9,145 scan inputs. The sign-off times the gates
       unconditionally. The stages that time the sign-off modes now read
       run-time copies of the SEQ libraries without that condition
       (flow/liberty_icg.tcl) and fail unless every connected scan input
       has a hold path (FLW-0984, seen to fail on the kit's libraries: 244
       of 9,145). With the copies, R10's routed database reads -42.6 ps at
       SS and -30.5 ps at FF in a session of the flow's kind, against the
       sign-off's -42.9 ps and -33.4 ps.
     - run R10 and the R11 trials (runs/R11_closure.rst, section 1)
   * - The flow times two corners (SS and FF); the sign-off also times TT.
       The shift stage's margins (20 ps between registers, 55 ps from the
       scan_in ports) were set from SS and FF figures of R10.
     - minor
     - On R11 shift hold at TT (+9.5 ps) lies between SS (+9.6 ps) and FF
       (+6.7 ps); nothing in the flow would show a TT-only miss before the
       sign-off does.
     - run R11 (runs/R11_closure.rst, section 4)
   * - With the vertical filter in use, a stripe change waits for
       R = VTAPS - 1 - (VTAPS - 1) / 2 source rows (one at VTAPS = 3, two at
       4 and 5) to be written once the last row of the previous stripe has
       been read, up to R * (W + 12) cycles, so a frame with several
       stripes runs below 996 output pixels per 1000 cycles: at VTAPS = 3,
       977.1 (512 x 32, STRIPE_WIDTH 128, h 1.0, v 0x8000) to 993.5; at 4
       and 5, 976.0 (248 x 64, STRIPE_WIDTH 8, h 0xFFFF, v 0xC000) to
       980.8, and 997.0 at 2x.
     - moderate
     - Stands, within the macro set: the last output row of a stripe holds
       VTAPS of the VTAPS + 1 line buffers, each of them read in every
       cycle in which that row takes a column, and the first row of the
       next stripe needs R + 1 source rows, of which only one can be
       written before the last row has been read. The specification, section 3.8, states the
       bound, and the README lists the miss. The same write port bounded
       every scaled row to n / W until a row's first words went to the head
       copies together (commit ba7eef2); the stripe geometry, which cost
       about 17 cycles a stripe change, is computed ahead.
     - ``upscale`` and ``uprate`` (frames with several stripes and the
       vertical filter in use, against the stated bound; ``make
       bench-taps`` at VTAPS = 4 and 5)
   * - With v = 1.0 a stripe change cost one output cycle: u_unpack began
       the next stripe only once its count of rows read zero, a cycle after
       the last row ended, and u_vscale took the next stripe's first row
       only after the rebase, a cycle after the last read. A frame of S
       stripes took S - 1 cycles more than its pixels: 984.9 output pixels
       per 1000 cycles at 256 x 8 with STRIPE_WIDTH 8, below 996 wherever a
       stripe held fewer than 249 output pixels.
     - minor
     - Mended (commit 815c829): u_unpack begins the next stripe in the
       cycle in which the last row ends, and u_vscale takes the next
       stripe's first row in the cycle of the rebase, its readiness
       counted against the next stripe's rows while the rebase is due.
       The ``stripes`` run holds an unscaled frame of 32 stripes of 8 to
       no cycle a change (3 allowed for fclk sampling) and the rate runs
       time frames of 8 and 16 rows in stripes of 8 and 16 with v = 1.0.
     - bench ``stripes`` and ``upscale`` (``uprate`` at VTAPS 4 and 5)
   * - The run-time library copies of flow/liberty_icg.tcl are written into
       the build's objects folder by each session that reads them; two
       sessions started at the same moment on the same folder can collide
       on the temporary file (seen once with two diagnostic sessions outside
       the flow, which stopped with an error).
     - minor
     - The flow runs these sessions one after another; a collision stops
       the session with an error and does not leave a wrong library.
     - diagnostic sessions of R11 (reasoning and one failed session)

5 Review of the release 1.1 ECO plan
====================================

The plan of the switch combiner ECO (specification, section 2.1) was read
against the requirements and the switch's RTL and constraints before the
patches were written. Its findings E-1 to E-3, and E-4 and E-5, found while
the patches were written and checked, are below with the run or test that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - A combiner of one AO22 cell gets no clock gating check: the timer
       infers one only on a cell whose function is a single AND or OR of
       clock and enable, and set_clock_gating_check only sets margins on
       inferred checks. A force released as its source's gated clock rises
       would cut the first pulse unseen.
     - serious
     - One AND2 a branch in front of the existing OR2. The ECO's own check
       (eco/gating_check.tcl) fails unless a setup and a hold path end
       appear on both AND2 enable pins in high, low and scan_shift at SS
       and FF.
     - eco/gating_check.tcl in ``make eco-stage``, run R13: setup and hold
       path ends on both enable pins in high and low at SS and FF (worst
       hold +46.0 ps at FF); the OR gate, which has no gating check, makes
       the check fail as it must. In scan_shift the switch's output is
       disabled at the scan mux, so it clocks no register and the timer
       infers no gating check there (finding E-5).
   * - E-2
     - The sign-off's frozen clock-tree comparison names each gate by the
       driver of its clock input, so replacing the OR2 would change the
       scan mux's entry and fail.
     - moderate
     - The OR2 stays; only the drivers of its inputs change. The frozen
       table's except list names the OR2, the added cells and the pclk
       leaf that takes the new flops, each with its reason.
     - sign-off frozen on run R13 (ports, pins, pin order, outline,
       placement and clock tree kept; the except list of
       signoff/dpu_eco.toml)
   * - E-3
     - An asynchronous clear of a branch cuts a running pulse: pipe_rst_n
       falls tens of ps after a pipe_clk edge, the branch drops at once, and
       the runt reaches the pipe flops.
     - moderate
     - The force acts only after pipe_rst_n has been seen low by pclk flops
       that sample the port; a running source's gate has then stopped its
       branch low. The force releases on its own source's falling edges.
     - switchover simulation of the patched RTL and of R13's netlist with
       SDF at SS and FF: pipe_rst_n at 128 phases of each running source,
       no pulse in or out of reset shorter than the steady state; the
       force-timing assertion (a branch low or its source still 20 ns when
       the force rises); the planted fault ``force_at_once`` (force set
       straight from pipe_rst_n) is caught by the reset-phase case
   * - E-4
     - Two pclk stages, as planned, make the force assert one to two pclk
       cycles (10 to 20 ns) after pipe_rst_n falls, not two to three: a fall
       just before a pclk edge is taken at that edge. A level of a stopped
       source could then be ended after 10 ns, against the 20 ns that the
       plan's evidence asks for.
     - minor
     - Three stages, so that the force asserts 20 to 30 ns after the fall
       (30 to 40 ns when the first stage resolves late). The stages
       alternate in polarity, so they need no inverter between them; the
       ECO adds one inverter for the force flops' active-low set and reset.
     - switchover simulation: shortest level ended by a force 26.6 ns on
       the RTL and on R13's netlist (limit 20 ns)
   * - E-5
     - The plan times the force release by the AND gates' gating check "in
       every mode"; in scan_shift the switch's output is disabled at the
       scan mux (set_disable_timing from B1 to Y), so the gates clock no
       register there and the timer infers no gating check.
     - minor
     - None needed: in shift pipe_clk comes from scan_clk and the switch's
       output is not used. The gating check is required in high and low.
     - eco/gating_check.tcl (high and low at SS and FF); a scan_shift
       session of the same script finds no gating path end
