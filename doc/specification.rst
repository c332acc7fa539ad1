.. ==========================================================================
.. specification.rst
.. Composition engine specification
.. ==========================================================================

=====================================
aurichalcite-dpu composition engine
=====================================

1 Design
========

The block is one display pipe's 2D composition engine. It reads a source
surface and a destination surface over one AXI4 read master, scales the
source, converts its color, blends it over the destination, dithers the
result and writes it back in 8 x 8 pixel tiles over an AXI4 write master.
Software programs it over APB. The pixel pipeline runs on pipe_clk, which is
1.0 GHz in high mode and 600 MHz in low mode. It delivers one output pixel per
pipe_clk cycle when unscaled or upscaling, and consumes one fetched input
pixel per cycle when downscaling.

The block is implemented flat as one level, ``dpu``. Port and register
details are in the interface document (*aurichalcite-dpu interface*).

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The five clock inputs are asynchronous to each other.

========= ================= ========= =====================================
Clock     Source            Frequency Use
========= ================= ========= =====================================
pll_a     display PLL A     1000 MHz  pipe_clk in high mode
pll_b     display PLL B     600 MHz   pipe_clk in low mode
fclk      fabric            800 MHz   AXI masters, FIFO fabric sides
pclk      APB               100 MHz   register file
scan_clk  tester            100 MHz   every flop, scan shift only
========= ================= ========= =====================================

pipe_clk is the output of a glitch-free switch (``clock_switch``) that selects
pll_a (CLKSEL = 0) or pll_b (CLKSEL = 1). The switch brings CLKSEL into the
pll_a and pll_b domains through two-flop synchronizers on each source's
falling edge, and brings each side's enable into the other side the same way.
A side enables only after its synchronized select is set and the other side's
synchronized enable is low. Each source is gated by an ICG, and the two gated
clocks are combined by an OR gate. The switch therefore stops pipe_clk for a
few cycles and never produces a pulse shorter than the faster source's half
period (500 ps). The switch finishes within eight pll_b cycles (13.3 ns) of a
CLKSEL change reaching it, in both directions and at any source phase.

A switch away from a source that has stopped cannot finish. pipe_rst_n is the
recovery: it clears both switch enables asynchronously and returns CLKSEL to
its reset value (pll_a). CLKSEL is held in the pclk domain under the pipe
reset, not the pclk reset, so it can be written while pipe_clk is stopped or
the pipe domain is in reset. Software that finds pll_a stopped selects pll_b,
and the pll_b side enables because the pll_a enable is already low.

In release 1.0 this recovery needs a source that stops low: a source that
stops high holds its ICG open, because the latch keeps the enable while the
clock is high, and the OR gate then holds pipe_clk high. Release 1.1 adds an
AND gate on each gated clock in front of the OR gate, branch_a = gclk_a &
~force_a and branch_b = gclk_b & ~force_b, so that pipe_rst_n also ends a
level held by a source that stopped high:

- pipe_rst_n is sampled at the port by three pclk flops that pclk_rst_n does
  not reset. Their output, reset_long_n, asserts 20 to 30 ns after
  pipe_rst_n falls (one pclk cycle more when the first stage resolves late)
  and releases as long after it rises. It is never taken from the pipe
  domain's synchronized reset, which releases only once pipe_clk runs.
- force_a is two falling-edge pll_a flops that reset_long_n sets
  asynchronously and that shift in 0 once it releases; force_b is the same
  on pll_b. A force therefore releases at a falling edge of its own source,
  while that source's gated clock is low. The AND gate's clock gating check
  times this release in every mode.
- pipe_rst_n clears both enables at once, as in release 1.0, so a running
  source's gate stops its branch low at the source's next falling edge, at
  most 1.7 ns later. The force comes 20 ns or more after pipe_rst_n falls and
  finds that branch already low, so it never cuts a pulse. A branch held
  high by a stopped source has then been high for 20 ns or more, and the
  force ends that level.
- After the release of pipe_rst_n the switch comes up on pll_a once the
  forces have released: pipe_clk runs again within three pclk cycles (four
  when the first stage resolves late) and eight pll_b cycles of the
  release, against three pll_a cycles in release 1.0. The force of a stopped
  source stays set until that source runs again. Software selects
  the running source, whose force has released on its own edges, and
  pipe_clk runs from it within eight pll_b cycles of the select reaching the
  switch.

Scan mode is unchanged: the scan mux after the switch selects scan_clk. The
three pclk flops are synchronizers and, like the switch's other flops, are
not on a scan chain.

A scan clock mux (``clock_mux2``) follows the switch and each of the fclk and
pclk ports, and selects scan_clk while scan_mode is high. These three muxes are
the clock roots. Every unit has its own clock gate (``clock_gate``, ICG with
its test enable on scan_en).

2.2 Modes
---------

Three modes are signed off on the same routed database.

=========== ============================================ ======================================
Mode        Case analysis                                Clocks timed
=========== ============================================ ======================================
high        scan_mode = 0, scan_en = 0, switch on pll_a  pll_a through the switch, pll_b switch side, fclk, pclk
low         scan_mode = 0, scan_en = 0, switch on pll_b  pll_b through the switch, pll_a switch side, fclk, pclk
scan_shift  scan_mode = 1, scan_en = 1                   scan_clk at every root, pll_a and pll_b on the switch flops
=========== ============================================ ======================================

2.3 Resets
----------

Each domain has an active-low reset port, asserted asynchronously and
released through a two-flop synchronizer in its domain: pipe_rst_n (pipe
domain and the clock switch), fclk_rst_n and pclk_rst_n. All other flops use a
synchronous reset from the synchronizer output, because the kit's scan flops
have no asynchronous reset. In scan_mode the synchronizer outputs are forced
inactive.

A reset of any one domain aborts a running frame in all three. The reset
state of each domain is synchronized into the other two, and the frame
handshake (section 6) also shows a reset as a dropped acknowledge.

============ ===================================================================
Reset alone  Effect
============ ===================================================================
pipe_rst_n   Pipe domain and clock switch reset; CLKSEL returns to pll_a. The
             fclk side aborts: u_rd stops issuing, keeps RREADY high and
             discards read data until nothing is outstanding; u_wr presents
             every write address together with its data, so a write it has
             started completes with that data, and it collects every write
             response. The pclk side sets IRQ_STATUS.ABORT.
fclk_rst_n   fclk units reset (RREADY, BREADY, ARVALID, AWVALID, WVALID low).
             Asserted only together with the fabric's reset of these ports, so
             no transaction is outstanding across it. The pipe flushes and the
             pclk side sets IRQ_STATUS.ABORT.
pclk_rst_n   Register file reset; CLKSEL keeps its value, so pipe_clk does not
             move. The frame request drops, so the pipe flushes and the fclk
             side aborts as for pipe_rst_n.
============ ===================================================================

Every two-clock FIFO and every request/acknowledge pair between two domains
is reset while either domain is in reset. After an abort each domain also
holds its FIFO sides in reset for 32 cycles, which empties them, so a later
frame never sees an aborted frame's entries. While the pipe or fclk domain is in
reset, START ends with PSLVERR and no effect. Table and histogram accesses
need only the pipe domain, and end with PSLVERR while it is in reset.

Each reset must be asserted for at least 40 ns (four pclk cycles), with its
domain's clock running, except that pipe_rst_n clears the switch with no
clock. The length is set by the slowest observer: pclk must sample the pipe
and fclk reset states, and CLKSEL must return to its reset value in the pclk
domain before the switch leaves reset. In release 1.1 the same length also
sets the force: a 40 ns pulse is sampled low by at least three pclk edges,
so reset_long_n asserts and later releases; no longer pulse is needed. pclk
must run while pipe_rst_n is asserted and for four pclk cycles after its
release, because the force is set and released through pclk flops. The fclk
and pclk domains leave reset two cycles of their own clock after the port is
released, and the pipe domain two pipe_clk cycles after pipe_clk runs again
(section 2.1). No port accepts a transfer while the logic behind it is in
reset: APB waits with PREADY low, and the AXI masters keep their valid and
ready outputs low.

3 Frame and pipeline
====================

3.1 Surfaces
------------

Every surface is RGB10A2, 32 bits per pixel: A in bits [31:30], R in
[29:20], G in [19:10] and B in [9:0].

============ ======== ==================================================================
Surface      Layout   Address of pixel (x, y)
============ ======== ==================================================================
source       linear   SRC_BASE + y * SRC_STRIDE + 4 * x
destination  linear   DST_BASE + y * DST_STRIDE + 4 * x
output       tiled    OUT_BASE + (y / 8) * OUT_PITCH + (x / 8) * 256 + (y % 8) * 32 + 4 * (x % 8)
============ ======== ==================================================================

The destination has the output's size. It is read only when CTRL.BLEND is
set. OUT_WIDTH is a multiple of 8, so every output beat is one full tile row.

3.2 Stripes
-----------

The output is processed in vertical stripes of STRIPE_WIDTH output columns, a
multiple of 8. Stripe k covers the output columns X0 = k * STRIPE_WIDTH to
X0 + n - 1, where n = min(STRIPE_WIDTH, OUT_WIDTH - X0). Stripes run left to
right. Inside a stripe the rows run top to bottom, each from left to right.
Every stripe starts and ends on a tile column, so no output beat or
destination entry is shared by two stripes.

The horizontal step h = HSTEP / 65536 and the vertical step v = VSTEP / 65536
give the source position of output pixel (x, y) as (x * h, y * v). A step of
exactly 1.0 (0x10000) bypasses its filter.

For stripe k the virtual source columns are:

* h = 1.0: c = X0 ... X0 + n - 1, one output each.
* otherwise, with P0 = X0 * HSTEP and PL = (X0 + n - 1) * HSTEP:
  c = floor(P0 / 65536) - 1 ... floor(PL / 65536) + 2.

A virtual column c reads source column clamp(c, 0, SRC_WIDTH - 1). The fetched
range of a stripe is CS = clamp(cfirst) to CE = clamp(clast), at most 256
pixels. The line buffers hold column CS at address 0.

The source rows fetched for every stripe are 0 to RL, where
RL = min(OUT_HEIGHT - 1, SRC_HEIGHT - 1) when v = 1.0, and otherwise
RL = clamp(floor((OUT_HEIGHT - 1) * VSTEP / 65536) + VTAPS - 1 - (VTAPS - 1) / 2,
0, SRC_HEIGHT - 1). Each stripe fetches source rows 0 to RL once, top to
bottom, each row's beats in address order, and with CTRL.BLEND its
destination rows in the same way.

A stripe is never wider than the output, so STRIPE_WIDTH may exceed
OUT_WIDTH. Because the span of a scaled stripe is at most
floor((n - 1) * h) + 5 columns, the last rule below keeps every stripe within
the 256-entry line buffers.

START is refused with PSLVERR (section 6) when any of these holds:
OUT_WIDTH is 0 or not a multiple of 8, OUT_HEIGHT, SRC_WIDTH or SRC_HEIGHT is
0, STRIPE_WIDTH is 0 or not a multiple of 8, a step is below 0x01000, h = 1.0
and STRIPE_WIDTH > 256, or h is not 1.0 and
floor((STRIPE_WIDTH - 1) * HSTEP / 65536) > 251.

3.3 Vertical filter
-------------------

The vertical filter has VTAPS taps (3 to 5; 3 in this design, section 8)
and VTAPS + 1 line buffers. Tap i uses coefficient c_i of the VCOEF word, so c3 and c4
are unused at VTAPS = 3 and c4 at VTAPS = 4. For output row y, Q = y * VSTEP,
the phase is Q[15:11] and
the taps read rows r_i = clamp(floor(Q / 65536) - (VTAPS - 1) / 2 + i, 0,
SRC_HEIGHT - 1) for i = 0 ... VTAPS - 1. Per color component, with the 10-bit
source value p_i and the signed 9-bit coefficient c_i of the VCOEF word at the
phase::

    vout = clamp((sum(c_i * p_i) + 16) >> 5, 0, 4095)

With v = 1.0 only row clamp(y) is read and vout = 4 * p. Alpha is taken from
the centre tap, i = (VTAPS - 1) / 2. Every >> in section 3 is an arithmetic
shift.

Source row r is stored in line buffer r mod (VTAPS + 1), counting rows without
a break across stripes. A row is written only when no output row still needs
the row that the same buffer holds, and an output row is read only when all
its rows are complete. The single-port buffers are never read and written in
one cycle, because the row being written is never one that is read. The first
four words of every buffer are also held in flops, written with it.

3.4 Horizontal filter
---------------------

The horizontal filter has four taps and a window of eight columns.
For output x of a stripe, P = x * HSTEP, the phase is P[15:11] and the window
holds virtual columns floor(P / 65536) - 1 ... floor(P / 65536) + 2. With
w_i the 12-bit vertical outputs and c_i the HCOEF coefficients::

    hout = clamp((sum(c_i * w_i) + 64) >> 7, 0, 4095)

With h = 1.0 each column is one output, unchanged. Alpha is w_1's.

When h is not 1.0, the first four virtual columns of each output row (its
head) are filtered vertically by a second lane from the flop copies of the
buffers' first words, while the line buffers serve the previous row. Heads
wait in a queue two rows deep, and at a row change the head loads the window
in one cycle, so a row change costs no output cycle. The remaining columns of
the row (its tail) are read from the line buffers and enter the window one a
cycle.

Coefficient words hold c0 in bits [8:0], c1 [17:9], c2 [26:18], c3 [35:27]
and c4 [44:36], each signed with 128 as unity. Bit 45 is stored but unused.

3.5 Color
---------

Two 3 x 3 matrices follow in series (CSC1, then CSC2). For each output
component i, with signed 14-bit coefficients M_ij (1024 is unity) and signed
13-bit offsets OFF_i::

    out_i = clamp(((sum_j M_ij * in_j + 512) >> 10) + OFF_i, 0, 4095)

Then, when CTRL.LUT is set, each component passes its own LUT (R, G, B). The
12-bit value splits into index c[11:4] and fraction f = c[3:0]. The LUT word
holds an unsigned 16-bit base in [15:0] and a signed 16-bit slope in [31:16]::

    lut = clamp(base + ((slope * f) >> 4), 0, 65535) >> 4

Alpha passes unchanged.

3.6 Blend and dither
--------------------

With CTRL.BLEND clear the color output passes on and alpha is the source's.
With it set, a2 is the source alpha (CTRL.ALPHA_DST = 0) or the destination
pixel's A field (1)::

    a8  = ((85 * a2) * (GALPHA + 1)) >> 8
    d   = 4 * dst10
    out = d + ((a8 * (s - d) + 128) >> 8)

and the output alpha is the destination's. The result lies between s and d,
so it needs no clamp. With CTRL.DITHER set, each 12-bit
component becomes out10 = min((4 * c + B[y % 4][x % 4]) >> 4, 1023) with the
4 x 4 ordered matrix below, and otherwise out10 = min((c + 2) >> 2, 1023).
Here x and y are frame coordinates of the output pixel::

    B = [[ 0,  8,  2, 10],
         [12,  4, 14,  6],
         [ 3, 11,  1,  9],
         [15,  7, 13,  5]]

3.7 Histogram
-------------

With CTRL.HIST set, each output pixel adds one to bin
L = (77 * R + 150 * G + 29 * B) >> 10 of its 10-bit output components. Bins
saturate at 2^24 - 1. Bank 0 takes the even-numbered pixels of the frame and
bank 1 the odd ones, counted from 0 at START, so a bank receives at most one
value every two cycles. Stripes are multiples of 8 wide, so the bank of a
pixel is its x coordinate's lowest bit.

A value arriving for a bank at cycle t is read from the bank in cycle t, and
the incremented count is written in cycle t + 1, straight from the macro's
read data. The bin is therefore written two cycles after the value arrives. A
later value for the same bank arrives at t + 2 or later, and its read comes
after the write, so no bypass is needed and none is built. An APB read of bin i
returns the sum of both banks' counts (up to 25 bits). HIST_CLEAR zeroes both
banks in 256 pipe_clk cycles.

3.8 Rates
---------

In an unscaled pass the pipeline produces one output pixel per pipe_clk cycle
once its FIFOs are primed. Upscaling gives the same rate: a row change costs no
output cycle (section 3.4), and when h is not 1.0 a source row's words before
the tail's first address are written to the head copies in one cycle, so a
row of W = CE - CS + 1 pixels passes the line buffers' write port in W - 3 or
W - 4 cycles, one more when those words span two source beats. Each unit
computes the next stripe's geometry while the current stripe runs. With
v = 1.0 a stripe change costs no output cycle: the line buffer writer
begins the next stripe's first source row in the cycle after the last row
of the stripe before, as it does inside a stripe, and the vertical filter
takes the next stripe's first output row in the cycle of its last read of
the stripe before, so that the row's first read follows at once. With the
vertical filter in use, the last output row of a stripe holds VTAPS of the VTAPS + 1
line buffers and the first row of the next stripe needs VTAPS - (VTAPS - 1)
/ 2 source rows, so a stripe change waits for R = VTAPS - 1 - (VTAPS - 1) / 2
source rows (one at VTAPS = 3, two at 4 and 5) to be written after the last
row has been read: up to R * (W + 12) cycles, which at 64 output rows and
h near 1 leaves at least 0.95 at STRIPE_WIDTH = 8 and 0.98 at 64 with
VTAPS = 3, 0.92 and 0.97 with VTAPS = 4 or 5. Downscaling
consumes fetched input pixels at one per cycle, apart from the words that go
to the head copies together. A pass that scales down vertically while it
scales up horizontally writes one buffer per output row while it reads the
others, and runs at about 0.65 output pixels per cycle (h = 2/3, v = 2.0,
160-pixel stripes). The full rate holds with a read latency up to 150 ns: the
destination FIFO holds 256 ns of pixels at 1.0 Gpixel/s.

3.9 Undefined cases
-------------------

The engine reads its inputs while it writes the output, so an output surface
that overlaps the source or the destination gives undefined pixels. So does
an OUT_PITCH smaller than one tile row (256 bytes for every 8 pixels of
OUT_WIDTH). The LUTs, the coefficient tables and the histogram are not reset,
so their contents are undefined until software writes them or clears the
histogram.

4 Memories
==========

The 21 macros at VTAPS = 3 are the kit's fakeram views. Each has a single
typical Liberty view, so every timing and power figure that depends on them is
an estimate, and sign-off derates them by 10%.

================= ================== ============ ===== ============================
Use               Macro              Size (um)    Count Clocks
================= ================== ============ ===== ============================
source FIFO       fakeregfile_64x64  8.36 x 28.0  4     write fclk, read pipe_clk
destination FIFO  fakeregfile_64x64  8.36 x 28.0  2     write fclk, read pipe_clk
output FIFO       fakeregfile_64x64  8.36 x 28.0  4     write pipe_clk, read fclk
line buffers      fakeram7_256x32    8.36 x 42.0  4     pipe_clk
LUTs              fakeram7_256x32    8.36 x 42.0  3     pipe_clk
histogram banks   fakeram7_256x32    8.36 x 42.0  2     pipe_clk
coefficient       fakeram_32x46      6.08 x 11.2  2     pipe_clk
================= ================== ============ ===== ============================

Each macro stands behind a wrapper (``regfile_64x64``, ``sram_256x32``,
``sram_32x46``). A read returns data in the cycle after the read enable, and
the units capture it in that cycle. A write to the same word in the same cycle as a
read of it is never made. The register file's write mask is tied high.

5 Pipeline structure
====================

At the slow corner a flop-to-flop stage has about 800 ps of logic and a stage
launched from a macro about 650 ps. Each stage holds at most one
partial-product reduction or one carry-propagate adder of 24 bits or less.
The pixel path is free-running from the horizontal filter's output to u_pack,
with a valid bit per stage. u_hscale issues an output pixel only when u_pack
reports room in the output FIFO for every pixel in flight and, when blending,
u_blend reports a destination pixel for it. u_vscale issues a column only
when u_hscale's input buffer has a free entry for it.

6 Control
=========

6.1 Frame handshake
-------------------

START raises the frame request in the pclk domain. The pipe and fclk domains
synchronize it. On its rising edge each copies the frame registers, starts,
and raises its acknowledge. The START access completes with OKAY when both
acknowledges are seen, or with PSLVERR after 64 pclk cycles without them. A
domain raises done when its part of the frame is complete: the pipe when
u_pack has pushed the last beat and the histogram is idle, fclk when every
write response has arrived. With both done seen, the pclk side sets
IRQ_STATUS.DONE and drops the request. Each domain drops acknowledge and done
when it sees the request low and it is idle. STATUS.BUSY is set from START
until both acknowledges have dropped.

A domain that sees the request drop while it is busy aborts: it flushes or
drains and then drops its acknowledge. A domain leaving reset with the request
high does not start, because only a rising edge starts it, so the pclk side
sees its acknowledge low and aborts the frame. After a START timeout the pclk
side drops the request and holds the pipe domain in reset (not the switch)
until the pipe domain shows one pipe_clk edge in reset. Accesses that need the
pipe domain end with PSLVERR until then. A request that timed out therefore has
no later effect, except when scan_mode is raised during the hold: scan mode
keeps the pipe reset released, so a timed-out table write can still land.

6.2 Table access
----------------

LUT, coefficient and histogram accesses and HIST_CLEAR go over one
request/acknowledge pair into the pipe domain, with selector, address, write
flag and data held while the request is high, and read data held while the
acknowledge is high. They are allowed only while STATUS.BUSY is clear; during a
frame they end with PSLVERR and no effect. The 64-cycle timeout applies, with
the same recovery as for START.

The pipe side also returns a busy level, high from the start of an access
until its acknowledge is withdrawn, through the same two-flop synchronizer as
the acknowledge. The register file raises a new request only once both read
low. A pclk reset can drop the request while the pipe side is still in an
access (a HIST_CLEAR takes 256 pipe_clk cycles); without the busy level, the
next access would take that access's late acknowledge as its own and be lost.

7 Unit interfaces
=================

Signals named ``*_rst_n`` are synchronized active-low resets of the named
domain. ``cfg_*`` are frame registers copied at the frame's start and stable
until the next one. Pulses last one cycle of the unit's clock.

7.1 Clock units
---------------

``clock_pipe`` (u_clk_pipe): inputs pll_a, pll_b, scan_clk, scan_mode,
pipe_rst_n (port), clksel (pclk domain level), pipe_hold (pclk domain level,
1 holds the pipe domain in reset); outputs pipe_clk (root), pipe_rst_n_s (pipe
domain), pipe_rst_seen (pipe_clk flop, 1 after a pipe_clk edge while in
reset), sel_a, sel_b (switch enables, for status).

``clock_root`` (u_clk_fabric, u_clk_apb): inputs clk (port), scan_clk,
scan_mode, rst_n (port); outputs clk_root, rst_n_s.

7.2 Pipe control
----------------

``pipe_control`` (u_pipe_ctrl) is the pipe side of both handshakes and runs on
the ungated pipe_clk root. It
gives the pipe units ``frame_start`` (pulse, cfg valid from this cycle),
``frame_abort`` (pulse: flush and go idle), ``pipe_active`` (clock gate enable
for the pipe units), the table strobe ``tbl_stb`` with ``tbl_sel[2:0]``,
``tbl_addr[7:0]``, ``tbl_write``, ``tbl_wdata[45:0]``, and takes each unit's
``tbl_done`` pulse and ``tbl_rdata``. Towards the register file it drives
``tbl_ack`` with ``tbl_rdata`` and the busy level ``tbl_busy`` (section 6.2). Selectors: 0 LUT R, 1 LUT G, 2 LUT B,
3 HCOEF, 4 VCOEF, 5 histogram bin, 6 histogram clear.

``fabric_control`` (u_fab_ctrl) is the fclk side of the frame handshake.
It gives ``frame_start``, ``frame_abort`` and ``fclk_active`` to u_rd and u_wr
and takes their idle and done levels.

7.3 Pixel streams
-----------------

============================== ======================================================= ==================================
Stream                         Signals                                                 Notes
============================== ======================================================= ==================================
u_unpack to u_vscale           lb_wr_en, lb_wr_addr[7:0], lb_wr_data[31:0], lb_wr_last a row starts only when lb_row_free
u_vscale to u_hscale           col_valid, col_data[37:0], col_last, col_credit         one credit per free input entry
u_hscale to u_color            pix_valid, pix_data[37:0], pix_x[1:0], pix_y[1:0]       pix_issue pulses at issue
u_color to u_blend             valid, data[37:0], x[1:0], y[1:0]                       fixed latency
u_blend to u_pack and u_hist   valid, pixel[31:0]                                      dithered output pixel
============================== ======================================================= ==================================

Pixel words inside the pipe are {A[1:0], R[11:0], G[11:0], B[11:0]}.

8 Size
======

The first synthesis (run R1, flow settings of section 12) counted 102,717 cells at
VTAPS = 4 and 100,430 at VTAPS = 3, against a planned 49,000. VTAPS = 3 is
nearest the plan, so the design uses three vertical taps, four line buffers
and 21 macros. The count is about twice the plan's because the plan's unit
estimates did not carry the multipliers at the mapping that 1.0 GHz needs.

=========== ============ ============ =============================================
Unit        Cells        Plan         Main contents
=========== ============ ============ =============================================
u_color     28,657       11,500       18 multipliers of 12 x 14 bits, 3 LUT stages
u_hscale    22,206       7,000        12 multipliers of 12 x 9 bits, windows, DDA
u_vscale    14,433       7,000        12 multipliers of 10 x 9 bits (VTAPS = 4)
u_rd        7,345        3,500        two fetch engines, stripe geometry
u_regs      6,762        4,500        register file, START check multiplier
u_wr        6,571        2,800        three 256-bit stages for one beat per cycle
u_unpack    5,727        1,500        beat buffer, stripe geometry
u_blend     5,418        4,000        blend multipliers, destination slots
=========== ============ ============ =============================================

These counts come from the first synthesis at VTAPS = 4 (hierarchical count
with each unit's own geometry unit). Each of u_rd, u_unpack, u_vscale and
u_hscale holds a stripe geometry unit of about 2,800 cells. They are kept
separate because each unit works on a different stripe at a time.

9 Floorplan
===========

The outline was derived from the frozen RTL's synthesis at 52% starting
utilization, counted as standard cell and macro area over the core area less
the PLL keep-out with its halo. That synthesis gave 12,612 um2 of standard
cells and 5,637 um2 of macros, and so a core of 191.70 x 191.70 um (aspect
1.000) in a die of 196.02 x 196.02 um. This outline is fixed (section 13),
and the flow keeps it for later RTL. The floorplan check bounds the
utilization of the routed database to 50 to 66%.

============================ ==================================================
Region                       Contents
============================ ==================================================
north band, west 95 um       u_rd, source FIFO (4 macros), destination FIFO (2)
north band, east             u_wr, output FIFO (4 macros), u_pack, u_clk_fabric
west column                  u_unpack, line buffers, u_vscale, u_regs, u_clk_apb
centre                       u_hscale with both coefficient tables, CSC1
south, west of the keep-out  CSC2, three LUT macros
east column                  u_blend, u_hist with its two banks
south-east corner            PLL keep-out 40 x 40 um, 2 um halo, u_clk_pipe
============================ ==================================================

Macros stand in pin-facing pairs around logic channels of at least 10 um, in
orientations N, FN, S and FS only, because their pins are all on one edge.
pll_a enters at the keep-out's west side and pll_b at its north side. AXI
ports and fclk are on the north edge; APB, irq, pclk, the resets and DFT on
the west edge. Signals use M1 to M7; M8 and M9 carry the grid.

9.1 Power grid
--------------

The grid is fed at the bump sites assumed for integration: one VDD and one
VSS bump every 50 um in each direction, with no bump over the PLL keep-out.
VDD bumps stand at (25 + 50i, 12.5 + 50j) um and VSS bumps 25 um above each,
so that the array is centred on the die, and each bump has a 16 um square
pad. The IR analysis feeds each bump at the M9 strap points of its net under
its pad, not at one point. Static drop must stay within 2% of the supply
on each rail with the SRAMs charged 1.5 mW (256 x 32), 1.0 mW (64 x 64) and
0.5 mW (32 x 46). The straps are listed below.

====== ========== =========== ============ ==========================================
Layer  Direction  Width (um)  Pitch (um)   Role
====== ========== =========== ============ ==========================================
M1, M2 horizontal 0.018       0.54         rails on every row
M5     vertical   0.12        5.4          core; 2.16 um pitch over the macros
M6     horizontal 0.288       5.4          core and macros
M7     vertical   0.544       6.25         bridge between M6 and M8
M8     horizontal 1.6         6.25         mesh
M9     vertical   1.6         6.25         mesh and bump landing
====== ========== =========== ============ ==========================================

The pitch is that of one strap pair. The first routed database had one pair
every 25 um on M7 to M9 and dropped 14.1% on VDD at the sign-off's analysis,
most of it spread over the upper mesh. M8 and M9 carry no signals, so they
now cover half of their layer. M7 had one pair every 12.5 um until the
head lane (section 3.4) raised the power to 101 mW, when the M6 to M7 via
stacks beside the west-edge FIFO macros carried up to 1.5 mA each and VDD
dropped 2.15%. M7 now has a pair under every pair of M9 straps, since
signals barely use it.
scripts/ir_estimate.tcl compares grids with the block's power spread by area;
on the first routed database it gave 11.5% for the old grid and 1.24% (VDD)
and 1.41% (VSS) for the new one. The sign-off's ir check with the workload's
power per instance is the judge.

10 Clock tree
=============

The pipe_clk root is the scan mux after the switch at the PLL corner, the
fclk root sits at the fclk pin and the pclk root at the west edge. Insertion
is measured from the PLL pin through the switch and the scan mux, and from
the fclk pin, over every register and macro clock pin, and must stay within
350 ps with 80 ps of skew at SS and FF in high and low mode. A stock tree on
the first floorplan measured 579 ps of pipe_clk insertion at SS. With the
roots fixed where the clocks enter, SLVT gates and muxes and clock wires on
M5, the routed database of R7 measures 414 ps and 84 ps of skew at SS (291
ps at FF), and fclk 252 ps. The tree builder joins the unit clock gates by an
H-tree from the centre of their spread and pads the small units, so the
flow replaces its levels above the gates by a trunk of SLVT buffers that
runs from the root straight to each gate, with the branches matched by delay
(run R8: 347 ps and 56 ps at global route, against 447 ps and 83 ps for R7
there). Macro clock pins are balanced with the flops around
them and macro-input hold is repaired with delay cells, because the macros
need 50 ps of hold at every corner.

11 Timing budget
================

At SS (0.63 V, 100 C) the high-mode period is 1000 ps. Setup uncertainty is
30 ps, flop clock-to-output and setup about 65 ps, the scan mux about 18 ps,
and 5% on-chip variation about 15 ps on the clock and 5% of the data path, so
about 830 ps remain for logic and the RTL aims at 800 ps. A stage launched
from a macro pays the macro's 218 ps clock-to-output and its 10% derate and
keeps about 650 ps. Low mode has 1667 ps with 50 ps uncertainty, fclk 1250 ps
with 38 ps and pclk 10 ns with 300 ps. Hold uncertainty is 8 ps at SS and FF.

The AXI ports have 500 ps of input and 550 ps of output delay against fclk, so
every AXI output comes from a flop and every input reaches a flop through at
most two gates. The APB, irq and DFT ports have 4.5 ns each way. Crossings are
Gray-coded FIFO pointers, two-flop synchronizers of levels, and data held
stable under a synchronized qualifier. Each is bounded by set_max_delay of the
faster clock's period with -ignore_clock_latency and has no hold check. No
path inside one clock is a false or multicycle path. SLVT is limited to 25%
of the cells.

12 Flow
=======

The flow is OpenROAD-flow-scripts with the project's hooks. Synthesis runs at
the slow corner with hierarchy kept, an empty adder map, no ABC and the LVT,
RVT and SLVT libraries. State registers keep their written encoding, so that
the netlist's registers match the RTL's one for one. The floorplan, pins,
macros and grid are scripted; scan flops replace plain ones by an odb script
after the floorplan. Each stage writes its database and reruns only when the
content of its inputs changes.

============ ==============================================================
Stage        Project's steps
============ ==============================================================
floorplan    the fixed outline, pins, macros, taps, grid,
             scan flop swap
place        chains stitched by tree and location after global placement,
             scan_in and scan_out buffered at their pins, scan_mode repaired
             as a signal, a fanout limit of 32, repair with 15% slew and 10%
             load margin
cts          roots fixed at the clock pins, SLVT clock cells, a trunk from
             the pipe_clk root to the unit gates, macro clock pins on leaf
             buffers of their own, clock leaves sized up, their far sinks
             given a driver of their own, or split to 50 ps of sink slew at
             SS, pipe branches matched by delay, scan_clk delay chains of
             SLVT buffers matched at SS and FF, repair at SS and FF with
             10 ps of setup margin
shift        hold and removal against the scan_shift constraints alone, with
             a 25 ps margin at SS and FF; high and low setup and hold
             checked after it at both corners
route        global and detailed routing on M2 to M7, clock wires on M5 and up
final        report, extraction and GDS
eco          on the routed database with the scan_shift constraints: late
             slew and the residual shift hold and removal repaired with a
             25 ps margin, new cells legalized, touched signal nets routed
             again while clock nets keep their wires; the stage fails if the
             router leaves a marker
============ ==============================================================

The flow repairs against the high-mode constraints with scan_en free. In
shift, scan_clk runs through all three trees, so the paths between the trees,
from scan_in and into the pipe reset synchronizer get hold and removal checks
that the functional constraints never show. Shift is therefore a third mode
for repair: the shift stage closes it on the built tree, and the eco stage
sees only what extraction adds. ``make signoff`` runs the eco stage, and the
sign-off reads its database (6_final).

13 RTL freeze
=============

The RTL is frozen at the commit that declares it in the README. From then on
an RTL change needs a reason from a report, a review finding or a failing
test, and the outline that the flow derives from the frozen synthesis is the
block's outline: a die of 196.02 x 196.02 um with the core 2.16 um inside it
(191.70 x 191.70 um, aspect 1.000). The last RTL change kept the state
registers' encoding for the rtl check and added one row to the outline that
the first synthesis gave (196.02 x 195.48 um).
