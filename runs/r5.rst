Run r5: the first routed layout
===============================

Commits 987910e and 0451402, from synthesis to the merged GDS, with 8 threads, in a work folder of its own. The base is the floorplan of run t1 with the clock tree and global route stages added (commit db504a7), which is called r4b below.

Global route of r4b
-------------------

On r4b's placement the global route ended with edges over their derated capacity across the north of the core, and the router's estimate was that detailed routing would not close:

::

  [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 161% near (864.0, 2520.0) um.
  timing: 5_1_grt wns -1.294 tns -5.198 hold -0.036

A map of the congested gcells by place put almost all of them in the 90 um street between the two SRAM stacks (x 750 to 1050 um) and at the east mouths of the box-sum channels (x 1650 to 1800 um), from y 1800 to 3000 um. Two thirds of it was vertical. The SRAMs block Metal2 to Metal4, so all vertical traffic between the north and the south of the core runs in the street, the receiver band and the east band. The box-sum channels themselves were empty: the partial placement blockage that capped them at 45% kept every cell out, and the column-sum logic crowded the street and the channel mouths instead. The worst path of r4b (token_delay to u_csum.column_new, -1.294 ns) ended in a 1.3 ns wire that the congested route had lengthened.

Fix
---

The street is 150 um wide and the box-sum channels 120 um, with no blockage in them, and global placement is routability-driven. The core keeps its 53% by growing taller. Two faults of the first detailed route were fixed as well: the VDDA and VSSA feeds used single-cut vias on 10 um straps, which the kit's minimum-cut rule refuses (2,126 markers), and the bond pads of the analog pads were left off their nets (12 shorts). The feeds now use one via of many cuts on each layer, and the bond pads join VDDA and VSSA. Each SRAM's clock buffer is moved to its clock pin after the tree, since the tree builder left some up to 400 um away, with clock pin slews up to 0.52 ns.

Results
-------

========================================== ============== ============
Figure                                     r4b            r5
========================================== ============== ============
Global route, gcells over derated capacity 4,927          127 edges
Global route, edges short of tracks        0 (at the end) 0
Clock tree CLK latency                     2.44-2.78 ns   2.33-2.46 ns
Clock tree CLK skew                        343 ps         137 ps
WNS after global route                     -1.294 ns      +0.596 ns
Hold after global route                    -0.036 ns      +0.217 ns
Detailed route violations                  not run        0
WNS after detailed route                   not run        +0.516 ns
========================================== ============== ============

Timing here is the stage report's, at the slow corner. The first sign-off timing run on this layout passed the functional mode at every corner and failed the shift mode (run r6).
