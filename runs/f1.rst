Run f1: the metal fill in timing
================================

``make fill-timing`` on the build of commit f8f0529 (run r12), at two threads, with no part of the flow rebuilt. Sign-off extracts the database, which holds no fill, so the question was whether the coupling of the metal fill, 0.5 um from the signal wires on Metal1 to Metal5, takes a slack below zero.

Method
------

The step first tried the fill as fill shapes of the database (``dbFill``). The extractor left them out: its SPEF was identical, byte for byte, to the bare layout's, with the same 631,850 coupling capacitors. The fill therefore goes in as the special wires of one grounded net, which the extractor sees as a grounded neighbour. That bounds from above the capacitance that the floating fill of the GDS adds. The bare extraction matched sign-off's typical SPEF byte for byte, and its eight worst slacks matched sign-off's report to the four decimals (0.1 ps) that the step prints.

::

  fill_extract: added 1175041 fill boxes to the grounded net fill_ground
  [INFO RCX-0045] Extract 83924 nets, 528047 rsegs, 528047 caps, 527612 ccs
  fill_timing: fill adds 88.4 pF to 555.0 pF of 83865 nets at nominal

Results
-------

============================== ============ ============ ============
Figure                         Without fill With fill    Fill at 0.21
============================== ============ ============ ============
Setup, func, slow              0.531 ns     0.288 ns     -0.016 ns
Setup, func, fast              1.754 ns     1.725 ns     1.724 ns
Setup, shift, slow             6.983 ns     6.709 ns     6.526 ns
Setup, shift, fast             7.626 ns     7.534 ns     7.472 ns
Hold, func, slow               0.150 ns     0.169 ns     0.207 ns
Hold, func, fast               0.027 ns     0.032 ns     0.015 ns
Hold, shift, slow              0.150 ns     0.169 ns     0.188 ns
Hold, shift, fast              0.027 ns     0.021 ns     -0.003 ns
Signal net capacitance         555.0 pF     643.4 pF     710.4 pF
============================== ============ ============ ============

The last column is the case of ``make test-fill-timing``: Metal1 fill at 0.18 um and Metal2 to Metal5 fill at 0.21 um from the wires, the routing spacing of the technology LEF. It fails, as the target requires.

The worst endpoints with fill, from ``build/fill_timing/report.txt`` (without, with, change):

::

  func slow_1p08V_125C setup
    u_core.u_isp.u_csum.box_out_bank$_DFFE_PN0P_/RESET_B       0.6848   0.2883  -0.3965
    u_core.u_isp.u_csum.lane_sum_xx[24]$_DFF_P_/D              0.5310   0.3283  -0.2027
  shift fast_1p32V_m40C hold
    u_core.u_out.fall_bank[2]$_DFF_PN0_/SCD                    0.0484   0.0214  -0.0270
    u_core.u_isp.u_csum.column_new[0][1]$_DFF_P_/SCD           0.0274   0.0317  +0.0043

The largest single gains of capacitance are 85 fF (net14746) and 67 fF on a clock net (clknet_14_0__f__000667_). On the worst setup path the largest is 17 fF at the slow corner, on net21252. On the hold path into u_out.fall_bank[2], scan_lockup_0_2_q gains 17 fF, which slows the data by 0.11 ns, but the capture clock through the falling bank's clock gate gains 0.14 ns.

Decision
--------

Every slack stays met with the fill at 0.5 um, so ``flow/finish.py`` is unchanged and the density figures of r11 stand. The close fill shows that the spacing must not be reduced.

Not checked
-----------

The fill is grounded in the measurement and floating in the GDS. The figures are therefore an upper bound on the capacitance, but not strictly a bound on every slack, since a hold check can lose where its clock gains more than its data. The typical corner was not timed. The step's timing is OpenSTA without crosstalk, as in sign-off, so the coupling counts as grounded capacitance.

Times: the fill boxes 9 s, the bare extraction 37 s, the filled one 180 s beside other sessions (96 s alone), and 31 to 35 s for each of the eight timing sessions; 266 s for the whole target at two threads.
