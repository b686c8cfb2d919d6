# Baotou-ISP

Baotou-ISP is a polarization-color demosaic chip for industrial cameras in IHP SG13G2. It takes 10-bit raw pixels from a sensor whose Bayer pattern is made of 2 x 2 polarizer quads, rebuilds every pixel in two coupled regression passes (a 7 x 7 color pass guided by local intensity, then a 5 x 9 angle pass guided by the color result) and sends S0, S1 and S2 for each color, nine 8-bit values a pixel, at up to 20 Mpix/s. The core runs at 120 MHz from an on-chip PLL (a black box), keeps its line window and box sums in twelve single-port SRAMs, and sits in a full ring of 62 pads. Configuration comes in over SPI.

![Final layout](doc/layout.png)

The picture is the routed layout of run r14 (commit 836b2ad), whose final DEF equals that of runs r13, r15 and r16 for release 1.0, drawn without fill cells. Release 1.1 differs from it in 16 nets near spare group g22, too small to see at this scale. It shows the line-store and box-sum SRAM stacks against the north edge with the 150 um street between them, the PLL in the south-east corner, the logic south of the stacks and in the box-sum channels, and the ring of 62 pads with their bond pads.

## Release 1.1 (ECO 1)

Release 1.1 is release 1.0 with ECO 1, a change in metal alone: a PLL_CFG write whose feedback divider (bits [7:0]) is not 6 is refused, and ID reads 0xB702. The RTL, testbench and document changes are patches in eco/ that `make eco1-sources` applies to a copy of the sources in build/eco1/src, and the ECO is a script (eco/eco1.tcl) on release 1.0's final routed database that connects five spare gates of group g22 and routes the 15 touched nets again (runs/e1.rst). Release 1.1 is commit c767891. One `make signoff SIGNOFF_ARGS=--record` from a clean checkout (run r16, commit ca449b2, runs/r16.rst) rebuilt release 1.0, applied the ECO and signed off both `baotou` and `baotou_eco1` with SIGNOFF PASS, and one `make release` from a clean checkout of the commit that holds that record (run r17, commit c767891, runs/r17.rst) passed both under the release bars. `make views` builds release 1.1's hand-off views in build/views, and `make views-release-1.0` release 1.0's in build/views_release_1.0 (doc/integration.rst, section Release 1.1).

## Release 1.0

Release 1.0 is commit 63ab9dc. One `make release` from a clean checkout of that commit (run r15, runs/r15.rst) rebuilt the chip from the RTL to the sealed, filled GDS, ran the sign-off command with its release bars, which held every recorded figure to run r14's, ended with SIGNOFF PASS, built and read back the hand-off views, and passed the project's own checks, the equivalence of the final netlist with the RTL, the kit's antenna deck and the fill timing in the same call. Its layout is rebuilt unchanged by every later `make signoff` and `make release`.

## Targets and results

Both releases are signed off under the limits of RTL freeze. One `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit ca449b2 (run r16, runs/r16.rst) ended with SIGNOFF PASS for release 1.0 (`baotou`) and for ECO 1 (`baotou_eco1`), with all goals met, and every step beside and after both sign-off runs passed in the same call. The release run r17 (commit c767891) rebuilt both and matched every recorded figure. Release 1.0's figures below come from run r14 (commit 836b2ad), which runs r15 and r16 matched; release 1.1's come from run r16 unless the row names another source, and "the same" means that run r16 measured release 1.0's figure again on the ECO's layout. The chip is one level, so its flat timing, in modes func and shift at the slow, typical and fast corners with extracted parasitics, is the chip's sign-off timing.

| Target | Limit | Release 1.0 | Release 1.1 (ECO 1) | Source |
| --- | --- | --- | --- | --- |
| Throughput, CLK cycles a pixel in the flush rows | at most 6.0 | 6.000 | the same | sign-off bench and goals |
| Pixel latency, CLK cycles, workload run | at most 7 line times + 150 = 30,061 (line time 4,273 cycles) | 25,765 on the RTL, 25,765 on the final netlist | the same | sign-off bench and gatesim |
| Testbench | every run passes | 11 of 11 runs on the RTL, on the synthesized and on the final netlist from three random starts and from all ones | 12 of 12 runs with the patched testbench (new run pll_guard), on the RTL and on both netlists; release 1.0's testbench fails on both netlists only at the ID reads of 4 runs | sign-off bench and gatesim |
| Mutants, all modules | 26 of 30 | 26 of 30 | 26 of 30 on the patched RTL and testbench | sign-off mutants |
| Mutants, control logic | 14 of 20 | 18 of 20 | 18 of 20, the new PLL_CFG guard among them | sign-off mutants |
| Coverage, lines and branches | 90% | 99.68% lines, 99.14% branches | the same | sign-off coverage |
| Standard cells, synthesized | planned 72,000, at most 1.5 times that without buffers and ties | 73,533 (71,784 without buffers and ties), 86,702 in the final layout | 73,753 in the patched RTL's own synthesis (71,857 without buffers and ties); the layout keeps release 1.0's 86,702 | sign-off size and placement |
| Die outline, frozen at RTL freeze | die at most 9,169,000 um2 | 2,537.28 x 3,613.68 um (9,168,918 um2), core 1,811.52 x 2,887.92 um at (362.88, 362.88) | the same | sign-off goals, floorplan check |
| Core utilization, cells and macros over the core | 53% at RTL freeze | 53.35%, with the exact color-pass sums added after RTL freeze (52.79% at freeze, run r12) | the same | `scripts/utilization.tcl` |
| Setup and hold, modes func and shift, slow, typical and fast corners, extracted | met | met; worst setup +0.293 ns (func, slow), worst hold +0.033 ns (shift, fast) | the same | sign-off slack |
| Setup and hold with the metal fill, as a grounded net | met | met; worst setup +0.117 ns (func, slow), worst hold +0.086 ns (shift, fast) | the same: +0.117 ns, +0.086 ns | `make fill-timing` |
| CLK insertion delay, skew, CLK to CLK40 skew at the output flops | 3.0 ns, 0.6 ns, 0.6 ns at every corner | 2.337 ns, 0.364 ns, 0.104 ns at the slow corner (the largest) | the same | `scripts/clock_tree.sh` |
| PLL pin loads, REFCLK transition at the PLL | 60 fF, 1 ns | 8.2 fF on CLK and 35.7 fF on CLK40 at most, 0.036 ns | the same | `scripts/clock_tree.sh` |
| Output window at the pads, both OCLK edges, 8 pF | 5.5 ns before to 1.5 ns after each edge | met at every corner; worst output setup +1.137 ns, hold +1.024 ns (slow) | the same | sign-off slack, `make pad-slack` |
| Routing: router markers, opens, shorts, layers | none, signals at Metal5 and below | none | the same | sign-off routing |
| Static IR drop, VDD and VDDA | 2% | 1.18% on VDD, 0.30% on VDDA | the same | sign-off ir |
| VDDA current density | technology LEF's DC limits | 7.50 mA on a 10 um TopMetal1 strap (limit 150 mA), every layer within | the same | `scripts/supply_current.sh` |
| Power, workload, typical corner | none given | 176.2 mW | the same | sign-off power |
| Equivalence, final netlist against synthesis and against the RTL | proven | proven in full with SCAN_EN = 0 and TEST_MODE = 0 by the equivalence tool; sign-off's own comparison proved the next states of 7,929 of 9,249 registers and matched the rest in 64 random runs of 20,000 cycles | proven against the patched RTL by the equivalence tool; sign-off proved 7,930 of 9,249 registers' next states and matched the rest in random runs | `make equivalence EQ_STAGE=6_final`, sign-off equiv and rtl |
| Scan | 10 chains, D[i] to OQ[i] | 10 of 10 chains shift on the final netlist, 925 to 926 cycles, lockup latches at each domain or edge change | the same | `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown | none unknown | the same | `scripts/xcheck_reset.sh` |
| LVS | clean | clean, 28 of 28 items | the same | sign-off lvs |
| DRC and density | clean | clean, main and extra rules and density; 866 Pad.fR markers where the kit's bond pads meet their I/O cells, which sign-off does not count | the same | sign-off drc |
| Antenna rules on the whole GDS, output pads included | clean | no marker from the kit's antenna deck, as shipped and in a per-layer form | the same | `make antenna` |
| Spare cells | about 1% of the cells | 726 in 33 groups, inputs tied, outputs open, each within 24 um of its placement on the final layout | 5 spare gates of group g22 and one tie used, 721 of 726 left; every other spare tied and open, none moved | floorplan check, `make spares-final`, `make spares-final-eco1` |
| ECO: cells added, removed, resized, moved | none (the ECO's own goals) | -- | 0, 0, 0, 0 | sign-off frozen and goals |
| ECO: nets rerouted | at most 30 (runs/e1.rst) | -- | 16 | sign-off frozen and goals |
| ECO: ports, clock tree, placement, base layers, pins, pin order, outline, top metal layers | unchanged from release 1.0 | -- | unchanged | sign-off frozen |

## Status

The RTL was frozen at commit 17c7196 and changed once after, with its reason named in the commit: commit 35c7f8b makes the color-pass sums exact because the model self-check "noisy flat frame at EPS_COLOR 1" failed at 7.26 DN against the specification's 1.5 DN (design review finding 10). The die outline of RTL freeze is a fixed input of the floorplan, so the 1,531 cells that the change adds raise the utilization from 52.79% to 53.35% of the same core.

ECO 1 changes no file of release 1.0's RTL, testbench or specification: its changes are the patches in eco/, applied to a copy, and the ECO is a script on release 1.0's database (runs/e1.rst). Its reason is the specification's statement that the PLL locks only with a feedback divider of 6, which release 1.0 let any PLL_CFG write break.

Closed: ECO 1 and release 1.1 (the patched register file, testbench and documents, the ECO script on spares with no cell added, moved, resized or removed, its sign-off configuration with the [frozen] table and goals, the spare check on both final databases, and release 1.0's testbench seen to fail on the ECO's netlists at the ID reads alone), the specification, the bit-exact reference model, the RTL at full size with the exact color-pass sums (design review finding 10, 1.00 DN against 1.5 DN), the testbench with its eleven runs (scan mode with SCAN_EN and TEST_MODE at 1 in mid-frame included), the mutant and coverage bars, the constraints for modes `func` and `shift`, the PLL views, the flow from synthesis to a sealed, filled GDS with the frozen outline, the spare cells and the ECO on the routed database, the fill's coupling measured in timing, the hand-off views read back by the tools that use them, and sign-off.

Open, each with its figure and cause in the documents named:
- Design review finding 11 is a known limit of image quality: the 5 x 9 angle box leaves S1 and S2 up to 28 at unpolarized vertical step edges and up to 75 at horizontal ones in the reference model, against the project's own limit of 4. The latency limit of seven line times plus 150 cycles bounds the vertical reach and so the box to five rows (plan, section Angle pass; integration notes, section Image quality; model/misses).
- The PLL is a placeholder layout. DRC and LVS do not cover its contents, and its power is what its Liberty views state.
- The analog pads have a typical-only timing view, so paths that touch them are estimates.
- Scan mode (SCAN_EN or TEST_MODE at 1) is left out of every equivalence check. The scan shift simulation covers the chains, and the testbench's scan run the pins and the return to mode func.
- Sign-off's timing holds no metal fill. `make fill-timing` bounds its effect with the fill as a grounded net, and a floating-fill model is not available.
- Global routing ends with 2,907 tracks over the derated capacity below the box-sum stack (every edge still has free tracks), where the detailed router detours long nets that the ECO then repairs (runs/r13.rst).
- Sign-off's antenna item does not judge the nets into the output pads and bond pads, whose LEFs give no gate area, so `make antenna` runs the kit's antenna deck on the whole GDS.
- ECO 1: the script names the nets of release 1.0's netlist as synthesis built them, and stops when a check of them fails, so it serves that netlist alone. Detailed placement legalized and mirrored every spare of release 1.0, so the spare check on release 1.0 allows a spare to stand within 24 um of its placement and does not compare orientation; the check on the ECO is exact. The check counts an input as tied when any spare tie of the right level drives it, and does not check the loads of a used spare's output against the table. Sign-off's draw of mutants holds one mutant of the new logic (caught); the rest of the evidence for the new logic is the pll_guard run, whose hand-made probes are not committed. The SPI unit test in tests/unit runs on release 1.0's RTL only. The group mix of the spares is written in three scripts (flow/spare_cells.tcl, scripts/check_floorplan.tcl, scripts/spares_final.py).
- Two sign-off runs do not fit the build machine's memory together (up to 33 GB of 47 GB for one, run e1), so `make signoff` runs the ECO's after release 1.0's, and the call takes about 2.5 hours.
- The testbench gaps listed as bench_* rows and the surviving mutants, each with its reason, in signoff/pending.

## Using the repository

The test command is `make ci`, which .ci/run calls. It runs the sign-off command's lock, design, bench and mutant checks, the flow through global placement with its log, floorplan and region density checks, the cases that the region density check and the outline and spare cell parts of the floorplan check must fail, the case that the antenna decks must mark, the equivalence check of that netlist, the early sign-off check on the placed layout, the ECO 1 patches with the sign-off command's lock, design, bench and mutant checks on the patched sources, the case that the old-testbench check must fail, and the unit tests (`make unit`: the model self-checks, the runners of the project's own checks and the failing cases of the pad slack and PLL view checks).

| Command | What it does |
| --- | --- |
| `make ci` | the checks above, in about 11 minutes |
| `make place` | synthesis through detailed placement and placement repair, in build/flow |
| `make final`, `make finish` | the flow to the routed, merged GDS, the ECO on the routed database included, then the seal ring and fill in build/finish |
| `make equivalence`, `make early` | equivalence of a stage's netlist (EQ_STAGE, global placement by default) with the RTL, and the early sign-off check on a placed stage |
| `make signoff` | full rebuild of release 1.0, the ECO 1 patches, resynthesis and ECO script, then the sign-off command on release 1.0's sealed, filled layout and after it on the ECO's, each with its steps: the equivalence of the final netlist with its RTL, the kit's antenna deck and the fill timing beside it (with the PLL view check for release 1.0 and release 1.0's testbench on the ECO's netlists for ECO 1), then the own checks (scripts/own_checks.sh), the spare check on the final database, the hand-off views and the PLL pin table (release 1.0) or the pad slack table (ECO 1); 2 h 35 min in run r16; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make release` | the same with the sign-off command's release bars, which hold the figures to runs/signoff.csv |
| `make eco1-sources`, `make eco1-synth`, `make eco1-final`, `make eco1-finish` | the patched sources in build/eco1/src, their synthesis, the ECO on release 1.0's database and the ECO's sealed, filled GDS |
| `make views`, `make views-release-1.0` | the hand-off views of release 1.1 in build/views and of release 1.0 in build/views_release_1.0, from the final layout and the sign-off run, each read back (doc/integration.rst) |
| `make spares-final`, `make spares-final-eco1` | the spare cells on each final database, by connectivity |
| `make fill-timing` | timing of the final layout with and without the GDS's metal fill |
| `make pad-slack RUN="run NAME (commit HASH)"`, `make pll-doc RUN=...` | the generated slack tables of the pad list and the PLL pin table |
| `python3 model/make_case.py --help` | test cases from the reference model |

Required tools: the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator, KLayout and Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools listed with their versions in tools/README.rst, which also says which tool runs each step. build/ holds every result and is never committed.

## Documents

| Document | Contents |
| --- | --- |
| doc/plan.rst | the specification: processing, slot schedule, memories, clocks and resets, output timing, floorplan, ECO, fill, power; its ECO 1 section is in eco/documents.patch |
| doc/interface.rst | pads, sensor and output formats, SPI frame, registers, where requests meet, for release 1.0; eco/documents.patch gives both revisions |
| doc/pads.rst | pad list, board timing and the slack at every pad |
| doc/pll.rst | the PLL's datasheet figures and the view lines that carry them |
| doc/integration.rst | hand-off views, supplies, package, board, image quality, spare cells, release 1.1 and what the releases do not cover |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/checks.rst | the project's own checks beside the sign-off command |
| runs/README.rst | the run table and the run records (ECO 1: runs/e1.rst, r16.rst, r17.rst) |
| eco/ | the patches and the script of ECO 1, its spare table and the expected failures of release 1.0's testbench |
