Run r21: release 2.0 with the fill timing met
=============================================

A clean clone of commit 0041581 ran ``make signoff SIGNOFF_ARGS=--record RUN="run r21 (commit 0041581)"`` in one call, with build/ linked to an empty folder. It differs from run r20 in the routed-database ECO's slew and capacitance margins (40% in place of 15%, commit d95ec6a), so the RTL, the placement and the clock tree are r20's. The call rebuilt the chip in about 12 minutes and ran the sign-off command, most of it DRC with the kit's extra rules (3,900 s) and LVS (2,911 s). The sign-off command wrote runs/signoff.csv anew::

  baotou: PASS  lvs          28 of 28 items passed, 2911 s
  baotou: PASS  drc          3 of 3 items passed, 3900 s
  baotou: OPEN  goals        3 of 4 items passed, 0 s
  baotou: SIGNOFF OPEN baotou (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check of the sign-off command passed, and every step beside and after it passed, the fill timing included. The only open item is release 2.0's own goal of 155 mW (169.05 mW, signoff/pending).

Cause and fix of the fill timing
--------------------------------

In run r20 the fill timing failed at -0.015 ns (func, slow). The path ended at u_core.u_isp.u_csum.low_new[1][1], whose last net, from an a21oi_1, detoured round the box-sum channel to 160 fF. Its slew stayed inside the ECO's 15% margin before fill, and the fill raised the net to 213 fF and the slew to 2.73 ns, so the path lost 0.94 ns. The metal fill adds 14.6% to the capacitance of all nets and up to half again to that of a long net. With 40% margins the ECO resized 132 cells and added 44 buffers in mode func (r20: 19 buffers).

=================================== ========= =========
Figure                              r20       r21
=================================== ========= =========
setup without fill (func, slow)     +0.371 ns +0.372 ns
setup with fill (func, slow)        -0.015 ns +0.133 ns
hold with fill (shift, fast)        +0.090 ns +0.089 ns
worst setup, sign-off (func, slow)  +0.371 ns +0.372 ns
worst hold, sign-off (shift, fast)  +0.077 ns +0.077 ns
power, workload, typical            169.01 mW 169.05 mW
placed cells, utilization           89,284    89,320, 53.57%
ECO hold buffers, func and shift    738, 165  739, 170
=================================== ========= =========

The worst path with fill is now in u_creg's reciprocal stage (+0.133 ns), above release 1.0's +0.117 ns.

Steps beside and after the sign-off command
-------------------------------------------

=================== ====== ====================================================================================
Step                Result Figures
=================== ====== ====================================================================================
equivalence-final   PASS   final netlist proved equivalent to the RTL
antenna             PASS   the kit's antenna decks, as shipped and per layer
fill-timing         PASS   with fill: setup +0.133 ns (func, slow), hold +0.089 ns (shift, fast)
pll-views           PASS   the PLL views agree with the datasheet
own-checks          PASS   6 of 6, CLK insertion 2.385 ns and skew 0.355 ns at the slow corner, 67 clock gates
spares-final        PASS   726 spares in 33 groups, each fixed at its place and orientation of insertion
pin-compat-release  PASS   release 1.1 rebuilt to its digests, 9 of 9 item classes as in its final DEF
gate-slack          PASS   67 enables, worst setup +1.847 ns and hold +0.750 ns (func, slow)
pll-doc             PASS   PLL pin table written under this run's name
pad-slack           PASS   238 slacks of 42 ports in 2 modes at 2 corners, none negative (doc/pads.rst)
views               PASS   13 read-back checks of release 2.0's hand-off views
=================== ====== ====================================================================================

The call exited with 0. Global routing is r20's (351 tracks over the derated capacity, runs/c1.rst). No ``make release`` was run: its bars admit nothing open, and the power goal is open.
