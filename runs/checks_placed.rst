Own checks on the placed layout
===============================

The scan shift simulation, the clock tree check and the supply current check (see the checks page) ran on ``3_6_place_repair_timing.def`` of the flow at commit 4c3c773, the placed layout after repair. Its scan stitching gave ten chains with 8,764 flops and 34 lockup latches.

Scan shift
----------

Four chains failed. Chains 3 and 9 lost every 1 after a fixed point, and chains 2 and 5 turned unknown part way through the pattern::

   chain 2: FAIL, 174 of 1232 bits differ after 877 shift cycles
   chain 3: FAIL, 628 of 1232 bits differ after 876 shift cycles
   chain 5: FAIL, 539 of 1232 bits differ after 876 shift cycles
   chain 9: FAIL, 635 of 1232 bits differ after 878 shift cycles
   scan_shift: FAIL 6 of 10 chains shift correctly

Each failing chain holds the flops of a reset synchronizer: u_sync_rx (chain 2), u_sync_clk40 (chains 3 and 9), u_sync_port and u_sync_core (chain 5). In ``reset_sync`` the bypass multiplexer replaces only the synchronizer's output in mode ``shift``. Its own two flops keep ``reset_in_n`` as their asynchronous reset, and for these four instances that is RST_N combined with the PLL lock, PIPE_RST or RX_RST. PIPE_RST, RX_RST and PLL_CFG are scan flops themselves, so the shifted data reset the synchronizer flops, and the lock depends on a PLL that a tester does not control. u_sync_count, u_sync_pcount and u_sync_fifo take RST_N alone in this mode and shift correctly.

The fix belongs in the RTL: in mode ``shift`` the synchronizer's flops must take ``test_reset_n`` as their reset, through a ``clock_mux`` as the output already does. Commit 6f1c521 made that change, and no layout has been built from it yet. To confirm the cause, a copy of the netlist was run with the RESET_B pins of those eight flops joined to the RST_N pad's net.

========================================== =================== ==========================
Netlist                                    Chains that shift   Shift cycles per chain
========================================== =================== ==========================
placed layout, as built                    6 of 10             876 to 878
copy with the eight resets on RST_N        10 of 10            876 to 878
========================================== =================== ==========================

The netlist of the trial tree below, with 3,773 clock buffers on up to 17 levels, gives the same result in the same zero-delay simulation: six chains as built, and all ten with the eight resets on RST_N. No bit was lost to a race behind the tree.

Chain 9 takes 878 shift cycles for 877 flops, because its MISO flop shifts on the falling edge between two lockup latches. A test program that takes the flop count from ``scan_chains.rpt`` as the chain length is one cycle short on this chain. The other nine chains take exactly their flop count.

Clock tree
----------

Without a tree, and with parasitics estimated from placement, the check runs to its end and fails as expected (insertion delay 88.7 ns and CLK skew 45.9 ns at the slow corner).

A trial tree built on the same placed layout by the router's tree builder with its default settings, outside the flow, shows what the check sees once a tree exists. Its own report gave 2,527 to 3,000 ps of latency and 474 ps of skew for CLK, which the check reproduces:

========================== ========= ========= ===========
Figure                     slow      typical   fast
========================== ========= ========= ===========
CLK insertion delay        2.997 ns  2.095 ns  1.568 ns
CLK skew                   0.474 ns  0.328 ns  0.242 ns
CLK40 at oclk_rise_q       0.968 ns  0.642 ns  0.451 ns
CLK to CLK40 output skew   1.995 ns  1.374 ns  1.025 ns
Load on u_pll/CLK          17.3 fF   18.5 fF   20.1 fF
========================== ========= ========= ===========

The stock tree meets the insertion delay and CLK skew limits but leaves CLK40 about 2 ns early at the output, against the 0.6 ns limit. The CLK40 branch needs the delay that the clock plan foresees. With three ``sg13g2_dlygate4sd3_1`` inserted at the root of the trial tree's CLK40 branch, the check passes:

========================== ========= ========= ===========
Figure                     slow      typical   fast
========================== ========= ========= ===========
CLK40 at oclk_rise_q       2.845 ns  1.830 ns  1.261 ns
CLK to CLK40 output skew   0.118 ns  0.187 ns  0.215 ns
========================== ========= ========= ===========

The insertion delay of 2.997 ns leaves only 3 ps below the limit, on estimated parasitics.

Supply current
--------------

No sign-off run has written solver currents yet. The hand-written cases in ``tests/cases/supply_current`` pass, fail on 2.5 mA/um in Metal5, and fail on an unreadable row, as ``tests/unit/supply_current_run.sh`` expects.

Not checked
-----------

The scan shift ran with zero cell delays, on the placed layout and on a trial tree outside the flow. The final netlist must be run again, and scan capture is not simulated at all. The clock figures above rest on estimated parasitics and a trial tree. The current density check has not yet read a sign-off run's currents.
