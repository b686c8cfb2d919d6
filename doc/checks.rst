Baotou-ISP own checks
=====================

The sign-off command judges timing, layout, power and the testbench of Baotou-ISP. A few targets of the plan lie outside what it measures: the scan chains must shift, the clock tree must meet its own insertion delay and skew limits, the core must be filled to the planned utilization, the VDDA and VSSA straps must stay within the technology LEF's DC current limits, and no control output may be unknown after reset. The scripts below cover them. Each one prints its progress, ends with a line that says PASS or FAIL, and exits with a nonzero status on a failure or when it cannot run. A missing file, an unread report or a figure that cannot be found counts as a failure.

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` shifts a pattern through all ten scan chains of a netlist in mode ``shift`` and checks that each OQ[i] returns what went into D[i].

.. code-block:: sh

   scripts/scan_shift.sh [NETLIST.v | LAYOUT.def] [SCAN_CHAINS.txt]

============================================== =====================================================================
Input                                          Default
============================================== =====================================================================
netlist, or a DEF that it is written from      ``build/flow/results/ihp-sg13g2/baotou/base/3_6_place_repair_timing.def``
stitched chain list                            ``build/flow/results/ihp-sg13g2/baotou/base/scan_chains.txt``
============================================== =====================================================================

A DEF is first written out as a netlist by OpenROAD, without the pad ring's fillers, corners and bond pads. Pass the final netlist in the same way once the layout is routed. The netlist runs in the simulator with the kit's cell, pad and SRAM models and the PLL model, with timing checks off, through the four-state simulation hook in ``tools/``.

The testbench ``tb/scan_shift_tb.sv`` holds TEST_MODE and SCAN_EN at 1 and CS_N high, and runs REFCLK at 50 ns. It holds RST_N low for eight cycles, releases it, and then drives each D[i] 10 ns after a rising edge and strobes each OQ[i] 40 ns after it. Each chain gets a walking 1, a walking 0 and a 16-bit LFSR sequence seeded by its own number, so that two crossed chains differ. The LFSR part is longer than the longest chain, so every flop carries pattern bits while every other chain does too. A chain passes when OQ[i] gives back every bit exactly its length later. On a failure the testbench prints the first wrong bits and any delay, polarity or other chain that would match.

The length of a chain in shift cycles is not always its number of flops. ``scripts/scan_lengths.py`` walks each chain of the list in half cycles of REFCLK. A rising-edge flop takes its data on the next rising edge and a falling-edge flop on the next falling edge. A lockup latch is open in the second phase of the flop before it. A lockup latch between two rising-edge flops therefore adds nothing, while a falling-edge flop between two lockup latches adds one cycle. The chain list must name, for every flop, its clock root and whether the clock reaches it inverted, in the form that the scan stitching writes (``chain N flop NAME ROOT:0``, ``chain N latch NAME``).

Clock tree
----------

``scripts/clock_tree.sh`` measures the tree at the slow, typical and fast corners and holds it to the clock plan.

.. code-block:: sh

   scripts/clock_tree.sh [LAYOUT.def] [SPEF_FOLDER | estimate] [CONSTRAINTS.sdc]

============================ =====================================================================
Input                        Default
============================ =====================================================================
routed layout                ``build/flow/results/ihp-sg13g2/baotou/base/6_final.def``
parasitics                   ``build/signoff/baotou/parasitics``, one ``CORNER.spef`` a corner
constraints                  ``constraints/func.sdc``
============================ =====================================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, as in the sign-off configuration, and each is timed in an OpenROAD session of its own with the Liberty of the cells, pads, SRAMs and PLL at that corner. The session reads the constraints with ``::clock_tree_built`` set to 1. The sign-off run writes one SPEF a corner into its ``parasitics`` folder, under the corner's name, and the script reads each in its own corner's session. A missing SPEF fails the check, and so does a driver on a CLK or CLK40 path without parasitics in it. With ``estimate`` in place of a folder the parasitics are estimated from placement, which lets you run the script on a placed layout before a routed one exists. Without a tree the figures are then far above the limits.

The script measures the latency of the active edge at every sink from the PLL pin, without the 5% OCV derate, since the output window budget of the plan takes the derate separately. It drops the generated clocks on the output bank gates for this, so that each sink shows the edge of CLK or CLK40 that reaches it. Sinks are the edge-triggered registers and the SRAMs' clock pins. The lockup latches of the scan chains are left out.

================================================ ======================== ==============
Figure                                           Corners                  Limit
================================================ ======================== ==============
CLK insertion delay, the latest CLK sink         every corner             3.0 ns
CLK skew, latest minus earliest CLK sink         every corner             0.6 ns
CLK at the output flops against CLK40 at the     every corner             0.6 ns
OCLK rising-edge flop, the larger difference
================================================ ======================== ==============

The output flops on CLK are the ``rise_bank`` and ``fall_bank`` flops of u_core.u_out and the OCLK falling-edge flop ``oclk_fall_q``. The CLK40 side is ``oclk_rise_q``. The script also prints the load on the PLL pins CLK and CLK40 and the slew at REF. These are for your information only, because the sign-off electrical check holds them to the PLL's Liberty limits.

``tests/unit/clock_tree_run.sh`` runs the script on a small hand-written layout in ``tests/cases/clock_tree``: the PLL, a buffer on each of its clock pins, the four output flops and one far CLK flop, with its own constraints and SPEF. The SPEF within the limits must pass. The check must fail on a CLK40 branch that arrives 1.4 ns late at the OCLK flop, on a CLK branch that makes the far flop 3.7 ns late, on a SPEF without the net of the CLK flops, on a SPEF cut short inside a net and on a missing fast-corner SPEF.

Analog supply current
---------------------

``scripts/supply_current.sh`` holds the VDDA and VSSA straps to the DC current limits of the technology LEF.

.. code-block:: sh

   scripts/supply_current.sh [LAYOUT.def] [IR_FOLDER]

============================ =====================================================================
Input                        Default
============================ =====================================================================
layout that was signed off   ``build/flow/results/ihp-sg13g2/baotou/base/6_final.def``
solver currents              ``build/signoff/baotou/ir``, with ``VDDA.current.csv`` and ``VSSA.current.csv``
============================ =====================================================================

The sign-off run writes each segment of the power-grid solver with its two nodes (layer, x and y in um) and its current in amperes, but not its width. ``scripts/supply_geometry.tcl`` therefore writes the nets' special wires, their vias with the number of cuts of each, and the pins of the pads and the PLL on the nets, from the same layout. ``scripts/supply_current.py`` then judges each segment:

* A segment on one layer is judged where it lies on the net's own wires, with the width of the widest wire across the direction of the segment, in mA per um against the layer's DCCURRENTDENSITY AVERAGE.
* A segment between two layers belongs to the array of cuts around it. The cuts of one layer that lie within 2 um of each other form an array, and the array's current is the sum of the segments through it. It is judged in mA per cut, on the assumption that the cuts of an array share its current evenly.
* A segment that lies only in a pad's or the PLL's pin is listed with its largest current and not judged, because the LEF gives those pins as abstracts of the cells' own metal.
* A segment that lies on no shape of the net is a failure.

``tests/unit/supply_current_run.sh`` runs the script on three hand-written cases in ``tests/cases/supply_current``: one within the limits, one with 25 mA through a 10 um Metal5 stub (2.5 mA/um against 2 mA/um), and one with an unreadable row. The first must pass and the other two must fail.

Utilization
-----------

``scripts/utilization.tcl`` measures the core utilization by the plan's definition, standard cells and macros over the core area, and prints the die and core outline in um.

.. code-block:: sh

   LEF_FILES="..." DEF_FILE=LAYOUT.def openroad -exit -no_init -threads 4 scripts/utilization.tcl

The core is the box of the rows. Every instance is sorted by the class of its master:

================================================ ===========
Class                                            Counted
================================================ ===========
standard cells (CORE, antenna cells included)    yes
macros (BLOCK: the twelve SRAMs and the PLL)     yes
fill and decap cells (CORE SPACER)               no
tap cells (CORE WELLTAP, none in this kit)       no
pads, corners, I/O fillers and bond pads         no
================================================ ===========

The figure passes within 1.0 point of 53%. The plan gives no tolerance, so this band is the check's own, and ``UTILIZATION_TOLERANCE`` sets another. The script fails on a DEF that it cannot read fully (a read error, no END DESIGN, or not every component, pin and net that the DEF declares), on a layout without rows or standard cells, and on a cell or macro that is not placed or lies outside the core.

``tests/unit/utilization_run.sh`` runs it on hand-written cases in ``tests/cases/utilization``. A core of 1,000 sites filled to exactly 53% must pass. A core filled to 58.8%, a component of an unknown master, a DEF cut short, a DEF without rows and a DEF without standard cells must each fail with their own reason.

Placement density by region
---------------------------

``scripts/region_density.tcl`` holds the placed design to design review finding 12: no region of the floorplan may be crowded while another stays empty. ``make region-density-STAGE`` runs it on a stage's DEF, and ``make ci-place`` runs it after global placement (``3_3_place_gp``), with the report in the flow's reports folder.

The script finds the two SRAM stacks by master and splits the core into the columns of the plan (doc/plan.rst, section Floorplan): the west band, the line-store column below its stack, the channels inside the line-store stack, the street between the stacks, the box-sum column below its stack, the channels inside the box-sum stack, and the east band, with the PLL in it. A region's density is the area of the standard cells inside it, each clipped to the region, over its free row area: the rows inside the region less the hard placement blockages, such as the PLL halo. Fill and decap cells are not counted. The limit is 65% in every region (``REGION_DENSITY_LIMIT`` in the Makefile): a region that full after global placement reaches about 72% after the plan's 10.5% growth to the final layout, below the 74% that the finding showed to be too full. The script also fails when the regions do not tile the core, when more than 1% of the cell area lies outside every region, when a region without rows holds more than 0.1% of the cell area, and when it does not find six SRAMs in each stack in the plan's order.

``make test-region-density`` moves every cell below the box-sum stack into the east band (``tests/cases/crowd_east_band.tcl``) and requires the check to fail; CI runs it. On the placement of commit d88b34b the check passes with 51.7% in the line-store stack channels at most, and the crowded case fails with the east band 69.8% full. On the final layout of run r11 the same script reads 54.6% at most, in the line-store stack channels.

Equivalence of the final netlist
--------------------------------

``make equivalence`` writes the netlist of a stage's database (``EQ_STAGE``, global placement by default, which CI runs) and proves it equal to the RTL with the equivalence tool, with SCAN_EN and TEST_MODE held at 0 and the chip started from a reset. The target passes only on a proved verdict; a difference, an undecided proof, a time-out or a netlist that cannot be read fails it. ``make signoff`` runs it on the final layout (``EQ_STAGE=6_final``) into ``build/equivalence_final``, beside sign-off's own comparison with the RTL, which proves most registers and matches the rest by random simulation.

On the final layout of run r11 (commit d88b34b) the proof passed in 2.5 minutes at four threads. With one XOR gate of that netlist turned into an XNOR gate, the tool found the netlists unequal and the verdict check failed. In run r12 (commit f8f0529) ``make signoff`` ran the proof on its own final netlist, and it passed.

Antenna rules on the sign-off GDS
---------------------------------

Sign-off's antenna item reads gate areas from the LEFs, and the LEFs of the output pads and the bond pads give none, so the nets into them are not judged there. ``make antenna`` therefore runs the kit's antenna deck on the whole sign-off GDS, ``build/finish/baotou.gds``, in two forms side by side, and ``make signoff`` runs it last:

- the deck as the kit ships it. It credits a net with a diode when any diffusion joins it, on any layer, so a gate whose driver it reaches only through a higher metal is held to the far larger limit with a diode;
- a per-layer form, written into ``build/finish/antenna`` from the shipped deck by ``sed`` at run time (``flow/finish.mk``). On each layer it counts a diode only where it joins the net at or below that layer, and otherwise holds the cumulative ratio to the limit without a diode (200).

``scripts/deck_markers.py`` counts the markers of both reports by rule. The target fails on a marker in either, on a deck that exits with an error, on a report that cannot be read or that lists no rule, and when the per-layer form was not written as intended.

``make test-antenna`` writes a gate of 0.13 um2 joined to a 300 x 0.5 um Metal1 strip with no diffusion on the net (``tests/cases/antenna_gate.py``), runs both decks on it and requires both to mark it; CI runs it. Both decks gave seven markers on it, one a metal layer from Metal1 to TopMetal2 (rule Ant.b).

On the sign-off GDS of run r11 (commit d88b34b), both decks found no marker over their 31 rules. The shipped deck took 28 minutes and 8.5 GB, and the per-layer form 25 minutes and 4.5 GB. These runs used the same two decks by hand, before the target was committed. In run r12 (commit f8f0529) ``make signoff`` ran the target on its own GDS, and both decks again found no marker.

Metal fill in timing
--------------------

Sign-off extracts the database, which holds no fill, so the fill's coupling is in none of its slacks. ``make fill-timing`` measures it on the current build. It runs on ``$(RESULTS)/6_final.def`` and the sign-off GDS and never rebuilds either. Run ``make finish`` first when the layout has changed.

#. ``scripts/fill_shapes.py`` reads the fill of the GDS from the top cell on datatype 22 of Metal1 to TopMetal2, as ``flow/finish.py`` draws it, and cuts every piece into boxes. It fails on a layer without fill and on a piece that does not cut into boxes exactly.
#. ``scripts/fill_extract.tcl`` reads the final DEF with sign-off's LEFs and extracts it twice with the kit's nominal OpenRCX rules, once bare and once with the fill added as the special wires of one grounded net, ``fill_ground``. It fails unless every box of the file was added.
#. Each corner's parasitics are the nominal ones with the capacitance unit scaled as sign-off scales it (1.12 at ``slow_1p08V_125C``, 0.88 at ``fast_1p32V_m40C``).
#. ``scripts/fill_sta.tcl`` times each of the eight sessions (bare and filled, modes func and shift, both corners) with sign-off's libraries, the mode's SDC and its 5% derates, propagated clocks and on-chip variation. It writes every endpoint's slack and the worst paths in full.
#. ``scripts/fill_report.py`` compares the two and writes ``build/fill_timing/report.txt``: the worst setup and hold slack of each mode and corner with and without fill, the nets that gain the most capacitance, and for each check the worst endpoints with fill, the largest losses and the nets of the worst path with their capacitance.

The extractor ignores fill shapes of the database (``dbFill``), whose parasitics came out identical to the bare layout's byte for byte, which is why the fill is added as a grounded net. The extractor treats supply nets as grounded neighbours, so grounded fill gives an upper bound on the capacitance that the floating fill of the GDS adds to each net. The bare extraction is byte for byte sign-off's typical SPEF, and its slacks equal sign-off's.

The target fails when a slack with fill is below ``FILL_MIN_SLACK`` (0 ns unless given on the command line), when the fill adds no capacitance, when the two extractions hold different nets or the two sessions of a mode and corner different endpoints, and when a file is missing, a session does not finish or a line of a slack report cannot be read. Two sessions run side by side (``FILL_JOBS``).

``make test-fill-timing`` draws the metal fill at the routing spacing of the technology LEF (0.18 um on Metal1, 0.21 um on Metal2 to Metal5) with ``tests/cases/fill_close.py``, which runs ``flow/finish.py`` with those keep-outs, runs the step on that GDS into ``build/fill_close`` and requires it to fail on a slack. On the build of commit f8f0529 (run r12) that fill took setup in mode func at the slow corner to -0.016 ns and hold in mode shift at the fast corner to -0.003 ns, and the step failed on both. The case takes about seven minutes, so CI does not run it.

Four-state reset
----------------

``scripts/xcheck_reset.sh`` simulates the chip from unknown state through RST_N in four states and fails when an output port is still unknown after reset. It simulates the RTL with the kit's cell, pad and SRAM models and the PLL model, and takes no netlist. With ``+inject=test_mode`` TEST_MODE is left unknown, and the check must fail.

Slack at the pads
-----------------

``make pad-slack RUN="run NAME (commit HASH)"`` writes the slack tables of the pad list page (section Slack at the pads) from a sign-off run's output. ``scripts/pad_slack.py`` reads the modes and their constraints, the slow and fast corners with their pad views, and the port budgets from the sign-off configuration, and the ports from the chip top (``rtl/baotou.sv``). It then runs ``scripts/pad_slack.tcl`` in the timer once a mode and corner, on ``layout/final.v`` and ``parasitics/CORNER.spef`` of the sign-off run, with the constraints read as after the clock tree. The Tcl script writes one record a port (direction, clock, constant value) and the worst path from each input or to each output in every path group, late and early, with its check and reference clock, and ends each mode and corner with a count. The records and the timer's logs go to ``build/scripts/pad_slack``. The script fails on a timer that ends with an error, a missing port, mode or corner, a record it cannot read, a port with a budget and no timed path, and a negative slack. PCLK, SCLK and CS_N in mode ``shift`` are the only ports listed as having a budget and no path, and such a port fails if a path appears.

``make test-pad-slack`` requires three failures, and ``tests/unit/pad_slack_run.sh`` runs it in ``make unit``. The case ``tests/cases/pad_slack_negative.txt`` holds the records of run r12 (commit f8f0529) with the hold slack of OQ[3] in mode ``func`` at the slow corner set to -0.012 ns. The target also drops D[4] from mode ``shift`` at the fast corner, and spoils one record line, in copies of that case with the slack put back. Each fails with its own reason.

PLL views
---------

``make pll-views`` holds the PLL's LEF, its three Liberty files, its simulation model and the functional constraints to the datasheet figures, which ``scripts/pll_views.py`` carries. The PLL page (section Datasheet figures) lists each figure with the line that encodes it. The script fails on a figure that disagrees, on a line it cannot find and on Liberty units other than ns, pF and nW. ``make test-pll-views`` requires it to fail on a fast Liberty view that allows 80 fF on CLK40 and on constraints with CLK at 8.0 ns, and ``tests/unit/pll_views_run.sh`` runs both targets in ``make unit``.

All checks on the final layout
------------------------------

``scripts/own_checks.sh`` runs the checks above in turn on the layout that was signed off, prints a PASS or FAIL line for each, and exits with a nonzero status when any check fails or cannot run.

.. code-block:: sh

   scripts/own_checks.sh [FINAL.def] [FINAL.v] [SIGNOFF_FOLDER]

============================ =====================================================================
Input                        Default
============================ =====================================================================
final layout                 ``build/flow/results/ihp-sg13g2/baotou/base/6_final.def``
final netlist                ``build/signoff/baotou/layout/final.v``
sign-off run's output        ``build/signoff/baotou``
============================ =====================================================================

================ ======================================================================
Check            Inputs
================ ======================================================================
scan shift       the final netlist, or the final DEF in its place, and ``scan_chains.txt``
                 beside the final DEF (``SCAN_CHAINS`` sets another)
clock tree       the final DEF and the sign-off run's ``parasitics`` folder
utilization      the final DEF
supply current   the final DEF and the sign-off run's ``ir`` folder
four-state reset the RTL
================ ======================================================================

The logs and a table of the verdicts go to ``build/scripts/own``.

Unit tests
----------

``make unit`` runs the model self-checks (``model/test_model.py``) and every runner in ``tests/unit`` (each ``*_run.sh`` and ``regress_lane_test.sh``) as one unittest test each, through ``tests/test_checks.py``. A test passes when its check exits with status 0. The model self-checks keep their listed misses in ``model/misses``.
