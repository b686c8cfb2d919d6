Run r16: sign-off of release 1.0 and ECO 1, with the record
==============================================================

A clean clone of commit ca449b2 ran ``make signoff SIGNOFF_ARGS=--record RUN="run r16 (commit ca449b2)"`` in one call, with build/ linked to an empty folder. The call rebuilt release 1.0 from the RTL, applied the patches in eco/ to a copy of the sources, resynthesized the patched RTL, ran the ECO script on release 1.0's final routed database, wrote the ECO revision's GDS with seal ring and fill, and signed off both levels with ``--record``: ``baotou`` first, then ``baotou_eco1`` once the first sign-off command had ended (run e1 found too little memory for both at once). Release 1.0's final DEF is byte for byte that of runs r13 to r15.

A first call of commit be0c882 stopped after 5 minutes, before any sign-off run, because the ECO script could not write its spare table into a build folder that a clean checkout did not yet have. Commit ca449b2 creates the folder first.

Sign-off
--------

::

  baotou: PASS  lvs          28 of 28 items passed, 3424 s
  baotou: PASS  drc          3 of 3 items passed, 4192 s
  baotou: PASS  goals        3 of 3 items passed, 0 s
  baotou: SIGNOFF PASS baotou: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  baotou_eco1: PASS  frozen       11 of 11 items passed, 406 s
  baotou_eco1: PASS  lvs          28 of 28 items passed, 2933 s
  baotou_eco1: PASS  drc          3 of 3 items passed, 3778 s
  baotou_eco1: PASS  goals        8 of 8 items passed, 0 s
  baotou_eco1: SIGNOFF PASS baotou_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Both runs include the kit's extra DRC rules. The record check is not applicable in a run that writes the record: ``runs/signoff.csv`` gained the 17 figures of ``baotou_eco1``, and ``baotou``'s 17 were written again unchanged.

============================================ ================== ==================
Figure                                       baotou             baotou_eco1
============================================ ================== ==================
worst setup slack (func, slow)               +0.293 ns          +0.293 ns
worst hold slack (shift, fast)               +0.033 ns          +0.033 ns
power, workload, typical                     176.2 mW           176.2 mW
static IR drop, VDD                          1.18%              1.18%
synthesized cells (without buffers and ties) 73,533 (71,784)    73,753 (71,857)
placed cells, utilization                    86,702, 53.35%     86,702, 53.35%
pixel cycles, latency, latency margin        6.0, 25,765, 4,296 6.0, 25,765, 4,296
testbench runs on the RTL                    11 of 11           12 of 12
coverage, lines and branches                 99.68%, 99.14%     99.68%, 99.14%
mutants, all and control                     26/30, 18/20       26/30, 18/20
cells added, removed, resized, moved         --                 0, 0, 0, 0
nets rerouted                                --                 16 (at most 30)
wire length                                  4,206,829 um       4,207,232 um
============================================ ================== ==================

The synthesized cells of ``baotou_eco1`` are those of the patched RTL's own synthesis, which the equivalence check uses as its reference; the layout keeps release 1.0's 86,702 cells. Sign-off's rtl check proved the next states of 7,930 of 9,249 registers equal to the patched RTL and matched the rest in random runs, as for release 1.0.

Steps beside and after the sign-off commands
--------------------------------------------

The call ended with exit 0 ("signoff: both levels passed") after 2 h 35 min of wall time: 7 minutes to rebuild both layouts, 71 minutes of release 1.0's sign-off command (to 16:26), 63 minutes of the ECO's (to 17:29), and 15 minutes of the ECO's steps after it.

=================== ======================== ====== ===============================================================
Level               Step                     Result Figures
=================== ======================== ====== ===============================================================
baotou              equivalence-final        PASS   final netlist proved equivalent to the RTL
baotou              antenna                  PASS   0 markers over 31 rules, as shipped and per layer
baotou              fill-timing              PASS   with fill: setup +0.117 ns (func, slow), hold +0.086 ns (shift, fast)
baotou              pll-views                PASS   the PLL views agree with the datasheet
baotou              own-checks               PASS   5 of 5
baotou              spares-final             PASS   726 spares in 33 groups, tied and open, within 24 um of placement
baotou              pll-doc                  PASS   PLL pin table written under this run's name
baotou              views-release-1.0        PASS   13 read-back checks
baotou_eco1         eco1-equivalence-final   PASS   final netlist proved equivalent to the patched RTL
baotou_eco1         eco1-antenna             PASS   0 markers over 31 rules, as shipped and per layer
baotou_eco1         eco1-fill-timing         PASS   with fill: setup +0.117 ns (func, slow), hold +0.086 ns (shift, fast)
baotou_eco1         eco1-old-bench           PASS   22 gate simulations; resets, fifo, spi and scan fail first at the ID on both netlists, the other 7 pass
baotou_eco1         eco1-own-checks          PASS   5 of 5: scan shift, clock tree, utilization, VDDA current, reset
baotou_eco1         spares-final-eco1        PASS   6 spares used as eco/eco1_spares.tsv names, 720 tied and open, none moved
baotou_eco1         views                    PASS   13 read-back checks of release 1.1's views
baotou_eco1         eco1-pad-slack           PASS   238 slacks of 42 ports in 2 modes at 2 corners, none negative
=================== ======================== ====== ===============================================================

Not run in this call: scan mode in any equivalence check, the PLL's contents, and the unit test of the SPI peripheral (tests/unit) on the patched RTL, which runs on release 1.0's RTL alone. The pad list (doc/pads.rst) and the PLL page (doc/pll.rst) hold the tables of the release run r17, which wrote them again with the same figures.
