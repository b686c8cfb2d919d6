Runs r24 and r25: release 2.0's layout of run r23 with the fill kept off the clock wires and the final netlist proved in two steps
==================================================================================================================================

Two clean clones ran ``make signoff SIGNOFF_ARGS=--record RUN=...`` in one call each, with build/ linked to an empty folder: run r24 from commit 2a5e83a, run r25 from commit ba03f5e. Against run r23 (commit 003d94f) they change no RTL, constraint or layout step. They hold the changes that run r23's failed steps called for:

* commits 6111c90 and e2f798d: ``make equivalence-final`` proves the final netlist in two chained proofs, the netlist after global placement against the RTL and the final netlist against that netlist, and ``make equivalence-release`` runs without synthesis's stages as hints;
* commit 2a5e83a: the metal fill keeps 2.0 um from the clock nets' wires on their own layer and on the layers next to it;
* commit ba03f5e (run r25 only): that keep-out on the kit's 5 nm drawing grid, after run r24's DRC failed on it;
* commit 58e59fe: the routed-database ECO takes sign-off's capacitance factors from fill_timing.mk (the same figures as before).

Run r25's call took 120 minutes, most of it the sign-off command's DRC (5,469 s) and LVS (4,339 s), which ran side by side. Each rebuilt final DEF equals run r23's byte for byte (SHA-256 45b07c3f...), so the layout, its stage figures and its sign-off figures other than those of the fill are run r23's.

Run r24 ended with SIGNOFF FAIL: 27 checks passed, the goal power_mw stood open at 164.87 mW, and drc failed on 6 of its 9 items, every marker a fill corner off the kit's 5 nm grid (rules metal1_filler_Offgrid to topmetal1_filler_Offgrid: 6,115, 27,254, 33,001, 38,196, 27,798 and 3,421)::

  baotou: FAIL  drc          3 of 9 items passed, 5256 s
  baotou:         fail rule/metal3_filler_Offgrid: 33001 of '3.1 metal3_filler_Offgrid: metal3_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2032.50, 2925.22) in baotou
  baotou: SIGNOFF FAIL baotou (not signed off): 27 passed; failed: drc; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every other check of the sign-off command passed, lvs among them (28 of 28). Beside it, equivalence-final passed (EQUIVALENT in 43 s and 2 s) and so did the fill timing (+0.017 ns); the kit's density deck passed on run r24's GDS (``make density``). The kit's density deck does not look at the grid, and the fill of commit 2a5e83a was not put through the DRC before the run.

Run r25 ended with SIGNOFF OPEN: 28 checks passed, and the only open item is the goal power_mw at 164.87 mW (signoff/pending). The drc check passed on the GDS with the grid mended; it wrote runs/signoff.csv anew::

  baotou: PASS  lvs          28 of 28 items passed, 4339 s
  baotou: PASS  drc          3 of 3 items passed, 5469 s
  baotou: OPEN  goals        3 of 4 items passed, 0 s
          fail power_mw: 164.87 (at most 155) [open: ...]
  baotou: SIGNOFF OPEN baotou (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Of the steps beside and after the sign-off command, only the own checks failed, on the utilization, so ``make signoff`` exited with 1 in both runs. The signoff.csv that run r25 wrote equals run r23's, and doc/pads.rst and doc/pll.rst changed only in the run they name.

Causes and fixes
----------------

The final netlist's proof
  Cause. In run r23 the proof of the final netlist against the RTL ended INCONCLUSIVE at the 900 s budget (324 compare points open, 54 registers of the RTL without a partner), and so did the netlists after the placement repair and after the clock tree, while the netlist after global placement was proven. The synthesis stages that guide the search lead to the synthesized netlist; the repairs after global placement size and buffer it further, and the search did not follow them. A ladder with the placed, repaired and clock-tree netlists added to the stages stayed INCONCLUSIVE (313 open).

  Fix. The target proves the netlist after global placement against the RTL (``make equivalence``, stages as hints) and then the final netlist against that netlist, with no hints. The claims chain: each is mode replace from the same reset with SCAN_EN and TEST_MODE held at 0. On run r23's netlists, by hand, the two took 23 s and 1 s; a final netlist with one AND gate turned into an OR was not passed (runs/r23.rst, section After the run).

  Figures. EQUIVALENT in 43 s (placed netlist against the RTL, where the stages served as a ladder) and in 2 s (final against placed) in run r24, and in 41 s and 2 s in run r25.

Release 1.1's proof in make ci
  Cause. ``make equivalence-release`` ended INCONCLUSIVE at its 900 s budget in three of the four CI runs before commit e2f798d. Its search first tried synthesis's stages as a ladder from the golden, release 1.1's RTL, which they do not lead from (2,855 points open), and only then searched without them.

  Fix and figures. The target runs without hints: 4.7 to 5.0 minutes in three runs on the inputs of a failed CI run, against 6 to 7 minutes with the stages; make ci passed 10 of 10 checks with an empty HOME on commit e2f798d in 13 minutes, this proof taking about 5, and on commits 2a5e83a and ba03f5e in 15 and 19 minutes, each beside a sign-off run.

The fill off the grid (run r24)
  Cause. Commit 2a5e83a drew each clock wire's centre line as a box one nm wide and widened it by the half width and the keep-out, so the fill that the keep-out cut had edges at odd nm positions.

  Fix. Commit ba03f5e: each keep-out box runs from the centre line by the half width, rounded outward to the 5 nm grid, and the 2.0 um keep-out is whole grid steps. flow/finish.py now fails when any corner of a metal layer's fill lies off the grid. That check, run by hand on run r24's GDS, found 6,115, 27,254, 33,001, 38,196, 27,798 and 3,421 corners on Metal1 to TopMetal1, the counts of sign-off's markers, and none on the GDS that commit ba03f5e draws from the same layout.

The fill timing
  Cause. With the fill 0.5 um from the wires of its own layer only, the fill added 26% to the capacitance of the 2,600 clock nets and 14% to the other nets (run r23's bare and filled extractions at nominal). The clock to the launching flops of u_areg[1]'s stage 2 gate enable, far down a long branch, came 0.333 ns later with the fill at the slow corner, more than the gate's clock, and the enable missed by 7 ps. The routed-database ECO, which times the fill as an even 15% of every net's capacitance, saw the enable 0.15 ns clear and left it.

  Fix. flow/finish.py reads the routed wires of the clock nets from the final DEF and keeps each metal layer's fill 2.0 um from the clock wires of its own layer and of the layers below and above it, beside the 0.5 um from every wire of its layer.

  Figures. Runs r23, r24 and r25; a trial of commit 2a5e83a's fill on run r23's final GDS and DEF gave run r24's figures before it:

  ============================================ ============== ============== ==============
  Figure                                       r23            r24            r25
  ============================================ ============== ============== ==============
  fill added, all nets at nominal              92.6 pF, 15%   71.9 pF, 11.5% 70.2 pF, 11.3%
  fill added to the clock nets                 26%            4.2%           4.1%
  fill added to the other nets                 14%            12%            11.7%
  setup with fill (func, slow)                 -0.007 ns      +0.017 ns      +0.017 ns
  worst setup endpoint with fill               u_areg[1]'s    u_areg[1]'s    u_areg[1]'s
                                               stage 2 gate   stage 4 gate   stage 4 gate
  u_areg[1]'s stage 2 enable with fill         -0.007 ns      +0.149 ns      +0.154 ns
  hold with fill (fast)                        +0.062 ns      +0.114 ns      +0.114 ns
  Metal2, Metal3, Metal4 fill (um2)            2,097,126,     1,980,726,     1,980,758,
                                               1,852,601,     1,666,444,     1,666,485,
                                               1,873,091      1,781,218      1,781,273
  fill corners off the 5 nm grid               --             135,785        0
  kit's density deck on the GDS                passed         passed         passed
  Metal2 and Metal3 over the die               --             35.6%, 48.2%   35.6%, 48.2%
  ============================================ ============== ============== ==============

  The die densities of run r11's GDS were 36.9% and 50.0% (plan, section Seal ring and fill); Metal2 keeps 0.6 point over the kit's minimum of 35%.

  Trials that were not taken: scaling the clock nets' capacitance by their measured share (1.26 against 1.14) in a timing of run r23's bare extraction moved the stage 2 enable from +0.154 to +0.118 ns, against -0.007 ns with the real fill, so a per-class share in the ECO would not have found the path; the share of each net differs too much.

The utilization
  Not changed. The own check measures the final layout against 53% +/- 1.0 point, and the layout is run r23's, so it fails again at 54.27%. Where the area lies, from run r23's DEFs (runs r24 and r25 rebuilt the same): after global placement the standard cells took 1,342,231 um2 (logic and registers 1,225,090, buffers from synthesis and the placer 41,956, tie cells 67,401, spares 7,784); in the final layout they take 1,370,650 um2 (logic and registers 1,222,944, repair buffers 58,057 in 7,763 cells, hold buffers 36,631 in 4,132 cells, the clock tree 25,293 in 2,466 cells, tie cells 19,893, spares 7,784). The hold buffers, which the repairs add at a hold margin of 0.1 ns (4,132 cells: 675 after the placement repair, 1,326 after the clock tree, 3,154 after global routing, and the routed-database ECO's 743 in mode func and 235 in mode shift), and the repair buffers make up the growth. The margin stays as set in flow/place.mk; no trial with a smaller one was run.

Steps beside and after the sign-off command
-------------------------------------------

=================== ====== ====== ==================================================================================
Step                r24    r25    Figures of run r25
=================== ====== ====== ==================================================================================
equivalence-final   PASS   PASS   EQUIVALENT: the netlist after global placement against the RTL in 41 s, the final
                                  netlist against that netlist in 2 s
antenna             PASS   PASS   the kit's antenna decks, as shipped and per layer, no marker
fill-timing         PASS   PASS   with fill: setup +0.017 ns (func, slow) at u_areg[1]'s stage 4 gate enable, hold
                                  +0.114 ns (fast)
pll-views           PASS   PASS   38 figures in 6 views agree with the datasheet
own-checks          FAIL   FAIL   5 of 6; utilization 54.27% against 53% +/- 1.0 point; clock_tree, scan_shift,
                                  supply_current, clock_gates and xcheck_reset pass
spares-final        PASS   PASS   726 spares in 33 groups, each fixed at its place and orientation of insertion
pin-compat-release  PASS   PASS   release 1.1 rebuilt to its digests, 9 of 9 item classes as in its final DEF
gate-slack          PASS   PASS   118 enables, worst setup +0.151 ns and hold +0.669 ns (func, slow), hold +0.201 ns
                                  (fast)
pll-doc             PASS   PASS   PLL pin table written under this run's name
pad-slack           PASS   PASS   238 slacks of 42 ports in 2 modes at 2 corners, none negative (doc/pads.rst)
views               PASS   PASS   13 read-back checks of release 2.0's hand-off views
=================== ====== ====== ==================================================================================
