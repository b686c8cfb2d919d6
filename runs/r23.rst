Run r23: release 2.0 with the settings copy and u_cstore's assertions mended
=========================================================================

A clean clone of commit 003d94f ran ``make signoff SIGNOFF_ARGS=--record RUN="run r23 (commit 003d94f)"`` in one call, with build/ linked to an empty folder. It holds the two RTL mends of the issue "Two RTL faults" (commits bba33fa and 7c520e9) and the three flow changes that their layout needed (commits d66d198, fdaaa25 and 003d94f). Its stage and ECO figures equal those of trial m1g of the main line's build (below) to the last digit; the two final DEFs were not compared, since the next trial overwrote that build. The call rebuilt the chip in about 12 minutes and ran the sign-off command, most of it DRC with the kit's extra rules (4,316 s) and LVS (3,864 s); the whole call took 99 minutes. The sign-off command wrote runs/signoff.csv anew::

  baotou: PASS  lvs          28 of 28 items passed, 3864 s
  baotou: PASS  drc          3 of 3 items passed, 4316 s
  baotou: OPEN  goals        3 of 4 items passed, 0 s
          fail power_mw: 164.87 (at most 155) [open: ...]
  baotou: SIGNOFF OPEN baotou (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check of the sign-off command passed; the only open item of the command is release 2.0's goal of 155 mW (164.87 mW, signoff/pending). Three steps beside and after it failed, so ``make signoff`` exited with 1: the final netlist's proof against the RTL (INCONCLUSIVE), the fill timing (-0.007 ns) and the own checks (utilization 54.27%). The own clock tree check, which failed in run r22, passes.

The two RTL faults
------------------

Settings copy at a pipeline reset release (commit bba33fa)
  Cause. The register file loaded the settings shadows on the first CLK edge after every release of clk_core_rst_n (``load = ~loaded | ...``), whatever the SPI side was doing, and u_toggle_sync and toggle_seen both left reset at 0. A write whose 24th SCLK edge landed in that first cycle was copied without synchronization, and when it turned settings_toggle from 1 to 0 the synchronized toggle equalled toggle_seen, so it was never copied again. This breaks the interface page's rule that a copy comes at least two CLK cycles after the write (Where requests meet, row "SPI write while the pipeline copies the settings"). Release 1.1's RTL has the same copy.

  Fix. A two-bit warm-up count replaces the loaded flag (rtl/reg_file.sv). The first copy after a release comes on the third CLK edge, once u_toggle_sync has been clocked twice, and takes the synchronized toggle as seen, so a write that it catches half way reads as a change and is copied again, at most six CLK edges after the release. The copy still comes whatever the toggle, which keeps the reload after a lock loss that follows an even number of writes (design review finding 7), and the shadows' gate keeps the whole load term as its enable.

  Figures. ``tests/unit/settings_copy_run.sh`` (reg_file alone in the simulator, nine cases, one of them a wrong expected value that must fail): on the RTL of commit 1344f29, 7 of 9 as expected; the sweep of an EPS_COLOR write that turns the toggle from 1 to 0 over 101 positions around the first CLK edge after the release failed in 33 positions for each of 0, 3 and 8 ns of skew on the data bits (at 1 ns before that edge the only copy came 1 ns after the write, and with 3 ns of skew the shadow kept 0x0040 while EPS_COLOR read 0x1234), and the copy-timing case failed. On commit bba33fa, 9 of 9 as expected. ``make equivalence-release`` proves release 1.1's RTL with the same mend applied (scripts/release_1.1_settings_copy.patch) equal to this RTL's synthesized netlist in mode func: EQUIVALENT; without the patch the proof ended INCONCLUSIVE at its 900 s budget, so the target failed.

u_cstore's row assertions in scan shift (commit 7c520e9)
  Cause. The release 2.0 gates of u_cstore's address and write registers take SCAN_EN as test enable, so in shift these registers load in every cycle. The assertions own_row_found and other_row_found were disabled only by reset, so a scan entry in mid-frame, a legal state (plan, section Modes), stopped the simulation at color_store.sv:314.

  Fix. Both assertions take the scan-mode disable that the other assertions of the core already have. No logic changes.

  Figures. ``tests/unit/core_run.sh`` gained 20 scan entries (five seeds in each of the first line, the middle, the flush and the drain, clock at 20 MHz during the shift, random inputs for 1,300 cycles, then the plan's exit sequence and exact checks of every later frame). With two angle lanes: 14 passed and 20 failed on the RTL of commit bba33fa, every scan run at own_row_found; 34 passed on commit 7c520e9. A side run of 192 entries for each lane count found no other assertion of the core firing. With one lane the new runs pass on the old RTL too, so they show the fault with two lanes only.

Layout: causes and fixes
------------------------

The RTL change moved the placement, and the first layout of it failed checks that run r22's layout had passed. Each trial came from the full flow at 8 threads in the main line's build folder and was judged by ``signoff run signoff/baotou.toml --only power,slack,clocks,electrical``, ``make fill-timing`` and, from trial m1d on, ``scripts/clock_tree.sh``. DRC, LVS and the rest of the sign-off were not run on the trials.

===== =================================================================== ======== ========= ======== ============ =====================
Trial Change                                                              Power,   Setup,    Hold,    Fill timing  Clock tree, slow:
                                                                          mW       ns        ns       (func, slow) insertion, skew
===== =================================================================== ======== ========= ======== ============ =====================
m1a   RTL of bba33fa, flow of commit 1344f29                              165.28   +0.124    +0.113   not run      not run
m1b   ECO clock slew repair, clock gates' pins included                   --       --        +0.001   not run      not run
m1c   clock gates' pins left out (commit d66d198)                         165.48   +0.114    +0.113   -0.102 ns    not run
m1d   m1c with a repair price of area of 20 (not taken)                   165.49   +0.120    +0.113   -0.105 ns    3.674, 0.653 ns
m1e   CLK root sg13g2_inv_16 (commit fdaaa25)                             164.76   -0.160    +0.113   -0.398 ns    not run
m1f   ECO at sign-off's capacitance scaling                               164.84   +0.058    +0.114   -0.168 ns    2.505, 0.464 ns
m1g   m1f with the fill's share of 1.15 at the slow corner and a 0.1 ns   164.87   +0.151    +0.116   -0.007 ns    not run
      setup margin (commit 003d94f)
m1h   m1g with a fill share of 1.25 (not taken)                           164.93   +0.160    +0.117   -0.013 ns    not run
m1i   m1g with the clock gates' setup checks derated by 2 in the repair   not run  not run   not run  not run      not run
      (not taken)
===== =================================================================== ======== ========= ======== ============ =====================

Power, setup and hold are sign-off's (workload at the typical corner; func at the slow corner; hold over the modes and corners). Trials m1a and m1b were built in a session whose build folder was lost, and only the figures above were kept from them.

m1a
  Sign-off's clocks check failed at the typical corner: 226.22 ps at u_csum.leave_halves[1]'s clock pin against 150 ps, 47 of 9,327 register and SRAM clock pins over. The tree builder had left the leaf clkbuf_leaf_134 on an sg13g2_inv_1 driving a single register 368 um away, and many other leaves on sg13g2_inv_1.

m1b
  The ECO gained a clock slew repair at the typical corner (aim 0.135 ns): leaf inverters sized up, or an sg13g2_buf_8 beside the pins over the aim. One such buffer at the far end of a long leaf delayed the clock gate u_column_gate by 0.314 ns at the fast corner, which the ECO's own timing did not show, and sign-off's hold fell to +0.001 ns.

m1c
  Clock gates' own clock pins are left out of the repair (sign-off does not bound them), and 56 leaf drivers were sized up with no buffer added. The clocks check passed; the fill timing failed at -0.102 ns on u_areg[1]'s stage 4 gate enable, where the ECO's setup repair had stopped at +0.157 ns against its 0.4 ns margin (RSZ-9933: further steps gained less than they cost).

m1d
  A price of 20% of area for each percent of the period let the repair go no further (+0.156 ns), so it was not taken. The own clock tree check failed: CLK insertion 3.674 ns and skew 0.653 ns at the slow corner against 3.0 and 0.6 ns. The tree builder had given the CLK root an sg13g2_inv_1 about 900 um from u_mux_clk, which drove 122 fF with a 0.69 ns edge and took 1.0 ns of the insertion, and it warned that it built the tree for 8.0 times its slew and load limits. The same weak branches took most of the fill's loss on the gate enables: at u_areg[1]'s stage 4 gate the launching flops' clock grew by 0.45 ns with the fill and the gate's by 0.28 ns.

m1e
  With an sg13g2_inv_16 root (commit fdaaa25) the root stands beside the multiplexer, and the builder's estimate fell from 3.36 to 3.77 ns to 2.14 to 2.29 ns (skew 147 ps, built for 1.6 times its limits). Sign-off's slack check then failed at -0.160 ns from u_csum.enter_halves[0] to u_csum.ring[0][2][64], through an sg13g2_a22oi_1 that drove 80 fF with a 1.06 ns edge. The ECO had timed the path at +0.146 ns, on nominal capacitance; sign-off scales it by 1.12 at the slow corner.

m1f
  The ECO reads its extraction back with sign-off's scaling (commit 003d94f). It saw -0.168 ns before its repair and left +0.058 ns in sign-off; the own clock tree check passed (insertion 2.505 ns, skew 0.464 ns, CLK to CLK40 0.238 ns at the slow corner). The fill took 0.15 to 0.39 ns off the box sums and the lane stages' gate enables (-0.168 ns).

m1g
  The metal fill adds 92.6 pF to the 623.3 pF of the nets at nominal (15%), and the ECO's 0.4 ns margin was never reached, so the slow corner now takes that share on top of sign-off's scaling and the margin is 0.1 ns. The ECO saw -0.567 ns before its repair and -0.077 ns after it, stopped again on u_areg[1]'s stage 4 gate enable, and sign-off's setup rose to +0.151 ns. With the fill the worst slack is -0.007 ns, at u_areg[1]'s stage 2 gate enable, which lost 0.32 ns: its launching registers sit deeper in the clock tree than the gate, and the fill slows that part of the tree too, so the even share underrates its loss.

m1h
  A share of 1.25 left the fill timing at -0.013 ns, on the same enable. Not taken.

m1i
  Derating the gates' setup checks by 2 during the repair (0.19 ns more) held the repair on the stage 4 enable that it cannot mend, and it left the other paths: the ECO's closing figure was -0.236 ns against m1g's -0.086 ns. The run was stopped after its ECO and not taken.

Results
-------

=================================== ========== ==========
Figure                              r22        r23
=================================== ========== ==========
power, workload, typical            164.55 mW  164.87 mW
worst setup, sign-off (func, slow)  +0.262 ns  +0.151 ns
worst hold, sign-off (fast)         +0.096 ns  +0.116 ns
setup with fill (func, slow)        +0.114 ns  -0.007 ns,
                                               missed
hold with fill (fast)               +0.081 ns  +0.062 ns
synthesized cells                   75,279     75,329
cells without buffers and ties      73,468     73,736
placed cells, utilization           89,229,    91,110,
                                    53.99%     54.27%
clock gates                         118        118
global-route overflow (tracks)      808        1,414
ECO hold buffers, func and shift    924, 322   743, 235
CLK insertion, skew (slow)          2.366,     2.508,
                                    0.391 ns   0.465 ns
CLK to CLK40 at the output flops    0.605 ns,  0.239 ns
(slow)                              missed
PLL CLK and CLK40 loads, most       9.2,       33.8,
                                    11.6 fF    34.0 fF
output window, worst setup and      +1.339,    +1.110,
hold (slow)                         +0.634 ns  +1.052 ns
static IR drop on VDD               1.09%      1.08%
mutants, all and control            28 of 30,  28 of 30,
                                    19 of 20   19 of 20
coverage, lines and branches        99.68%,    99.68%,
                                    99.12%     99.12%
final netlist against the RTL       EQUIVALENT INCONCLUSIVE
=================================== ========== ==========

Sign-off's rtl check proved 7,948 of 9,288 registers' next states, every register's clock and reset and every macro input, and matched the rest in 64 random runs of 20,000 cycles. The surviving mutants are the three listed in signoff/pending (u_cstore's read enable, the scan tap's tie, the receive FIFO's arming).

Steps beside and after the sign-off command
-------------------------------------------

=================== ====== ====================================================================================
Step                Result Figures
=================== ====== ====================================================================================
equivalence-final   FAIL   INCONCLUSIVE at the 900 s budget, 517 compare points open; run again alone after
                           the call: INCONCLUSIVE, 324 open, in data cones of 6,000 to 7,600 gates
antenna             PASS   the kit's antenna decks, as shipped and per layer, no marker
fill-timing         FAIL   with fill: setup -0.007 ns (func, slow) at u_areg[1]'s stage 2 gate enable,
                           hold +0.062 ns (shift, fast)
pll-views           PASS   38 figures in 6 views agree with the datasheet
own-checks          FAIL   5 of 6; utilization 54.27% against 53% +/- 1.0 point; clock_tree: insertion
                           2.508 ns, skew 0.465 ns, CLK to CLK40 0.239 ns at the slow corner; 118 clock
                           gates, all on SCAN_EN; scan chains of 929 to 931 shift cycles; four-state reset
                           check and VDDA current passed
spares-final        PASS   726 spares in 33 groups, each fixed at its place and orientation of insertion
pin-compat-release  PASS   release 1.1 rebuilt to its digests, 9 of 9 item classes as in its final DEF
gate-slack          PASS   118 enables, worst setup +0.151 ns and hold +0.669 ns (func, slow), hold +0.201 ns
                           (fast)
pll-doc             PASS   PLL pin table written under this run's name
pad-slack           PASS   238 slacks of 42 ports in 2 modes at 2 corners, none negative (doc/pads.rst)
views               PASS   13 read-back checks of release 2.0's hand-off views
=================== ====== ====================================================================================

Open after this run
-------------------

The final netlist's proof. Run r22's final netlist was proven in about a minute, and ``make equivalence`` on the placed netlist of this RTL passes in make ci. The same proof on this run's netlists before the routed-database ECO (5_2_route_pre_eco) and after its run in mode func ended INCONCLUSIVE as well (341 and 340 points open), each with 54 registers of the RTL without a partner, so the proof gets harder between global placement and detailed routing, before the ECO. After the run, the netlists after the placement repair (3_6_place_repair_timing) and after the clock tree (4_cts) ended INCONCLUSIVE too (345 and 300 points open), while the netlist after global placement is proven in make ci (commit 3ae1cb4). The placement repair of this RTL (flow/place_repair.tcl, without pin swaps) therefore leaves a netlist that the tool cannot decide within its budget, where run p3's layouts after the same repair were proven in about a minute; what in its changes makes the difference was not found.

The fill timing. The ECO times the fill as an even 15% of the capacitance at the slow corner, and its setup repair stops on u_areg[1]'s stage 4 gate enable (+0.002 ns with the fill), which sizing alone cannot mend. The stage 2 enable, +0.317 ns without the fill, loses 0.32 ns with it, more than the even share gives it, so the repair never took it up.

The utilization. The cell area is 1,370,672 um2 against 1,355,810 um2 in run r22; the split of the growth between the tree, the ECO's sizing and the RTL change was not measured.

No ``make release`` was run: its bars admit nothing open, and the power goal is open.


After the run
-------------

The final netlist's proof (commit e2f798d). The placement repair and the later stages only size, buffer and add cells, so the final netlist was proved against the netlist after global placement, which the RTL proof reaches through synthesis's stages. Each proof below ran by hand with the job of tools/eqcheck.yaml, 4 threads, on this run's netlists:

================================================================ ============= ======
Golden against candidate                                         Verdict       Wall
================================================================ ============= ======
RTL against the netlist after global placement (stages as hints) EQUIVALENT    23 s
netlist after global placement against the final netlist         EQUIVALENT    1 s
netlist after global placement against the netlist after the     EQUIVALENT    1 s
placement repair
RTL against the final netlist, with the netlists after global    INCONCLUSIVE  900 s
placement, the placement repair and the clock tree added to the
stages                                                           (313 open)
the placed netlist against the final netlist with one            INCONCLUSIVE  640 s
sg13g2_and2_1 turned into sg13g2_or2_1                           (search)
================================================================ ============= ======

``make equivalence-final`` now runs the first two proofs, whose claims chain, and passes only when both are proved. It has not yet run through make on a final layout.

Release 1.1's proof (commit e2f798d). On the inputs of the CI run of commit 402478e, which had failed, ``make equivalence-release``'s job proved release 1.1's patched RTL equal to the synthesized netlist in 7.0 minutes with synthesis's stages as hints (6.0 with this RTL's reference added as a hint); the report showed that the stages, tried first as a ladder from the golden, did not hold (2,855 points open) before the search without them proved it. Without hints the proof took 5.0, 4.7 and 4.8 minutes in three runs. The target now runs without hints, and make ci on commit e2f798d passed 10 of 10 checks in 13 minutes, with this proof in about 5.

The fill timing. Measured on this run's bare and filled extractions, the metal fill added 26% to the capacitance of the 2,600 clock nets and 14% to the other nets, and it delayed the clock at the launching flop of the stage 2 gate enable's worst path by 0.333 ns (2.131 to 2.464 ns at the slow corner), more than the gate's own clock. The fill kept 0.5 um from every wire of its layer and took no account of the layers above and below.
