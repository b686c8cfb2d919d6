Run r8: core size, scan chain ends and pad ports
================================================

Run r7 (commit d174f90) and run r8 (commit baff0da), from synthesis to the merged GDS, with 8 threads, each in a work folder of its own. Sign-off ran on r8 for every check but the decks and the function group, which CI runs.

Core size (r7)
--------------

Run r6 filled 55.4% of the core in the final layout, against the 53% target. The clock trees, timing repair and hold buffers had added 10.5% to the cell area of the scan netlist. The floorplan now sizes the core for the final layout with that growth included, so the core grows from 2,759.40 to 2,887.92 um in height and placed stages lie about 2.4 points under 53%. The floorplan check allows that reserve.

Sign-off checks on r6 (r8)
--------------------------

The layout, logic and timing groups of sign-off on r6's layout failed in five places:

::

  fail latch: 45 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
  fail synchroniser/u_core.u_regs.u_sent_count.gray: ... stage 1 of 2 (u_core.u_regs.u_sent_sync.meta[1]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_6_2, ...
  fail fed/VDDA: has no block pin (define_pdn_grid -pins) and no power.sources
  error rules: [ERROR DRT-0302] Unsupported multiple pins on bterm CS_N
  fail top_layer: 42 nets above Metal5: CS_N on TopMetal2 at 1179.000 3380.000 um, ...

The fixes:

- The scan lockup latches are listed as allowed latches.
- A lockup latch follows the last flop of every part of a chain, so no part may end on a synchronizer's first stage, as before only the chain's end. A part made only of first stages takes a plain flop of its domain from another chain, and a domain of fewer than 20 flops stays whole in one chain.
- VDDA and VSSA come in through analog pads, whose pad pins are signal pins, so sign-off is given their feed points on the TopMetal1 straps.
- The pad flow put each port on both the bond pad and the pad cell's pin, on TopMetal2. Each signal port is now one Metal2 pin on the pad cell's edge beside the bond pad, and the bond pad joins the net by its own pin. A trial on r6's DEF with the ports moved passed the routing check whole before the flow was changed.
- Sign-off's power check could not build the netlist: the kit's Liberty gives the analog pad's pin the function of itself, and simulation made a loop of it. The project now gives a model of the analog pad that joins nothing.

Results
-------

========================= =========== ============ =====================
Figure                    r6          r7           r8
========================= =========== ============ =====================
Core (um)                 1811 x 2759 1811 x 2888  1811 x 2888
Utilization, final layout 55.4%       not measured 52.9%
Global route overflow     145 tracks  not read     87 tracks on 77 edges
Edges short of tracks     0           0            0
Detailed route violations 0           0            0
WNS after detailed route  +0.135 ns   +0.240 ns    +0.145 ns
Hold after detailed route +0.040 ns   +0.118 ns    +0.110 ns
========================= =========== ============ =====================

Sign-off on r8, every check of the timing, layout and logic groups, passed: setup and hold in both modes at all three corners, clocks, electrical, routing (no marker), antenna, grid, power (153.7 mW), IR drop (0.83% at most), equivalence, structure and crossings. Not run on r8: the decks, which wait for the sealed and filled GDS, and the function group, which CI runs on the same RTL.
