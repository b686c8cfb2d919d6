Run r11: make signoff from a clean checkout
===========================================

A clean clone of commit d88b34b ran ``make signoff SIGNOFF_ARGS=--record`` in one call, with build/ linked to an empty folder and nothing else running on the machine: synthesis, the flow to the routed, merged GDS, seal ring and fill, the sign-off command, and the project's own checks. The call took 1 h 19 min of wall time, with at most 14.4 GB resident, and exited with 0. The routed layout (6_final.def) is byte for byte the one of run r10, so the two runs share their stage figures; the sealed, filled GDS was made again by the committed seal ring and fill step.

Sign-off
--------

The verdict, as the sign-off command printed it (checks with no note; the full output is in build/signoff/baotou of the run):

::

  PASS  lock, design, size, bench, placement, structure, antenna, grid,
        parasitics, electrical, slack, crossings, corners, coverage, equiv,
        macros, mutants, constrained, clocks, exceptions, sdc, gatesim,
        power, routing, ir, rtl
  PASS  lvs          28 of 28 items passed, 3310 s
  PASS  drc          3 of 3 items passed, 4348 s
        note: not counted: 866 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS baotou: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv is the file that this run wrote; later runs without --record hold their figures to it within 2%.

Notes of the run that bound what was judged:

- equiv: the final netlist was proved equal to the synthesized one in full (22 of 22 outputs, 9,165 of 9,165 registers, 2,653 macro inputs), with SCAN_EN = 0 and TEST_MODE = 0.
- rtl: against the RTL, 7,848 of 9,168 registers' next states were proved; the other 1,320 (the angle pass's cross_high_s1 registers and others) rest on 64 random runs of 20,000 cycles with no difference. It is not a full proof, and it also holds SCAN_EN = 0 and TEST_MODE = 0.
- antenna: the inputs of the bond pads and of the output pads have no ANTENNAGATEAREA in their LEFs, so the nets into them were not checked by this item.
- slack: paths through the analog pad use typical views only; the PLL is timed by its Liberty views.
- power and ir: the PLL's power is what its Liberty views state; the pads' own current is left out of the drop.
- lvs: the PLL, the SRAMs and the kit's pads are black boxes, not checked inside.

====================================== ===========================================================
Figure                                 r11 (d88b34b)
====================================== ===========================================================
Setup slack, worst                     +0.531 ns, func, slow corner (u_csum lane_sum_xx[24])
Hold slack, worst                      +0.027 ns, shift, fast corner (scan input of u_csum ring)
Output setup and hold at the pads      +1.229 ns and +1.123 ns, func, slow corner
Removal and recovery, worst            +0.227 ns (fast) and +0.685 ns (slow)
Power, workload, typical corner        162.6 mW (49.8 mW of it in pads, 44.0 mW in macros)
IR drop, VDD / VSS / VDDA / VSSA       1.11% / 1.00% / 0.30% / 0.30%
Router markers, opens, shorts          0, 0 of 83,919 nets, 0
DRC                                    0 counted markers (863 rules and density)
LVS                                    clean, 28 of 28 items
Cells after synthesis                  72,002 (70,250 without buffers and ties)
Mutants, all / control                 26 of 30 / 18 of 20
Coverage, lines / branches             99.49% / 98.83%
====================================== ===========================================================

Own checks
----------

scripts/own_checks.sh ran in the same call on the same layout and sign-off output, and all five passed:

- scan shift on the final netlist: 10 of 10 chains, 917 to 919 shift cycles, 1,273 bits back on each OQ[i];
- clock tree: CLK insertion 2.791 / 1.793 / 1.227 ns and skew 0.332 / 0.231 / 0.171 ns at the slow, typical and fast corners; CLK to CLK40 skew at the output flops 0.118 / 0.119 / 0.089 ns; PLL pin loads 7.3 fF on CLK and 16.7 fF on CLK40, REFCLK transition at the PLL 0.034 ns (slow corner);
- utilization: 52.79% (1,292,974 um2 of 83,279 standard cells and 1,468,534 um2 of 13 macros over a core of 1,811.52 x 2,887.92 um at (362.88, 362.88)); die 2,537.28 x 3,613.68 um;
- VDDA and VSSA current density: 7.50 mA on the 10 um TopMetal1 strap against 150 mA, every layer and via within the technology LEF's DC limits;
- four-state reset: no control output unknown after reset.
