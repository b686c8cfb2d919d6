# Baotou-ISP

Baotou-ISP is a polarization-color demosaic chip for industrial cameras in IHP SG13G2. It takes 10-bit raw pixels from a sensor whose Bayer pattern is made of 2 x 2 polarizer quads, rebuilds every pixel in two coupled regression passes (a 7 x 7 color pass guided by local intensity, then a 5 x 9 angle pass guided by the color result) and sends S0, S1 and S2 for each color, nine 8-bit values a pixel, at up to 20 Mpix/s. The core runs at 120 MHz from an on-chip PLL (a black box), keeps its line window and box sums in twelve single-port SRAMs, and sits in a full ring of 62 pads. Configuration comes in over SPI.

![Final layout](doc/layout.png)

The picture is the routed layout of run r10 (commit 20c79e2), drawn without fill cells: the line-store and box-sum SRAM stacks against the north edge with the 150 um street between them, the PLL in the south-east corner, the logic south of the stacks and in the box-sum channels, and the ring of 62 pads with their bond pads.

## Targets and results

Layout figures come from sign-off's full run on run r8 unless the row names another source. The chip is one level, so its flat timing in that run is the chip's sign-off timing.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput, CLK cycles a pixel in the flush rows | at most 6.0 | 6.000 | sign-off bench, r8 (baff0da) |
| Pixel latency, CLK cycles | at most 7 line times + 150 = 30,061 | 25,765 | sign-off bench, r8 (baff0da) |
| Testbench | every run passes | 11 of 11 runs | sign-off bench, r8 (baff0da) |
| Mutants, all modules | 26 of 30 | 26 of 30 | sign-off mutants, r8 (baff0da) |
| Mutants, control logic | 14 of 20 | 18 of 20 | sign-off mutants, r8 (baff0da) |
| Coverage, lines and branches | 90% | 99.49% lines, 98.83% branches | sign-off coverage, r8 (baff0da) |
| Standard cells | about 32,000 planned, 64,000 ceiling | 72,035 after synthesis, 84,178 in the final layout | r8 (baff0da) |
| Core utilization, cells and macros over the core | 53% | 52.92%, core 1,811.52 x 2,887.92 um at (362.88, 362.88), die 2,537.28 x 3,613.68 um | `scripts/utilization.tcl`, r8 (baff0da) |
| Setup and hold, modes func and shift, slow, typical and fast corners, extracted | met | met; worst setup +0.056 ns (func, slow), worst hold +0.026 ns (shift, fast) | sign-off slack, r8 (baff0da) |
| CLK insertion delay, skew, CLK to CLK40 skew at the output flops | 3.0 ns, 0.6 ns, 0.6 ns at every corner | 2.463 ns, 0.241 ns, 0.065 ns at the slow corner | `scripts/clock_tree.sh`, r8 (baff0da) |
| PLL pin loads, REFCLK transition at the PLL | 60 fF, 1 ns | 26.8 fF at most, 0.035 ns | `scripts/clock_tree.sh`, r8 (baff0da) |
| Output window at the pads, both OCLK edges, 8 pF | 5.5 ns before to 1.5 ns after each edge | met at every corner | sign-off slack, r8 (baff0da) |
| Routing: router markers, opens, shorts, layers | none, signals at Metal5 and below | none | sign-off routing, r8 (baff0da) |
| Static IR drop, VDD and VDDA | 2% | 0.83% at most | sign-off ir, r8 (baff0da) |
| Equivalence, final netlist against synthesis and RTL | proven | proven in functional mode | sign-off equiv and rtl, r8 (baff0da) |
| Scan | 10 chains, D[i] to OQ[i] | 10 chains of 916 to 917 flops, lockup latches at each domain or edge change | r8 (baff0da) |
| LVS | clean | clean, 28 of 28 items | sign-off lvs, r8 (baff0da) and r10 (20c79e2) |
| DRC and density | clean | clean on r10; r8 had 4,233 markers, all on metal fill | r8 (baff0da); on r10 (20c79e2) DRC passes with density and the extra rules, 866 Pad.fR markers of the kit's bond pads not counted |

The figures of r8 predate the correction of the PLL's supply power in its Liberty views (commit 20c79e2), which adds 9 mW and the PLL's 6 mA to VDDA. Run r10 is the layout of that commit: every sign-off check but the decks and record has passed on it, and the full run was then stopped by the machine's out-of-memory killer before the decks ended (runs/r10.rst), with IR drop 1.11% on VDD and 0.30% on VDDA, CLK insertion 2.791 ns and skew 0.332 ns at the slow corner, 52.79% utilization, and scan shift on the final netlist passing 10 of 10 chains.

## Status

The RTL is ready to freeze at commit 17c7196 (functionally unchanged since): utilization 52.79% of the core in the final layout of run r10, core 1,811.52 x 2,887.92 um at (362.88, 362.88), die 2,537.28 x 3,613.68 um.

Closed: the specification, the bit-exact reference model, the RTL at full size, the testbench with its eleven runs, the mutant and coverage bars, the constraints for modes `func` and `shift`, the PLL views, and the flow from synthesis to a sealed, filled GDS (clock trees with CLK40 aligned to the output flops, routing with no router violation, seal ring and fill). On run r8 every sign-off check but DRC (fill rules) and record passed, LVS included. `make signoff` rebuilds the chip from a clean checkout and runs the sign-off command and the project's own checks.

Open:
- The design is not signed off. On run r10 every sign-off check has passed, in two runs: the full run, which the out-of-memory killer stopped during the decks, and a run of DRC and LVS alone, which both passed. The sign-off record (runs/signoff.csv) has not been written. `make signoff` has not yet run end to end from a clean checkout in one call; its stages were run one at a time.
- Design review finding 11: the 5 x 9 angle box leaves S1 and S2 up to 28 at vertical and 75 at horizontal unpolarized step edges in the reference model, against the project's own limit of 4 (model/misses). Finding 10 holds on flat frames but not on a noisy frame at the eps floor (7.26 DN against 1.5).
- The cell count is more than twice the plan's estimate of 32,000, because each regression lane takes about 13,000 cells. ANGLE_LANES stays at 2 by the plan's rule.
- The PLL is a placeholder layout; DRC and LVS do not cover its contents.

Open items stand in signoff/pending and model/misses, each with its figure and cause. doc/design_review.rst gives the state of every review finding, and runs/README.rst the run table.

## Using the repository

The test command is `make ci`, which .ci/run calls. It runs the sign-off command's lock, design, bench and mutant checks, the flow through global placement with its log and floorplan checks, the equivalence check of that netlist, the early sign-off check on the placed layout, and the unit tests (`make unit`: the model self-checks and the runners of the project's own checks).

| Command | What it does |
| --- | --- |
| `make ci` | the checks above, in about 10 minutes |
| `make place` | synthesis through detailed placement and placement repair, in build/flow |
| `make final`, `make finish` | the flow to the routed, merged GDS, then the seal ring and fill in build/finish |
| `make eqcheck`, `make early` | equivalence and the early sign-off check on a placed stage |
| `make signoff` | full rebuild, the sign-off command on the sealed, filled layout, and the project's own checks (scripts/own_checks.sh) |
| `python3 model/make_case.py --help` | test cases from the reference model |

Required tools: the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator, KLayout and Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools listed with their versions in tools/README.rst. build/ holds every result and is never committed.

## Documents

| Document | Contents |
| --- | --- |
| doc/plan.rst | the specification: processing, slot schedule, memories, clocks and resets, output timing, floorplan, power |
| doc/interface.rst | pads, sensor and output formats, SPI frame, registers, where requests meet |
| doc/pads.rst | pad list and board timing |
| doc/pll.rst | the PLL's datasheet figures and the views that carry them |
| doc/integration.rst | notes for chip integration and the board |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/checks.rst | the project's own checks beside the sign-off command |
| runs/README.rst | the run table and the run records |
