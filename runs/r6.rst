Run r6: scan shift timing
=========================

Commits 05e0dbd and 1d38f0b on the layout of run r5, from synthesis to the merged GDS, with 8 threads.

The sign-off timing checks on r5 passed the functional mode at all three corners and failed the shift mode:

::

  fail output_setup/shift/slow_1p08V_125C: -5.3325 ns, u_core.u_out.fall_bank[15]$_DFF_PN0_/Q to OQ[9]; 10 of 11 endpoints miss
  fail hold/shift/slow_1p08V_125C: -0.96569 ns, u_core.u_out.aligned$_DFFE_PN0P_/Q to u_core.u_out.oclk_rise_q$_DFFE_PN0P_/D; 14 of 19399 endpoints miss
  fail hold/shift/fast_1p32V_m40C: -0.44423 ns, 16 of 19399 endpoints miss

Every chain ended on a falling-edge flop of the output banks, which sit beside the OQ pads, so each scan output changed half a period late and left 5 ns for the 8 pF pad. The hold misses were paths into the four CLK40 flops, which the three delay cells that align OCLK with the output data put 1.8 ns behind CLK, and crossings that the functional mode cuts. In shift mode all of them run on REFCLK.

Fix
---

A chain that ends on a falling-edge flop now ends with a lockup latch, so that its output changes on the rising edge. After the clock tree a step of its own repairs hold with the shift constraints at both corners, with delay cells allowed (67 cells, worst shift hold at placement from -0.827 to +0.100 ns).

Results
-------

Sign-off timing (slack, clocks, electrical, parasitics, corners) on the routed layout:

================================== ============ ============
Figure                             r5           r6
================================== ============ ============
Shift output setup, slow           -5.333 ns    met
Shift hold, slow                   -0.966 ns    +0.129 ns
Shift hold, fast                   -0.444 ns    +0.027 ns
Functional setup, slow             met          +0.024 ns
Functional hold, fast              met          +0.027 ns
================================== ============ ============

The functional setup margin fell from the stage report's +0.516 to +0.024 ns by sign-off's figure, because the stage report reads the slow corner with nominal RC and sign-off with the maximum RC. The final layout of r6 filled 55.4% of the core by the plan's definition, 2.4 points over the 53% target, which run r7 took up.
