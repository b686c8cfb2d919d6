Run r17: release 1.1
====================

A clean clone of commit c767891, which holds run r16's record of figures for both levels, ran ``make release RUN="run r17 (commit c767891)"`` in one call, with build/ linked to an empty folder. The call rebuilt release 1.0 and the ECO revision from the sources, ran the sign-off command with ``--release`` on ``baotou`` and then on ``baotou_eco1``, with the same steps beside and after each as ``make signoff``, and wrote the generated tables of the pad list (from the ECO's run) and the PLL page (from release 1.0's) under this run's name. It exited with 0 ("release: both levels passed") after 2 h 16 min of wall time, 19 minutes less than run r16, because a release leaves out the extra DRC rules.

Both final DEFs, release 1.0's and the ECO's, are byte for byte those of run r16.

Sign-off with the release bars
------------------------------

::

  baotou: PASS  lvs          28 of 28 items passed, 3388 s
  baotou: PASS  drc          3 of 3 items passed, 1849 s
  baotou: PASS  record       19 of 19 items passed, 0 s
  baotou: SIGNOFF PASS baotou: 30 passed; not applicable: frozen, rebuilt, levels, faults

  baotou_eco1: PASS  frozen       11 of 11 items passed, 482 s
  baotou_eco1: PASS  lvs          28 of 28 items passed, 3313 s
  baotou_eco1: PASS  drc          3 of 3 items passed, 1741 s
  baotou_eco1: PASS  goals        8 of 8 items passed, 0 s
  baotou_eco1: PASS  record       19 of 19 items passed, 0 s
  baotou_eco1: SIGNOFF PASS baotou_eco1: 31 passed; not applicable: rebuilt, levels, faults

The record check held every recorded figure of each level to runs/signoff.csv of run r16 and found each within its bar. A release leaves out the kit's extra DRC rules at over 10,000 cells; run r16 ran and passed them on both layouts.

Steps beside and after the sign-off commands
--------------------------------------------

::

  baotou: equivalence-final PASS
  baotou: antenna PASS
  baotou: fill-timing PASS
  baotou: pll-views PASS
  baotou: own-checks PASS
  baotou: spares-final PASS
  baotou: pll-doc PASS
  baotou: views-release-1.0 PASS
  baotou_eco1: eco1-equivalence-final PASS
  baotou_eco1: eco1-antenna PASS
  baotou_eco1: eco1-fill-timing PASS
  baotou_eco1: eco1-old-bench PASS
  baotou_eco1: eco1-own-checks PASS
  baotou_eco1: spares-final-eco1 PASS
  baotou_eco1: views PASS
  baotou_eco1: eco1-pad-slack PASS

The views of build/views are those of release 1.1 and those of build/views_release_1.0 release 1.0's, each read back against its own sign-off run. The pad list's slack tables and the PLL page's pin table in the repository are those that this run wrote.

Not run in this call: the kit's extra DRC rules (run r16 covers them), scan mode in any equivalence check, and any check of the PLL's contents, which are a placeholder.
