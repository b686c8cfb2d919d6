Run r12: make signoff from a clean checkout, held to the record
===============================================================

A clean clone of commit f8f0529 ran ``make signoff`` in one call, without ``--record``, with build/ linked to an empty folder and only the CI run of the same commit beside it for its first seven minutes. The call rebuilt the chip from the RTL to the sealed, filled GDS, ran the sign-off command, the project's own checks, the equivalence of the final netlist with the RTL and the kit's antenna deck, and exited with 0 after 1 h 41 min of wall time. It is the first run in which the last two steps ran inside ``make signoff``; in run r11 they ran afterwards, by themselves.

Sign-off
--------

The verdict, as the sign-off command printed it (checks with no note):

::

  PASS  lock, design, size, bench, placement, structure, antenna, grid,
        parasitics, electrical, slack, crossings, corners, coverage, equiv,
        macros, mutants, constrained, clocks, exceptions, sdc, gatesim,
        power, routing, ir, rtl
  PASS  lvs          28 of 28 items passed, 2778 s
  PASS  drc          3 of 3 items passed, 3813 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS baotou: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check held the run's figures to runs/signoff.csv, which run r11 wrote, and all 19 items passed. The figures of the sign-off report equal those of r11 (runs/r11.rst): worst setup +0.531 ns (func, slow), worst hold +0.027 ns (shift, fast), power 162.6 mW, IR drop 1.11% on VDD, 72,002 cells after synthesis (70,250 without buffers and ties), branches 98.83%, control mutants 18 of 20.

Steps after the sign-off command
--------------------------------

- Own checks (scripts/own_checks.sh): 5 of 5 passed. Scan shift 10 of 10 chains in 917 to 919 cycles; clock tree within 3.0 ns insertion and 0.6 ns skew at every corner; utilization 52.79% (1,292,974 um2 of cells and 1,468,534 um2 of macros over 5,231,525 um2); VDDA and VSSA within the LEF's DC current limits; no control output unknown after reset.
- Equivalence of the final netlist with the RTL (``make equivalence EQ_STAGE=6_final``): equivalent, with SCAN_EN = 0 and TEST_MODE = 0, from a reset; 31 boxes compared at their pins.
- Antenna decks (``make antenna``): 0 markers over 31 rules from the kit's deck as shipped, and 0 over 31 rules from the per-layer form.

Scan mode stays outside the equivalence proof, as in r11; the scan shift simulation covers the chains.
