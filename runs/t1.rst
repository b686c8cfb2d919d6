Run t1: local selects in the guide and the color sums
=====================================================

Commit 29dc948, from synthesis through placement repair, with 4 threads, in a work folder of its own. The base run is commit e3e7b5f with the same settings, which gave exactly the figures of r4.

Before this change the worst paths at detailed placement started at u_frame's slot phase or at the slot token, both of which sit far from u_guide and u_csum. About 2.1 ns of the worst path carried the phase across the die before the mean select of u_guide, and the column update of u_csum decoded the token, selected a half of the read word and then ran two adders in series:

::

  path:   -1.514 u_core.u_isp.u_frame.phase[0]$_DFF_PN0_/Q -> u_core.u_isp.u_guide.product_low[20]$_DFF_P_/D
  path:   -0.915 u_core.u_isp.token_delay[14]$_DFFE_PN0P_/Q -> u_core.u_isp.u_csum.column_new[2][31]$_DFF_P_/D
  path:   -0.452 u_core.u_isp.u_frame.phase[2]$_DFF_PN0_/Q -> u_core.u_isp.u_csum.enter_term[17]$_DFF_P_/D

Fix
---

u_guide and u_csum now decode the next slot phase into registers of their own (the mean operand, the term select, the color step and its color), so each select starts next to the logic it steers. u_csum forms the change of each column (entering term less leaving term, by half and sum) in the cycle before the update, from the same slot's token and terms, which leaves one read-word select and one add in the update cycle. The halves of the entering and leaving columns that hold the current color are decoded a cycle ahead as well, and each box sum is written as one three-operand expression. A first trial without these two box changes moved the worst path to u_csum.color_now into the ring (-1.507 ns at detailed placement), which they removed.

No stage was added. The core unit testbench gives core_cycles 46 before and after, and the chip testbench gives latency_cycles 25,765 before and after. Each new register has an assertion against the value it replaces, and each assertion failed on the core unit testbench once on a mutated copy (a select decoded a cycle late, a select taken from the live phase, the token of the wrong slot, the wrong column for the leaving half).

Results
-------

============================== ============ ============
Figure                         Before       After
============================== ============ ============
Global placement WNS           -3.464 ns    -0.497 ns
Global placement TNS           -280.009 ns  -2.918 ns
Detailed placement WNS         -1.514 ns    -0.220 ns
Detailed placement TNS         -76.082 ns   -0.315 ns
Worst core path, detailed      -1.514 ns    +0.280 ns
Placement repair WNS           0.350 ns     0.142 ns
Hold after repair              0.114 ns     0.081 ns
Cells after synthesis          72,023       72,035
Registers                      9,025        9,165
Utilization after repair       54.4%        54.4%
core_cycles                    46           46
latency_cycles                 25,765       25,765
============================== ============ ============

At detailed placement the worst paths are now in the scan shift path into u_out and no longer in the core:

::

  path:   -0.220 scan_lockup_4_0/Q -> u_core.u_out.rise_bank[8]$_DFF_PN0_/SCD
  path:   -0.094 scan_lockup_5_0/Q -> u_core.u_out.rise_bank[11]$_DFF_PN0_/SCD
  path:    0.280 u_core.u_clkrst.u_sync_core.held$_DFF_PN0_/Q -> u_core.u_isp.u_csum.read_pending$_DFF_PN0_/RESET_B
  path:    0.369 u_core.u_isp.u_areg[1].seed_s3[11]$_DFF_P_/Q -> u_core.u_isp.u_areg[1].reciprocal_s4[15]$_DFF_P_/D

The reciprocal stages of u_creg and u_areg now keep 0.37 to 0.58 ns and were not changed. The SRAM read into u_csum.read_data no longer appears among the 25 worst startpoints. In the base run it kept 0.019 ns, almost all of it the macro's 6.75 ns clock-to-output and a long wire to the flop, which RTL cannot shorten. At global placement the worst path is stage 2 of u_creg (nxx_s1 to zeros_s2, -0.497 ns), which detailed placement recovers.

Not done
--------

The equivalence check, the early sign-off check and the global route were not run on this placement. The chip testbench (sign-off items design and bench, 14 of 14 each) ran on a clean copy of the commit, where no lock list exists, so the lock item reads not applicable. Repair now ends at 0.142 ns against 0.350 ns before, with the worst path from u_csum.column_new into the ring. The scan lockup paths into u_out lie outside the core RTL.
