Baotou-ISP own checks
=====================

The sign-off command judges timing, layout, power and the testbench of Baotou-ISP. A few targets of the plan lie outside what it measures: the scan chains must shift, the clock tree must meet its own insertion delay and skew limits, the core must be filled to the planned utilization, the VDDA and VSSA straps must stay within the technology LEF's DC current limits, and no control output may be unknown after reset. Release 2.0 adds targets of its own: its pins and floorplan must be release 1.1's, its function must equal release 1.1's RTL, every clock gate must take SCAN_EN as its test enable, the spare cells must stay where they were inserted, and the released layouts must stay rebuildable. The scripts below cover them. Each one prints its progress, ends with a line that says PASS or FAIL, and exits with a nonzero status on a failure or when it cannot run. A missing file, an unread report or a figure that cannot be found counts as a failure.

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

``make equivalence`` writes the netlist of a stage's database (``EQ_STAGE``, global placement by default, which CI runs) and proves it equal to the RTL with the equivalence tool, with SCAN_EN and TEST_MODE held at 0 and the chip started from a reset. The target passes only on a proved verdict; a difference, an undecided proof, a time-out or a netlist that cannot be read fails it. ``make equivalence-final``, which ``make signoff`` runs beside the sign-off command and its own comparison with the RTL, proves the final netlist in two proofs whose claims chain: ``make equivalence`` on the netlist after global placement, into ``build/equivalence_final_placed``, then the final netlist against that netlist, into ``build/equivalence_final``, with no hints. The first follows synthesis's stages; the second sees only the sizing, buffering and added cells of placement, clock tree, routing and ECO. Each passes only on a proved verdict.

On the final layout of run r11 (commit d88b34b) the proof passed in 2.5 minutes at four threads. With one XOR gate of that netlist turned into an XNOR gate, the tool found the netlists unequal and the verdict check failed. In run r12 (commit f8f0529) ``make signoff`` ran the proof on its own final netlist, and it passed.

Equivalence with release 1.1
----------------------------

``make equivalence-release`` proves release 1.1's RTL equal to the synthesized netlist of this RTL (``build/synth/baotou.v``) in mode ``func``, with SCAN_EN and TEST_MODE held at 0 and the chip started from a reset. Release 1.1's RTL is the folded RTL of commit 9a7bd11, which the target takes from the history with ``git archive`` into ``build/equivalence_release_1.1/src``, so you need the repository's history but no worktree. The target then applies ``scripts/release_1.1_settings_copy.patch``, which gives that RTL release 2.0's settings copy at a release of the pipeline reset, the one change of function between the two releases (plan, section Release 2.0). The reference side is that RTL as synthesis reads it, and the search runs without hints, because synthesis's stages lead from this RTL, not from release 1.1's. The equivalence tool reads no RTL on the candidate side, so the proof goes through this RTL's netlist, and sign-off and ``make equivalence-final`` carry it on to the final layout (plan, section Release 2.0).

The target passes only on a proved verdict. A difference, an undecided proof, a time-out or a netlist that cannot be read fails it. It builds the synthesized netlist when that is out of date and runs in ``make ci`` but not in ``make signoff``, so run it by hand after every change of the RTL. Without the patch it fails on release 2.0's RTL: the proof ended undecided at its wall budget (INCONCLUSIVE). An RTL that opened the new clock gates during reset failed it (NOT-EQUIVALENT), because the clock edge at the reset's release could then load a bank (commit e7c1e56).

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

Clock gates by test enable
--------------------------

``scripts/clock_gates.py`` reads a flat gate-level netlist and traces the SCE pin of every ``sg13g2_slgcp_*`` cell back through buffers, delay cells and inverters, counting the inverters, and through the input pad cell to a top-level port, a tie cell or a constant. It prints the number of gates for each source.

.. code-block:: sh

   python3 scripts/clock_gates.py [--expect-at-least COUNT] NETLIST.v
   make clock-gates [NETLIST=NETLIST.v] [CLOCK_GATES_EXPECT=COUNT]

The check passes only when every SCE comes from SCAN_EN without inversion and the netlist holds at least COUNT gates, 51 by default, which is the number of gates in release 1.x. It fails on a gate whose SCE is on another source or is inverted, on a net with no driver or with two, on a loop, on a cell of no known library, on a gate whose SCE is not on one net, and on a netlist that it cannot read. Release 1.1's final netlist gives 51 gates, all from SCAN_EN (commit ffff00a).

The own checks run it on the sign-off run's final netlist as their sixth check, so ``make signoff`` fails on it. ``make clock-gates`` runs it by hand on the synthesized netlist, or on the netlist that ``NETLIST`` names, and builds nothing. Its report goes to ``build/clock_gates/check.rpt``.

Clock gate enables
------------------

Sign-off times the enable of every clock gate by the gate cell's own setup and hold arcs, so the enables stand among the endpoints of its setup and hold items and have no item of their own. ``make gate-slack`` (``scripts/gate_slack.tcl``) gives their worst slack apart, from the sign-off run's final netlist and parasitics, in modes func and shift at the slow corner and at the fast one. It fails when an enable misses or has no path, and when the netlist holds no clock gate. ``make test-gate-slack`` runs it in mode func at the slow corner with every late delay three times as long (``tests/cases/gate_slack_derate.sdc``) and requires it to fail, which it did on the candidate layout of run p2. ``make signoff`` and ``make release`` run it after the sign-off command.

``make unit``, and so ``make ci``, runs the script on two small netlists in ``tests/cases/clock_gates``. Three gates on the SCAN_EN pad, one of them through a buffer, must pass with a COUNT of 3 and fail with the default COUNT, and the same netlist with one gate on TEST_MODE must fail. ``make test-clock-gates`` derives faulty copies of a netlist (the synthesized one unless ``NETLIST`` is given): one gate's SCE moved to the TEST_MODE pad output, to a new tie-low cell, behind one new inverter, to a net that nothing drives, behind a cell of no known library, or written without its opening parenthesis, and one gate more expected than the netlist holds. Each copy must fail with a message that no other case prints, and the netlist itself must pass. Every copy was seen to fail in ``make test-clock-gates`` on a synthesized netlist of the release 2.0 RTL, which runs by hand.

Slack at the pads
-----------------

``make pad-slack RUN="run NAME (commit HASH)"`` writes the slack tables of the pad list page (section Slack at the pads) from a sign-off run's output. ``scripts/pad_slack.py`` reads the modes and their constraints, the slow and fast corners with their pad views, and the port budgets from the sign-off configuration, and the ports from the chip top (``rtl/baotou.sv``). It then runs ``scripts/pad_slack.tcl`` in the timer once a mode and corner, on ``layout/final.v`` and ``parasitics/CORNER.spef`` of the sign-off run, with the constraints read as after the clock tree. The Tcl script writes one record a port (direction, clock, constant value) and the worst path from each input or to each output in every path group, late and early, with its check and reference clock, and ends each mode and corner with a count. The records and the timer's logs go to ``build/scripts/pad_slack``. The script fails on a timer that ends with an error, a missing port, mode or corner, a record it cannot read, a port with a budget and no timed path, and a negative slack. PCLK, SCLK and CS_N in mode ``shift`` are the only ports listed as having a budget and no path, and such a port fails if a path appears.

``make test-pad-slack`` requires three failures, and ``tests/unit/pad_slack_run.sh`` runs it in ``make unit``. The case ``tests/cases/pad_slack_negative.txt`` holds the records of run r12 (commit f8f0529) with the hold slack of OQ[3] in mode ``func`` at the slow corner set to -0.012 ns. The target also drops D[4] from mode ``shift`` at the fast corner, and spoils one record line, in copies of that case with the slack put back. Each fails with its own reason.

PLL views
---------

``make pll-views`` holds the PLL's LEF, its three Liberty files, its simulation model and the functional constraints to the datasheet figures, which ``scripts/pll_views.py`` carries. The PLL page (section Datasheet figures) lists each figure with the line that encodes it. The script fails on a figure that disagrees, on a line it cannot find and on Liberty units other than ns, pF and nW. ``make test-pll-views`` requires it to fail on a fast Liberty view that allows 80 fF on CLK40 and on constraints with CLK at 8.0 ns, and ``tests/unit/pll_views_run.sh`` runs both targets in ``make unit``.

Spare cells on the final layout
-------------------------------

``make spares-final`` holds every spare cell of the final layout exactly to its place at insertion. ``scripts/spares_final.py`` reads the DEF written right after the spares were inserted (``3_3_place_gp.def``) and the final DEF, and every spare must appear in both as the same cell at the same place and orientation, fixed in both, with no allowance. It also checks by connectivity that each spare input is tied at its level by a spare tie cell, that each spare output is open and that each tie cell reaches spare inputs alone. It prints a line for each kind of spare and a verdict.

.. code-block:: sh

   make spares-final [SPARES_PLACED=PLACED.def] [SPARES_FINAL=FINAL.def]

The check fails on any spare that is missing, resized, moved, turned, mirrored or not fixed, on an input that floats or is tied at the wrong level, on an output that drives a net, on a tie cell that reaches another cell, and on a DEF that it cannot read, such as one whose NETS section is cut short. ``make signoff`` runs it after the sign-off command.

``make test-spares-final`` derives faulty layouts from the final layout as built, with the connection faults on nets picked from that layout: a spare moved by one site, a spare mirrored, a spare written PLACED, a spare removed, a spare resized, a floating input, an input on a tie of the wrong level, an output on a net, a tie cell reaching another cell, a terminal that cannot be read and a NETS section cut short. The layout as built must pass, and each fault must fail with a message that no other case prints. Every fault was seen to fail in ``make test-spares-final`` on a final layout of the main line, which runs by hand.

The checks of ECO 1 left the main line with the ECO. ``make spares-final-eco1``, which holds the spares that the ECO uses to the connections of its table, and ``eco1-old-bench``, which runs release 1.0's testbench on the ECO's netlists, stay in release 1.1's commit c767891.

All checks on the final layout
------------------------------

``scripts/own_checks.sh`` runs six of the checks above in turn on the layout that was signed off, prints a PASS or FAIL line for each, and exits with a nonzero status when any check fails or cannot run.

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
clock gates      the final netlist
four-state reset the RTL
================ ======================================================================

The logs and a table of the verdicts go to ``build/scripts/own``. The script passes only when all six checks pass.

Pin compatibility with release 1.1
----------------------------------

``make pin-compat`` holds the final layout to release 1.1's final DEF, so that a package and board made for release 1.x take release 2.0 unchanged. ``scripts/pin_compat.py`` compares the two DEFs in nine item classes:

================ =========================================================================================
Item class       Held to the reference
================ =========================================================================================
die area         the die area and the database units a micron
pad cells        every instance of the class by name, master, location, orientation and any halo
corner cells     as for the pad cells, four in the reference
I/O fillers      as for the pad cells
bond pads        as for the pad cells
SRAMs            as for the pad cells, twelve in the reference
PLL              as for the pad cells, one in the reference
PLL halo         the BLOCKAGES section, which holds the PLL's placement blockage
pins             every top-level pin by net, direction and use, and each of its ports by layer, shape,
                 location and orientation
================ =========================================================================================

.. code-block:: sh

   make pin-compat [PIN_COMPAT_REFERENCE=RELEASED.def] [PIN_COMPAT_FINAL=FINAL.def]

The reference is release 1.1's final DEF as ``make rebuild-release REL=1.1`` builds it (``build/releases/1.1/build/flow/results/ihp-sg13g2/baotou/eco1/6_final.def``), so run that first. The script reads the whole of each DEF, about 1.5 s for a 107 MB DEF. The DEF grammar allows a section again anywhere in the file, so past the COMPONENTS, PINS and BLOCKAGES sections it looks for a second head of one of them or a second DIEAREA line, and fails on it. It prints a PASS or FAIL line for each item class and a verdict, and the report goes to ``build/pin_compat/check.rpt``. It fails on any difference and on a DEF with a missing section or a statement that it cannot read.

``make test-pin-compat`` derives faulty copies from the reference: an input pad moved by one site with an SRAM mirrored, a pin on Metal3 instead of Metal2, the PLL's placement blockage 1 um narrower, the die 1 um taller, the BLOCKAGES section left out, a misspelt pin keyword, and after NETS a second COMPONENTS section with a copy of an input pad or a second DIEAREA line. The last two passed the check while it stopped reading after BLOCKAGES. Each must fail with its messages, and the reference itself must pass. Every copy was seen to fail in ``make test-pin-compat`` against release 1.1's final DEF. Both targets run by hand, and neither ``make ci`` nor ``make signoff`` runs them.

Rebuilds of releases 1.0 and 1.1
--------------------------------

``make rebuild-release REL=1.0`` or ``REL=1.1`` rebuilds a released layout from its own commit and holds each of its final DEFs to the digest committed in ``runs/release_digests.sha256``.

=========== ======= ========================= ============================================
Release     Commit  Targets built             Final DEFs compared
=========== ======= ========================= ============================================
1.0         63ab9dc ``final``                 ``base/6_final.def``
1.1         c767891 ``final eco1-final``      ``base/6_final.def`` and ``eco1/6_final.def``
=========== ======= ========================= ============================================

``scripts/rebuild_release.sh`` checks the commit out into a worktree of its own under ``build/releases/REL``, or takes the one already there when it holds that commit with no changes of its own. It builds the final layouts there with that commit's own make at ``NUM_CORES=8``, at which the digests were taken, and with none of the calling make's flags, variables or run name. The log goes to ``build/releases/REL/build/rebuild.log``. The script then prints a PASS or FAIL line for each final DEF. In run b1 the rebuild of release 1.0 took 190 s and that of release 1.1 232 s (``runs/b1.rst``).

The target fails on an unknown release, a missing digests file, a DEF with no digest or with more than one, a DEF that was not built, a digest that differs, a worktree at another commit or with changes of its own, and a build that fails. The comparison also runs alone, without a build:

.. code-block:: sh

   scripts/rebuild_release.sh --compare-only RELEASE DEF FILE [DIGESTS]

In run b1 the comparison failed on a digests file with one digit of release 1.1's ECO DEF changed. ``make unit``, and so ``make ci``, holds a small DEF in ``tests/cases/release_digests`` to its digests with ``--compare-only``: the right digest must pass, and a wrong digest, a DEF without a digest, an unknown release, a missing digests file, a DEF with two digests, a DEF that was not built, a DEF path of another release and a digest given for release 1.00 instead of 1.0 must fail. The digests files of these cases are written to a temporary folder. The release field is compared as a string, because awk compares two numeric-looking fields as numbers. No case covers a worktree in the wrong state. The rebuild itself runs by hand.

Power budget
------------

Three targets of ``power.mk`` split a sign-off power run and count how often each CLK register bank is clocked against how often it changes. Their output goes to ``build/power`` (``POWER_DIR``), and run p1 (``runs/p1.rst``) gives their tables for release 1.1.

====================== ============================================================== ================================
Target                 Work                                                           Inputs
====================== ============================================================== ================================
``make power-split``   ``scripts/power_split.py`` splits the per-instance power       the power table, report and final
                       table by class and by unit                                     netlist of ``POWER_RUN``
``make bank-activity`` ``scripts/bank_activity.py`` maps the CLK registers to banks   the synthesized netlist and its
                       by RTL variable and clock gate, runs the workload run in the   register record, which the target
                       simulator with a value dump of the banks and gate enables,     never rebuilds
                       and counts open and changing cycles by slot phase in the
                       window ``BANK_WINDOW``
``make power-budget``  ``scripts/bank_budget.py`` estimates each bank's saving from   the activity, the power run and
                       gating and the budget by line of the power table               ``POWER_REGISTERS``
====================== ============================================================== ================================

``POWER_RUN`` is a sign-off power run in release 1.1's worktree (``build/releases/1.1/build/signoff/power``) unless you give another. The scripts measure, and they fail only on inputs that they cannot trust:

* ``power_split.py`` fails on a missing input, on a line that it cannot read (a wrong header, a missing field or a power that is not a finite number), on a report that is not JSON or whose ``power_mw`` is not a number, on a netlist that it cannot read, on a line whose internal, switching and leakage power do not add up to its total, on a table whose total differs from the report's, on an unnamed cell that is not in the netlist and on classes that do not add up to the table.
* ``bank-activity`` fails when the netlist or its register record is missing, when the workload run does not end with BENCH PASS, on a record without a kept register or a netlist without a register on CLK, on a register of the record that is not in the netlist or has no known clock root, on a banks or members table without a header or rows, on a member of a bank that the banks table lacks and on a bank without a member, on a register or gate enable that is not in the dump, on a dump line that it cannot read, on a window that is not FROM:TO and on a window without a CLK edge.
* ``bank_budget.py`` fails on a missing input, on a line that it cannot read, on an activity or members table without rows, on an activity count that is not a whole number, on a bank without a CLK edge in the run or the window, on a register or clock buffer without an instance in the power table, on banks that differ between the activity and the members, on a bank that mixes registers with and without a load enable, on a power table without an SRAM of u_csum or without an unchanging sg13g2_sdfrbpq_1 to price the register copy of u_csum, and on classes that do not add up to the table. The target fails when the activity has not been counted.

``make test-power-split`` requires the split to pass on ``tests/cases/power_split_table.tsv`` and to fail on a line with a field missing, a line whose parts do not give its total and a report with another total. ``make test-bank-activity`` requires the count to give the expected counts on the dump of ``tests/cases/bank_activity``, whose counts were checked by hand, and to fail on a dump without a bank's register and on a line that it cannot read. Each of these cases was seen to fail in its target. All five targets run by hand.

``make unit``, and so ``make ci``, holds the three scripts to their other bad inputs through the classes PowerSplit, BankActivity and BankBudget of ``tests/test_checks.py``. A faulty input is a copy of a case file with one fault, written to a temporary folder, and a failing case requires a nonzero exit, the script's FAIL line and no traceback. ``tests/cases/bank_budget`` holds a netlist with three CLK banks, one of them behind a clock gate, its register record, the banks and members that the probe must write for it, and a power table and activity for the budget. Its saving for the u_frame.count bank at the load condition (11.667 uW) was checked by hand. The script was seen to fail on every faulty copy, and these copies passed before the scripts were fixed: a power of nan, a register record or netlist without a CLK register, header-only or empty bank tables, members and banks that do not match, and a power table without an SRAM of u_csum.

Unit tests
----------

``make unit`` runs the model self-checks (``model/test_model.py``) and every runner in ``tests/unit`` (each ``*_run.sh`` and ``regress_lane_test.sh``) as one unittest test each, through ``tests/test_checks.py``. A test passes when its check exits with status 0. The same file holds the cases of the release digest comparison, of the clock gate count and of the power budget scripts (sections Rebuilds of releases 1.0 and 1.1, Clock gates by test enable, and Power budget). The model self-checks keep their listed misses in ``model/misses``.
