# Baotou-ISP

Baotou-ISP is a polarization-color demosaic chip for industrial cameras in IHP SG13G2. It takes 10-bit raw pixels from a sensor whose Bayer pattern is made of 2 x 2 polarizer quads, rebuilds every pixel in two coupled regression passes (a 7 x 7 color pass guided by local intensity, then a 5 x 9 angle pass guided by the color result) and sends S0, S1 and S2 for each color, nine 8-bit values a pixel, at up to 20 Mpix/s. The core runs at 120 MHz from an on-chip PLL (a black box), keeps its line window and box sums in twelve single-port SRAMs, and sits in a full ring of 62 pads. Configuration comes in over SPI.

![Final layout](doc/layout.png)

The picture is the routed layout of run r14 (commit 836b2ad), whose final DEF equals run r13's and run r15's, drawn without fill cells: the line-store and box-sum SRAM stacks against the north edge with the 150 um street between them, the PLL in the south-east corner, the logic south of the stacks and in the box-sum channels, and the ring of 62 pads with their bond pads.

## Release 1.0

Release 1.0 is commit 63ab9dc. One `make release` from a clean checkout of that commit (run r15, runs/r15.rst) rebuilt the chip from the RTL to the sealed, filled GDS, ran the sign-off command with its release bars, which held every recorded figure to run r14's, ended with SIGNOFF PASS, built and read back the hand-off views, and passed the project's own checks, the equivalence of the final netlist with the RTL, the kit's antenna deck and the fill timing in the same call. The views are listed in doc/integration.rst (section Hand-off views), and `make release` rebuilds them in build/views.

## Targets and results

Baotou-ISP is signed off under the limits of RTL freeze: one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 836b2ad (run r14, runs/r14.rst) ended with SIGNOFF PASS with all three goals met (pixel cycles, latency margin and die area), and the own checks, the equivalence of the final netlist with the RTL, the antenna decks, the fill timing, the views and the pad slack table passed in the same call. The release run r15 (commit 63ab9dc) rebuilt the same layout and matched every recorded figure. The chip is one level, so its flat timing in that run, in modes func and shift at the slow, typical and fast corners with extracted parasitics, is the chip's sign-off timing. Every figure below comes from run r14 (commit 836b2ad), which the release run r15 matched unless the row names another source.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Throughput, CLK cycles a pixel in the flush rows | at most 6.0 | 6.000 | sign-off bench and goals |
| Pixel latency, CLK cycles, workload run | at most 7 line times + 150 = 30,061 (line time 4,273 cycles) | 25,765 on the RTL, 25,765 on the final netlist | sign-off bench and gatesim |
| Testbench | every run passes | 11 of 11 runs on the RTL, on the synthesized and on the final netlist from three random starts and from all ones | sign-off bench and gatesim |
| Mutants, all modules | 26 of 30 | 26 of 30 | sign-off mutants |
| Mutants, control logic | 14 of 20 | 18 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% | 99.68% lines, 99.14% branches | sign-off coverage |
| Standard cells, synthesized | planned 72,000, at most 1.5 times that without buffers and ties | 73,533 (71,784 without buffers and ties), 86,702 in the final layout | sign-off size and placement |
| Die outline, frozen at RTL freeze | die at most 9,169,000 um2 | 2,537.28 x 3,613.68 um (9,168,918 um2), core 1,811.52 x 2,887.92 um at (362.88, 362.88) | sign-off goals, floorplan check |
| Core utilization, cells and macros over the core | 53% at RTL freeze | 53.35%, with the exact color-pass sums added after RTL freeze (52.79% at freeze, run r12) | `scripts/utilization.tcl` |
| Setup and hold, modes func and shift, slow, typical and fast corners, extracted | met | met; worst setup +0.293 ns (func, slow), worst hold +0.033 ns (shift, fast) | sign-off slack |
| Setup and hold with the metal fill, as a grounded net | met | met; worst setup +0.117 ns (func, slow), worst hold +0.086 ns (shift, fast) | `make fill-timing` |
| CLK insertion delay, skew, CLK to CLK40 skew at the output flops | 3.0 ns, 0.6 ns, 0.6 ns at every corner | 2.337 ns, 0.364 ns, 0.104 ns at the slow corner (the largest) | `scripts/clock_tree.sh` |
| PLL pin loads, REFCLK transition at the PLL | 60 fF, 1 ns | 8.2 fF on CLK and 35.7 fF on CLK40 at most, 0.036 ns | `scripts/clock_tree.sh` |
| Output window at the pads, both OCLK edges, 8 pF | 5.5 ns before to 1.5 ns after each edge | met at every corner; worst output setup +1.137 ns, hold +1.024 ns (slow) | sign-off slack, `make pad-slack` |
| Routing: router markers, opens, shorts, layers | none, signals at Metal5 and below | none | sign-off routing |
| Static IR drop, VDD and VDDA | 2% | 1.18% on VDD, 0.30% on VDDA | sign-off ir |
| VDDA current density | technology LEF's DC limits | 7.50 mA on a 10 um TopMetal1 strap (limit 150 mA), every layer within | `scripts/supply_current.sh` |
| Power, workload, typical corner | none given | 176.2 mW | sign-off power |
| Equivalence, final netlist against synthesis and against the RTL | proven | proven in full with SCAN_EN = 0 and TEST_MODE = 0 by the equivalence tool; sign-off's own comparison proved the next states of 7,929 of 9,249 registers and matched the rest in 64 random runs of 20,000 cycles | `make equivalence EQ_STAGE=6_final`, sign-off equiv and rtl |
| Scan | 10 chains, D[i] to OQ[i] | 10 of 10 chains shift on the final netlist, 925 to 926 cycles, lockup latches at each domain or edge change | `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown | none unknown | `scripts/xcheck_reset.sh` |
| LVS | clean | clean, 28 of 28 items | sign-off lvs |
| DRC and density | clean | clean, main and extra rules and density; 866 Pad.fR markers where the kit's bond pads meet their I/O cells, which sign-off does not count | sign-off drc |
| Antenna rules on the whole GDS, output pads included | clean | no marker from the kit's antenna deck, as shipped and in a per-layer form | `make antenna` |
| Spare cells | about 1% of the cells | 726 in 33 groups, inputs tied, outputs open | floorplan check |

## Status

The RTL was frozen at commit 17c7196 and changed once after, with its reason named in the commit: commit 35c7f8b makes the color-pass sums exact because the model self-check "noisy flat frame at EPS_COLOR 1" failed at 7.26 DN against the specification's 1.5 DN (design review finding 10). The die outline of RTL freeze is a fixed input of the floorplan, so the 1,531 cells that the change adds raise the utilization from 52.79% to 53.35% of the same core.

Closed: the specification, the bit-exact reference model, the RTL at full size with the exact color-pass sums (design review finding 10, 1.00 DN against 1.5 DN), the testbench with its eleven runs (scan mode with SCAN_EN and TEST_MODE at 1 in mid-frame included), the mutant and coverage bars, the constraints for modes `func` and `shift`, the PLL views, the flow from synthesis to a sealed, filled GDS with the frozen outline, the spare cells and the ECO on the routed database, the fill's coupling measured in timing, the hand-off views read back by the tools that use them, and sign-off.

Open, each with its figure and cause in the documents named:
- Design review finding 11 is a known limit of image quality: the 5 x 9 angle box leaves S1 and S2 up to 28 at unpolarized vertical step edges and up to 75 at horizontal ones in the reference model, against the project's own limit of 4. The latency limit of seven line times plus 150 cycles bounds the vertical reach and so the box to five rows (plan, section Angle pass; integration notes, section Image quality; model/misses).
- The PLL is a placeholder layout. DRC and LVS do not cover its contents, and its power is what its Liberty views state.
- The analog pads have a typical-only timing view, so paths that touch them are estimates.
- Scan mode (SCAN_EN or TEST_MODE at 1) is left out of every equivalence check. The scan shift simulation covers the chains, and the testbench's scan run the pins and the return to mode func.
- Sign-off's timing holds no metal fill. `make fill-timing` bounds its effect with the fill as a grounded net, and a floating-fill model is not available.
- Global routing ends with 2,907 tracks over the derated capacity below the box-sum stack (every edge still has free tracks), where the detailed router detours long nets that the ECO then repairs (runs/r13.rst).
- Sign-off's antenna item does not judge the nets into the output pads and bond pads, whose LEFs give no gate area, so `make antenna` runs the kit's antenna deck on the whole GDS.
- The testbench gaps listed as bench_* rows and the surviving mutants, each with its reason, in signoff/pending.

## Using the repository

The test command is `make ci`, which .ci/run calls. It runs the sign-off command's lock, design, bench and mutant checks, the flow through global placement with its log, floorplan and region density checks, the cases that the region density check and the outline and spare cell parts of the floorplan check must fail, the case that the antenna decks must mark, the equivalence check of that netlist, the early sign-off check on the placed layout, and the unit tests (`make unit`: the model self-checks, the runners of the project's own checks and the failing cases of the pad slack and PLL view checks).

| Command | What it does |
| --- | --- |
| `make ci` | the checks above, in about 8 minutes |
| `make place` | synthesis through detailed placement and placement repair, in build/flow |
| `make final`, `make finish` | the flow to the routed, merged GDS, the ECO on the routed database included, then the seal ring and fill in build/finish |
| `make equivalence`, `make early` | equivalence of a stage's netlist (EQ_STAGE, global placement by default) with the RTL, and the early sign-off check on a placed stage |
| `make signoff` | full rebuild, then the sign-off command on the sealed, filled layout with the equivalence of the final netlist, the kit's antenna deck, the fill timing and the PLL view check beside it, then the own checks (scripts/own_checks.sh), the PLL pin table, the hand-off views and the pad slack table; about 1.5 hours (1 h 28 min in run r14) alone on the machine; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make release` | the same with the sign-off command's release bars, which hold the figures to runs/signoff.csv |
| `make views` | the hand-off views in build/views from the final layout and the sign-off run, each read back (doc/integration.rst, section Hand-off views) |
| `make fill-timing` | timing of the final layout with and without the GDS's metal fill |
| `make pad-slack RUN="run NAME (commit HASH)"`, `make pll-doc RUN=...` | the generated slack tables of the pad list and the PLL pin table |
| `python3 model/make_case.py --help` | test cases from the reference model |

Required tools: the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator, KLayout and Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools listed with their versions in tools/README.rst, which also says which tool runs each step. build/ holds every result and is never committed.

## Documents

| Document | Contents |
| --- | --- |
| doc/plan.rst | the specification: processing, slot schedule, memories, clocks and resets, output timing, floorplan, ECO, fill, power |
| doc/interface.rst | pads, sensor and output formats, SPI frame, registers, where requests meet |
| doc/pads.rst | pad list, board timing and the slack at every pad |
| doc/pll.rst | the PLL's datasheet figures and the view lines that carry them |
| doc/integration.rst | hand-off views, supplies, package, board, image quality, spare cells and what the release does not cover |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/checks.rst | the project's own checks beside the sign-off command |
| runs/README.rst | the run table and the run records |
