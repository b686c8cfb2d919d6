# Baotou-ISP

Baotou-ISP is a polarization-color demosaic chip for industrial cameras in IHP SG13G2. It takes 10-bit raw pixels from a sensor whose Bayer pattern is made of 2 x 2 polarizer quads, rebuilds every pixel in two coupled regression passes (a 7 x 7 color pass guided by local intensity, then a 5 x 9 angle pass guided by the color result) and sends S0, S1 and S2 for each color, nine 8-bit values a pixel, at up to 20 Mpix/s. The core runs at 120 MHz from an on-chip PLL (a black box), keeps its line window and box sums in twelve single-port SRAMs, and sits in a full ring of 62 pads. Configuration comes in over SPI.

![Final layout](doc/layout.png)

The picture is the routed layout of run r10 (commit 20c79e2), which run r11 rebuilt byte for byte, drawn without fill cells: the line-store and box-sum SRAM stacks against the north edge with the 150 um street between them, the PLL in the south-east corner, the logic south of the stacks and in the box-sum channels, and the ring of 62 pads with their bond pads.

## Targets and results

Baotou-ISP is signed off: one `make signoff` from a clean checkout of commit d88b34b (run r11, runs/r11.rst) rebuilt the chip to a sealed, filled GDS and ended with SIGNOFF PASS, and the project's own checks passed in the same call. Run r12 repeated it from a clean checkout of commit f8f0529 without `--record` (runs/r12.rst): SIGNOFF PASS with the record check holding all 19 recorded items to r11's figures, and in the same call the own checks, the equivalence of the final netlist with the RTL and the kit's antenna deck passed. Figures come from run r11, which r12 matched, unless the row names another source. The chip is one level, so its flat timing in that run, in modes func and shift at the slow, typical and fast corners with extracted parasitics, is the chip's sign-off timing.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Throughput, CLK cycles a pixel in the flush rows | at most 6.0 | 6.000 | sign-off bench, r11 (d88b34b) |
| Pixel latency, CLK cycles | at most 7 line times + 150 = 30,061 | 25,765 | sign-off bench, r11 (d88b34b) |
| Testbench | every run passes | 11 of 11 runs | sign-off bench, r11 (d88b34b) |
| Mutants, all modules | 26 of 30 | 26 of 30 | sign-off mutants, r11 (d88b34b) |
| Mutants, control logic | 14 of 20 | 18 of 20 | sign-off mutants, r11 (d88b34b) |
| Coverage, lines and branches | 90% | 99.49% lines, 98.83% branches | sign-off coverage, r11 (d88b34b) |
| Standard cells | about 32,000 planned, 64,000 ceiling | 72,002 after synthesis (70,250 without buffers and ties), 83,279 in the final layout | sign-off size and `scripts/utilization.tcl`, r11 (d88b34b) |
| Core utilization, cells and macros over the core | 53% | 52.79%, core 1,811.52 x 2,887.92 um at (362.88, 362.88), die 2,537.28 x 3,613.68 um | `scripts/utilization.tcl`, r11 (d88b34b) |
| Setup and hold, modes func and shift, slow, typical and fast corners, extracted | met | met; worst setup +0.531 ns (func, slow), worst hold +0.027 ns (shift, fast) | sign-off slack, r11 (d88b34b) |
| CLK insertion delay, skew, CLK to CLK40 skew at the output flops | 3.0 ns, 0.6 ns, 0.6 ns at every corner | 2.791 ns, 0.332 ns, 0.118 ns at the slow corner (the largest) | `scripts/clock_tree.sh`, r11 (d88b34b) |
| PLL pin loads, REFCLK transition at the PLL | 60 fF, 1 ns | 16.7 fF at most, 0.034 ns | `scripts/clock_tree.sh`, r11 (d88b34b) |
| Output window at the pads, both OCLK edges, 8 pF | 5.5 ns before to 1.5 ns after each edge | met at every corner; worst output setup +1.229 ns, hold +1.123 ns | sign-off slack, r11 (d88b34b) |
| Routing: router markers, opens, shorts, layers | none, signals at Metal5 and below | none | sign-off routing, r11 (d88b34b) |
| Static IR drop, VDD and VDDA | 2% | 1.11% on VDD, 0.30% on VDDA | sign-off ir, r11 (d88b34b) |
| VDDA current density | technology LEF's DC limits | 7.50 mA on a 10 um TopMetal1 strap (limit 150 mA), every layer within | `scripts/supply_current.sh`, r11 (d88b34b) |
| Power, workload, typical corner | none given | 162.6 mW | sign-off power, r11 (d88b34b) |
| Equivalence, final netlist against synthesis | proven | proven in full with SCAN_EN = 0 and TEST_MODE = 0 | sign-off equiv, r11 (d88b34b) |
| Equivalence, final netlist against RTL | proven | proved equal with SCAN_EN = 0 and TEST_MODE = 0 by the equivalence tool; sign-off's own comparison proved 7,848 of 9,168 registers and matched the other 1,320 in 64 random runs of 20,000 cycles | `make equivalence EQ_STAGE=6_final` in `make signoff`, r12 (f8f0529); sign-off rtl, r11 (d88b34b) |
| Placement density by floorplan region | no crowded region (review finding 12) | 51.7% at most after global placement, limit 65% | `scripts/region_density.tcl`, placement of d88b34b |
| Scan | 10 chains, D[i] to OQ[i] | 10 of 10 chains shift on the final netlist, 917 to 919 cycles, lockup latches at each domain or edge change | `scripts/scan_shift.sh`, r11 (d88b34b) |
| Four-state reset | no control output unknown | none unknown | `scripts/xcheck_reset.sh`, r11 (d88b34b) |
| LVS | clean | clean, 28 of 28 items | sign-off lvs, r11 (d88b34b) |
| DRC and density | clean | clean; 866 Pad.fR markers where the kit's bond pads meet their I/O cells, which sign-off does not count | sign-off drc, r11 (d88b34b) |
| Antenna rules on the whole GDS, output pads included | clean | no marker from the kit's antenna deck, as shipped and in a per-layer form | `make antenna` in `make signoff`, r12 (f8f0529) |

Run r11's routed layout is byte for byte that of run r10 (commit 20c79e2), whose checks had passed in two sign-off runs; r8 (baff0da) is the earlier layout, before the PLL's supply power was corrected in its Liberty views (runs/r10.rst).

## Status

The RTL was frozen at commit 17c7196: utilization 52.79% of the core in the final layout of run r11, core 1,811.52 x 2,887.92 um at (362.88, 362.88), die 2,537.28 x 3,613.68 um. Commit 35c7f8b has since made the color-pass sums exact (design review finding 10), which adds 1,531 cells at synthesis (73,566 in all). The figures in the table above are those of run r11, before that change, and no layout after it has been routed.

Closed: the specification, the bit-exact reference model, the RTL at full size, the testbench with its eleven runs, the mutant and coverage bars, the constraints for modes `func` and `shift`, the PLL views, the flow from synthesis to a sealed, filled GDS (clock trees with CLK40 aligned to the output flops, routing with no router violation, seal ring and fill), and sign-off: `make signoff` from a clean checkout ended with SIGNOFF PASS and the project's own checks passing (run r11), runs/signoff.csv holds that run's figures, and run r12 (commit f8f0529) passed again against them, with the final netlist's equivalence and the antenna decks in the same call.

Open:
- Design review finding 11: the 5 x 9 angle box leaves S1 and S2 up to 28 at vertical and 75 at horizontal unpolarized step edges in the reference model, against the project's own limit of 4 (model/misses).
- With the exact color-pass sums the floorplan sizes the die to 2,537.28 x 3,636.36 um, above the RTL-freeze outline (signoff/pending).
- The cell count is more than twice the plan's estimate of 32,000, because each regression lane takes about 13,000 cells. ANGLE_LANES stays at 2 by the plan's rule.
- The PLL is a placeholder layout; DRC and LVS do not cover its contents, and its power is what its Liberty views state.
- Scan mode (SCAN_EN or TEST_MODE at 1) is left out of every equivalence check; the scan shift simulation covers the chains.
- Sign-off's antenna item does not judge the nets into the output pads and bond pads, whose LEFs give no gate area; `make antenna` runs the kit's antenna deck on the whole GDS instead, and found no marker on the GDS of run r12.
- Sign-off's timing holds no metal fill. `make fill-timing` times the final layout with the GDS's fill as a grounded net, and on the build of run r12 every slack stayed met (setup 0.288 ns, hold 0.021 ns at worst, runs/f1.rst). It is not yet part of `make signoff`.

Open items stand in signoff/pending and model/misses, each with its figure and cause. doc/design_review.rst gives the state of every review finding, and runs/README.rst the run table.

## Using the repository

The test command is `make ci`, which .ci/run calls. It runs the sign-off command's lock, design, bench and mutant checks, the flow through global placement with its log, floorplan and region density checks, the cases that the region density check and the outline and spare cell parts of the floorplan check must fail, the case that the antenna decks must mark, the equivalence check of that netlist, the early sign-off check on the placed layout, and the unit tests (`make unit`: the model self-checks and the runners of the project's own checks).

| Command | What it does |
| --- | --- |
| `make ci` | the checks above, in about 10 minutes |
| `make place` | synthesis through detailed placement and placement repair, in build/flow |
| `make final`, `make finish` | the flow to the routed, merged GDS, then the seal ring and fill in build/finish |
| `make equivalence`, `make early` | equivalence of a stage's netlist (EQ_STAGE, global placement by default) with the RTL, and the early sign-off check on a placed stage |
| `make signoff` | full rebuild, the sign-off command on the sealed, filled layout, the project's own checks (scripts/own_checks.sh), the equivalence of the final netlist with the RTL and the kit's antenna deck, about 100 minutes (1 h 41 min in run r12) and 15 GB alone on the machine; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make fill-timing`, `make test-fill-timing` | timing of the final layout with and without the GDS's metal fill, in about 5 minutes at two threads, and the case of fill at the routing spacing that it must fail on, in about 7 minutes |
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
