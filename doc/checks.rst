Baotou-ISP own checks
=====================

The sign-off command judges timing, layout, power and the testbench of Baotou-ISP. A few targets of the plan lie outside what it measures: the scan chains must shift, the clock tree must meet its own insertion delay and skew limits, and the VDDA and VSSA straps must stay within the technology LEF's DC current limits. The scripts below cover them. Each one prints its progress, ends with a line that says PASS or FAIL, and exits with a nonzero status on a failure or when it cannot run. A missing file, an unread report or a figure that cannot be found counts as a failure.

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

   scripts/clock_tree.sh [LAYOUT.def] [SPEF_FOLDER | estimate]

============================ =====================================================================
Input                        Default
============================ =====================================================================
routed layout                ``build/flow/results/ihp-sg13g2/baotou/base/6_final.def``
parasitics                   ``build/signoff/baotou/parasitics``, one ``CORNER.spef`` a corner
============================ =====================================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, as in the sign-off configuration, and each is timed in an OpenROAD session of its own with the Liberty of the cells, pads, SRAMs and PLL at that corner. The session reads ``constraints/func.sdc`` with ``::clock_tree_built`` set to 1. Every driver on a clock path must have parasitics in the SPEF, or the corner fails. With ``estimate`` in place of a folder the parasitics are estimated from placement, which lets you run the script on a placed layout before a routed one exists. Without a tree the figures are then far above the limits.

The script measures the latency of the active edge at every sink from the PLL pin, without the 5% OCV derate, since the output window budget of the plan takes the derate separately. It drops the generated clocks on the output bank gates for this, so that each sink shows the edge of CLK or CLK40 that reaches it. Sinks are the edge-triggered registers and the SRAMs' clock pins. The lockup latches of the scan chains are left out.

================================================ ======================== ==============
Figure                                           Corners                  Limit
================================================ ======================== ==============
CLK insertion delay, the latest CLK sink         slow                     3.0 ns
CLK skew, latest minus earliest CLK sink         every corner             0.6 ns
CLK at the output flops against CLK40 at the     every corner             0.6 ns
OCLK rising-edge flop, the larger difference
================================================ ======================== ==============

The output flops on CLK are the ``rise_bank`` and ``fall_bank`` flops of u_core.u_out and the OCLK falling-edge flop ``oclk_fall_q``. The CLK40 side is ``oclk_rise_q``. The script also prints the load on the PLL pins CLK and CLK40 and the slew at REF. These are for your information only, because the sign-off electrical check holds them to the PLL's Liberty limits.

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

No script of this kind is needed for utilization. ``scripts/check_floorplan.tcl`` gives the core utilization by the plan's definition (standard cells and macros over the core area), and the sign-off placement check reports the die and core width, height and area with the utilization.
