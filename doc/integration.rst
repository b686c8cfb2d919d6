Baotou-ISP integration notes
============================

Baotou-ISP is a complete die in IHP SG13G2 with its own pad ring, seal ring and fill. It takes raw pixels from a polarization-color sensor on its west pads and sends nine 8-bit Stokes values per pixel on a double data rate bus on its east pads. It is one level, ``baotou``, signed off flat with the PLL as a black box. It comes in two releases: release 1.0 and release 1.1, which is release 1.0 with a metal-only change, ECO 1 (section Release 1.1). This page tells you how to place the die in a package and on a board. The pins, registers and formats are in the interface page, and the pad positions and board timing in the pad list page.

Hand-off views
--------------

The views below are built from a final layout and the sign-off run of the same layout, so run ``make signoff`` first. ``make views`` builds those of the main line's final layout in build/views/. A released layout's views are built by its own commit (section Release 1.1). Each view is written in a session of its own, and the target then reads every view back in the tool that uses it (``make check-views`` repeats the read-back alone). The read-back fails on a missing view and on any figure that disagrees with the layout, the pad list or the sign-off run. ``make test-views`` must see it fail on a copy of the views with a pin moved off its bond pad, a window arc 0.2 ns late and a missing SPEF.

=============================== ========== ================================================================= =========================================================================
File                            Corners    Contents                                                          Read back against
=============================== ========== ================================================================= =========================================================================
``baotou.gds``                  all        the sealed, filled die that sign-off judged                       the checksum that the sign-off report gives for its GDS, and in KLayout
                                                                                                             one passivation opening centred in each pin of the abstract
``baotou.lef``                  all        the die outline, one pin for each port or supply with a port on   the router's LEF reader: the pad list page (order along each edge and
                                           TopMetal2 for each bond pad, and obstructions over the rest       supply names) and the bond pad centres of the final layout, within 1 nm
``baotou.v``                    all        the final netlist, with the pads, bond pads, SRAMs and PLL as     the sign-off netlist, instance by instance, and a link in the timer
                                           instances, without fill cells, I/O fillers and corners
``baotou_CORNER.spef``          each       sign-off's extracted parasitics                                   the timer, with the netlist and the SDC: the worst setup and hold slack
                                                                                                             of each mode equals the sign-off report's within 2 ps
``baotou_func.sdc``,            all        the constraints of each mode as the timer holds them for the      as for the SPEF
``baotou_shift.sdc``                       final netlist, with the clock tree built
``baotou_slow.lib``,            one each   the interface timing model of the ports                           the timer, with the die on a board of its own pins: the window arcs
``baotou_typ.lib``,                                                                                          against the sign-off output slacks of the same corner, within 2 ps
``baotou_fast.lib``
=============================== ========== ================================================================= =========================================================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``. The constraints in the SDC views carry no comments, and their reasons stand in the functional and shift constraints of the repository.

Die abstract
~~~~~~~~~~~~

Each bond pad of the final layout is found by its cover cell and named after the port on its net, or after the supply net where it has no port (VDDA and VSSA). A pin is the bond pad's TopMetal2 square of 70 x 70 um, and the kit's passivation opening of 65.7 um lies centred inside it. A supply with several pads is one pin with one port for each pad, so the 62 pads give 48 pins: 42 signals, VDD and VSS with four ports each, IOVDD and IOVSS with five, and VDDA and VSSA with one. The obstruction covers the whole die on Metal1 to TopMetal1, and TopMetal2 everywhere except the openings.

Interface timing model
~~~~~~~~~~~~~~~~~~~~~~

Each corner's model is written in a session with that corner alone, because with several corners loaded the fast view gets the slow delays. The session reads the final layout, the functional constraints with the clock tree built and sign-off's parasitics of the corner. The constraints set no driving cell on any port, and the session stops if one is added to a clock port. They keep the board's 1 ns input transition of the pad list page on every input, clock pins included, so every arc holds for 1 ns edges at the pins.

========================================== ============================ ===================================================================================
Arcs                                       Written by                   Timing
========================================== ============================ ===================================================================================
D[9:0], LV, FV setup and hold to PCLK      the timer's own model        nominal delays, without the 5% derate and the clock uncertainty of sign-off
CS_N, MOSI setup and hold to SCLK          the timer's own model        as above
MISO from the SCLK falling edge            the timer's own model        as above, tabled over 1 to 15 pF
PCLK and SCLK insertion delay              the timer's own model        minimum and maximum clock tree path
OQ[17:0], OVALID, OSYNC from OCLK, rising  ``flow/views_liberty.tcl``   sign-off's derates and clock uncertainty, tabled over 2 to 30 pF
and falling edge, latest and earliest
========================================== ============================ ===================================================================================

OCLK is a clock generated on its own output port, so the timer's model has no arc from it to the data, only arcs from OCLK to itself, which are removed. The script measures the data ports instead. For each port, OCLK edge and output transition, the latest change is the window's end less the setup slack against the next edge, and the earliest is the window's start plus the hold slack against the edge it follows. The window's end is half the OCLK period less the 5.5 ns of setup (7.0 ns), and its start is the 1.5 ns of hold. Each load of the table is timed with OCLK loaded alike, so the arcs assume equal loads on OCLK and the data pins. The earliest arcs carry ``min_delay_flag : true``. They also carry an SDF condition of their own (``MIN_DELAY``), because the timer otherwise merges two arcs of one type between the same pins and times both with the first. The supply pins are left out of the model.

To time the model, define a clock on the die's OCLK pin for the data ports, and propagate every clock: with an ideal clock the timer takes the insertion delay of PCLK and SCLK off their clock-to-output arcs. The timer warns that a timing group starts from an output port (STA-1212) at each window arc, and that warning is expected.

Read-back figures
~~~~~~~~~~~~~~~~~

The figures below are release 1.0's, from run r14 (commit 836b2ad), with the output ports at 8 pF.

================= ========================================= ========================================= ====================================
Corner            Latest change after an OCLK edge          Earliest change after an OCLK edge        MISO after an SCLK falling edge
================= ========================================= ========================================= ====================================
slow_1p08V_125C   5.862 ns (7.0 - 1.1371 ns setup slack)    2.524 ns (1.5 + 1.0236 ns hold slack)     8.791 ns
typ_1p20V_25C     5.496 ns (7.0 - 1.5039 ns)                2.850 ns (1.5 + 1.3502 ns)                5.683 ns
fast_1p32V_m40C   5.248 ns (7.0 - 1.7511 ns)                3.059 ns (1.5 + 1.5587 ns)                4.065 ns
================= ========================================= ========================================= ====================================

Every port's arcs differ from its own sign-off slacks by at most 0.51 ps, which is the half of the 1 ps by which the constraints' OCLK period (24.999 ns, three CLK periods) falls short of 25 ns. The MISO arcs are nominal, without the 5% derate of sign-off.

================= ===================== ===================== ===================== =====================
Corner            func setup            func hold             shift setup           shift hold
================= ===================== ===================== ===================== =====================
slow_1p08V_125C   +0.2931 ns            +0.3111 ns            +7.0054 ns            +0.1407 ns
typ_1p20V_25C     +1.2152 ns            +0.2171 ns            +7.4014 ns            +0.0849 ns
fast_1p32V_m40C   +1.5459 ns            +0.1077 ns            +7.6324 ns            +0.0325 ns
================= ===================== ===================== ===================== =====================

The netlist, SDC and SPEF views give these worst slacks, equal to the sign-off report's to the last digit shown. In each session 619 drivers have no parasitics, and the read-back accepts each only because it drives a pad, a bond pad or no load (the nets that join a port, a pad and its bond pad by abutment alone, the analog pads and SRAM outputs without a load among them). Any other driver without parasitics fails the read-back. The netlist holds 86,839 instances, the 86,821 of the sign-off netlist and the 18 supply pads. The abstract has 48 pins with 62 ports, in the order of the pad list on every edge and at the bond pad centres (largest distance 0 nm), and the GDS holds one passivation opening of 65.725 um centred in each within 2.5 nm, besides the seal ring's.

What the views do not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The PLL in the GDS is a placeholder with its pins and outline only. Its views encode the datasheet figures and no more, and its layout must be replaced by the analog team's before the die is released for manufacture.
* The analog pads (VDDA, VSSA) have a typical view only, in every corner's timing. The constraints derate them by 10% each way instead.
* The parasitics are extracted from the routed layout, which has no metal fill: only the GDS holds the fill. Its coupling is bounded by ``make fill-timing`` (plan, section Seal ring and fill), not by these views.
* Scan mode lies outside the equivalence proof of the final netlist, and the shift constraints time it without proving its function. The scan shift simulation covers the chains.
* The timing model holds the functional mode only, and no arc from REFCLK, because the PLL's outputs are clocks of their own.

Supplies
--------

========= =========== ============================================================ ========================================
Supply    Voltage     Pads                                                         Load (release 1.0, run r14, commit 836b2ad)
========= =========== ============================================================ ========================================
VDD, VSS  1.2 V       four pairs: west, south and two north                        176.2 mW on the workload, typical corner
IOVDD     3.3 V       five pairs: west, south, north and two east                  not measured
VDDA      1.2 V       one pair (VDDA, VSSA) on the south edge, below the PLL       6 mA, from the PLL's datasheet
========= =========== ============================================================ ========================================

The core figure is the sign-off power of the workload run at the typical corner, with the PLL's 9 mW included. Sign-off measures no other corner and no I/O supply power, so allow for more at the fast corner and for the 22 output pads into 8 pF at 40 MHz on both edges.

The static drop on the die is at most 2% on VDD and on VDDA from the pads inward (1.18% on VDD and 0.30% on VDDA in run r14 of release 1.0). That budget is the die's alone, so the package and the board must hold their own drop outside it. Keep VDDA and VSSA apart from the core supply on the board as well, and decouple every supply pair next to the package. VSSA joins no other ground on the die, so the board decides where it meets VSS.

Package
-------

The die measures 2,537.28 x 3,613.68 um, an outline frozen at RTL freeze, and is taller than wide, so that the east edge holds the 25 pads of the output port. It carries its own seal ring, and every pad has a 70 x 70 um bond pad outside it. Bond the 62 pads of the pad list page to the package's leads in their order around the die, which leaves two of the 64 leads free. Give OCLK, OVALID, OSYNC and OQ[17:0] bond wires and leads of equal length. The output window is specified at the die's pins, so any skew between OCLK and the data in the package comes out of the receiver's margin (section Output capture).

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

1. Read ID and check the release: 0xB701 for release 1.0, 0xB702 for release 1.1.
2. Write ANGLE_ORDER with the polarizer angles of your sensor's quad, and EPS_COLOR and EPS_ANGLE if the defaults do not suit your noise level.
3. Read STATUS until the PLL is locked, then start the sensor.

Image settings take effect at the first pixel of the next frame, so you can write them at any time without harming the frame in progress. Leave PLL_CFG at its reset value, since the PLL only locks with a feedback divider of 6 and no charge-pump setting other than 4 is characterized. Release 1.0 takes a write with another divider, and the PLL then loses lock, which holds the processing and output domains in reset until you write a divider of 6 again. Release 1.1 refuses such a write and keeps PLL_CFG as it was. Setting CONTROL bit 0 or bit 1 discards the frame in progress, and processing resumes with the first frame whose FV rises at least four PCLK cycles after the write that clears the last of them (interface page, section Where requests meet).

Sensor
------

Connect the sensor's pixel clock to PCLK, its line and frame valid to LV and FV, and its 10 data bits to D[9:0]. The chip samples all of them on the rising edge of PCLK. The limits are in the interface page (section Sensor port). The ones that a board or sensor setting most often breaks are:

* PCLK at most 18 MHz, or the receive FIFO can overflow and the frames that follow are not defined until RX_RST is set and cleared,
* FV falling at most 8 PCLK cycles after LV at the end of a frame's last line, or the last rows can miss the latency limit,
* at least seven line times from the fall of FV to the first pixel of the next frame, or that frame is dropped and counted in COUNTS[11:8],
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

Expect false polarization along sharp edges, strongest in R and B at horizontal edges. If your application measures the degree or angle of polarization, mask the pixels near strong intensity edges, which S0 shows, or filter S1 and S2 across them. Neither release changes this (design review finding 11).

The color pass keeps exact sums of g^2 and g r, so on a noisy flat frame the color values lie within 1.00 DN of full precision at every EPS_COLOR, 1 included (limit 1.5 DN, design review finding 10). EPS_COLOR and EPS_ANGLE then only set how strongly the regressions are held back on flat areas.

Test
----

For scan, set TEST_MODE and SCAN_EN to 1 and drive REFCLK at 20 MHz. The PLL is bypassed, and every clock root takes REFCLK. Chain i enters on D[i] and leaves on OQ[i], for i from 0 to 9. Leave scan mode only with RST_N low: SCAN_EN falls, then TEST_MODE, and RST_N rises at least 1 us later, after which the chip starts as after power-up (plan, section Modes). The tester timing is in the pad list page (section Scan shift).

Spare cells
-----------

The layout holds spare cells for a later metal-only ECO. They stand in small groups, about 1% of the standard cells in all, and each group holds:

* two-input NAND and NOR gates,
* inverters and buffers,
* a 2:1 multiplexer,
* a scan flop.

Their inputs are tied, their outputs left open, and their instance names begin with ``spare_``, so that an ECO script finds them by name. An ECO connects a spare cell by changing metal only, and the ties of its inputs are cut where the ECO needs them. A spare scan flop is on no scan chain, so a flop that an ECO brings into use stays off the chains as well. Release 1.1 uses five of the spare gates (section Release 1.1).

The final layout of release 1.0 holds 726 spare cells in 33 groups of 22, named ``spare_gNN_KIND_N`` (for example ``spare_g07_nand2_3``):

=============== ===== ===============================================
Cell            Count Use
=============== ===== ===============================================
sg13g2_nand2_1  4     two-input NAND
sg13g2_nor2_1   4     two-input NOR
sg13g2_inv_2    4     inverter
sg13g2_buf_2    2     buffer
sg13g2_mux2_1   1     2:1 multiplexer
sg13g2_sdfrbp_1 1     scan flop, RESET_B tied high
sg13g2_tielo    5     low ties of the inputs
sg13g2_tiehi    1     high tie of the flop's RESET_B
=============== ===== ===============================================

In release 1.0 each group fits in 41 x 19 um after legalization. In release 2.0 each group stands where it was inserted, on three rows within 24 x 11.4 um, and every spare is fixed there. The logic regions get one group for every 0.14 mm2 of free row area, each line-store channel one group and each box-sum channel two. The group centres in um are:

==================== ======= ===========================================================
Region               Groups  Centres (x; y)
==================== ======= ===========================================================
West band            g00     392.88; 1806.84
Line-store column    g01-g05 631.20; 521.09, 837.52, 1153.95, 1470.38, 1786.81
Line-store channels  g06-g08 631.20; 2161.44, 2598.03, 3034.41
Street               g09-g11 914.64; 844.20, 1806.84, 2769.48
Box-sum column       g12-g15 1185.88; 534.40, 877.43, 1220.47, 1563.50
                     g19-g22 1578.12; the same
Box-sum channels     g16-g18 1185.88; 1986.51, 2493.03, 2999.34
                     g23-g25 1578.12; the same
East band            g26-g32 1974.32; 734.16, 981.72, 1394.28, 1806.84, 2219.40, 2631.96, 3044.52
==================== ======= ===========================================================

Status
------

Release 1.0 (commit 63ab9dc) is signed off. Run r14 (commit 836b2ad) is one ``make signoff`` from a clean checkout under the limits of RTL freeze: it built the die to the sealed, filled GDS, the sign-off command ended with SIGNOFF PASS and wrote the record of figures, and the equivalence of the final netlist with the RTL, the kit's antenna deck, the fill timing, the PLL view check, the project's own checks, the hand-off views and the pad slack table passed in the same call (run record r14). ``make release`` from a clean checkout of commit 63ab9dc (run r15) rebuilt the same layout, ended with SIGNOFF PASS under the release bars with every recorded figure equal to run r14's, and built and read back the views of this page. The figures below are release 1.0's, from run r14.

=============================== ==================================================================
Item                            Release 1.0, run r14
=============================== ==================================================================
Die                             2,537.28 x 3,613.68 um, frozen at RTL freeze
Core                            1,811.52 x 2,887.92 um at (362.88, 362.88)
Core utilization                53.35% (cells 1,322,562 um2, macros 1,468,534 um2)
Pad ring                        62 pads with their bond pads, in the order of the pad list page
Scan                            10 chains, chain i from D[i] to OQ[i], 925 to 926 shift cycles
Spare cells                     726 in 33 groups (section Spare cells)
Power on the workload           176.2 mW at the typical corner, the PLL's 9 mW included
Static drop                     1.18% on VDD, 0.30% on VDDA (limit 2%)
=============================== ==================================================================

=================================================== ============================================================================
Check on release 1.0, run r14                       Result
=================================================== ============================================================================
Setup and hold, modes ``func`` and ``shift``        pass at the slow, typical and fast corners with extracted parasitics; worst setup +0.293 ns, worst hold +0.033 ns
Setup and hold with the metal fill                  pass with the fill as a grounded net; worst setup +0.117 ns, worst hold +0.086 ns
Port timing at the pads                             every slack positive, in both modes at the slow and fast corners (pad list page)
Output port against both OCLK edges, 8 pF loads     pass, worst setup +1.137 ns and hold +1.024 ns at the slow corner
CLK insertion delay and skew                        at most 2.337 ns and 0.364 ns, at the slow corner (limits 3.0 ns and 0.6 ns)
CLK at the output flops against CLK40 at OCLK       at most 0.104 ns (limit 0.6 ns)
PLL output loads and REFCLK transition at REF       at most 35.7 fF (limit 60 fF) and 0.036 ns (limit 1 ns), PLL page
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

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, a functional change made in the metal and via layers alone on release 1.0's final routed database (plan, section ECO 1). The outline, pads, placement, clock tree and base layers are those of release 1.0, so what this page says about the package, the supplies, the board and the pad order holds for both releases. The figures on this page are release 1.0's. Two registers differ:

======== =============================== =====================================================================================
Register Release 1.0                     Release 1.1
======== =============================== =====================================================================================
ID       0xB701                          0xB702
PLL_CFG  takes every write               takes a write only when bits [7:0] of the write data are 6, and otherwise keeps its value
======== =============================== =====================================================================================

Read ID after reset to tell the releases apart. Software for release 1.0 runs unchanged on release 1.1 as long as it accepts either ID and writes PLL_CFG only with a feedback divider of 6. A refused write sets no flag, so read PLL_CFG back when you need to know that a write was taken. The interface page (sections Revisions and Where requests meet) gives the exact behaviour of both releases.

The ECO uses five spare gates of group g22 (two nand2, two nor2 and the mux2) and takes a logic 0 from that group's tie cell spare_g22_tielo_4, which still ties other spare inputs. Every tie cell stays in place, and 721 of the 726 spare cells are unused. These logic spares are left:

======================================= ===== ==== === === ==== ==== =========
Groups                                  nand2 nor2 inv buf mux2 sdff Per group
======================================= ===== ==== === === ==== ==== =========
g00 to g21 and g23 to g32 (32 groups)   4     4    4   2   1    1    16
g22                                     2     2    4   2   0    1    11
All 33 groups                           130   130  132 66  32   33   523 in all
======================================= ===== ==== === === ==== ==== =========

The 198 tie cells (five sg13g2_tielo and one sg13g2_tiehi a group) make up the rest of the 721.

Each release has its own hand-off views, built by its own commit from its own layout and sign-off run. The main line no longer builds release 1.0 or 1.1. ``make rebuild-release REL=1.1`` builds release 1.1's layout from commit c767891 in a worktree of its own under build/releases/1.1, and its views come from ``make views`` in that worktree after a sign-off there. Release 1.0's views come in the same way from commit 63ab9dc (``REL=1.0``).

Release 1.1 is commit c767891 and is signed off: run r16 (``make signoff`` with ``--record``) and run r17 (``make release`` from a clean checkout of c767891) ended with SIGNOFF PASS for both releases, and its sign-off figures equal release 1.0's on this page except those of the change itself (runs/r16.rst). It is signed off with its own configuration, ``signoff/baotou_eco1.toml`` of commit c767891, which the main line no longer has. It includes the same locked limits as release 1.0's and runs every check of release 1.0's configuration on the patched sources and on the ECO's layout. Its [frozen] table starts from release 1.0's final DEF and allows changes in Metal1 to Metal5 and their vias alone, and besides release 1.0's goals it has goals of its own, which allow no cell added, removed, resized or moved and at most 30 nets rerouted. In that commit ``make signoff`` and ``make release`` run it once release 1.0's sign-off command has ended, because two sign-off runs at once need more memory than the build machine has, with its output in build/signoff/baotou_eco1/. Beside and after the sign-off command they also prove the final netlist equal to the patched RTL, run the antenna decks, the fill timing and the own checks, check the spare cells against the ECO's record, run release 1.0's testbench on the ECO's netlists, where runs resets, fifo, spi and scan must fail first at a check of ID and the seven other runs must pass, and write the pad slack table and the views.

Release 2.0
-----------

Release 2.0 is release 1.1's function with one change, laid out again at lower power. The outline, the pad ring and pad order, the bond pads, the SRAM places and the PLL's place and halo are those of release 1.1, and ``make pin-compat`` holds the final layout to release 1.1's for every pad, corner, I/O filler, bond pad, SRAM, the PLL, its halo and every pin (9 of 9 item classes in runs r20 to r24), so a package and board built for release 1.x take release 2.0 unchanged. The registers are those of release 1.1, and ID reads 0xB702 in both, so software cannot tell the two apart and has no need to. Their behaviour differs in one case alone: a settings write that lands within a few CLK cycles of a release of the pipeline reset, as while the PLL locks after RST_N, is taken whole by release 2.0 and can be taken in part by release 1.1 (interface page, section Revisions).

The power on the workload at the typical corner is 164.9 mW against 176.2 mW in release 1.1 (run r23). The saving comes from clock gates on the register banks that hold in most cycles, each enabled by the bank's whole load condition, from gates on the regression lanes' stages 2 to 9 that open only when the registers behind them change (plan, section Release 2.0), and from a clock tree of inverters with fuller leaves. The pads (49.8 mW), the SRAMs (46.8 mW) and the PLL (9.0 mW) draw what they drew. The goal of 155 mW is not met: the levers that keep every register's next state, which the equivalence tool can prove, do not reach it (runs/p1.rst, runs/p2.rst and runs/p3.rst).

============================================= ============ ============
Figure                                        Release 1.1  Release 2.0
============================================= ============ ============
power, workload, typical                      176.2 mW     164.9 mW
worst setup slack (func, slow)                +0.293 ns    +0.151 ns
worst hold slack (shift, fast)                +0.033 ns    +0.116 ns
CLK insertion delay, slow corner              2.337 ns     2.508 ns
CLK skew, slow corner                         0.364 ns     0.465 ns
CLK to CLK40 at the output flops, slow corner 0.104 ns     0.239 ns
clock gates                                   51           118
============================================= ============ ============

The timing views of release 2.0 differ from release 1.1's in their figures only; the output window at the pads holds at every corner in both (doc/pads.rst). With the metal fill as a grounded net, release 2.0's setup slack in mode func at the slow corner is +0.017 ns (run r24) at one clock gate enable, against +0.117 ns in release 1.1; the fill is floating in the GDS, so this bounds its effect from above. The fill keeps 2.0 um from the clock wires (plan, section Seal ring and fill). The output window at the pads holds at every corner, with the worst output setup at +1.110 ns and hold at +1.052 ns (slow). ``make views`` builds release 2.0's views from the main line. Release 1.0's and 1.1's views are built by their own commits (section Release 1.1).

The 726 spare cells of release 2.0 are all unused, in the same 33 groups at the same centres as in release 1.0, each fixed where it was inserted, so ``make spares-final`` holds every spare to its inserted place and orientation without an allowance. Release 1.1's ECO is in release 2.0's RTL, so its spares are free again.

What the releases do not cover
------------------------------

* The PLL in the GDS is a placeholder with its outline and pins only. DRC and LVS treat it, the SRAMs and the kit's pads as black boxes, and the power and drop figures take the PLL's power from its Liberty views. Put the analog team's layout in its place and run DRC and LVS again before tape-out.
* The analog pads (VDDA and VSSA) have a typical view only. The constraints time them at every corner with 10% derates on their cells in place of the 5% elsewhere, so the figures of paths through them are estimates.
* Sign-off extracts the routed database, not the filled GDS, so its timing leaves out the coupling of the metal fill to the signal wires. ``make fill-timing`` bounds its effect with the fill as a grounded net (plan, section Seal ring and fill), and no other slack in these notes or in the pad list includes it.
* Scan mode (SCAN_EN or TEST_MODE at 1) is outside every equivalence check, which hold both at 0. The scan shift simulation covers the ten chains, and scan capture has no sign-off mode of its own.
* Sign-off's power check runs at the typical corner only, and no check covers the I/O supplies or simultaneous switching of the 22 output pads.
* Sign-off's antenna item reads gate areas from the LEFs, and the LEFs of the output pads and bond pads give none, so it does not judge the nets into them. The kit's antenna deck, run on the whole GDS, covers them instead.
