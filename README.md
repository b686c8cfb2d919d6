# Baotou-ISP

Baotou-ISP is a polarization-color demosaic chip for industrial cameras in IHP SG13G2. It takes 10-bit raw pixels from a sensor whose Bayer pattern is made of 2 x 2 polarizer quads, rebuilds every pixel in two coupled regression passes (a 7 x 7 color pass guided by local intensity, then a 5 x 9 angle pass guided by the color result) and sends S0, S1 and S2 for each color, nine 8-bit values a pixel, at up to 20 Mpix/s. The core runs at 120 MHz from an on-chip PLL (a black box), keeps its line window and box sums in twelve single-port SRAMs, and sits in a full ring of 62 pads. Configuration comes in over SPI.

![Placed layout](doc/layout.png)

The picture is the placed layout of run r4 (commit 78c6189): the line-store and box-sum SRAM stacks against the north edge, the PLL in the south-east corner and the logic south of the stacks.

## Targets and results

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput, CLK cycles a pixel in the flush rows | at most 6.0 | 6.000 | bench workload, d933903 |
| Pixel latency, CLK cycles | at most 7 line times + 150 = 30,061 | 25,765 | bench workload, d933903 |
| Testbench | every run passes | 11 of 11 runs | `signoff --only lock,design,bench`, 0215395 |
| Mutants, all modules | 26 of 30 | 26 of 30 | `signoff --only mutants`, 0215395 |
| Mutants, control logic | 14 of 20 | 18 of 20 | `signoff --only mutants`, 0215395 |
| Coverage, lines and branches | 90% | 99.49% lines, 98.83% branches | `signoff --only coverage`, 0215395 |
| Standard cells | about 32,000 planned, 64,000 ceiling (96,000 synthesized) | 72,529 after synthesis | s1, 4d42b9a |
| Core utilization, cells and macros over the core | 53% | 54.4% | r4, 78c6189 |
| Setup slack at placement, func mode, slow corner | no worse than -0.42 ns | -0.220 ns at detailed placement, +0.142 ns after placement repair | t1, 29dc948 |
| Equivalence, placed netlist against the RTL | proven | proven (functional mode) | r4, 78c6189 |
| Scan | 10 chains, D[i] to OQ[i] | 10 chains of 902 to 903 flops, 35 lockup latches; shift simulation passes | r4, 78c6189 |
| CLK insertion delay, skew, CLK to CLK40 skew at the outputs | 3.0 ns, 0.6 ns, 0.6 ns | not yet built | |
| Output window at the pads | 5.5 ns before to 1.5 ns after each OCLK edge | not yet timed on a layout | |
| Static IR drop, VDD and VDDA | 2% | not yet run | |
| DRC and LVS | clean | not yet run | |

Every figure comes from the run and commit named. The design is not signed off.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the bit-exact reference model, the full RTL at full size, the self-checking testbench with its eleven runs, the mutant and coverage bars, the constraints for modes `func` and `shift`, the PLL views, and the flow through placement with scan chains, equivalence and the early constraint check.

Open:
- The clock trees, routing, the sealed and filled GDS and the first full sign-off run.
- Gate-level simulation of the newest runs (cuts, scan) has not been run. The mutant check has not been run again since its pending row was removed.
- Design review finding 11: the 5 x 9 angle box leaves S1 and S2 up to 28 at vertical and 75 at horizontal unpolarized step edges in the reference model, against the project's own limit of 4 (model/misses). Finding 10 holds on flat frames but not on a noisy frame at the eps floor.
- The cell count is more than twice the plan's estimate of 32,000, because each regression lane takes about 13,000 cells. ANGLE_LANES stays at 2 by the plan's rule (3 lanes give 93,079 cells).

Open items stand in signoff/pending, tb/pending and model/misses, each with its figure and cause. doc/design_review.rst gives the state of every review finding.

## Using the repository

The test command is `make ci`, which .ci/run calls. It runs the model self-checks, the sign-off command's lock, design, bench and mutant checks, the flow through global placement with its log and floorplan checks, the equivalence check of that netlist, and the early sign-off check on the placed layout.

| Command | What it does |
| --- | --- |
| `make ci` | the checks above, in about 10 minutes |
| `make place` | synthesis through detailed placement and placement repair, in build/flow |
| `make eqcheck`, `make early` | equivalence and the early sign-off check on a placed stage |
| `make signoff` | full rebuild and sign-off (not yet complete) |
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
