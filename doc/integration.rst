.. ==========================================================================
.. integration.rst
.. Integration notes of the composition engine block
.. ==========================================================================

=======================================
aurichalcite-dpu integration notes
=======================================

The composition engine is delivered as one flat hard block, ``dpu``, placed
once for each display pipe. It takes its pixel clock from the display PLL,
which the chip places in a keep-out at the block's south-east corner, and it
connects to the fabric over two AXI4 masters on the north edge and to the
register bus over APB on the west edge. The port behaviour and the registers
are given in the interface document (*aurichalcite-dpu interface*) and the
design in the specification (*aurichalcite-dpu composition engine*).

Each measured figure below names the run that made it. Run R11 is the
build of run R10 (a fresh clone with an empty build folder, ``make
signoff``) run again from the shift stage on with the flow's shift view
corrected: its flow stages ran at commit 46f44fa, and its checks and
sign-off at commit ed4cc68 on that build. Run R12, the release run, built
the same database again from a fresh clone of commit 6420c25 with an
empty build folder: its netlist and DEF are byte for byte R11's, and every
figure of its sign-off report but the simulator's run time equals R11's
(runs/R12_release.rst). A figure named R11 below therefore holds for R12's
database too. The sign-off reads the eco stage's database (6_final).
Figures of release 1.1 come from run R13, the switch combiner ECO on R12's
database (runs/R13_eco.rst). Section 9 gives the sign-off's verdicts. A figure of an earlier run is kept
only where R11 did not measure it again, and says so.

1 Outline and pins
==================

The outline is the one fixed at RTL freeze, with the core 2.16 um inside the
die on every side. The display PLL takes the 40 x 40 um keep-out in the
south-east corner. The block has no cells, wires or supply straps there, and
it obstructs every routing layer over it. pll_a enters at the keep-out's west
side and pll_b at its north side, both as block pins inside the die, so the
PLL's outputs reach the block without crossing the die edge.

On the north edge the AXI read master's pins lie in the west half, fclk and
fclk_rst_n east of the middle, and the AXI write master's pins in the east
half. The APB slave, irq, pclk, pclk_rst_n, pipe_rst_n and the DFT ports are
on the west edge. Signals use M1 to M7, and M8 and M9 carry only the grid.
The tables of this section are written from the eco stage's database of
run R11 by ``DPU_RUN=R11 openroad -exit -no_init scripts/pin_table.tcl``,
which reads build/flow/results/6_final.odb by default. The pins are those of
run R7, except pll_a and pll_b, which R10 moved by 20 nm and 8 nm onto the
routing tracks of M4 and M5.

.. include:: integration_pins.rst

2 Clocks and modes
==================

2.1 Clocks
----------

The block has five clock inputs, all asynchronous to each other. Their
frequencies and setup uncertainties are listed below, as the constraints of
every mode give them. The hold uncertainty is 8 ps for every clock.

========= ================ ========= ========== =========== ===================================
Clock     Pin              Frequency Period     Setup       Use
                                     (ns)       uncertainty
========= ================ ========= ========== =========== ===================================
pll_a     keep-out west    1000 MHz  1.000      30 ps       pipe_clk in high mode
pll_b     keep-out north   600 MHz   1.667      50 ps       pipe_clk in low mode
fclk      north edge       800 MHz   1.250      38 ps       AXI masters, FIFO fabric sides
pclk      west edge        100 MHz   10.000     300 ps      register file
scan_clk  west edge        100 MHz   10.000     300 ps      every scan flop, in scan shift only
========= ================ ========= ========== =========== ===================================

pipe_clk is made inside the block by a glitch-free switch that selects pll_a
or pll_b from the CLKSEL register. The switch and a scan clock mux after it
sit at the PLL corner and form the pipe_clk root. The fclk root is a scan
clock mux at the fclk pin, and the pclk root one at the west edge. Insertion
is measured from the clock pin, through the switch and the mux for pipe_clk,
to every register and macro clock pin. The figures of run R11 on the routed
database with its extraction are given below, against the limits of 350 ps
of insertion and 80 ps of skew.

========= ====== ====== ====== ============== ========= ==============
Clock     Mode   Corner Sinks  Insertion (ps) Skew (ps) Within limits
========= ====== ====== ====== ============== ========= ==============
pipe_clk  high   SS     6,450  307            40        yes
pipe_clk  high   FF     6,450  223            32        yes
pipe_clk  low    SS     6,450  306            40        yes
pipe_clk  low    FF     6,450  222            32        yes
fclk      high   SS     1,985  253            42        yes
fclk      high   FF     1,985  160            32        yes
fclk      low    SS     1,985  253            42        yes
fclk      low    FF     1,985  160            32        yes
========= ====== ====== ====== ============== ========= ==============

The pipe_clk macro clock pins of run R11 see 273 to 299 ps at SS. The clock
report does not measure the pclk tree.

2.2 Modes
---------

The block is timed in three modes on the same routed database. The mode is
set by the test ports and by CLKSEL, as listed below.

=========== ========= ======= =============== ==================================================
Mode        scan_mode scan_en pipe_clk source Clocks timed
=========== ========= ======= =============== ==================================================
high        0         0       pll_a           pll_a through the switch, pll_b on the switch
                                              side, fclk, pclk
low         0         0       pll_b           pll_b through the switch, pll_a on the switch
                                              side, fclk, pclk
scan_shift  1         1       scan_clk        scan_clk at every root, pll_a and pll_b on the
                                              switch flops
=========== ========= ======= =============== ==================================================

scan_mode is static. It may change only while the clocks at the three roots
are stopped low, because each scan clock mux is a single AO22 cell whose
select must not move while either of its clocks runs. The testbench changes
it that way.

2.3 Changing the pipe clock
---------------------------

pipe_clk is moved between pll_a and pll_b by software, in these steps:

1. Both pll_a and pll_b must be running, and stay running until the switch
   has finished.
2. Write CLKSEL (offset 0x018) with bit 0 set to 0 for pll_a or 1 for pll_b.
   The write ends with OKAY at once in every state.
3. The switch stops pipe_clk for a few cycles and then runs it from the new
   source. It finishes within eight pll_b cycles (13.3 ns) of the new value
   reaching it, in both directions and at any phase between the sources, and
   never makes a pulse shorter than the faster source's half period.
4. Read STATUS until the new source's enable bit is 1 and the other is 0
   (CLK_A is bit 3, CLK_B bit 4). Both bits pass a two-flop synchronizer into
   pclk, so they follow the switch by up to three pclk cycles.

A frame or a table access in progress carries on with the new clock, and its
result does not change. CLKSEL is reset only by pipe_rst_n. A register write
takes effect at the end of its first access cycle. While pipe_rst_n is
asserted and for two pclk cycles after its release (three when the release is
sampled late), CLKSEL reads 0 and a write to it has no effect. A value written
while the pipe domain is in reset or pipe_clk is stopped is held and taken by
the switch as soon as it can run.

The switchover simulation of the routed netlist of run R11 with SDF made 257
switches in each direction and hit all 64 phase cells between the sources in
each. Its results at the pipe_clk root are listed below. At both corners the
shortest pulses equal the steady-state pulses at the same node. The
simulation also covers a stopped source and its recovery (section 3), and its
handshake and SDF fault variants were caught at both corners.

====== ================ =============== ============================
Corner Shortest high    Shortest low    Longest switch
       pulse (ns)       pulse (ns)
====== ================ =============== ============================
SS     0.5069           0.4931          5.87 pll_b cycles (9.779 ns)
FF     0.5020           0.4980          5.79 pll_b cycles (9.654 ns)
====== ================ =============== ============================

3 PLL outputs that stop
=======================

The switch passes the selected source's pulses as they come, so a short
pulse at a PLL output also reaches pipe_clk. A running frame waits while
pipe_clk is stopped and completes when it runs again. How a stopped output is
handled differs between the two releases.

3.1 Release 1.0
---------------

In release 1.0, pll_a and pll_b must stop low. Whenever a PLL output stops,
for example at power-down or loss of lock, it must stop after a falling edge
and stay low until it runs again. This requirement holds for release 1.0
only.

The requirement follows from the switch's structure. Each source passes an
integrated clock gate whose latch holds the enable while the source is high,
and the two gated clocks are combined by an OR gate. If a selected source
stops high, its gate output stays high, and pipe_clk stays high whatever the
other source does. Neither a CLKSEL write nor pipe_rst_n can release it,
because the cleared enable does not pass the latch until the source goes low
again. The block then has no pipe clock until that PLL runs again.

3.2 Release 1.1
---------------

Release 1.1 removes the requirement: a source may stop high or low. Its
switch, first built as an ECO on release 1.0's database, is part of the RTL
from commit 988a59f on and is laid out from RTL by runs R14, R15 and R16.
Each gated clock passes an AND gate, driven by a force flop of its own source,
in front of the OR gate. Three pclk flops, which pclk_rst_n does not reset,
sample pipe_rst_n at the port, so that 20 to 30 ns after pipe_rst_n falls
(40 ns when the first stage resolves late) both force flops are set
asynchronously. A running source's gate has by then stopped its branch low
at the source's next falling edge, so the force cuts no pulse; a source
stopped high has held pipe_clk high since it stopped, and the force ends
that level. Each force is released two falling edges of its own source after
the pclk flops see pipe_rst_n released, so the force of a stopped source
stays set until that source runs again.

3.3 Recovery
------------

A switch away from a stopped source cannot finish, because its enable is
dropped by flops that the stopped source clocks (*Design review*, DR-18).
pipe_rst_n is the recovery, in these steps:

1. Assert pipe_rst_n for at least the length of section 4. It clears both
   switch enables with no clock running and returns CLKSEL to pll_a. A frame
   in progress is aborted and IRQ_STATUS.ABORT is set. In release 1.1 it
   also ends a level that a source stopped high holds on pipe_clk.
2. Release pipe_rst_n and wait three pclk cycles (release 1.0) or four pclk
   cycles (release 1.1), after which CLKSEL takes writes again and, in
   release 1.1, the running source's force has been released.
3. Write CLKSEL to select the running source. With pll_a stopped, the pll_b
   side enables because the pll_a enable is already low.
4. Read STATUS until the running source's enable bit is 1 and PIPE_RESET is
   0. START and table accesses are refused with PSLVERR until then.

In release 1.0 the steps hold for a source stopped low only. The bench run
``clkswitch`` and the switchover simulations on the RTL and on the routed
netlist of run R11 (SS and FF) cover this recovery with pll_a stopped low.
In release 1.1 the steps hold for a source stopped high or low. The
switchover simulation of the patched RTL and of the ECO's routed netlist
with SDF (run R13) stops each source high and low at random phases, pulses
pipe_rst_n at its minimum length and then selects the running source. Its
results at the pipe_clk root are listed below; the shortest pulses in and
out of reset equal the steady-state pulses at the same node.

====== ================ =============== ============== ==================
Corner Shortest high /  Recovery after  Come-up after  Shortest level
       low pulse (ns)   the CLKSEL      pipe_rst_n     ended by a force
                        write (ns)      rises (ns)     (ns)
====== ================ =============== ============== ==================
RTL    0.500 / 0.500    6.35            32.4           26.6
SS     0.5080 / 0.4920  6.48            32.8           26.7
FF     0.5022 / 0.4978  6.42            32.7           26.7
====== ================ =============== ============== ==================

The recovery time counts from the CLKSEL write reaching the switch, with
pll_a stopped; the limit is eight pll_b cycles (13.3 ns). With pll_b
stopped, CLKSEL's reset value already selects pll_a, and pipe_clk comes up
from it after the release as above.

4 Resets
========

Each clock domain has its own active-low reset port. A reset is asserted
asynchronously and released inside the block through a two-flop synchronizer
of its own clock, so the release needs no timing at the pin. The minimum
lengths below come from the specification (section 2.3). Each length, four
pclk cycles, is set by the slowest observer, pclk, which must sample the pipe and fclk reset
states and must return CLKSEL to its reset value before the switch leaves
reset.

============ ========================= ======= ===================== ============================
Reset        Resets                    Minimum Clock while asserted  Domain leaves
                                                                     reset
============ ========================= ======= ===================== ============================
pipe_rst_n   pipe domain, clock        40 ns   pll_a and pclk        2 pipe_clk cycles after
             switch, CLKSEL                                          pipe_clk runs again
                                                                     (specification, section 2.1)
fclk_rst_n   fclk domain, AXI          40 ns   fclk                  2 fclk cycles
             interfaces                                              after release
pclk_rst_n   register file except      40 ns   pclk                  2 pclk cycles
             CLKSEL                                                  after release
============ ========================= ======= ===================== ============================

The resets have no required order. Each may be asserted alone at any time, and
at power-up they may be asserted together, with pll_a, fclk and pclk running
and scan_mode low. fclk_rst_n is the reset of the AXI interfaces and must be
asserted only together with the fabric's reset of these ports, so that no
transaction is outstanding across it.

A reset of any one domain aborts a running frame in all three. The effect of
each reset alone is listed in the interface document (section 5.6). No port
accepts a transfer while the logic behind it is in reset. APB holds PREADY
low, and the AXI masters keep their valid and ready outputs low. After the
resets software waits until STATUS shows BUSY, PIPE_RESET and FCLK_RESET at 0
before it writes START or makes a table access. In scan_mode the reset
synchronizer outputs are forced inactive.

A pclk_rst_n asserted during HIST_CLEAR needs no care from software. The
pipe side finishes the clear on its own, and the register file holds the
next table access until the pipe side's busy level, synchronized into pclk,
reads low (specification section 6.2). Up to run R9 the RTL lacked this
wait, and the reset testbench found the next access lost; the fix is in the
RTL from commit 166dbf0.

5 Port budgets
==============

Each mode has its own constraint file, listed below. The hand-off copies of
section 8 are the same files.

=========== ==========================
Mode        Constraints
=========== ==========================
high        constraints/high.sdc
low         constraints/low.sdc
scan_shift  constraints/scan_shift.sdc
=========== ==========================

The port budgets of each mode are given below as maximum delays. Every
minimum delay is 0. Every input is driven by a BUFx4_ASAP7_75t_R and every
port is loaded with 10 fF.

=============================== ================ ========= ============ =============
Ports                           Modes            Clock     Input delay  Output delay
=============================== ================ ========= ============ =============
axi_* inputs and outputs        high, low        fclk      500 ps       550 ps
apb_* inputs and outputs, irq   high, low        pclk      4.5 ns       4.5 ns
scan_in, scan_en, scan_mode     scan_shift       scan_clk  4.5 ns
scan_out                        scan_shift       scan_clk               4.5 ns
=============================== ================ ========= ============ =============

The delays count from the clock's mean arrival at the block's own registers,
not from the clock pin. Each constraint file sources the sign-off tool's
clock-arrival procedures for this, which pick as reference the register whose
clock arrives nearest the mean. A top-level budget therefore adds the block's
insertion of section 2.1, which the Liberty models of section 8 carry. A
top-level flow that reads these files needs those procedures, or the
reference pins written out in their place.

The remaining ports are bounded by maximum delays with no hold check, as
listed below. These paths end in synchronizers or carry data that the mode
does not capture.

=============================== ================ ==========================================
Ports                           Mode             Maximum delay, no hold check
=============================== ================ ==========================================
scan_in, scan_out               high, low        10 ns (scan_en low, so no capture)
axi_*, apb_*, irq               scan_shift       10 ns (not captured in shift)
pipe_rst_n                      every mode       1.0 ns (reaches the switch on pll_a)
fclk_rst_n, pclk_rst_n          high             1.0 ns
fclk_rst_n, pclk_rst_n          low              1.25 ns
fclk_rst_n, pclk_rst_n          scan_shift       10 ns
=============================== ================ ==========================================

6 Scan
======

The block is full scan, with sixteen chains stitched after placement by
clock tree and location. Every chain stays within one clock tree, so no
chain has a lockup latch. In the stitching of run R7 only 22 flops were
outside the chains: the 14 flops of the clock switch and the two-flop reset
synchronizers of the pipe, fclk and pclk domains and of CLKSEL. The chains
are shifted with scan_mode and scan_en both at 1 and scan_clk at 100 MHz, and
scan_en also opens every clock gate. The kit's scan flop has only an
inverting output, so a chain of odd length delivers the complement of what
entered it.

The chains are listed below as the stitching report of run R11 gives them.
Chain i runs from scan_in[i] to scan_out[i], and the chains are numbered
from the south, as their pins are (section 1).

===== ========= ======== ========
Chain Clock     Length   Output
===== ========= ======== ========
0     pipe_clk  643      inverted
1     pipe_clk  643      inverted
2     pipe_clk  643      inverted
3     pclk      368      true
4     pipe_clk  643      inverted
5     pipe_clk  644      true
6     pipe_clk  643      inverted
7     pclk      367      inverted
8     pipe_clk  643      inverted
9     pipe_clk  643      inverted
10    fclk      495      inverted
11    pipe_clk  643      inverted
12    fclk      495      inverted
13    pipe_clk  643      inverted
14    fclk      494      true
15    fclk      495      inverted
===== ========= ======== ========

The chains hold 9,145 scan flops in all, and the longest has 644, so a full
load takes 644 scan_clk cycles (6.44 us at 100 MHz). The scan flush
simulation of the routed netlist of run R11 traced the same sixteen chains
and 9,145 scan flops, every one of them on a chain, and passed on all
sixteen (SCAN PASS 16 chains).

Shift timing is closed on run R11: setup, hold and removal are met at SS,
TT and FF, as listed below. The scan_shift constraints give scan_in a
minimum input delay of 0 from the register nearest the mean scan_clk
arrival, and the hold slack on the scan_in paths counts from it. The shift
stage gives the paths from the scan_in ports a 55 ps hold margin on the
placement estimate (runs/R11_closure.rst, section 2).

====== ================= ================= =================
Corner Worst hold slack  Worst removal     Worst setup
====== ================= ================= =================
SS     +9.6 ps           +139.9 ps         +243.7 ps
TT     +9.5 ps           +78.5 ps          +315.2 ps
FF     +6.7 ps           +44.1 ps          +353.9 ps
====== ================= ================= =================

The worst hold path at every corner runs from u_fab_ctrl/fclk_done to the
pclk synchronizer u_regs/u_sync/stage1[3], between the trees. A tester
that shifts at the stated scan_clk meets the block's scan_in hold with a
minimum input delay of 0 from that reference; run R10 still missed it by up
to 42.9 ps at SS.

7 Power
=======

7.1 Supply pins and grid
------------------------

VDD and VSS leave the block as the vertical M9 straps of its grid, listed in
section 1. The straps in the keep-out's columns start north of it. Below M9
the grid has an M8 mesh, M7 straps that bridge to M6, M5 and M6 straps over
the core and the macros, and M1 and M2 rails on every row (specification,
section 9.1). M8 and M9 carry no signals.

7.2 Bump assumption for the IR analysis
---------------------------------------

The block's static IR drop is analysed with the bump sites below, which are
an assumption of this block and must be confirmed by the chip's bump plan.

========================= ==========================================================
Item                      Assumption
========================= ==========================================================
Bump pitch                one VDD and one VSS bump every 50 um in each direction
Sites                     VDD at (25 + 50i, 12.5 + 50j) um, VSS 25 um above each
Pad                       16 x 16 um
Feed of one bump          the M9 strap points of its own net that lie under its pad
Keep-out                  no bump over the PLL keep-out
Supply for the analysis   0.70 V, the kit's typical corner (TT, 25 C)
========================= ==========================================================

VDD and VSS share the bump columns and alternate along them, so that
neighbouring pads keep 9 um between them, and the array is centred on the
die. With the M9 straps 6.25 um apart on each net, a pad covers two straps of
its net, and each strap is fed at ten points under the pad
(scripts/bump_sources.tcl writes them into the sign-off configuration: 300
points for VDD and 288 for VSS). The first analyses of run R7 fed each bump at
a single strap point.

7.3 Share of the drop
---------------------

The block's share of the static drop is 2% of the supply on each rail (14.0
mV at 0.70 V), counted from the M9 straps under the pads to the pins of the
cells and macros. The drop in the package, the bumps and any chip grid above
M9 belongs to the chip's budget and adds to the block's. With the pads of
section 7.2, run R11 drops 1.99% (13.9 mV) on VDD, at the source FIFO's lane 0
macro on the west edge (8.3, 168.9 um), and 1.59% (11.1 mV) on VSS, at the
workload power of section 7.4. With one feed point a bump, run R7 dropped
2.41% and 2.30%.

7.4 Power and currents
----------------------

The sign-off's power check on run R11 gave 97.65 mW at TT for the bench's
sustained workload (bench run ``workload``). The SRAM macros have only a
typical model, so each is charged the fixed power below (specification,
section 9.1), which the 97.65 mW includes. The currents are at the 0.70 V
supply of the IR analysis.

=================== ===== ========== =========== ============ =============
Item                Count Power each Power total Current each Current total
=================== ===== ========== =========== ============ =============
fakeram7_256x32     9     1.5 mW     13.5 mW     2.14 mA      19.3 mA
fakeregfile_64x64   10    1.0 mW     10.0 mW     1.43 mA      14.3 mA
fakeram_32x46       2     0.5 mW     1.0 mW      0.71 mA      1.4 mA
all macros          21               24.5 mW                  35.0 mA
block, R11 workload                  97.65 mW                 139.5 mA
=================== ===== ========== =========== ============ =============

The power and current figures are estimates, because the macros are charged
fixed figures and because the activity comes from a simulation without cell
delays, which leaves glitch power out.

8 Hand-off views
================

``make views`` writes the hand-off views into build/views and then runs
``make check-views``. scripts/views.tcl reads the database that DPU_RESULTS and
DPU_STAGE name, by default the eco stage's database (6_final), which sign-off
reads. The views are built, not committed. Each Liberty corner is written in
an OpenROAD session of its own, because with several corners loaded the fast
model takes the slow clock-to-output. The views are listed below with the
corner or mode of each.

=================== ======================== ==================================================
View                File                     Corner or mode
=================== ======================== ==================================================
GDS                 dpu.gds                  layout of the routed database
Abstract LEF        dpu.lef                  pins and obstructions
Liberty, slow       dpu_SS.lib               SS, 0.63 V, 100 C, high mode
Liberty, fast       dpu_FF.lib               FF, 0.77 V, 0 C, high mode
Netlist             dpu.v                    routed netlist without fill, tap and decap cells
SPEF, slow          dpu_SS.spef              SS
SPEF, fast          dpu_FF.spef              FF
SDC                 dpu_high.sdc             high mode
SDC                 dpu_low.sdc              low mode
SDC                 dpu_scan_shift.sdc       scan_shift mode
=================== ======================== ==================================================

The Liberty models are written from the high-mode constraints without their
set_driving_cell line, since a driving cell would be counted into every arc
through the port, making the block look slower at the top and its hold better
than it is. They carry the built tree's latencies. There is no Liberty model
of low mode or scan_shift.

Each SPEF is extracted in its own corner's session. The kit has one set of
extraction rules, so both files carry the same parasitics.

The views of run R11 were written from the eco stage's database by ``make
views`` at commit ed4cc68, and those of run R12 at commit 6420c25; both
checks printed VIEWS PASS with the figures below (the last row is the clock-to-output delay of axi_arvalid from fclk),
and it rejected a LEF copy with a pin removed and a Liberty copy with an arc
removed. Section 9 gives the database's sign-off verdict.

========================== ==================== ====================
Item                       SS                   FF
========================== ==================== ====================
LEF pins                   804
Liberty pins               804                  804
Liberty arcs               1,014                1,014
fclk to axi_arvalid        387.0 ps             232.2 ps
========================== ==================== ====================

9 Open items
============

The sign-off's pending list is empty: on run R11 the whole run on the eco
stage's database found no miss other than the shift hold row that the run
made obsolete, which was removed. Release 1.0 is commit 6420c25, run R12:
from a fresh clone with an empty build folder, ``make signoff`` (every own
check passed) and then ``signoff run signoff/dpu.toml --release`` on the
same build both ended SIGNOFF PASS (30 checks passed; frozen, antenna,
rebuilt and levels not applicable), so the block is signed off as release
1.0 (runs/R12_release.rst).

Weaknesses without a pending row, listed in the design review (section 4):
the flow times SS and FF only, and the static IR drop on VDD leaves 0.01
points of its 2% share. The hold slack of scan_shift at FF is +6.7 ps, the
smallest margin of the three modes. The release 1.0 eco stage still routes
no net; the cause of the markers that its trials left is found, and the
ECO stage of release 1.1 routes added cells clean (run R13).

Release 1.1 is the switch combiner ECO on release 1.0's routed database
(section 3.2, run R13). On R12's database its stage added 11 cells and
routed 22 nets, with no router marker, and ``signoff run
signoff/dpu_eco.toml`` ended SIGNOFF PASS (30 checks passed; antenna,
rebuilt, levels and, on this first recording run, record not
applicable); every own check of the ECO passed (runs/R13_eco.rst). The
release run of 1.1 from a fresh clone has not been made, so release 1.1
is not yet released; release 1.0 stays the signed-off release.

The sources now carry the switch combiner, the upscaling mend and the
vertical filter's row start in their RTL. Their layout runs R15
(runs/R15_outline_grid.rst) and R16 (runs/R16_row_start.rst) keep release
1.0's outline and pins, with M7 straps every 6.25 um in the grid. The
figures of this document are release 1.0's unless they name R15 or R16.
