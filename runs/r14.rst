Run r14: make signoff from a clean checkout under the limits of RTL freeze
==========================================================================

A clean clone of commit 836b2ad ran ``make signoff SIGNOFF_ARGS=--record`` in one call, with build/ linked to an empty folder and the CI run of the same commit beside it for its first eight minutes. The call rebuilt the chip from the RTL to the sealed, filled GDS, ran the sign-off command under the limits of RTL freeze (72,000 planned cells and the die outline as a goal), with the equivalence of the final netlist, the kit's antenna deck, the fill timing and the PLL view check beside it, then the own checks, the PLL pin table, the hand-off views and the pad slack table, and exited with 0 after 1 h 28 min of wall time. Its final DEF is byte for byte that of run r13.

Sign-off
--------

::

  PASS  lock, design, size, placement, bench, structure, antenna, grid,
        parasitics, electrical, slack, crossings, corners, coverage, equiv,
        macros, constrained, sdc, clocks, exceptions, mutants, gatesim,
        routing, power, ir, rtl
  PASS  lvs          28 of 28 items passed, 3221 s
  PASS  drc          3 of 3 items passed, 3998 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS baotou: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The three goals hold: 6.0 CLK cycles a pixel in the flush rows (at most 6.0), a latency margin of 4,296 cycles (7 x 4,273 + 150 - 25,765, at least 0), and a die of 9,168,918 um2 (at most 9,169,000). The sign-off command wrote runs/signoff.csv, which commit 1df215a holds.

Steps beside and after the sign-off command
-------------------------------------------

======================= ====== ======================================================================
Step                    Result Figures
======================= ====== ======================================================================
equivalence-final       PASS   final netlist proved equivalent to the RTL, SCAN_EN = 0, TEST_MODE = 0
antenna                 PASS   0 markers over 31 rules, as shipped and per layer
fill-timing             PASS   with fill: setup +0.117 ns (func, slow), hold +0.086 ns (shift, fast)
pll-views               PASS   every datasheet figure found in its view
own-checks              PASS   5 of 5: scan shift 10 chains of 925 to 926 cycles, clock tree, 53.35%,
                               VDDA current density, four-state reset
pll-doc                 PASS   PLL pin loads at most 8.2 fF on CLK and 35.7 fF on CLK40
views                   PASS   every view read back, output arcs within 0.51 ps of the window slack
pad-slack               PASS   238 slacks of 42 ports in 2 modes at 2 corners, none negative
======================= ====== ======================================================================

Before and after
----------------

Run r12 (commit f8f0529) is the last sign-off before RTL freeze. The changes between the two runs are the exact color-pass sums (finding 10), the assertions that fired in legal states, the frozen outline, the spare cells and the ECO on the routed database (run r13).

================================= ========================== ==========================
Figure                            r12                        r14
================================= ========================== ==========================
Color pass, noisy flat frame at   7.26 DN (limit 1.5)        1.00 DN
EPS_COLOR 1, model
Synthesized cells                 72,002                     73,533
Placed cells                      83,279                     86,702, of which 726 spare
Utilization                       52.79%                     53.35%
Die                               2,537.28 x 3,613.68 um     the same, now a floorplan input
Worst setup                       +0.531 ns (func, slow)     +0.293 ns (func, slow)
Worst hold                        +0.027 ns (shift, fast)    +0.033 ns (shift, fast)
Worst setup with fill             +0.288 ns                  +0.117 ns
Worst hold with fill              +0.021 ns                  +0.086 ns
Output setup and hold, slow       +1.229 / +1.123 ns         +1.137 / +1.024 ns
CLK insertion, skew (slow)        2.791, 0.332 ns            2.337, 0.364 ns
CLK to CLK40 at the output flops  0.118 ns                   0.104 ns
Power, workload, typical          162.6 mW                   176.2 mW
IR drop, VDD                      1.11%                      1.18%
Lines and branches                99.49%, 98.83%             99.68%, 99.14%
Mutants, all and control          26 of 30, 18 of 20         26 of 30, 18 of 20
Scan shift cycles                 917 to 919                 925 to 926
Global-route overflow             160 tracks                 2,907 tracks
================================= ========================== ==========================

The power grows by 13.6 mW with the low words of the color-pass sums, which use every cycle of the four column-sum SRAMs, and with the ECO's hold buffers. The rtl check proved 7,929 of 9,249 registers' next states and matched the rest in 64 random runs of 20,000 cycles, and the equivalence step proved the whole final netlist.

Not run in this call: scan mode in any equivalence check, and any check of the PLL's contents, which are a placeholder.
