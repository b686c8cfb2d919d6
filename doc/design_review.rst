Baotou-ISP design review
========================

The plan was reviewed before design work began, from the requirements and the plan alone: concrete cases were worked through it and its budgets recomputed, and each fault that a case could show is listed below with that case. The plan and this specification carry every fix. A second review of the specification added five more cases.

Bench runs are those of the top-level testbench, selected by name (``workload``, ``resets``, ``fifo``, ``spi``, ``settings``, ``edges``, ``short``, ``drop``, ``window``, ``cuts``, ``scan``). All eleven pass on the RTL of commit 836b2ad in run r14, which holds the exact color-pass sums, the assertions that wait for the first reset and rest in scan mode, and the scan run with SCAN_EN and TEST_MODE at 1 in mid-frame. Gate-level runs are the sign-off check that repeats every bench run on the synthesized and the final netlist of run r14 (commit 836b2ad), from three random starts and from all ones. The random starts fill the SRAM models with random contents as well. The model self-check is ``python3 model/test_model.py``. Layout checks are the sign-off checks on the routed layout of run r14 (commit 836b2ad, ``make signoff`` from a clean checkout, SIGNOFF PASS) and the project's own scripts on the same layout (doc/checks.rst). The column Run gives each result with the run or commit that produced it, and nothing is marked as passing that has not been run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 28 22 11

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - 1
     - The output sequencer leaves reset on any of the three CLK edges of a CLK40 period. Released on the second, the pads change exactly on OCLK edges, and on the third 8.33 ns after them, inside the 5.5 ns setup window.
     - high
     - A toggle flop on CLK40, sampled by CLK one period later on a timed path, gives the phase. The sequencer aligns to it and sets STATUS[2] on a mismatch.
     - Bench run ``window``: release of RST_N and relock on each of the three CLK edges, every change checked at 1.5 to 7.0 ns after its OCLK edge.
     - Bench: pass at 836b2ad. Gate-level: pass on both netlists of r14.
   * - 2
     - With OCLK taken straight from CLK40, the slow corner left about 0.05 ns of setup at 0.6 ns skew. The timer also launched every CLK edge, so the unused launch at 20.83 ns failed by 1.3 ns.
     - high
     - OCLK leaves through a flop pair, the same XOR and the same pad type as the data, so changes land near 4.17 ns. The timer sees only the update edges.
     - Sign-off timing of the output ports in mode func at the slow and fast corners, and the skew of CLK against CLK40 at the output flops.
     - r14: pass at every corner with 8 pF on each output. Worst output setup +1.137 ns and hold +1.024 ns at the slow corner, +1.751 ns and +1.559 ns at the fast corner. CLK at the output flops against CLK40 at the OCLK flop 0.104, 0.052 and 0.038 ns (slow, typical, fast, limit 0.6 ns) from ``scripts/clock_tree.sh`` with the sign-off run's SPEF.
   * - 3
     - Clipped boxes leave planes with no sample at the frame edges (n = 0), for example three B planes and one G plane at (0, 0), so est and a become 0/0.
     - high
     - A plane with n = 0 takes 4 C8 of its color. n = 0 never reaches the reciprocal, and the model follows the same rule.
     - Model self-check of 16 frames with heights 8 to 11 and widths 16 to 19. Bench run ``edges`` with each width and height residue against the model.
     - model: pass, 2,660 pixels in 16 frames and 0 mismatches. Bench: pass at 836b2ad.
   * - 4
     - u_csum is never cleared, so the last rows of one frame stay in the next frame's column sums, and the first frame after power-up starts from unknown contents.
     - high
     - The first update of a column in each frame writes the entering terms without using the read data.
     - Bench run ``drop`` (frames back to back against the model). Gate-level runs from random SRAM contents.
     - Bench: pass at 836b2ad. Gate-level: pass on both netlists of r14 from three random starts and from all ones.
   * - 5
     - The leaving column of row y+2 was read from u_cstore before its 8-pixel word was written, in 2 of every 8 columns.
     - high
     - The 9-column angle box makes each word complete one slot before its first leaving read.
     - Assertions ``own_row_found`` and ``other_row_found`` in u_cstore (``rtl/color_store.sv``), which check every read against the row and the last column written into its row slot, as the macro's address gives them. Every bench run evaluates them.
     - RTL assertions: none fires in the eleven bench runs at 836b2ad. The testbench has no check of its own, because it sees only the pins (signoff/pending, ``bench_sram_assertions``).
   * - 6
     - SCLK idles while CS_N is high, so a synchronous release of the SCLK reset takes the first two SCLK edges of the first frame after RST_N, and that frame loses two bits.
     - high
     - The SCLK domain releases asynchronously, the host keeps CS_N high for at least 100 ns after RST_N rises, and the release by RST_N gets a timing exception with that reason.
     - Bench run ``spi``: a write and read-back in the first frames after RST_N, and a frame that starts in the first SCLK cycle after CS_N falls.
     - Bench: pass at 836b2ad.
   * - 7
     - A reset of one side of u_rxfifo left the other pointer in place (21 words seen in a 16-word FIFO). A lock loss after an even number of SPI writes left the shadow toggle unchanged, so the pipeline ran on default settings.
     - high
     - Any reset of either side resets both pointers, the writer waits for both sides and a new frame, and every release of a CLK-domain reset reloads all shadows.
     - Bench runs ``resets`` (each reset alone in mid-frame) and ``fifo`` (resets with the FIFO half full, shadow reload after an even number of writes).
     - Bench: both pass at 836b2ad.
   * - 8
     - Rows of W+6 slots gave 3,876 cycles for 640 pixels, so pixel_cycles came to 6.05, not 6.
     - medium
     - The next row's first eight slots run in the current row's last eight on a second bank of horizontal-sum registers, so a row takes exactly W slots.
     - Bench run ``workload``: pixel_cycles against the goal of 6.0.
     - Bench: pass at 836b2ad, pixel_cycles 6.000.
   * - 9
     - A 480-pixel line at 18 MHz lasts 3,200 cycles, shorter than a flush row of 3,876 cycles, so the last row missed the latency limit (22,652 + P against 22,550) and the flush outlasted seven blank lines.
     - medium
     - Flush rows take W slots, as in case 8.
     - Bench run ``short``: lines of 480 and 16 pixels at 18 MHz with exactly seven blank lines, latency within the limit and no frame dropped.
     - Bench: pass at 836b2ad. The workload run's longest latency is 25,765 cycles against a limit of 30,061 (line_cycles 4,273).
   * - 10
     - Truncating the stored sum drifts without bound. Truncating each g^2 term loses 1 for every odd g, so n Sxx - Sx^2 reads low by up to n^2 and is negative on a flat frame of 511 at eps below 1.
     - medium
     - Each term of the column sums is split into its upper bits and its two low bits, which are summed in low words of their own, so the color pass regresses on exact sums. The denominator is clamped at eps n^2, and eps has a floor of 1.
     - Model self-check against full precision: flat frames 0 to 1023 at eps 0 and 1, and a flat frame of 511 with noise (sigma 8) at EPS_COLOR 64 and 1.
     - model: flat frames pass (C and P exact). Noise passes at EPS_COLOR 64 and 1, with C within 1.00 DN of full precision against 1.5 DN (7.26 DN at EPS_COLOR 1 while the low bits were dropped). Bench: pass on the cases regenerated from the model.
   * - 11
     - In a 5 x 5 angle box an R or B plane has a single sample at 9 of 16 phases, so an unpolarized step edge gives large S1 and S2.
     - medium
     - The angle box is 5 rows by 9 columns (2, 3, 4 or 6 samples a plane), at two pixel times of latency. It cannot take more rows, because each row of reach costs a line time against the latency limit (plan, section Angle pass), so the architecture is not changed.
     - Model self-check with unpolarized vertical and horizontal edges from 200 to 800, S1 and S2 held within 4. Bench run ``edges`` with the same frames.
     - model: fails. Vertical edge up to 28 (75 with a 5 x 5 box), horizontal edge 75, limit 4. Kept as a known limit of image quality (integration notes, section Image quality). Bench ``edges``: pass at 836b2ad, which shows that the RTL gives the model's values on these frames, not that S1 and S2 stay within 4.
   * - 12
     - The 400 um east band minus the PLL keep-out held all lanes at about 74% after scan, tree and repair, while 0.7 mm2 beside the SRAM stacks held no logic.
     - medium
     - Both SRAM stacks move toward the north edge, the color lane and angle sums go south of them, and each region is sized from its units' cell area.
     - Density per region after global placement, in the CI placement run.
     - ``scripts/region_density.tcl`` after global placement in ``make ci-place`` (doc/checks.rst), limit 65% in each region: pass on the placement of 836b2ad in CI, with the line-store stack channels fullest at 54.1%, the box-sum stack channels at 44.8% and the east band at 34.9%. On the final layout of r14 the fullest region is the line-store stack channels at 56.1%, and the whole core is 53.35% full (``scripts/utilization.tcl``). The check fails on a placement with every cell below the box-sum stack moved into the east band (69.8%).
   * - 13
     - A routing blockage on the whole PLL halo left the PLL's 16 signal nets unroutable, and REFCLK below the PLL had to detour about 0.8 mm.
     - medium
     - The halo is a placement blockage only, the PLL's LEF obstructs every metal layer over its body, and REFCLK uses the pad just west of the PLL.
     - Detailed routing with no open on the PLL nets, and the sign-off electrical check of the REFCLK transition at the PLL pin (at most 1 ns) at every corner.
     - r14: pass. The sign-off routing check finds no open among the 86,813 signal nets, no short and no marker, with signals at Metal5 and below. REFCLK transition at the REF pin 0.036, 0.023 and 0.016 ns (slow, typical, fast, limit 1 ns), and the load on the PLL's CLK pin 8.2, 7.9 and 7.5 fF and on CLK40 31.9, 33.3 and 35.7 fF (limit 60 fF), from ``scripts/clock_tree.sh``. The sign-off electrical check, which holds these pins to the PLL's Liberty limits, passes at every corner.
   * - 14
     - Setting ANGLE_LANES to approach the first estimate of 32,000 cells could pick 3 lanes that add nothing, or 1 lane that halves the throughput, only to match an estimate.
     - medium
     - The rule picks 2 or 3, both at 20 Mpix/s, and 1 only if 2 cannot meet timing. Otherwise the planned size is corrected.
     - The first synthesis cell count, recorded in runs/ beside the workload's pixel_cycles.
     - s1 (commit 4d42b9a): 72,529 cells at two lanes and 93,079 at three, so ANGLE_LANES stays at 2, the planned size is 72,000 cells (plan, section Planned size), and the core is sized from the synthesized area (plan, section Die and core). Bench ``workload``: pixel_cycles 6.000 at 836b2ad.
   * - 15
     - The slot table claimed at most two accesses per SRAM per slot. One line-store SRAM needs three when x mod 3 = 0, and u_cstore.u_ram[0] five without prefetch.
     - low
     - The table is corrected (plan, section Memories), and every count fits in six cycles.
     - Assertions in u_lstore, u_csum and u_cstore (``single_access``, ``own_single_access``, ``other_single_access``) that no SRAM gets two accesses in one cycle. Every bench run evaluates them.
     - RTL assertions: none fires in the eleven bench runs at 836b2ad. As for case 5, the testbench has no check of its own.
   * - 16
     - The 8 pF board load exceeds every output pad's own max_capacitance (2.63 pF at the slow corner).
     - low
     - The pads' outside pins are listed as macro pins in the sign-off configuration, with this reason, and held to the range of their delay tables.
     - Sign-off electrical check.
     - r14: pass at every corner in both modes. The 22 pad pins that face the 8 pF and 10 pF board loads are listed as macro pins and held to the range of their delay tables (8,000 fF on OCLK against 30,000 fF).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 30 31

   * - No.
     - Failing case
     - Severity
     - Status
     - Covered by
   * - 17
     - The output window budget left out the duty cycle of the PLL clocks. With CLK40 high 55% of its period, OCLK falls 1.25 ns late and the 1.5 ns hold at the pads fails.
     - high
     - Fixed in the plan (section Output port timing) and built. OCLK's falling edge is launched from a CLK falling-edge flop, so only CLK's duty cycle counts, and the budget keeps 0.65 ns of hold and 0.81 ns of setup margin at 50% +/- 2%. The func constraints carry the duty limit as clock uncertainty on the falling edges (0.167 ns on CLK, 0.5 ns on CLK40), as the PLL page states.
     - Sign-off timing of the output ports on r14: pass, worst hold +1.024 ns and setup +1.137 ns at the slow corner. Bench run ``window``: pass at 836b2ad.
   * - 18
     - A receiver reset cleared the FIFO under a running pipeline and left a partial frame.
     - high
     - Fixed in the interface page (section Where requests meet) and built: the receiver reset also resets the CLK-domain pipeline, both are released before the writer takes a new frame, and the interrupted frame is discarded.
     - Bench run ``resets``: pass at 836b2ad.
   * - 19
     - The color store needs ten accesses in a six-cycle slot when W mod 8 = 1 (W = 633, x = 629).
     - medium
     - Fixed in the plan (section Memory accesses) without a prefetch. u_cstore.u_ram[0] is read only for the entering column, and the leaving column comes from a chain of the entering values of the last nine slots, so the macro takes five accesses in every slot and the case W mod 8 = 1 does not arise.
     - Single-access assertions in u_cstore: none fires in the bench runs at 836b2ad, which include lines of 17 pixels (17 mod 8 = 1) in run ``edges``. No frame of 633-pixel lines is run.
   * - 20
     - A timing exception on the SCLK-domain reset also hid the real recovery path from CS_N to the first SCLK edge.
     - medium
     - Built in the func constraints. The exception covers only the release by RST_N, which gets a bounded delay of 8 ns with this reason, and CS_N keeps the port's input delay of 45 ns, so its recovery and removal against SCLK are timed.
     - Sign-off timing of mode func on r14: recovery and removal pass at every corner, and the sign-off exceptions check finds a reason for every exception.
   * - 21
     - A configuration write during a frame corrupted the running plane sums.
     - medium
     - Fixed in the plan (section Settings) and the interface page, and built: image settings take effect only at the first pixel of a frame.
     - Bench run ``settings``: pass at 836b2ad.

Release 2.0 review
------------------

The plan's section on release 2.0 was reviewed in one round from the requirements, the plan and the released project alone. Its findings are numbered 17 to 21 in that review, and the commit messages of release 2.0 name them by those numbers. They are listed here as rows 22 to 26.

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 30 31

   * - No.
     - Failing case
     - Severity
     - Status
     - Covered by
   * - 22 (17)
     - The first target of 150 mW counted SRAM chip enables as a lever, yet every SRAM already takes A_MEN only in its access cycles, u_csum uses all six cycles of a slot and the angle lanes load in every cycle. 26 mW had to come from the 60.2 mW that can move.
     - high
     - The target is 155 mW, and the job started with a budget per line of the power table from the RTL's enables. The budget showed that gates at the banks' load conditions save about 5 mW, and that even gating every bank in exactly its change cycles leaves 156.5 mW. Gates that open only when their registers change (run p3) took the lanes' stages further. The measured release 2.0 is at 164.9 mW (run r23), and the miss stands in signoff/pending.
     - Run p1 (budget, before any change), runs p2 and p3 (power by class and unit before and after, from sign-off's per-instance table).
   * - 23 (18)
     - A gate enabled by the slot phase or a valid flag alone drops the other branches of a bank's next state: the settings shadows miss their reload at a reset release after an even number of writes, and u_out's buffer is not cleared on a pipeline reset.
     - high
     - Every gate of release 2.0 is written into the RTL with the bank's whole load condition as enable, so each register keeps its next state. The settings shadows' enable is their load term, which holds the reload at every release of the pipeline reset, and u_out's entries take accept, which holds the buffer's clear. Gates on the regression lanes' stages opened by the stage before, which change what the stages hold between regressions, were tried and not taken because the equivalence tool left them undecided (run p2). The lanes' stages 2 to 9 instead take gates that open only when the next value of their registers differs from the value held (run p3), so a closed gate skips only a load of the same value; gates of that kind on u_asum's picked pixels were not taken, because the equivalence tool left them undecided.
     - ``make equivalence-release``: release 1.1's RTL (commit 9a7bd11), with release 2.0's settings copy at a pipeline reset release applied (scripts/release_1.1_settings_copy.patch), proved equal to release 2.0's synthesized netlist in mode func, with ``make equivalence-final`` carrying the proof to release 2.0's RTL; in make ci. Bench runs ``resets`` and ``pll_guard`` (lock loss, pipeline reset) pass on the RTL and in gate-level simulation in runs r20 and r22.
   * - 24 (19)
     - A stuck-on gate changes power alone only where the bank's D input holds while the gate is closed. Where D is recomputed in every cycle, the bank reloads mid-slot and the result changes, so listing every such mutant would hide a test gap.
     - medium
     - No survivor of sign-off's draw on release 2.0's RTL is a stuck-on mutant of a new gate. For the gates of run p3 a stuck-on enable is of the first kind by construction, since such a gate is closed only while its registers' D equals their Q. The survivors are listed in signoff/pending with their reasons: three of release 1.x and one in u_cstore's read step, which moves SRAM reads that the pins do not show.
     - Sign-off mutants on release 2.0's RTL in make ci and runs r20, r22, r23 and r25 (28 of 30; 18 of 20 in run r20, 19 of 20 in runs r22, r23 and r25).
   * - 25 (20)
     - A gate whose test enable is TEST_MODE is open in every scan capture cycle, so stuck-at faults in its enable logic cannot be observed.
     - low
     - Every gate takes SCAN_EN as test enable, as release 1.x's 51 gates do.
     - Own check clock_gates: 118 gates, each test enable traced to SCAN_EN without inversion, in the final netlist; the scan shift simulation through all ten chains (doc/checks.rst). Both in runs r22, r23 and r25 (67 gates in run r20).
   * - 26 (21)
     - The rebuild target for releases 1.0 and 1.1 had nothing to compare with: runs r16 and r17 record that the DEFs matched, but no digest.
     - low
     - Each release commit was rebuilt once, its figures checked against runs/signoff.csv, and the SHA-256 of each final DEF committed in runs/release_digests.sha256.
     - Run b1; ``make rebuild-release REL=1.0`` and ``REL=1.1``, which fails on a wrong digest (make unit), and release 1.1's rebuild in every ``make signoff`` for the pin compatibility check.
