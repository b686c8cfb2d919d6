# Baotou-ISP

Baotou-ISP is a polarization-color demosaic chip for industrial cameras in IHP SG13G2. It takes 10-bit raw pixels from a sensor whose Bayer pattern is made of 2 x 2 polarizer quads, rebuilds every pixel in two coupled regression passes (a 7 x 7 color pass guided by local intensity, then a 5 x 9 angle pass guided by the color result) and sends S0, S1 and S2 for each color, nine 8-bit values a pixel, at up to 20 Mpix/s. The core runs at 120 MHz from an on-chip PLL (a black box), keeps its line window and box sums in twelve single-port SRAMs, and sits in a full ring of 62 pads. Configuration comes in over SPI.

![Final layout](doc/layout.png)

The picture is the routed layout of release 2.0 from run r23 (commit 003d94f), which runs r24 and r25 rebuilt byte for byte, drawn without fill cells. It shows the line-store and box-sum SRAM stacks against the north edge with the street between them, the PLL in the south-east corner, the logic south of the stacks and in the box-sum channels, and the ring of 62 pads with their bond pads, all where releases 1.0 and 1.1 have them.

## Release 2.0

Release 2.0 is release 1.1's function laid out again at lower power on the same floorplan and pins: the same outline, pad ring, pad order, bond pads, SRAM places and PLL place and halo, which `make pin-compat` holds to release 1.1's final layout. ECO 1 is in the sources (commit 9a7bd11), so ID reads 0xB702 and the registers behave as in release 1.1, but for one case: a settings write that lands within a few CLK cycles of a release of the pipeline reset is taken whole (commit bba33fa; interface page, section Revisions). Clock gates written into the RTL on the register banks that hold in most cycles, each enabled by the bank's whole load condition, a clock tree of inverters, and gates on the regression lanes' stages that open only when the registers behind them change bring the workload's power at the typical corner from 176.2 mW to 164.9 mW (runs/p1.rst, runs/p2.rst, runs/p3.rst, runs/r23.rst). The goal of release 2.0, at most 155 mW, is not met: the levers that keep every register's next state, which the equivalence tool proves against release 1.1's RTL, do not reach it, and the levers that change what registers hold (gates on the lanes opened by the stage before, u_asum's rings, a copy of u_csum's leaving column) could not be proved. The miss stands in signoff/pending.

One `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit ba03f5e (run r25, runs/r24.rst) ended with SIGNOFF OPEN: 28 checks passed and the goal power_mw stands open at 164.87 mW in signoff/pending, with every other goal met. It rebuilt run r23's layout byte for byte (commit 003d94f, runs/r23.rst), which holds the two RTL mends of release 2.0 (the settings copy at a pipeline reset release, commit bba33fa, and u_cstore's row assertions in scan shift, commit 7c520e9) and the flow changes that their layout needed (commits d66d198, fdaaa25 and 003d94f). Of the three steps beside and after the sign-off command that failed in run r23, two pass in run r25: the final netlist is proven equal to the RTL in two chained proofs (commit e2f798d), and the fill timing is met at +0.017 ns now that the metal fill keeps 2.0 um from the clock wires (commits 2a5e83a and ba03f5e). The own utilization check still finds 54.27% against its band of 53% +/- 1.0 point, so the call exited with 1. Run r24, of commit 2a5e83a, ended with SIGNOFF FAIL, because that commit's fill left corners off the kit's 5 nm grid (sign-off drc); commit ba03f5e mends it and checks every fill corner on the grid. No `make release` has been run for release 2.0: its release bars admit nothing open, so it cannot pass while power_mw is open. Runs r18 to r25 are recorded with their causes (runs/r18.rst to runs/r24.rst, which holds runs r24 and r25).

## Release 1.1 (ECO 1)

Release 1.1 is commit c767891: release 1.0 with ECO 1, a change in metal alone on release 1.0's routed database, which refuses a PLL_CFG write whose feedback divider (bits [7:0]) is not 6 and reads ID 0xB702 (runs/e1.rst). Run r16 (`make signoff SIGNOFF_ARGS=--record` from a clean checkout of ca449b2) and run r17 (`make release` from a clean checkout of c767891) signed it off with SIGNOFF PASS. Its ECO script, patches and sign-off configuration stay in that commit; `make rebuild-release REL=1.1` rebuilds its final layouts there and holds them to the digests of run b1.

## Release 1.0

Release 1.0 is commit 63ab9dc. One `make release` from a clean checkout of that commit (run r15, runs/r15.rst) ended with SIGNOFF PASS under the release bars. `make rebuild-release REL=1.0` rebuilds its final layout from that commit and holds it to its digest (run b1).

## Targets and results

Release 1.0's figures come from run r14 (commit 836b2ad), which runs r15 and r16 matched, release 1.1's from run r16 unless the row names another source, and release 2.0's from run r25 (commit ba03f5e), whose layout is run r23's, unless the row names another source. "The same" means the figure of the column before. The chip is one level, so its flat timing, in modes func and shift at the slow, typical and fast corners with extracted parasitics, is the chip's sign-off timing.

| Target | Limit | Release 1.0 | Release 1.1 (ECO 1) | Release 2.0 | Source |
| --- | --- | --- | --- | --- | --- |
| Power, workload, typical corner | release 2.0: at most 155 mW | 176.2 mW | the same | 164.9 mW, missed (signoff/pending); 164.6 mW in run r22, 169.1 mW in run r21 | sign-off power and goals |
| Throughput, CLK cycles a pixel in the flush rows | at most 6.0 | 6.000 | the same | the same | sign-off bench and goals |
| Pixel latency, CLK cycles, workload run | at most 7 line times + 150 = 30,061 (line time 4,273 cycles) | 25,765 on the RTL, 25,765 on the final netlist | the same | the same | sign-off bench and gatesim |
| Testbench | every run passes | 11 of 11 runs on the RTL, on the synthesized and on the final netlist from three random starts and from all ones | 12 of 12 runs with the patched testbench (new run pll_guard), on the RTL and on both netlists | 12 of 12 runs of the locked testbench on the RTL and on both netlists | sign-off bench and gatesim |
| Mutants, all modules | 26 of 30 | 26 of 30 | 26 of 30 | 28 of 30 | sign-off mutants |
| Mutants, control logic | 14 of 20 | 18 of 20 | 18 of 20 | 19 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% | 99.68% lines, 99.14% branches | the same | 99.68% lines, 99.12% branches | sign-off coverage |
| Standard cells, synthesized | planned 72,000, at most 1.5 times that without buffers and ties | 73,533 (71,784 without buffers and ties), 86,702 in the final layout | 73,753 in the patched RTL's own synthesis; the layout keeps release 1.0's 86,702 | 75,329 (73,736 without buffers and ties), 91,110 in the final layout | sign-off size and placement |
| Die outline, frozen at RTL freeze | die at most 9,169,000 um2 | 2,537.28 x 3,613.68 um (9,168,918 um2), core 1,811.52 x 2,887.92 um at (362.88, 362.88) | the same | the same | sign-off goals, floorplan check |
| Pads, bond pads, SRAMs, PLL and its halo, pins | release 2.0: those of release 1.1 | -- | -- | the same as release 1.1, 9 of 9 item classes | `make pin-compat` |
| Core utilization, cells and macros over the core | 53% at RTL freeze | 53.35% (52.79% at freeze, run r12) | the same | 54.27%, outside the own check's band of +/- 1.0 point (53.99% in run r22) | `scripts/utilization.tcl` |
| Setup and hold, modes func and shift, slow, typical and fast corners, extracted | met | met; worst setup +0.293 ns (func, slow), worst hold +0.033 ns (shift, fast) | the same | met; worst setup +0.151 ns (func, slow), worst hold +0.116 ns (fast) | sign-off slack |
| Setup and hold with the metal fill, as a grounded net | met | met; worst setup +0.117 ns (func, slow), worst hold +0.086 ns (shift, fast) | the same | met; worst setup +0.017 ns (func, slow) at u_areg[1]'s stage 4 gate enable, worst hold +0.114 ns (fast), with the fill kept 2.0 um off the clock wires; -0.007 ns in run r23 without that keep-out, +0.114 ns in run r22 | `make fill-timing` |
| CLK insertion delay, skew, CLK to CLK40 skew at the output flops | 3.0 ns, 0.6 ns, 0.6 ns at every corner | 2.337 ns, 0.364 ns, 0.104 ns at the slow corner (the largest) | the same | 2.508 ns and 0.465 ns at the slow corner; CLK to CLK40 0.239 ns at the slow corner, 0.074 ns typical, 0.058 ns fast; run r22: 2.366 and 0.391 ns, CLK to CLK40 0.605 ns | `scripts/clock_tree.sh` |
| Clock gates, test enable | SCAN_EN for every gate | 51, all on SCAN_EN | the same | 118, all on SCAN_EN; enables met in both modes, worst setup +0.151 ns (func, slow) | `scripts/clock_gates.py` |
| PLL pin loads, REFCLK transition at the PLL | 60 fF, 1 ns | 8.2 fF on CLK and 35.7 fF on CLK40 at most, 0.036 ns | the same | 33.8 fF on CLK and 34.0 fF on CLK40 at most, 0.050 ns | `scripts/clock_tree.sh` |
| Output window at the pads, both OCLK edges, 8 pF | 5.5 ns before to 1.5 ns after each edge | met at every corner; worst output setup +1.137 ns, hold +1.024 ns (slow) | the same | met at every corner; worst output setup +1.110 ns, hold +1.052 ns (slow) | sign-off slack, `make pad-slack` |
| Routing: router markers, opens, shorts, layers | none, signals at Metal5 and below | none | the same | none | sign-off routing |
| Global routing overflow, tracks over the derated capacity | none given | 2,907 (run r13) | the same | 1,414, no edge short of tracks (808 in run r22, 351 in runs r20 and r21, 2,288 in run r19, 499 in run r18, 427 with a density cap in the channels, run c1) | router log, runs/p3.rst, runs/c1.rst |
| Static IR drop, VDD and VDDA | 2% | 1.18% on VDD, 0.30% on VDDA | the same | 1.08% on VDD, 0.30% on VDDA | sign-off ir |
| VDDA current density | technology LEF's DC limits | 7.50 mA on a 10 um TopMetal1 strap (limit 150 mA), every layer within | the same | 7.50 mA on a 10 um TopMetal1 strap (limit 150 mA), every layer within | `scripts/supply_current.sh` |
| Equivalence, final netlist against synthesis and against the RTL | proven | proven in full with SCAN_EN = 0 and TEST_MODE = 0 by the equivalence tool; sign-off's own comparison proved 7,929 of 9,249 registers' next states and matched the rest in random runs | proven against the patched RTL | proven with SCAN_EN = 0 and TEST_MODE = 0 by the equivalence tool in two chained proofs, the netlist after global placement against the RTL (41 s) and the final netlist against that netlist (2 s); run r23's direct proof of the final netlist ended INCONCLUSIVE at its 900 s budget; sign-off's own comparison proved 7,948 of 9,288 registers' next states and matched the rest in 64 random runs of 20,000 cycles | `make equivalence-final`, sign-off equiv and rtl |
| Equivalence with release 1.1's RTL, mode func | release 2.0: proven | -- | -- | proven by the equivalence tool through the synthesized netlist, against release 1.1's RTL with release 2.0's settings copy applied (scripts/release_1.1_settings_copy.patch), without hints since commit e2f798d: 4.7 to 5.0 minutes in three runs, and about 5 minutes in the CI run of commit e2f798d (with synthesis's stages as hints it ran out of the 900 s budget in three of four CI runs) | `make equivalence-release` |
| Scan | 10 chains, D[i] to OQ[i] | 10 of 10 chains shift on the final netlist, 925 to 926 cycles | the same | 10 of 10 chains shift on the final netlist, 929 to 931 cycles | `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown | none unknown | the same | none unknown | `scripts/xcheck_reset.sh` |
| LVS | clean | clean, 28 of 28 items | the same | clean, 28 of 28 items | sign-off lvs |
| DRC and density | clean | clean, main and extra rules and density | the same | clean, main and extra rules and density | sign-off drc |
| Antenna rules on the whole GDS, output pads included | clean | no marker from the kit's antenna deck, as shipped and in a per-layer form | the same | no marker from the kit's antenna deck, as shipped and in a per-layer form | `make antenna` |
| Spare cells | about 1% of the cells | 726 in 33 groups, inputs tied, outputs open, each within 24 um of its placement | 5 spare gates of group g22 and one tie used, 721 left | 726 in 33 groups, all unused, each fixed at its place and orientation of insertion, tied and open | floorplan check, `make spares-final` |

## Status

The RTL was frozen at commit 17c7196. Each later change names its reason in its commit: 35c7f8b makes the color-pass sums exact (design review finding 10), 9a7bd11 folds ECO 1 into the sources, c4772db and a5e5be5 add the clock gates of release 2.0, each naming the line of run p1's power table behind it, d935db0 adds the lanes' gates that open on a change (the same table's line flops and latches), 0660c5e takes stage 1 off them again because make fill-timing failed on its gate, bba33fa makes the settings copy at a pipeline reset release wait for the toggle synchronizer (a write in the first CLK cycle after the release was copied unsynchronized and, when it turned the toggle from 1 to 0, never again), and 7c520e9 turns u_cstore's row assertions off in scan shift, where they fired in a legal state. The die outline of RTL freeze is a fixed input of the floorplan.

Closed for release 2.0: ECO 1 folded into the sources and the ECO's files and targets left in release 1.1's commit; the rebuild of releases 1.0 and 1.1 to committed digests (run b1); the power budget from the RTL's enables before any change (run p1); the clock gates at the banks' whole load conditions with SCAN_EN as test enable, proved equal to release 1.1's RTL; the clock tree of inverters; the routed-database ECO in both modes; the spare cells fixed at insertion with an exact check; the pin compatibility check against release 1.1; the count of clock gates by test-enable net; the clean-checkout sign-off runs r20 to r23 and r25, in which every check of the sign-off command passed (in run r24 the fill's grid failed drc); the fill timing, met in runs r21, r22, r24 and r25, with the metal fill kept 2.0 um off the clock wires since run r24 (missed by 7 ps in run r23 without that keep-out); the final netlist's proof against the RTL in two chained proofs (runs r24 and r25); release 1.1's proof in make ci without synthesis's stages as hints, which decided in about 5 minutes where three of four CI runs had run out of its 900 s budget; the lanes' gates that open on a change, proved equal to release 1.1's RTL (run p3); and the layout without pin swaps; the settings copy at a pipeline reset release and u_cstore's row assertions in scan shift, each with a unit test that fails on the RTL before the mend (runs/r23.rst); the clock tree limits, CLK to CLK40 at the output flops 0.239 ns at the slow corner in run r23 (0.605 ns in run r22), after the ECO stopped buffering clock nets (commit 4b908d5) and the tree's roots became sg13g2_inv_16 (commit fdaaa25); the clock slew at the typical corner, which the ECO now repairs (commit d66d198).

Open, each with its figure and cause in the documents named:
- Release 2.0's power is 164.9 mW in runs r23 to r25 against its goal of 155 mW (signoff/pending, runs/p2.rst, runs/p3.rst), so run r25 ends with SIGNOFF OPEN, not PASS. Five attempts were made. The pads, SRAMs and PLL draw 105.6 mW that gating cannot move, and the levers left (gates on the lanes opened by the stage before, 8.2 mW in a trial; u_asum's rings, 4.5 mW; a copy of u_csum's leaving column) change what registers hold, which the equivalence tool could not prove against release 1.1's RTL; the release 2.0 review counts that as a failure.
- No `make release` has been run for release 2.0: with the power goal open its bars cannot pass.
- The core utilization of the final layout of runs r23 to r25 is 54.27%, 0.27 point outside the own check's band of 53% +/- 1.0 point, so the own checks fail on it (signoff/pending). The requirement is 53% at RTL freeze, and the floorplan, core and die are those of RTL freeze. The standard cells take 1,342,231 um2 after global placement and 1,370,650 um2 in the final layout, where hold buffers take 36,631 um2 (4,132 cells at the repairs' hold margin of 0.1 ns), repair buffers 58,057 um2 and the clock tree 25,293 um2 (runs/r24.rst); no trial with a smaller hold margin was run.
- Global routing overflow varies between layouts that differ in a few cells (1,414 tracks in run r23, 808 in run r22, 351 in runs r20 and r21, 2,288 in r19, 499 in r18, 2,907 in release 1.0). In run r22 it lay at the west mouths of the two u_csum channels and in the lower channel, on u_csum's read-data and column nets (runs/p3.rst, runs/c1.rst). The SRAMs keep release 1.1's places, so the channels cannot widen, and a density cap in them (run c1) moved the overflow to their mouths (427 tracks); it was not taken. The detailed router ends with no violation.
- The unit tests of the two RTL mends have known limits: the settings copy test models the skew between the SPI bits and the toggle as one fixed delay on the data bits (0, 3 or 8 ns), and after a release with no write near it checks for at least one copy, not for exactly one; the scan entries of the core test show u_cstore's fault with two angle lanes only, since with one lane they pass on the old RTL as well (runs/r23.rst).
- The ECO's clock slew repair is a heuristic: it sizes a leaf inverter up or puts one buffer beside the pins over its aim, and it leaves clock gates' own clock pins, whose slew sign-off does not bound, as they are.
- Design review finding 11 is a known limit of image quality: the 5 x 9 angle box leaves S1 and S2 up to 28 at unpolarized vertical step edges and up to 75 at horizontal ones in the reference model, against the project's own limit of 4 (plan, section Angle pass; integration notes, section Image quality; model/misses).
- The PLL is a placeholder layout. DRC and LVS do not cover its contents, and its power is what its Liberty views state.
- The analog pads have a typical-only timing view, so paths that touch them are estimates.
- Scan mode (SCAN_EN or TEST_MODE at 1) is left out of every equivalence check. The scan shift simulation covers the chains, and the testbench's scan run the pins and the return to mode func.
- Sign-off's timing holds no metal fill. `make fill-timing` bounds its effect with the fill as a grounded net, and a floating-fill model is not available.
- Sign-off's antenna item does not judge the nets into the output pads and bond pads, whose LEFs give no gate area, so `make antenna` runs the kit's antenna deck on the whole GDS.
- The released layouts rebuild to their digests only at the flow's 8 threads.
- The testbench gaps listed as bench_* rows and the surviving mutants, each with its reason, in signoff/pending.

## Using the repository

The test command is `make ci`, which .ci/run calls. It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with its log, floorplan and region density checks, the equivalence of that netlist with the RTL and of release 1.1's RTL with this RTL's synthesized netlist, the early sign-off check on the placed layout, the cases that the region density check and the outline and spare cell parts of the floorplan check must fail, the case that the antenna decks must mark, and the unit tests (`make unit`: the model self-checks, the runners of the project's own checks and their failing cases).

| Command | What it does |
| --- | --- |
| `make ci` | the checks above, in 12 to 18 minutes |
| `make place` | synthesis through detailed placement and placement repair, in build/flow |
| `make final`, `make finish` | the flow to the routed, merged GDS, the ECO on the routed database in both modes included, then the seal ring and fill in build/finish |
| `make equivalence`, `make equivalence-release`, `make early` | equivalence of a stage's netlist (EQ_STAGE, global placement by default) with the RTL, of release 1.1's RTL with this RTL's synthesized netlist, and the early sign-off check on a placed stage |
| `make signoff` | full rebuild and the sign-off command on the sealed, filled layout, with the steps beside it (equivalence of the final netlist with the RTL, the kit's antenna deck, the fill timing, the PLL view check) and after it (the own checks, the spare check, release 1.1's rebuild and the pin compatibility check, the clock gate enables' slack, the PLL pin table, the pad slack table and the hand-off views); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make release` | the same with the sign-off command's release bars, which hold the figures to runs/signoff.csv |
| `make rebuild-release REL=1.0` or `REL=1.1` | the final layouts of a released commit, built in a worktree under build/releases with that commit's own make and held to runs/release_digests.sha256 |
| `make pin-compat`, `make spares-final`, `make clock-gates`, `make gate-slack` | the final layout against release 1.1's pads, macros and pins, the spare cells on the final database, the clock gates by test-enable net, and the slack of their enables |
| `make power-split`, `make bank-activity`, `make power-budget` | the power table by class and unit, the register banks' activity in the workload run, and the budget by line (POWER_RUN names the sign-off run) |
| `make views` | the hand-off views of the main line's layout, each read back (doc/integration.rst) |
| `make fill-timing` | timing of the final layout with and without the GDS's metal fill |
| `make pad-slack RUN="run NAME (commit HASH)"`, `make pll-doc RUN=...` | the generated slack tables of the pad list and the PLL pin table |
| `python3 model/make_case.py --help` | test cases from the reference model |

Required tools: the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator, KLayout and Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools listed with their versions in tools/README.rst, which also says which tool runs each step. build/ holds every result and is never committed.

## Documents

| Document | Contents |
| --- | --- |
| doc/plan.rst | the specification: processing, slot schedule, memories, clocks and resets, output timing, floorplan, fill, power, ECO 1 and release 2.0 |
| doc/interface.rst | pads, sensor and output formats, SPI frame, registers with the revisions of releases 1.0, 1.1 and 2.0, where requests meet |
| doc/pads.rst | pad list, board timing and the slack at every pad |
| doc/pll.rst | the PLL's datasheet figures and the view lines that carry them |
| doc/integration.rst | hand-off views, supplies, package, board, image quality, spare cells, releases 1.1 and 2.0 and what the releases do not cover |
| doc/design_review.rst | review findings, fixes and the tests that cover them, release 2.0's included |
| doc/checks.rst | the project's own checks beside the sign-off command |
| runs/README.rst | the run table and the run records (release 2.0: runs/b1.rst, p1.rst, p2.rst, r18.rst, r19.rst, r20.rst, r21.rst, c1.rst, p3.rst, r22.rst, r23.rst, r24.rst (runs r24 and r25)) |
