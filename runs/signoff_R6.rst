.. ==========================================================================
.. signoff_R6.rst
.. Sign-off of the routed database of R6
.. ==========================================================================

=======================
Sign-off of R6, by group
=======================

The sign-off command ran on the routed database of R6 (commit b303c9b, with
the supply ECO of e24d239 for the grid and IR checks) as separate runs of its
groups, each with its own output folder, so that they could run side by side:
``--only timing``, ``layout``, ``decks``, ``logic`` and ``gatesim``; the
function group (lock, design, bench, coverage, mutants) runs in CI on every
landing. This is therefore every check, but not one whole run, and the
verdict of a whole run (SIGNOFF PASS, OPEN or FAIL) has not been taken.

The table gives each check's verdict.

============ ======== ===========================================================
Check        Verdict  Figure or cause
============ ======== ===========================================================
lock         PASS     CI
design       PASS     CI
bench        PASS     12 runs; pixels_per_kcycle 1000.0, upscale 999.9, downscale 998.4
coverage     PASS     90% lines and branches reached
mutants      PASS     26 of 30 and 16 of 20 in the last full run
gatesim      running  synthesized netlist: every run passed from three random starts
                      and all ones; final netlist not finished at landing
size         PASS     105,280 synthesized cells (limit 147,000)
equiv        PASS     final netlist equals the synthesized one
rtl          FAIL     620 of 9199 registers' next states differ; cause not found
structure    PASS     84 constant AXI outputs and 5 unread inputs listed with reasons
crossings    PASS     13 items; the switch enables' clear listed as not verified
placement    PASS
macros       PASS     21 macros
grid         PASS     on the ECO database (24 supply pins on no net before it)
routing      PASS     no violation, no open or short; 490,390 um of signal wire
antenna      N/A      the kit has no antenna rules
power        PASS     96.6 mW on the workload (ECO database)
ir           FAIL     VDD 14.1% (98.7 mV at an output FIFO macro), VSS 6.8%
                      (47.7 mV at the VCOEF macro), limit 2%; the first run had
                      stopped on the delay cells' unconnected supply pins
drc          PASS
lvs          PASS
corners      PASS
parasitics   PASS
sdc          PASS     33 items
constrained  PASS     resets bounded by set_max_delay alone
exceptions   PASS     99 exceptions, each with its reason
clocks       FAIL     4 of 9,186 clock pins in u_regs at 70.8 ps slew at TT (limit 60);
                      latencies and port skew pass
slack        FAIL     high and low pass setup (+23.5 ps) and hold at SS and FF; scan_shift
                      misses hold (SS -89 ps, 39 endpoints; FF -59 ps, 274) and
                      removal (FF -34 ps, 2 endpoints)
electrical   FAIL     scan_mode net slew 0.47 ns at the clock roots' selects (limit
                      0.32); 21 DFT inputs without a port buffer
============ ======== ===========================================================

From the slack check::

    fail hold/scan_shift/SS: -0.089303 ns (at least 0), scan_in[3] to u_regs/cfg_csc2_m[113]$_SDFFE_PN0P_/SI; 39 of 19334 endpoints miss
    fail hold/scan_shift/FF: -0.058868 ns (at least 0), u_src_fifo/w_gray[1]$_SDFF_PN0_/QN to u_src_fifo/u_sync_wgray/stage1[1]$_DFF_P_/D; 274 of 19334 endpoints miss
    fail removal/scan_shift/FF: -0.033921 ns (at least 0), u_regs/pipe_hold$_SDFFE_PN0P_/QN to u_clk_pipe/u_rst/stage1$_DFF_PN0_/RESETN

The scan_shift misses share one cause: the flow repairs hold with the
functional constraints (scan_en left free), so neither the scan ports nor the
shift paths between trees get repair at FF. The next flow run repairs hold
in each mode's constraints as well. The slew and port-buffer misses come from
ORFS's buffer_ports, which skips inputs under case analysis; the fix is an
insert_buffer on each DFT input in the floorplan stage.

From the IR check on the ECO database::

    fail drop/VSS: 6.8144 % (at most 2), 47.7 mV at u_hscale/u_vcoef/u_macro (124.054, 99.12)
    fail drop/VDD: 14.104 % (at most 2), 98.7 mV at u_out_fifo/g_lane[3].u_ram/u_macro (187.726, 168.384)

Both worst points are macro supply pins. The drop there is several times the
flow's own report (19.7 mV with every M9 strap fed), so the path from the
bumps through the M5 macro grids to the macros' M4 pins is the first thing
to widen; the grid has not been sized for the macro currents yet.

The project's own checks on the same database: the scan flush returned the
pattern on all sixteen chains (tests/scan), the floorplan check passed, the
SLVT check ran, and the clock report failed on pipe_clk insertion (413 ps
against 350, runs/R5_clock_tree.rst).
