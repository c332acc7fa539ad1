.. ==========================================================================
.. integration_pins.rst
.. Outline and pins of the routed block, generated
.. ==========================================================================

.. Written by scripts/pin_table.tcl from build/flow/results/6_final.odb (run R16).
.. Run the script again on a new database instead of editing this file.

The outline of the routed database of run R16 is given below, in um from
the die's lower left corner. The PLL keep-out is a routing obstruction on
M1, M2, M3, M4, M5, M6, M7, M8, M9, Pad, and the placement
blockage adds its halo.

==================  ===============  ================  ===============
Item                Lower left (um)  Upper right (um)  Size (um)
==================  ===============  ================  ===============
Die                 0.000, 0.000     196.020, 196.020  196.02 x 196.02
Core                2.160, 2.160     193.860, 193.860  191.70 x 191.70
PLL keep-out        156.020, 0.000   196.020, 40.000   40.00 x 40.00
Placement blockage  154.020, 0.000   196.020, 42.000   42.00 x 42.00
==================  ===============  ================  ===============

The 804 signal pins of run R16 are listed below, the north edge
from west to east, then the west edge from south to north, then the PLL pins. A
bus is one row while its pins are adjacent with consecutive indices. A
position is the pin centre, taken along the edge for edge pins and given from
the lowest index to the highest.

================  ===  ==============  =====  ====  ====================  ==========
Port              Dir  Side            Layer  Pins  Position (um)         Pitch (um)
================  ===  ==============  =====  ====  ====================  ==========
axi_araddr[31:0]  out  north           M5     32    x 45.564 to 48.540    0.096
axi_arburst[1:0]  out  north           M5     2     x 48.636 to 48.732    0.096
axi_arcache[3:0]  out  north           M5     4     x 48.828 to 49.116    0.096
axi_arid[3:0]     out  north           M5     4     x 49.212 to 49.500    0.096
axi_arlen[7:0]    out  north           M5     8     x 49.596 to 50.268    0.096
axi_arprot[2:0]   out  north           M5     3     x 50.364 to 50.556    0.096
axi_arready       in   north           M5     1     x 50.652
axi_arsize[2:0]   out  north           M5     3     x 50.748 to 50.940    0.096
axi_arvalid       out  north           M5     1     x 51.036
axi_rdata[255:0]  in   north           M5     256   x 51.132 to 75.612    0.096
axi_rid[3:0]      in   north           M5     4     x 75.708 to 75.996    0.096
axi_rlast         in   north           M5     1     x 76.092
axi_rready        out  north           M5     1     x 76.188
axi_rresp[1:0]    in   north           M5     2     x 76.284 to 76.380    0.096
axi_rvalid        in   north           M5     1     x 76.476
fclk              in   north           M5     1     x 119.196
fclk_rst_n        in   north           M5     1     x 119.292
axi_awaddr[31:0]  out  north           M5     32    x 141.180 to 144.156  0.096
axi_awburst[1:0]  out  north           M5     2     x 144.252 to 144.348  0.096
axi_awcache[3:0]  out  north           M5     4     x 144.444 to 144.732  0.096
axi_awid[3:0]     out  north           M5     4     x 144.828 to 145.116  0.096
axi_awlen[7:0]    out  north           M5     8     x 145.212 to 145.884  0.096
axi_awprot[2:0]   out  north           M5     3     x 145.980 to 146.172  0.096
axi_awready       in   north           M5     1     x 146.268
axi_awsize[2:0]   out  north           M5     3     x 146.364 to 146.556  0.096
axi_awvalid       out  north           M5     1     x 146.652
axi_bready        out  north           M5     1     x 146.748
axi_bresp[1:0]    in   north           M5     2     x 146.844 to 146.940  0.096
axi_bvalid        in   north           M5     1     x 147.036
axi_wdata[255:0]  out  north           M5     256   x 147.132 to 171.612  0.096
axi_wlast         out  north           M5     1     x 171.708
axi_wready        in   north           M5     1     x 171.804
axi_wstrb[31:0]   out  north           M5     32    x 171.900 to 174.876  0.096
axi_wvalid        out  north           M5     1     x 174.972
scan_clk          in   west            M4     1     y 64.284
scan_en           in   west            M4     1     y 64.380
scan_in[15:0]     in   west            M4     16    y 64.476 to 65.916    0.096
scan_mode         in   west            M4     1     y 66.012
scan_out[15:0]    out  west            M4     16    y 66.108 to 67.548    0.096
pclk              in   west            M4     1     y 86.940
pclk_rst_n        in   west            M4     1     y 87.036
pipe_rst_n        in   west            M4     1     y 87.132
apb_paddr[15:0]   in   west            M4     16    y 91.164 to 92.604    0.096
apb_penable       in   west            M4     1     y 92.700
apb_prdata[31:0]  out  west            M4     32    y 92.796 to 95.772    0.096
apb_pready        out  west            M4     1     y 95.868
apb_psel          in   west            M4     1     y 95.964
apb_pslverr       out  west            M4     1     y 96.060
apb_pwdata[31:0]  in   west            M4     32    y 96.156 to 99.132    0.096
apb_pwrite        in   west            M4     1     y 99.228
irq               out  west            M4     1     y 99.324
pll_a             in   keep-out west   M4     1     x 155.900, y 19.980
pll_b             in   keep-out north  M5     1     x 176.028, y 40.120
================  ===  ==============  =====  ====  ====================  ==========

The pin shapes of run R16 are listed below by side and layer.

==============  =====  ====  ===================
Side            Layer  Pins  Width x height (um)
==============  =====  ====  ===================
north           M5     678   0.024 x 0.084
west            M4     124   0.084 x 0.024
keep-out north  M5     1     0.024 x 0.240
keep-out west   M4     1     0.240 x 0.024
==============  =====  ====  ===================

The 60 supply pins of run R16 are the vertical straps of the top
mesh layer. They are listed below by net and by length, with the centre of
each strap.

===  =====  ======  ==========  ==================  ==========  =================
Net  Layer  Straps  Width (um)  Centre x (um)       Pitch (um)  Extent in y (um)
===  =====  ======  ==========  ==================  ==========  =================
VDD  M9     23      1.600       11.285 to 148.785   6.250       2.151 to 193.869
VDD  M9     7       1.600       155.035 to 192.535  6.250       41.000 to 193.869
VSS  M9     24      1.600       8.160 to 151.910    6.250       2.151 to 193.869
VSS  M9     6       1.600       158.160 to 189.410  6.250       41.000 to 193.869
===  =====  ======  ==========  ==================  ==========  =================
