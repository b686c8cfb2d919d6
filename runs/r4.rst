Run r4: placement of the current RTL
====================================

Commit 78c6189, from synthesis through placement repair, with 8 threads. Every check passed: the flow check, the floorplan and scan check, and the test of the floorplan check on its two bad inputs. The equivalence check proved the netlist of global placement equal to the RTL, and the sign-off command's early check passed its sdc, constrained and exceptions checks on the placed DEF.

============================= =================================================
Step                          Result
============================= =================================================
Synthesis                     72,023 cells, 9,025 registers, 2 angle lanes
Floorplan                     core 1,751.52 x 2,846.34 um, 52.9%
Scan                          10 chains of 902 or 903 flops, 35 lockup latches,
                              scan enable tree of 1,298 buffers in 4 levels
Global placement              WNS -3.464 ns, TNS -280.009 ns, 55.0%
Detailed placement            WNS -1.514 ns, TNS -76.082 ns
Placement repair              WNS 0.350 ns, TNS 0, hold 0.114 ns, 54.4%
Equivalence                   equivalent, 30 s
Early sign-off check          sdc, constrained, exceptions pass, 97 s
Synthesis to checks           140 s
============================= =================================================

The placement target of a WNS no worse than -0.42 ns is met after the repair stage, and missed by 1.1 ns at detailed placement before it. These figures use ideal clocks; the clock tree has not been built.

Worst paths
-----------

The worst path from each startpoint, at detailed placement before repair (from ``flow/report_stage.tcl`` of the next commit, run on r4's databases):

========== ===================================== ==========================================
Slack (ns) Start                                 End
========== ===================================== ==========================================
-1.514     u_isp.u_frame.phase[0]                u_isp.u_guide.product_low[20]
-0.915     u_isp.token_delay[14]                 u_isp.u_csum.column_new[2][31]
-0.452     u_isp.u_frame.phase[2]                u_isp.u_csum.enter_term[17]
-0.450     CS_N                                  u_spi.miso (recovery)
-0.362     u_isp.u_creg.fraction_low_s3[2]       u_isp.u_creg.reciprocal_s4[15]
-0.311     u_isp.u_creg.nxx_s1[9]                u_isp.u_creg.zeros_s2[0]
-0.297     u_isp.u_areg[1].fraction_low_s3[2]    u_isp.u_areg[1].reciprocal_s4[15]
-0.088     u_isp.u_csum.box_same                 u_isp.u_csum.ring[1][2][21]
0.019      u_isp.u_csum.u_ram[2] A_DOUT[50]      u_isp.u_csum.read_data[178]
========== ===================================== ==========================================

The worst path spends 2.1 ns bringing the slot phase from u_frame to u_guide (u_frame.phase[0] drives 0.07 pF through a buffer and an inverter at slews of 0.7 ns) and 6.6 ns in the select and product logic of the guide. The same phase register starts the worst paths into u_csum, where global placement put the worst one at -3.46 ns from u_csum.box_leave_exists into u_csum.ring[0][2][75]. A copy of the slot phase, or of the decoded select, registered inside u_guide and inside u_csum would take the distance out of these paths. The reciprocal stages of u_creg and u_areg (fraction_low_s3 to reciprocal_s4) miss by 0.3 to 0.4 ns before repair, and the SRAM read of u_csum keeps 0.02 ns.

Global route
------------

A global route of the repaired placement, before any clock tree, ran as a side run in 46 s with the layer adjustments of ``flow/fastroute.tcl``. It left an overflow of 1,407 tracks on about 1,070 gcell edges, 0.2% of the die above capacity, almost all of it horizontal on Metal3:

::

  Metal3          805681        148809           18.47%             6 /  0 / 1556
  Metal5         1581429        125288            7.92%             3 /  0 / 576
  Total          4086642        515864           12.62%             9 /  6 / 2358

The worst edges lie in the box-sum channel between u_csum.u_ram[2] and u_csum.u_ram[3] (y 2,512 to 2,534 um, x 1,250 to 1,660 um), where u_csum's read data registers sit among the pin nets of both SRAMs. A density limit on the box-sum channels, or a wider channel, is the first thing to try before routing; the channel blockage has not been added yet.

Scan shift
----------

``scripts/scan_shift.sh`` (commit 06d5469) shifted a walking 1, a walking 0 and a random sequence through all ten chains of this placement in mode shift, and every chain returned its bits on OQ[i] after 902 to 904 shift cycles.

Not done
--------

The clock tree, detailed routing and every later stage are not built, so none of these figures includes clock skew or routed parasitics. Hold was repaired at placement with ideal clocks, which the clock tree will change.
