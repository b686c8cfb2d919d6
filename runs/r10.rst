Run r10: full sign-off
======================

Sign-off ran in full on run r8 (commit baff0da, with the analog pads kept in the RTL by commit 17c7196, which leaves the synthesized netlist unchanged) and on run r10 (commit 20c79e2), where it did not finish. Both layouts went through the seal ring and fill step of commits 9e163f8 and a00930c in earlier states; for r10 the committed step differs only on Metal1, with 999 fewer fill pieces.

Run r8
------

28 checks passed and two failed:

::

  FAIL  drc    3 of 11 items passed, 4120 s
    fail rule/M2Fil.a1: 1266 of 'Min. Metal2:filler width = 1.00' ...
    fail rule/M2Fil.b: 805 of 'Min. Metal2:filler space = 0.42' ...
    (and the same two rules on Metal3, Metal4 and Metal5)
  ERROR record  runs/signoff.csv has no row for baotou: run once with --record, and commit it

Every DRC marker was on metal fill: pieces cut narrower than 1 um, or closer than 0.42 um to a neighbour, where the tiles of the fill met wires and each other. The kit's bond pad against its I/O cell gave Pad.fR markers, which sign-off notes and does not count. LVS passed, 28 of 28 items. The fill step now drops every piece that breaks the width or spacing rule of its layer.

The PLL's Liberty views gave its supply power in uW where the unit is nW, so VDDA carried 6 uA in place of 6 mA, and the current density check on VDDA judged almost nothing. The views now carry 7.2 mW from VDDA and 1.8 mW from VDD at the typical corner. Placement and repair read the new views, so run r10 is a new layout of the same netlist.

Run r10
-------

Every check from lock to the RTL comparison passed on r10, 25 in all, with the decks still running. The sign-off process was then stopped by the machine's out-of-memory killer (11.6 GB, while the decks, another project job and a density run shared the machine), so DRC and LVS of r10 have no result and no verdict was printed. A run of the decks alone on r10 followed. LVS passed, 28 of 28 items. Of DRC, the main deck, the density rules and five of the six parts of the extra rules had ended with no counted marker (the fill rules that failed on r8 among them, and only the Pad.fR markers of the kit's bond pads, which sign-off does not count); the last part of the extra rules ended clean too, and DRC passed, 3 of 3 items, with the 866 Pad.fR markers not counted. The record check has no runs/signoff.csv row yet, because no full run has finished with --record.

==================================== ============ ============
Figure                               r8           r10
==================================== ============ ============
Setup slack, worst (func, slow)      +0.056 ns    not read
Hold slack, worst                    +0.026 ns    not read
CLK insertion, slow corner           2.463 ns     2.791 ns
CLK skew, slow corner                0.241 ns     0.332 ns
CLK to CLK40 skew at the outputs     0.065 ns     0.118 ns
Utilization, final layout            52.92%       52.79%
Power                                153.7 mW     not read
IR drop, VDD / VDDA                  0.83% / --   1.11% / 0.30%
VDDA current, TopMetal1 strap        0.010 mA     7.50 mA (limit 150 mA)
DRC markers                          4,233        0 counted
LVS                                  clean        clean
Scan shift, final netlist            not run      10 of 10 chains
==================================== ============ ============

The project's own checks (scripts/own_checks.sh) ran on r10's final layout and sign-off output: scan shift 10 of 10 chains (917 to 919 shift cycles), clock tree within 3.0 ns and 0.6 ns at every corner, utilization 52.79%, VDDA and VSSA within the technology LEF's DC current limits, and no control output unknown after reset in the four-state simulation.
