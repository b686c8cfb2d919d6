Run r13: the exact color-pass sums, the frozen outline and the spare cells, routed
==================================================================================

Run r13 is the first routed layout after RTL freeze. It brings together the exact color-pass sums (design review finding 10, commit 35c7f8b), the assertions that wait for the first reset and rest in scan mode, the frozen die and core, and the 726 spare cells in 33 groups. The flow ran three times in one build folder, each time from the stage that had changed, with 8 threads, and each layout was judged by ``signoff run --only`` on its checks of timing, electrical rules, clocks, gate-level simulation, structure, equivalence, placement, routing and antennas.

Sign-off failures on the first layout
-------------------------------------

The first layout (the working tree of commit 66161b2) failed two checks::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst _119264_/A2 2.571 ns (at most 2.507)
  FAIL  slack        35 of 36 items passed
        fail hold/func/fast_1p32V_m40C: -0.064057 ns (at least 0), MOSI to u_core.u_spi.is_read$_DFFE_PP_/D

The slew miss is a net from an xor2_1 at x = 1,090 um to an o21ai_1 at x = 1,648 um, which the detailed router took round the box-sum channels. The global route's estimate had put its slew at 1.89 ns, well inside the limit, so no repair before routing saw it. The hold miss is a pad input path: MOSI has a minimum input delay of 0 ns at the pin, while SCLK reaches the flop through its tree, 0.67 ns later at the fast corner. After global routing the flow's own repair left the path at +0.039 ns against its margin of 0.1 ns, and extraction took it below zero.

A second layout tried a last repair after global routing (a slew margin of 30% and delay cells on the pad inputs, not committed). It failed the same two checks, with the slew miss on another detoured net (2.745 ns on a nand2_1 net routed over 1.5 mm for 574 um), because both repairs still worked from the global route's estimate. A wire length bound of 400 um on that repair inserted 2,138 buffers and took setup to -1.78 ns, so it was dropped as well.

Fix
---

Commit 0323efd adds an ECO on the routed database between detailed routing and fill cells (``flow/eco.tcl``). It extracts the routed wires, repairs slew with a margin of 15% for sign-off's scaling of the capacitance by 1.12 at the slow corner, puts a delay cell before each pad input endpoint whose hold slack at the fast corner is under 0.2 ns, repairs the remaining hold with the flow's margin of 0.1 ns, legalizes, takes the wires off every net of a new or moved cell and routes those nets again::

  eco: before, worst setup 0.379 ns, worst hold -0.106 ns
  [INFO RSZ-0034] Found 30 slew violations.
  [INFO RSZ-0038] Inserted 29 buffers in 29 nets.
  eco: 6 delay cells on pad input paths
  [INFO RSZ-0032] Inserted 938 hold buffers.
  eco: 1723 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  eco: after, worst setup 0.372 ns, worst hold 0.128 ns

The ECO's own figures use nominal extraction with both corners loaded, so its worst hold of -0.106 ns is not sign-off's. The ECO takes 20 seconds.

Results
-------

================================ ======================== ========================
Figure                           First layout             With the ECO
================================ ======================== ========================
Setup, worst (func, slow)        +0.270 ns                +0.293 ns
Hold, worst                      -0.064 ns (func, fast)   +0.033 ns (shift, fast)
Hold, func, fast                 -0.064 ns                +0.108 ns
Slew over the limit              2 pins                   none
Router violations                0                        0
Synthesized cells                73,533                   73,533
Placed cells                     85,729                   86,702
Utilization                      53.21%                   53.35%
Die                              9,168,918 um2            9,168,918 um2
================================ ======================== ========================

With the ECO, every check of the set passed: placement, structure, equivalence, antennas, electrical rules, slack (36 of 36), clocks (19 of 19), gate-level simulation (22 of 22, which includes the testbench's new scan run on the final netlist) and routing. ``make fill-timing`` on the same layout kept every slack met with the fill as a grounded net: worst setup +0.117 ns (func, slow) and worst hold +0.086 ns (shift, fast).

Global routing ends with 2,907 tracks over the derated capacity (Metal3 1,930 and Metal5 643), against 160 in run r12, though every edge still has free tracks. The tightest area lies at (1,210, 2,491) um, below the box-sum stack, where the low words of the color-pass sums add their update logic next to the column-sum SRAMs. This congestion is where the detailed router made the detours that the ECO mends, and it is left as it stands.

The stage figures of the run table are the flow's own reports at the slow corner with nominal extraction, in which the MOSI path read -0.025 ns of hold before the ECO and the worst hold reads +0.279 ns after it.

Not run on this layout: the decks, power, drop, crossings, the rtl check and the own checks. ``make signoff`` from a clean checkout of commit 836b2ad, which builds this same layout, runs them all (run r14).
