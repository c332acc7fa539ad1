.. ==========================================================================
.. runs.rst
.. Table of flow runs
.. ==========================================================================

=====
Runs
=====

Each run that decided something has a record beside this table. Slack is at
SS in high mode; "ideal" means before the clock tree. Area is the placed
standard cell area.

===== ========== =========== ============ ====== ======== ========= ========= ===========================
Run   Commit     Stage       WNS (ps)     TNS    Hold     Overflow  DRC       Area (um2)
===== ========== =========== ============ ====== ======== ========= ========= ===========================
R1    9967077    placement   +8.6 ideal   0      not run  not run   not run   12,060 at synthesis, VTAPS 4
R3    3eb054a    placement   +44.4 ideal  0      not run  not run   not run   VTAPS 3, stage fixes
R4    b303c9b    placement   +82.7 ideal  0      not run  not run   not run   12,610
R5    b303c9b    clock tree  +43.4        0      +8.2 FF  not run   not run   +1.3% (3,390 hold buffers)
R5    b303c9b    global rt.  +12.4        0      met      0         not run   100,872 cells
R6    b303c9b    routed      met (h, l)   0      scan -89 0         0, DRC ok 108,603 instances, 51.2%
R7    730d87a    global rt.  +26.4        0      +10.0 FF 0         not run   new grid, DFT port buffers
R7    730d87a    routed      +28.2        0      scan -53 0         0, DRC ok 109,192 instances, 51.2%
R8    57ecf6d    global rt.  +26.2        0      +9.2 FF  0         not run   pipe_clk trunk: 347 ps at GRT
R9    875c233    shift       0.0          0      +7.7 FF  not run   not run   263 shift hold buffers, 1,102 fanout buffers
R9    875c233    global rt.  +0.2         0      met      0         not run   pipe_clk 346 ps, 44 ps at GRT
R9    875c233    routed      +14.1        0      -1.2 FF  0         0, 2 open 110,585 instances after eco, 51.8%
R10   d878417    shift       +0.3         0      +10.9 FF not run   not run   241 shift hold buffers, scan_clk strings
R10   d878417    global rt.  +0.2         0      +14.8 FF 0         not run   shift hold +33.3 SS, +21.5 FF (flow view)
R10   0e37cb1    routed      +16.3        0      +7.0 FF  0         0         eco: 1 Vt swap, 112,143 instances
R11   67d7e78    shift       +0.2         0      +15.4 FF not run   not run   4,844 shift hold buffers (shift view corrected)
R11   67d7e78    global rt.  +0.4         0      met      0         not run   214 setup endpoints repaired, 3 hold buffers
R11   46f44fa    routed      +13.4        0      +9.7 FF  0         0         eco: 1 Vt swap; shift hold +6.7 FF
R12   6420c25    routed      +13.4        0      +9.7 FF  0         0         release: empty build; R11's netlist, DEF
R13   731e17d    eco routed  +13.4        0      +9.0 FF  not run   0         switch ECO on R12: 11 cells, 22 nets
R14   c525351    clock tree  stopped      --     --       --        --        head lane; leaf split name taken twice
R14   ba7eef2    shift       -9.4         --     +14.5 FF not run   not run   unpack count to src_fifo pop
R14   818203a    global rt.  +0.7         0      +15.0    0         not run   265 setup endpoints repaired
R14   818203a    routed      +5.5         0      +3.3 FF  0         0         eco: 2 Vt swaps; die 41,886 um2, 15,656 cell
R15   1845ff6    shift       -0.3         --     +9.7 FF  not run   not run   fixed outline; leaf halving kept a far buffer
R15   30681b3    routed      +8.2         0      +6.0 FF  0         0         M7 straps 6.25 um; leaf at 61.4 ps TT
R15   2409dc9    global rt.  +0.7         0      +15.0    0         not run   leaf target 40 ps; 262 endpoints repaired
R15   2409dc9    routed      +6.2         0      +2.3 FF  0         0         eco: 4 hold buffers, 1 Vt swap; signed off
R16   74c9e9a    shift       -2.0         --     +8.6 FF  not run   not run   row start; shift hold buffers on an address
R16   ab692a2    global rt.  +0.2         0      met      0         not run   1 swap after shift; 258 endpoints repaired
R16   ab692a2    routed      +14.2        0      +8.0 FF  0         0         eco: 1 Vt swap; signed off
R16   fa7eac4    routed      +14.2        0      +8.0 FF  0         0         record and release runs: SIGNOFF PASS
R17   815c829    global rt.  +0.1         0      met      0         not run   stripe change with v = 1.0; 40 hold buffers
R17   815c829    routed      +12.7        0      +4.9 FF  0         0         eco: 1 Vt swap; SIGNOFF PASS, 30 passed
===== ========== =========== ============ ====== ======== ========= ========= ===========================
