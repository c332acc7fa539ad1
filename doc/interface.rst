.. ==========================================================================
.. interface.rst
.. Ports, registers and concurrent requests
.. ==========================================================================

==================================
aurichalcite-dpu interface
==================================

1 Overview
==========

The engine is programmed over an APB3 slave on pclk and moves pixels over an
AXI4 read master and an AXI4 write master on fclk. The pixel pipeline runs on
pipe_clk, which is pll_a or pll_b as CLKSEL selects. A frame is set up in the
frame registers and started by a write to START. The engine raises irq when an
enabled bit of IRQ_STATUS is set. Frame geometry, arithmetic and the reset
lengths are given in the specification.

2 Ports
=======

2.1 Clocks, resets and interrupt
--------------------------------

The clock, reset and interrupt ports are listed below. Resets are active low
and asynchronous at the port. Each is released inside the block through a
two-flop synchronizer of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - pll_a
     - in
     - 1
     - clock
     - pipe_clk source for CLKSEL = 0, 1000 MHz
   * - pll_b
     - in
     - 1
     - clock
     - pipe_clk source for CLKSEL = 1, 600 MHz
   * - fclk
     - in
     - 1
     - clock
     - AXI clock, 800 MHz
   * - pclk
     - in
     - 1
     - clock
     - APB clock, 100 MHz
   * - scan_clk
     - in
     - 1
     - clock
     - Shift clock, used while scan_mode is 1
   * - pipe_rst_n
     - in
     - 1
     - async
     - Resets the pipe domain, the clock switch and CLKSEL
   * - fclk_rst_n
     - in
     - 1
     - async
     - Resets the fclk domain and the AXI interfaces
   * - pclk_rst_n
     - in
     - 1
     - async
     - Resets the register file except CLKSEL
   * - irq
     - out
     - 1
     - pclk
     - 1 while any bit of IRQ_STATUS & IRQ_ENABLE is 1, from a flop

2.2 AXI4 read master
--------------------

The read master carries the source reads (ID 0) and the destination reads
(ID 1). Outputs come straight from flops and inputs go to flops.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - axi_araddr
     - out
     - 32
     - fclk
     - Burst start address, aligned to the beat size
   * - axi_arlen
     - out
     - 8
     - fclk
     - Beats minus one, 0 to 15
   * - axi_arsize
     - out
     - 3
     - fclk
     - 5 (32 bytes) for source bursts, 4 (16 bytes) for destination bursts
   * - axi_arburst
     - out
     - 2
     - fclk
     - Always 1 (INCR)
   * - axi_arid
     - out
     - 4
     - fclk
     - 0 source, 1 destination
   * - axi_arcache
     - out
     - 4
     - fclk
     - Always 0b0011 (bufferable, modifiable)
   * - axi_arprot
     - out
     - 3
     - fclk
     - Always 0
   * - axi_arvalid
     - out
     - 1
     - fclk
     - Address valid, 0 in reset
   * - axi_arready
     - in
     - 1
     - fclk
     - Address accepted
   * - axi_rdata
     - in
     - 256
     - fclk
     - Read data. A 16-byte beat at address A is taken from bits [128*A[4] +: 128]
   * - axi_rid
     - in
     - 4
     - fclk
     - Read ID, bit 0 selects the engine
   * - axi_rresp
     - in
     - 2
     - fclk
     - Read response. A value other than OKAY sets IRQ_STATUS.AXI_ERROR
   * - axi_rlast
     - in
     - 1
     - fclk
     - Last beat of a burst
   * - axi_rvalid
     - in
     - 1
     - fclk
     - Read data valid
   * - axi_rready
     - out
     - 1
     - fclk
     - 1 at all times outside reset, 0 in reset

2.3 AXI4 write master
---------------------

The write master writes output tile rows as one-beat bursts with ID 0.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - axi_awaddr
     - out
     - 32
     - fclk
     - Tile row address, 32-byte aligned
   * - axi_awlen
     - out
     - 8
     - fclk
     - Always 0
   * - axi_awsize
     - out
     - 3
     - fclk
     - Always 5 (32 bytes)
   * - axi_awburst
     - out
     - 2
     - fclk
     - Always 1 (INCR)
   * - axi_awid
     - out
     - 4
     - fclk
     - Always 0
   * - axi_awcache
     - out
     - 4
     - fclk
     - Always 0b0011 (bufferable, modifiable)
   * - axi_awprot
     - out
     - 3
     - fclk
     - Always 0
   * - axi_awvalid
     - out
     - 1
     - fclk
     - Address valid, 0 in reset
   * - axi_awready
     - in
     - 1
     - fclk
     - Address accepted
   * - axi_wdata
     - out
     - 256
     - fclk
     - Eight pixels of one tile row, pixel j in bits [32j+31:32j]
   * - axi_wstrb
     - out
     - 32
     - fclk
     - Always all ones
   * - axi_wlast
     - out
     - 1
     - fclk
     - Always 1
   * - axi_wvalid
     - out
     - 1
     - fclk
     - Write data valid, 0 in reset
   * - axi_wready
     - in
     - 1
     - fclk
     - Write data accepted
   * - axi_bresp
     - in
     - 2
     - fclk
     - Write response. A value other than OKAY sets IRQ_STATUS.AXI_ERROR
   * - axi_bvalid
     - in
     - 1
     - fclk
     - Write response valid
   * - axi_bready
     - out
     - 1
     - fclk
     - Write response accepted, 0 in reset

2.4 APB slave
-------------

The APB3 slave has a 16-bit byte address and 32-bit data. Address bits [1:0]
are ignored and there is no PSTRB.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - apb_psel
     - in
     - 1
     - pclk
     - Select
   * - apb_penable
     - in
     - 1
     - pclk
     - Access phase
   * - apb_pwrite
     - in
     - 1
     - pclk
     - 1 write, 0 read
   * - apb_paddr
     - in
     - 16
     - pclk
     - Byte address
   * - apb_pwdata
     - in
     - 32
     - pclk
     - Write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - Read data, valid while apb_pready is 1, from a flop
   * - apb_pready
     - out
     - 1
     - pclk
     - Transfer ends, from a flop, 0 in reset
   * - apb_pslverr
     - out
     - 1
     - pclk
     - Transfer refused or failed (section 4), valid while apb_pready is 1

2.5 Test
--------

The test ports are listed below. They are inactive (0) in functional use.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - scan_mode
     - in
     - 1
     - static
     - Selects scan_clk at every clock root and holds every reset synchronizer released
   * - scan_en
     - in
     - 1
     - scan_clk
     - Shift enable, which also opens every clock gate
   * - scan_in
     - in
     - 16
     - scan_clk
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - Scan chain outputs

3 Registers
===========

3.1 Register map
----------------

The registers are listed below. Reads of unmapped addresses return 0 with
OKAY. Writes to unmapped or read-only addresses are ignored with OKAY. Field
bits not listed read 0, and signed fields read back as written, without sign
extension.

.. list-table::
   :header-rows: 1
   :widths: 14 14 7 14 51

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x44505501
     -
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] BLEND, [1] ALPHA_DST, [2] DITHER, [3] HIST, [4] LUT
   * - 0x008
     - START
     - WO
     - 
     - [0] 1 starts a frame (section 4.1), 0 has no effect. Reads 0
   * - 0x00C
     - STATUS
     - RO
     - 
     - [0] BUSY, [1] PIPE_RESET, [2] FCLK_RESET, [3] CLK_A, [4] CLK_B
   * - 0x010
     - IRQ_STATUS
     - W1C
     - 0
     - [0] DONE, [1] ABORT, [2] AXI_ERROR, [3] TIMEOUT, [4] REFUSED
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits as IRQ_STATUS
   * - 0x018
     - CLKSEL
     - RW
     - 0
     - [0] 0 pll_a, 1 pll_b, reset by pipe_rst_n only
   * - 0x01C
     - GALPHA
     - RW
     - 0xFF
     - [7:0] global alpha
   * - 0x020
     - SRC_BASE
     - RW
     - 0
     - [31:5]
   * - 0x024
     - SRC_STRIDE
     - RW
     - 0
     - [15:5]
   * - 0x028
     - SRC_SIZE
     - RW
     - 0
     - [12:0] SRC_WIDTH, [28:16] SRC_HEIGHT
   * - 0x02C
     - DST_BASE
     - RW
     - 0
     - [31:4]
   * - 0x030
     - DST_STRIDE
     - RW
     - 0
     - [15:4]
   * - 0x034
     - OUT_BASE
     - RW
     - 0
     - [31:8]
   * - 0x038
     - OUT_PITCH
     - RW
     - 0
     - [23:8] bytes from one tile row of 8 pixel rows to the next
   * - 0x03C
     - OUT_SIZE
     - RW
     - 0
     - [12:0] OUT_WIDTH, [28:16] OUT_HEIGHT
   * - 0x040
     - HSTEP
     - RW
     - 0x10000
     - [17:0] unsigned 2.16
   * - 0x044
     - VSTEP
     - RW
     - 0x10000
     - [17:0] unsigned 2.16
   * - 0x048
     - STRIPE
     - RW
     - 256
     - [9:0] STRIPE_WIDTH in output pixels
   * - 0x050 to 0x070
     - CSC1_M00 to CSC1_M22
     - RW
     - identity
     - [13:0] signed, M00, M01, M02, M10, M11, M12, M20, M21, M22 in address
       order. M00, M11 and M22 reset to 1024, the others to 0
   * - 0x074 to 0x07C
     - CSC1_OFF0 to CSC1_OFF2
     - RW
     - 0
     - [12:0] signed, in the order R, G, B
   * - 0x080 to 0x0A0
     - CSC2_M00 to CSC2_M22
     - RW
     - identity
     - As CSC1_M
   * - 0x0A4 to 0x0AC
     - CSC2_OFF0 to CSC2_OFF2
     - RW
     - 0
     - As CSC1_OFF
   * - 0x0B0
     - HIST_CLEAR
     - WO
     - 
     - [0] 1 zeroes both histogram banks (table access). Reads 0
   * - 0x1000 + 4i
     - HIST[i], i = 0 to 255
     - RO
     - 
     - [24:0] count of bin i, sum of both banks (table access)
   * - 0x2000 + 4i
     - LUT_R[i]
     - RW
     - 
     - [15:0] base, [31:16] signed slope (table access)
   * - 0x2400 + 4i
     - LUT_G[i]
     - RW
     - 
     - As LUT_R
   * - 0x2800 + 4i
     - LUT_B[i]
     - RW
     - 
     - As LUT_R
   * - 0x3000 + 8p
     - HCOEF_LO[p], p = 0 to 31
     - RW
     - 
     - [31:0] coefficient word bits [31:0]
   * - 0x3004 + 8p
     - HCOEF_HI[p]
     - RW
     - 
     - [13:0] coefficient word bits [45:32]
   * - 0x3100 + 8p
     - VCOEF_LO[p]
     - RW
     - 
     - As HCOEF_LO
   * - 0x3104 + 8p
     - VCOEF_HI[p]
     - RW
     - 
     - As HCOEF_HI

Table and histogram contents are unknown after power-up, and no reset
clears them.

3.2 STATUS
----------

The STATUS bits are listed below. Bits [4:1] are taken from other clock
domains through two-flop synchronizers, so they follow an event by up to three
pclk cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Meaning
   * - 0
     - BUSY
     - 1 from an accepted START until the frame has ended and both the pipe
       and fclk domains have dropped their acknowledges
   * - 1
     - PIPE_RESET
     - 1 while the pipe domain is in reset, or is held in reset after a timeout
       (section 4.4)
   * - 2
     - FCLK_RESET
     - 1 while the fclk domain is in reset
   * - 3
     - CLK_A
     - Switch enable of pll_a
   * - 4
     - CLK_B
     - Switch enable of pll_b

3.3 IRQ_STATUS
--------------

Each IRQ_STATUS bit is set by the event below and cleared by writing 1 to it.
An event in the same cycle as the clearing write sets the bit. irq follows
IRQ_STATUS and IRQ_ENABLE one pclk cycle later.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Set when
   * - 0
     - DONE
     - The frame has been written completely and every write response received
   * - 1
     - ABORT
     - A running frame was ended by a reset of the pipe or fclk domain
   * - 2
     - AXI_ERROR
     - Together with DONE, when a read or write response of the frame was not
       OKAY
   * - 3
     - TIMEOUT
     - A START or table access ended after 64 pclk cycles without an
       acknowledge
   * - 4
     - REFUSED
     - A START was refused (section 4.1)

4 Operation
===========

4.1 Transfers and START
-----------------------

PREADY is registered. A transfer to an ordinary register has two access
cycles, with PREADY in the second. START and table accesses hold PREADY low
until the other clock domains answer, or until 64 access cycles have passed,
so that PREADY is 1 in the 65th. START and every table access other than
HIST_CLEAR end within eight access cycles while pipe_clk runs. While the
register file is in reset PREADY is 0.

A write to START with bit 0 = 1 is refused with PSLVERR, and sets
IRQ_STATUS.REFUSED, when BUSY is 1, when STATUS.PIPE_RESET or
STATUS.FCLK_RESET is 1, or when the frame registers fail the check of the
specification, section 3.2. The refusal takes two access cycles and starts
nothing. Otherwise the frame starts. The pipe and fclk domains each copy the
frame registers (CTRL, GALPHA, the surface, size, step and stripe registers,
and CSC1 and CSC2) and acknowledge, and the transfer then ends with OKAY. The
copies are made while the START transfer is still open, so no register write
can meet them. When both domains report their part done, IRQ_STATUS.DONE is
set. BUSY clears a few pclk cycles after DONE, when both acknowledges have
dropped.

4.2 Table accesses
------------------

HIST reads, LUT reads and writes, coefficient reads and writes and HIST_CLEAR
writes with bit 0 = 1 are table accesses, carried out in the pipe domain. They
end with PSLVERR in two access cycles and have no effect while BUSY or
STATUS.PIPE_RESET is 1. A write to HIST is ignored with OKAY.

HIST_CLEAR ends within 256 pipe_clk cycles plus eight access cycles. A write
to a coefficient low word only loads a staging register and ends in two access
cycles. A write to a high word writes the 46-bit word of its own phase and
table from the high word's bits [13:0] and the staging register. One staging
register serves both tables and every phase, so the low word last written goes
with the next high word, whatever its phase. A read of either word reads the
table, and the high word returns bits [45:32] in [13:0].

4.3 Aborts
----------

A running frame is aborted when the pipe or the fclk domain is reset. The
request to both domains is withdrawn and IRQ_STATUS.ABORT is set. The pipe
domain then flushes. The read master stops issuing, keeps RREADY high and
discards read data until every outstanding burst has ended. The write master
stops taking output beats, completes each write whose address it has sent
(address and data are presented together, so that write carries its own
output beat), and collects every write response. No new read burst or write
is presented later than two pclk cycles and six fclk cycles after the reset is
asserted. BUSY stays 1 until both have finished, and the surfaces are left
partly written.

4.4 Timeout and pipe hold
-------------------------

If START or a table access is not acknowledged within 64 access cycles (for
example because pipe_clk is stopped), the transfer ends with PSLVERR,
IRQ_STATUS.TIMEOUT is set and the request is withdrawn. A START that times out
sets TIMEOUT, not ABORT. If the pipe domain had not acknowledged, the pipe
domain (not the clock switch) is then held in reset, with
STATUS.PIPE_RESET = 1, until one pipe_clk edge has been seen in reset. The
request that timed out therefore has no later effect, unless scan_mode is
raised while the hold lasts: scan mode keeps the pipe reset released, so a
table write still in the pipe side's synchronizer can then land. A table
write that times out may already have been written, so the word holds its old
value or the write's data. While pipe_clk is stopped the hold lasts. A stopped
pll_a or pll_b is left by asserting pipe_rst_n and then selecting the running
source in CLKSEL, as the specification, section 2.1, describes.

5 Concurrent requests
=====================

5.1 APB against a running frame
-------------------------------

The outcome of each kind of access while BUSY is 1 is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access while BUSY
     - Outcome
   * - Frame register write
     - OKAY, and the value is used from the next START on
   * - START
     - PSLVERR, IRQ_STATUS.REFUSED set, no effect on the running frame
   * - Table access or HIST_CLEAR
     - PSLVERR, no effect (the coefficient staging register keeps its value)
   * - IRQ_STATUS, IRQ_ENABLE
     - OKAY, effective at once
   * - CLKSEL
     - OKAY (section 5.5)
   * - Reads of any register
     - OKAY

5.2 Tables and histogram
------------------------

Table accesses are carried out one at a time, in APB order, and only while no
frame runs, so an access never meets a frame or another access on a table. A
HIST read returns the counts of all frames that ended before it. A frame with
CTRL.HIST = 1 adds to the counts left by earlier frames. HIST_CLEAR ends when
both banks are zero.

5.3 Read master
---------------

The source and destination engines share the AR channel. When both have a
burst ready the grant alternates between them, and otherwise the ready engine
is granted. A burst is issued only when its FIFO has room for all its beats,
so RREADY stays 1 and neither engine ever stalls the other's data. Read data
of one ID returns in request order, as AXI requires. Bursts of ID 0 and ID 1
may complete in any order, and their beats may be interleaved. Each beat is
steered by axi_rid[0].

Source bursts have ARSIZE = 5 and cover whole 32-byte beats. Destination
bursts have ARSIZE = 4, one 16-byte beat per destination FIFO entry, with the
data in the half of axi_rdata that address bit 4 selects. No burst has more
than 16 beats or crosses a 4 KB boundary.

5.4 Write master
----------------

Every output beat is a one-beat burst (AWLEN = 0, AWSIZE = 5, AWID = 0,
WLAST = 1) to one row of an 8 x 8 pixel tile, in the order that the output
leaves the pipeline. All writes use ID 0, so their responses return in order.
No write crosses a 4 KB boundary, because each is one aligned 32-byte beat.

5.5 CLKSEL
----------

A CLKSEL write ends with OKAY at once in every state. The new value reaches
the clock switch, which stops pipe_clk for a few cycles and then runs it from
the new source. A frame or table access in progress continues on the new
clock, and its result is unchanged. CLKSEL is reset by pipe_rst_n, and
pclk_rst_n does not change it, so a pclk reset does not move pipe_clk. A
register write takes effect at the end of its first access cycle. While
pipe_rst_n is asserted and for two pclk cycles after its release (three when
the release is sampled late), CLKSEL reads 0 and writes to it have no effect.
A value written later, while the pipe domain is still in reset or pipe_clk is
stopped, is held in the pclk domain and is taken by the switch as soon as it
can run.

5.6 Resets
----------

Each reset may be asserted alone at any time, for at least the length that
the specification, section 2.3, gives. The outcome of each is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During a frame
     - Seen by software
   * - pipe_rst_n
     - The frame is aborted (section 4.3). CLKSEL returns to 0, so pipe_clk
       is pll_a after the reset.
     - IRQ_STATUS.ABORT is set. PIPE_RESET reads 1 until the pipe domain has
       left reset, and START and table accesses end with PSLVERR until then.
   * - fclk_rst_n
     - The frame is aborted and the pipe flushes. The AXI valid and ready
       outputs are 0 in reset.
     - IRQ_STATUS.ABORT is set. FCLK_RESET reads 1 until the fclk domain has
       left reset, and START ends with PSLVERR until then. Table accesses are
       not affected.
   * - pclk_rst_n
     - The frame request is withdrawn, so the pipe flushes and the AXI masters
       drain as for an abort. CLKSEL and pipe_clk are unchanged.
     - PREADY is 0 in reset. Every register except CLKSEL returns to its reset
       value, so the abort is not recorded and a pipe hold is released. BUSY
       reads 1 until both domains have dropped their acknowledges.

An APB transfer that is in progress when pclk_rst_n is asserted gets no
answer, and a transfer still presented when the reset ends is taken as a new
transfer. The first transfer after the end of any reset is answered as in
section 4.1. Register transfers are answered normally, and START and table
accesses succeed once STATUS shows BUSY, PIPE_RESET and FCLK_RESET at 0.

5.7 Frame end against a reset
-----------------------------

When a reset of the pipe or fclk domain is seen in the same pclk cycle as the
end of the frame, either DONE or ABORT is set, and the order is free. Only one
of the two is set for a frame. A START or table access that is waiting for its
acknowledge ends with PSLVERR when the domain that it waits for is seen in
reset. A START ended this way also sets ABORT, and holds the pipe domain as
in section 4.4 if the pipe had not acknowledged.

5.8 AXI error responses
-----------------------

A read response other than OKAY does not stop the frame. The beat's data are
used as returned. A write response other than OKAY is counted like any other.
The frame completes, and IRQ_STATUS.AXI_ERROR is set together with DONE. An
error response of a frame that is aborted is not recorded.
