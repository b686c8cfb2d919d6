Run r22: release 2.0 with gates that open on a change
=====================================================

A clean clone of commit 0660c5e ran ``make signoff SIGNOFF_ARGS=--record RUN="run r22 (commit 0660c5e)"`` in one call, with build/ linked to an empty folder. It is the layout p3e of run p3 (runs/p3.rst): the lanes' stages 2 to 9 on clock gates that open only when their registers change (commits d935db0 and 0660c5e), and the layout repairs with setup margins and without pin swaps (commit cdc94c6). Its final DEF is byte for byte the main line's build of the same commit (764ef006...). The call rebuilt the chip in about 12 minutes and ran the sign-off command, most of it DRC with the kit's extra rules (4,347 s) and LVS (3,250 s). The sign-off command wrote runs/signoff.csv anew::

  baotou: PASS  lvs          28 of 28 items passed, 3250 s
  baotou: PASS  drc          3 of 3 items passed, 4347 s
  baotou: OPEN  goals        3 of 4 items passed, 0 s
  baotou: SIGNOFF OPEN baotou (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check of the sign-off command passed. The only open item of the sign-off command is release 2.0's own goal of 155 mW (164.55 mW, signoff/pending). One step after it failed: the project's clock tree check found CLK40 at the OCLK flop 0.605 ns after CLK at the output flops at the slow corner, against its limit of 0.6 ns, so ``make signoff`` exited with 1.

=================================== ========= =========
Figure                              r21       r22
=================================== ========= =========
power, workload, typical            169.05 mW 164.55 mW
worst setup, sign-off (func, slow)  +0.372 ns +0.262 ns
worst hold, sign-off (fast)         +0.077 ns +0.096 ns
setup with fill (func, slow)        +0.133 ns +0.114 ns
hold with fill (fast)               +0.089 ns +0.081 ns
synthesized cells                   72,485    75,279
cells without buffers and ties      70,455    73,468
placed cells, utilization           89,320,   89,229,
                                    53.57%    53.99%
clock gates                         67        118
global-route overflow (tracks)      351       808
ECO hold buffers, func and shift    739, 170  924, 322
CLK insertion, skew (slow)          2.385,    2.366,
                                    0.355 ns  0.391 ns
CLK to CLK40 at the output flops    0.255 ns  0.605 ns,
(slow)                              (r20)     missed
static IR drop on VDD               1.11%     1.09%
mutants, all and control            28 of 30, 28 of 30,
                                    18 of 20  19 of 20
coverage, lines and branches        99.68%,   99.68%,
                                    99.12%    99.12%
=================================== ========= =========

The worst setup path of the sign-off is the enable of u_creg's stage 4 gate (+0.262 ns, ``make gate-slack``). Sign-off's rtl check proved 7,959 of 9,287 registers' next states and matched the rest in 64 random runs of 20,000 cycles, with the same 1,328 compare points in the lanes' products left to the random runs as in run r21 (1,330 there).

Steps beside and after the sign-off command
-------------------------------------------

=================== ====== ====================================================================================
Step                Result Figures
=================== ====== ====================================================================================
equivalence-final   PASS   final netlist proved equivalent to the RTL
antenna             PASS   the kit's antenna decks, as shipped and per layer
fill-timing         PASS   with fill: setup +0.114 ns (func, slow), hold +0.081 ns (fast)
pll-views           PASS   the PLL views agree with the datasheet
own-checks          FAIL   5 of 6; clock_tree: CLK to CLK40 at the output flops 0.605 ns at the slow corner
                           (limit 0.6 ns), CLK insertion 2.366 ns and skew 0.391 ns; 118 clock gates, all on
                           SCAN_EN; scan chains of 929 to 930 shift cycles; four-state reset check passed
spares-final        PASS   726 spares in 33 groups, each fixed at its place and orientation of insertion
pin-compat-release  PASS   release 1.1 rebuilt to its digests, 9 of 9 item classes as in its final DEF
gate-slack          PASS   118 enables, worst setup +0.262 ns and hold +0.687 ns (func, slow), hold +0.241 ns
                           (fast)
pll-doc             PASS   PLL pin table written under this run's name
pad-slack           PASS   238 slacks of 42 ports in 2 modes at 2 corners, none negative; worst output setup
                           +1.339 ns and hold +0.634 ns at the slow corner (doc/pads.rst)
views               PASS   13 read-back checks of release 2.0's hand-off views
=================== ====== ====================================================================================

The CLK to CLK40 miss
---------------------

The flow delays CLK40 at the OCLK flop with a chain of delay cells after the clock tree (flow/post_cts.tcl), sized on estimated wires to the output flops' CLK latency. In run r22 the estimate gave the output flops 2.296 ns and the OCLK flop 2.370 ns after three cells (0.073 ns apart), while the final layout at the slow corner gives the output flops 2.029 to 2.143 ns and the OCLK flop 2.634 ns. In run r21 the same estimate (0.267 ns apart) held on the final layout (0.255 ns). Moving the chain after the repair of the clock tree stage was tried on the main line's build and did not change the estimate (2.297 ns on the output flops), so the shift arises later. The final DEF shows where: the PLL's CLK40 pin drives a buffer max_cap27721 (sg13g2_buf_1) in front of the CLK40 tree, which the routed-database ECO inserted (it is in 5_route.def and not in 5_1_grt.def). The ECO's design repair with its 40% capacitance margin took the CLK40 trunk for a net over its limit and put a single-drive buffer on it, which delays CLK40 at the OCLK flop; the PLL pin's load fell from 31.8 fF (run r21) to 11.6 fF. The ECO should leave clock nets to the tree. Commit 4b908d5 does so and keeps the roots on the PLL's outputs at sg13g2_inv_8, so that the pin stays under its 60 fF; on the main line's build of that commit CLK to CLK40 is 0.284 ns at the slow corner (typical 0.141 ns, fast 0.063 ns) and the PLL's CLK40 load 33.6 to 37.0 fF. That build was judged by ``signoff run --only power,slack,clocks,electrical`` (all passed; 164.50 mW, setup +0.265 ns, hold +0.117 ns), ``make fill-timing`` (+0.024 ns), ``make equivalence-final`` (EQUIVALENT) and scripts/clock_tree.sh; DRC, LVS and the rest of the sign-off were not run on it. The output window at the pads, which this limit protects, holds at every corner (worst output hold +0.634 ns at the slow corner).

No ``make release`` was run: its bars admit nothing open, the power goal is open, and the session had no room for the run after this one.
