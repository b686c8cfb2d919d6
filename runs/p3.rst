Run p3: clock gates that open on a change of the registers they clock
=====================================================================

Run p2 left release 2.0 at 168.4 mW (169.1 mW in the record run r21) against the goal of 155 mW, and it left out the gates on the regression lanes' stages (8.2 mW in a trial), because the equivalence tool could not prove them against release 1.1's RTL: a stage opened by the stage before it holds a value that release 1.1's stage would have replaced, so the proof needs an invariant over two stages. This run is the fifth attempt. Each gate of the lanes opens only when the next value of the registers that it clocks differs from the value that they hold. A closed gate then only skips a load of the value already held, so every register keeps release 1.1's next state and the proof needs no invariant.

The reason is the line flops and latches of run p1's power table: u_areg draws 10.44 mW and u_creg 4.38 mW in flops, whose stage registers load on every clock and change in 1.7 (u_creg) to 3.1 (u_areg) of the six cycles of a slot (``make power-budget`` on the RTL of commit 56e141c). The budget's column Change cycles bounds this lever at 9.1 mW for the lanes (3.8 mW in the registers that only carry a value to the next stage, 5.3 mW in the arithmetic ones), before the compare logic and the new gates.

Each trial layout came from the full flow at 8 threads in the main line's build folder, and was judged by ``signoff run signoff/baotou.toml --only power,slack`` (with clocks and electrical on the last two), ``make equivalence-release``, ``make equivalence-final`` and ``make fill-timing``.

The change
----------

In each lane (regress_lane, three instances), every stage from 2 to 9 has one gate for its arithmetic registers; stages 2 to 7 have one more for the registers that carry a value on (n, u, Sy, the leading zeros and N) together with the stage's valid and tag bits, and stages 1, 8 and 9 one for their valid and tag bits alone, 17 gates a lane. Each gate's enable is ``next != now`` over all of the registers behind it, and its test enable is SCAN_EN. Stage 1's products load on every clock, as in release 1.1 (see the trials below). The change adds 51 clock gates to the 67 of run r21.

Trials
------

================ ======================================================= ======== ======== ======== ============== ============== =============
Trial            Change                                                  Power,   Setup,   Overflow Equivalence,   Equivalence,   Fill timing
                                                                         mW       ns       (tracks) release 1.1    final netlist  (func, slow)
================ ======================================================= ======== ======== ======== ============== ============== =============
p3a              gates on stages 1 to 9 (commit d935db0)                 163.39   +0.122   1,339    EQUIVALENT     INCONCLUSIVE   -0.066 ns
p3b              p3a and gates that open on a change of u_asum's picked  162.66   +0.058   1,482    INCONCLUSIVE   not run        not run
                 pixels and their products (runs/p3_asum.patch)
p3c              p3a, setup margins in the layout's repairs              163.55   +0.324   1,230    EQUIVALENT     INCONCLUSIVE   +0.027 ns
p3d              p3c, placement repair without pin swaps                 163.48   +0.240   935      EQUIVALENT     EQUIVALENT     -0.448 ns
p3e              p3d with stage 1 on the ungated clock (commit 0660c5e)  164.55   +0.262   808      EQUIVALENT     EQUIVALENT     +0.114 ns
================ ======================================================= ======== ======== ======== ============== ============== =============

Power and setup are sign-off's (workload at the typical corner; func at the slow corner). Overflow is the global router's, in tracks over the derated capacity; p3a, p3b and p3c had 5, 8 and 6 edges short of tracks, p3d and p3e none. Run r21 had 351 tracks.

p3a
  The workload's power fell by 5.7 mW from run r21's 169.05 mW. Release 1.1's RTL proved equal to the new RTL's netlist in about two minutes. The final netlist's proof against the RTL ran out of its 900 s twice (once beside a CI run, once alone), with compare points in the products of u_guide and of the lanes undecided. The fill timing failed at the gate of u_areg[1]'s stage 1: its enable comes from the lane's multipliers through a compare of 198 bits, and the metal fill slowed the path by 0.38 ns.

p3b
  The picked pixels of u_asum repeat from step to step where a plane has none. Gates on them and on their products, open on a change and within their old load conditions, saved 0.73 mW more, but the equivalence tool found no relation between the registers within 900 s (INCONCLUSIVE, 8 compare points on registers without a partner), and setup fell to +0.058 ns. Not taken; its patch is runs/p3_asum.patch.

p3c
  Setup repair at the clock tree and global route with a margin of 0.2 ns (SETUP_SLACK_MARGIN), and a setup repair on the routed database with a margin of 0.4 ns in the ECO (flow/eco.tcl), gave +0.027 ns with the fill. The final netlist's proof still ran out of time.

  The proof was then run on the netlists of each placement stage of p3a: after global placement and after detailed placement it ended EQUIVALENT in under a minute, and after the placement repair it was still open after 240 s. That repair had swapped the pins of 164 cells, and the stock step passes neither SKIP_PIN_SWAP nor the margins to its repair.

p3d
  The project's own repair now runs before the stock one, with the margins and without pin swaps or gate cloning (flow/place_repair.tcl), and the stock repair finds nothing left. The netlist after placement repair and the final netlist then proved equal to the RTL in about a minute each. The global route overflow came down to 935 tracks with no edge short. With the fill, however, the gate of u_areg[1]'s stage 1 lost 0.69 ns to -0.448 ns: its path runs from the lane's inputs through the multipliers of stage 1 and the compare, the deepest logic of the lanes.

p3e
  Stage 1 therefore loads on every clock again (commit 0660c5e). That gave up 1.1 mW of p3d's saving (the budget's change-cycle bound for stage 1 is 2.1 mW); the fill timing passes at +0.114 ns, and both proofs end EQUIVALENT in about a minute each.

Results
-------

Layout p3e is the one that the clean-checkout run r22 rebuilt byte for byte (final DEF 764ef006...). Against run r21, by class and by the units that changed (``make power-split`` on the sign-off power runs of r21 and of p3e):

============================= ====== ======
Class, mW                     r21    p3e
============================= ====== ======
pads                          49.78  49.78
SRAMs                         46.82  46.83
PLL                           9.00   9.00
flops and latches             38.06  34.18
clock tree                    11.10  9.96
buffers, hold and delay cells 4.05   3.86
logic                         10.25  10.94
total                         169.05 164.55
============================= ====== ======

=================== ====== ======
Unit, mW            r21    p3e
=================== ====== ======
u_core.u_isp.u_areg 14.96  13.46
u_core.u_isp.u_creg 5.96   4.67
layout              15.24  13.43
other units         132.89 132.99
total               169.05 164.55
=================== ====== ======

The lanes' flops draw 10.89 mW against 14.76 mW, their compare logic adds 0.90 mW, and the clock tree loses the leaf buffers of the gated registers (layout line). The 51 new gates bring the design to 118, all with SCAN_EN as test enable.

The global route ends with 808 tracks over the derated capacity and no edge short, against 351 in run r21 and 2,907 in release 1.0. Its congestion report puts most of it at the west mouths of the u_csum channels (x 800 to 1,000 um, y 2,400 to 2,800 um, vertical) and in the lower channel (x 1,000 to 1,400 um, horizontal), where run c1 saw it move when the channels were emptied; the detailed router ends with no violation. The routed-database ECO added 87 slew buffers, 924 hold buffers and 7 delay cells on pad inputs in mode func, and 15 slew buffers and 322 hold buffers in mode shift, against 29 slew buffers, 938 hold buffers and 6 delay cells in release 1.0; it also resized 97 cells for setup.

The goal of 155 mW is missed by 9.6 mW. What limits it: the pads, the SRAMs and the PLL draw 105.6 mW and do not move with clock gating; every further lever of run p1's budget changes what a register holds (the rings of u_asum, the copy of u_csum's leaving column) or what the SRAMs are asked for, and so cannot be proved equal to release 1.1's RTL, which design review finding 18 requires; and the change-driven gates that can be proved are bounded by the registers' change cycles, of which the lanes' stage 1 cannot take its gate in time with the fill.

Not run in this series: DRC and LVS on the trial layouts (run r22 runs them on p3e), the bench on the netlists of p3a to p3d, and a power run of p3b's change together with the flow changes of p3c and p3d.
