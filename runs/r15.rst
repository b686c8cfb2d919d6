Run r15: release 1.0
====================

A clean clone of commit 63ab9dc, which holds run r14's record of figures, ran ``make release RUN="run r15 (commit 63ab9dc)"`` in one call, with build/ linked to an empty folder and nothing else on the machine but document edits. The call rebuilt the chip from the RTL, ran the sign-off command with ``--release``, with the same steps beside and after it as ``make signoff``, and wrote the generated tables of the pad list and the PLL page under this run's name. It exited with 0 after 1 h 7 min of wall time, 21 minutes less than run r14, because a release leaves out the extra DRC rules.

Its final DEF is byte for byte that of runs r13 and r14. Its sealed, filled GDS has the same size as r14's, and a walk over the GDS records finds that the only records that differ are the 287 date stamps of the library and its cells.

Sign-off with the release bars
------------------------------

::

  PASS  lvs          28 of 28 items passed, 2968 s
  PASS  drc          3 of 3 items passed, 1524 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS baotou: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release, and nothing was left out or open. The record check held all 19 recorded figures to runs/signoff.csv of run r14 and found each equal: worst setup +0.293 ns, worst hold +0.033 ns, power 176.2 mW, 73,533 synthesized cells, 6.0 cycles a pixel and a latency margin of 4,296 cycles. The release leaves out the kit's extra DRC rules, which run r14 ran and passed on the same layout.

Steps beside and after the sign-off command
-------------------------------------------

======================= ====== ======================================================================
Step                    Result Figures
======================= ====== ======================================================================
equivalence-final       PASS   final netlist proved equivalent to the RTL, SCAN_EN = 0, TEST_MODE = 0
antenna                 PASS   0 markers over 31 rules, as shipped and per layer
fill-timing             PASS   with fill: setup +0.117 ns (func, slow), hold +0.086 ns (shift, fast)
pll-views               PASS   38 figures in 6 views agree with the datasheet
own-checks              PASS   5 of 5: scan shift 10 chains of 925 to 926 cycles, clock tree, 53.35%,
                               VDDA current density, four-state reset
pll-doc                 PASS   PLL pin table written under this run's name
views                   PASS   13 read-back checks; output arcs within 0.51 ps of the window slack
pad-slack               PASS   238 slacks of 42 ports in 2 modes at 2 corners, none negative
======================= ====== ======================================================================

The views of build/views are those of the release: the sealed, filled GDS that sign-off judged, the die's abstract with 48 pins and 62 ports at the bond pad centres, the interface timing models at the three corners, the final netlist, the SPEF of each corner and the SDC of each mode (doc/integration.rst, section Hand-off views). The pad list's slack tables and the PLL page's pin table in the repository are those that this run wrote.

Not run in this call: the kit's extra DRC rules (run r14 covers them), scan mode in any equivalence check, and any check of the PLL's contents, which are a placeholder.
