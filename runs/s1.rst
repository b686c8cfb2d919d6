Run s1: cell counts by unit
===========================

``make synth-counts`` at commit 4d42b9a built the chip twice with the units kept apart, once at each ANGLE_LANES default. The counts include the buffers of synthesis. The 75 pads, SRAMs and PLL are in the totals and in ``baotou``, and their area is 2,361,334 um2 of each total. Constraints that name cells of the flat netlist find nothing in these builds, so they are sized without the output port's generated clocks and the disabled clock-mux arcs; the counts move by a few percent against the flat build, whose 72,023 cells at two lanes run r4 places.

======================== =========== ============== =========== ==============
Unit                     2 lanes     Area (um2)     3 lanes     Area (um2)
======================== =========== ============== =========== ==============
angle lanes (u_areg)     25,748      312,863        39,958      483,255
color lane (u_creg)      13,423      160,242        13,945      165,637
angle_sums               11,232      209,401        16,010      268,589
color_sums               6,475       706,628        6,546       708,363
guide_box                3,319       45,676         3,520       47,705
line_store               3,048       520,010        3,308       522,550
stokes                   2,810       35,044         3,099       37,633
color_store              2,194       355,066        2,219       355,182
pixel_fifo               1,007       18,490         1,019       18,624
out_port                 998         19,884         982         19,813
frame_ctrl               665         12,567         688         12,638
reg_file                 570         11,647         571         11,631
spi_slave                158         3,250          158         3,228
clock_reset              57          1,344          53          1,354
sensor_rx                51          1,158          54          1,170
baotou, with pads        849         993,533        1,024       995,082
Total                    72,604      3,406,802      93,154      3,652,455
Standard cells only      72,529      1,045,468      93,079      1,291,121
======================== =========== ============== =========== ==============

The area of color_sums, line_store and color_store includes their SRAMs. Two lanes give 72,529 standard cells and three lanes 93,079, so both lie far above the 32,000 cells of the plan. Two lanes lie nearer, so ANGLE_LANES stays at 2 by the plan's rule (section Angle lanes), and the rule then asks for the planned size to be corrected rather than the lane count. At two lanes the three regression lanes alone hold 39,171 cells, more than the whole plan allowed for the chip.

The floorplan sizes the core from the real cell area (section Floorplan), so the die grows from the planned 2.30 x 2.85 mm to 2.48 x 3.57 mm at two lanes.
