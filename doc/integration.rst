Baotou-ISP integration notes
============================

Baotou-ISP is a complete die in IHP SG13G2 with its own pad ring, seal ring and fill. It takes raw pixels from a polarization-color sensor on its west pads and sends nine 8-bit Stokes values per pixel on a double data rate bus on its east pads. It is one level, ``baotou``, signed off flat with the PLL as a black box. This page tells you how to place the die in a package and on a board. The pins, registers and formats are in the interface page, and the pad positions and board timing in the pad list page.

Hand-off views
--------------

``make signoff`` builds every view below from a clean checkout with the installed tools, under build/. The die is the top level, so no abstract or timing model of it is made.

========= ========================================================= =======================================================================================================
View      File                                                      Contents
========= ========================================================= =======================================================================================================
GDS       ``build/finish/baotou.gds``                               the whole die, sealed and filled, with the PLL's placeholder layout
DEF       ``build/flow/results/ihp-sg13g2/baotou/base/6_final.def`` the routed die, with the scan chain order in ``scan_chains.txt`` beside it
Netlist   ``build/flow/results/ihp-sg13g2/baotou/base/6_final.v``   the final gate-level Verilog, with the pads, the SRAMs and the PLL as instances
SPEF      ``build/signoff/baotou/parasitics/CORNER.spef``           parasitics extracted from the routed die at each corner
SDC       ``constraints/``                                          ``func.sdc`` and ``shift.sdc``, one constraint file for each mode
PLL views ``pll/``                                                  LEF, Liberty at the three corners, placeholder GDS and the simulation model, from the datasheet figures
========= ========================================================= =======================================================================================================

The PLL arrives as a datasheet only, so its views encode the datasheet figures and no more. Its placeholder GDS must be replaced by the analog team's layout before the die is released for manufacture, and the DRC and LVS results of the die do not cover the PLL's contents.

Supplies
--------

========= =========== ============================================================ ========================================
Supply    Voltage     Pads                                                         Load (run r12, commit f8f0529)
========= =========== ============================================================ ========================================
VDD, VSS  1.2 V       four pairs: west, south and two north                        162.6 mW on the workload, typical corner
IOVDD     3.3 V       five pairs: west, south, north and two east                  not measured
VDDA      1.2 V       one pair (VDDA, VSSA) on the south edge, below the PLL       6 mA, from the PLL's datasheet
========= =========== ============================================================ ========================================

The core figure is the sign-off power of the workload run at the typical corner, with the PLL's 9 mW included. Sign-off measures no other corner and no I/O supply power, so allow for more at the fast corner and for the 22 output pads into 8 pF at 40 MHz on both edges.

The static drop on the die is at most 2% on VDD and on VDDA from the pads inward (1.11% on VDD and 0.30% on VDDA in run r12). That budget is the die's alone, so the package and the board must hold their own drop outside it. Keep VDDA and VSSA apart from the core supply on the board as well, and decouple every supply pair next to the package. VSSA joins no other ground on the die, so the board decides where it meets VSS.

Package
-------

The die measures 2,537.28 x 3,613.68 um in run r12 and is taller than wide, so that the east edge holds the 25 pads of the output port. It carries its own seal ring, and every pad has a 70 x 70 um bond pad outside it. Bond the 62 pads of the pad list page to the package's leads in their order around the die, which leaves two of the 64 leads free. Give OCLK, OVALID, OSYNC and OQ[17:0] bond wires and leads of equal length. The output window is specified at the die's pins, so any skew between OCLK and the data in the package comes out of the receiver's margin (section Output capture).

The pad positions are in the final DEF (Hand-off views), and the pad order and cell of every pad in the pad list page.

Board
-----

The board timing of every port is in the pad list page, with the slack that the signed-off layout keeps at each pad. The conditions that the chip was signed off with are:

* at most 8 pF on each of OQ[17:0], OVALID, OSYNC and OCLK, and at most 10 pF on MISO,
* a transition of at most 1 ns at the pin on every input, REFCLK included,
* REFCLK at 20 MHz, PCLK at up to 18 MHz and SCLK at up to 10 MHz, each asynchronous to the others.

A larger load or a slower edge lengthens the pad delays, so the port must be timed again.

Power-up and reset
------------------

1. Bring up the supplies and start REFCLK at 20 MHz, with RST_N held low.
2. Release RST_N. The PLL starts from the reset value of PLL_CFG (0x0406), which gives 120 MHz.
3. Keep CS_N high for at least 100 ns after RST_N rises. The SPI port releases its reset without a clock, and an earlier frame can lose its first bits.
4. Read STATUS until bit 0 shows the PLL locked. The processing and output domains stay in reset until then, and no frame is accepted.

A loss of lock later resets the processing and output domains only. The SPI registers keep their values, and the settings are copied to the pipeline again when the PLL locks. Hold TEST_MODE and SCAN_EN at 0 in normal operation.

SPI programming
---------------

The SPI port runs in mode 0 at up to 10 MHz with 24-bit frames (interface page, section SPI port). A typical sequence after reset:

1. Read ID and check 0xB701.
2. Write ANGLE_ORDER with the polarizer angles of your sensor's quad, and EPS_COLOR and EPS_ANGLE if the defaults do not suit your noise level.
3. Read STATUS until the PLL is locked, then start the sensor.

Image settings take effect at the first pixel of the next frame, so you can write them at any time without harming the frame in progress. Leave PLL_CFG at its reset value, since the PLL only locks with a feedback divider of 6. Setting CONTROL bit 0 or bit 1 discards the frame in progress, and processing resumes with the first frame that starts after both bits are clear again.

Sensor
------

Connect the sensor's pixel clock to PCLK, its line and frame valid to LV and FV, and its 10 data bits to D[9:0]. The chip samples all of them on the rising edge of PCLK. The limits are in the interface page (section Sensor port). The ones that a board or sensor setting most often breaks are:

* PCLK at most 18 MHz,
* at least seven line times of vertical blanking, or the next frame is dropped and counted in COUNTS[11:8],
* 2 ns to 25 ns from the PCLK rising edge at the pins to valid data, which includes the sensor's clock-to-output and the board skew.

A line needs only one PCLK cycle of horizontal blanking.

Output capture
--------------

The chip forwards OCLK at 40 MHz with its data. Capture OQ, OVALID and OSYNC on both edges of OCLK: half-words 0 and 2 on the rising edge and half-words 1 and 3 on the falling edge. The data are valid from 5.5 ns before to 1.5 ns after each OCLK edge at the chip's pins, so your receiver's setup and hold, plus any skew between the OCLK trace and the data traces, must fit inside those 5.5 ns and 1.5 ns. Route OCLK with the data bus and match the lengths.

A pixel leaves at most seven line times plus 150 CLK cycles after it entered the chip, and the first pixel of a row can start on either OCLK rising edge. Use OSYNC to find rows and frames, not a fixed count of OCLK cycles.

Image quality
-------------

In the reference model an unpolarized flat frame gives S1 and S2 of 0, apart from the first and last rows (plan, section Angle pass), but a sharp step edge does not. The angle pass regresses each polarizer plane over a box of five rows, which the latency limit allows (plan, section Angle pass), and an R or B plane then holds a single row of samples in three of four row phases. On an unpolarized step from 200 to 800 the reference model gives:

=============== ================== =================================
Edge            Largest S1 and S2  Pixels with false polarization
=============== ================== =================================
Vertical        28                 4 columns on each side of the edge
Horizontal      75                 2 rows on each side of the edge
=============== ================== =================================

Expect false polarization along sharp edges, strongest in R and B at horizontal edges. If your application measures the degree or angle of polarization, mask the pixels near strong intensity edges, which S0 shows, or filter S1 and S2 across them. The release does not change this (design review finding 11).

At EPS_COLOR 1 a noisy flat frame gives color values up to 7.26 DN from full precision (limit 1.5 DN), while at its reset value of 64 the error is 1.07 DN, so keep EPS_COLOR well above 1 (design review finding 10).

Test
----

For scan, set TEST_MODE and SCAN_EN to 1 and drive REFCLK at 20 MHz. The PLL is bypassed, and every clock root takes REFCLK. Chain i enters on D[i] and leaves on OQ[i], for i from 0 to 9. The tester timing is in the pad list page (section Scan shift).

Spare cells
-----------

The layout holds spare cells for a later metal-only ECO. They stand in small groups, about 1% of the standard cells in all, and each group holds:

* two-input NAND and NOR gates,
* inverters and buffers,
* a 2:1 multiplexer,
* a scan flop.

Their inputs are tied, their outputs left open, and their instance names begin with ``spare_``, so that an ECO script finds them by name. An ECO connects a spare cell by changing metal only, and the ties of its inputs are cut where the ECO needs them. A spare scan flop is on no scan chain, so a flop that an ECO brings into use stays off the chains as well.

Status
------

The die is signed off. Run r12 (commit f8f0529) is one ``make signoff`` from a clean checkout: it built the die to the sealed, filled GDS, the sign-off command ended with SIGNOFF PASS with every recorded figure held to run r11's, and the project's own checks, the equivalence of the final netlist with the RTL and the kit's antenna deck passed in the same call (run record r12). The figures below are those of run r12.

=============================== ==================================================================
Item                            Run r12
=============================== ==================================================================
Die                             2,537.28 x 3,613.68 um
Core                            1,811.52 x 2,887.92 um at (362.88, 362.88)
Core utilization                52.79% (cells 1,292,974 um2, macros 1,468,534 um2)
Pad ring                        62 pads with their bond pads, in the order of the pad list page
Scan                            10 chains, chain i from D[i] to OQ[i], 917 to 919 shift cycles
Power on the workload           162.6 mW at the typical corner, the PLL's 9 mW included
Static drop                     1.11% on VDD, 0.30% on VDDA (limit 2%)
=============================== ==================================================================

=================================================== ============================================================================
Check on run r12                                    Result
=================================================== ============================================================================
Setup and hold, modes ``func`` and ``shift``        pass at the slow, typical and fast corners with extracted parasitics; worst setup +0.531 ns, worst hold +0.027 ns
Port timing at the pads                             every slack positive, in both modes at the slow and fast corners (pad list page)
Output port against both OCLK edges, 8 pF loads     pass, worst setup +1.229 ns and hold +1.123 ns at the slow corner
CLK insertion delay and skew                        at most 2.791 ns and 0.332 ns, at the slow corner (limits 3.0 ns and 0.6 ns)
CLK at the output flops against CLK40 at OCLK       at most 0.119 ns (limit 0.6 ns)
PLL output loads and REFCLK transition at REF       at most 16.7 fF (limit 60 fF) and 0.034 ns (limit 1 ns), PLL page
Slew, capacitance and fanout                        pass, with the 22 pad pins that face the board held to their delay tables
Routing and antennas                                pass, no open, short or router marker, signals at Metal5 and below
Power grid, static drop, VDDA current density       pass
Final netlist against the synthesized netlist       proved equal with SCAN_EN = 0 and TEST_MODE = 0
Final netlist against the RTL                       proved equal with SCAN_EN = 0 and TEST_MODE = 0
Netlist structure and clock-domain crossings        pass
Gate-level simulation                               every testbench run passes on the synthesized and the final netlist
Scan shift simulation of the final netlist          10 of 10 chains
DRC, LVS and density of the sealed, filled GDS      pass; LVS 28 of 28 items, DRC with the density and extra rules
Antenna deck of the kit on the whole GDS            no marker, as shipped and in a per-layer form
=================================================== ============================================================================

The clock figures come from ``scripts/clock_tree.sh`` with the SPEF of the sign-off run at each corner (own checks page), and the port slacks from ``make pad-slack`` on the same run. CLK40 passes three delay cells before the OCLK flop, so that it arrives with CLK at the output data flops.

What the release does not cover
-------------------------------

* The PLL in the GDS is a placeholder with its outline and pins only. DRC and LVS treat it, the SRAMs and the kit's pads as black boxes, and the power and drop figures take the PLL's power from its Liberty views. Put the analog team's layout in its place and run DRC and LVS again before tape-out.
* The analog pads (VDDA and VSSA) have a typical view only. The constraints time them at every corner with 10% derates on their cells in place of the 5% elsewhere, so the figures of paths through them are estimates.
* Sign-off extracts the routed database, not the filled GDS, so its timing leaves out the coupling of the metal fill to the signal wires. Its effect is measured separately from sign-off (plan, section Seal ring and fill), and no slack in these notes or in the pad list includes it.
* Scan mode (SCAN_EN or TEST_MODE at 1) is outside every equivalence check, which hold both at 0. The scan shift simulation covers the ten chains, and scan capture has no sign-off mode of its own.
* Sign-off's power check runs at the typical corner only, and no check covers the I/O supplies or simultaneous switching of the 22 output pads.
* Sign-off's antenna item reads gate areas from the LEFs, and the LEFs of the output pads and bond pads give none, so it does not judge the nets into them. The kit's antenna deck, run on the whole GDS, covers them instead.
