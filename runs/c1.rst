Run c1: the box-sum channels at global route
============================================

Release 2.0's layout of run r20 leaves 351 tracks of global-route overflow against release 1.0's 2,907. Its congestion report puts 210 of its 229 entries in horizontal congestion inside the two u_csum channels (x 1,400 to 1,650 um, between u_csum.u_ram[2] and [3] at y 2,433 to 2,553 um and between u_ram[0] and [1] at y 2,939 to 3,059 um), with at most 4 tracks over an edge. The nets there are u_csum's read data, column_change, column_new, low_leave and low_new, which run along the channel between the SRAM pins and the column update logic placed in it. The SRAMs keep release 1.1's places, so a wider channel is not open to release 2.0.

The trial capped the cell density in both u_csum channels at 35% during global placement, with a partial placement blockage over each channel that is removed before the spares are placed (runs/c1.patch, on commit add2089, from the main line's build folder at 8 threads). Detailed placement takes a partial blockage for a hard one and refuses the fixed spares under it, hence the removal.

=================== ============= ==============
Figure              r20 (no cap)  c1 (35% cap)
=================== ============= ==============
WNS, placement      0.472 ns      0.657 ns
WNS, clock tree     0.467 ns      0.524 ns
WNS, global route   0.392 ns      0.622 ns
Hold, global route  0.253 ns      0.255 ns
Overflow            351 tracks    427 tracks
Metal2 overflow     27            204
Metal3 overflow     219           117
=================== ============= ==============

The cap moved the congestion out of the channels rather than removing it. Of the report's 265 entries (138 vertical), 152 now lie at the channels' west mouths (x 800 to 1,000 um), mostly in vertical congestion on Metal2, where the column logic pushed out of the channels meets the line-store street. Setup improved at every stage, because the column logic now sits closer to its SRAM pins on the other side. The trial was not taken, since the overflow rose. It was not routed in detail.

Release 2.0 therefore keeps the placement of run r20. The overflow that stays is a few tracks on each edge, the detailed router ends with no violation, and the one long detour that it caused on a timing path (to u_csum.low_new[1][1], 0.94 ns lost with the metal fill in run r20) is now buffered by the routed-database ECO's larger slew margin (commit d95ec6a, run r21).
