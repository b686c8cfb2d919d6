Run r0: timing-driven placement and the order of the scan chains
=================================================================

Two runs on the RTL of commit 4ef33c2, with the flow's scripts before their first commit.

Run r0a placed without timing (GPL_TIMING_DRIVEN = 0) and stopped at detailed placement. Its chains were cut from the flops in bands of equal count by height, each band ordered domain by domain. The worst path ran from the scan input D[9] into the scan data pin of a CLK flop:

::

  Startpoint: D[9] (input port clocked by PCLK)
  Endpoint: u_core.u_isp.u_lstore.read_pending[2]$_DFF_PN0_
                           25.00   25.00 v input external delay
            0.20    0.19   26.24 v u_core.u_isp.u_lstore.read_pending[2]$_DFF_PN0_/SCD
                           -18.65   slack (VIOLATED)

Chain 9 began in the CLK domain, so its scan input crossed from PCLK to CLK under the 8 ns bound of the crossing. The worst CLK path, -5.32 ns at detailed placement, ran from u_csum.box_leave_exists to u_csum.lane_sum_xx[24]; the placement had spread u_csum, and box_leave_exists drove 0.21 pF at a slew of 1.33 ns.

Run r0b shares every clock domain among all ten chains, so that each chain starts with its share of the PCLK domain beside the D pads and its scan input stays a PCLK path. It places with timing and adds the flow's placement repair stage after detailed placement.

====================================== ========== ==========
Figure                                 r0a        r0b
====================================== ========== ==========
WNS at global placement                -18.653 ns -3.499 ns
WNS at detailed placement              -18.651 ns -2.106 ns
Worst CLK slack at detailed placement  -5.32 ns   -2.11 ns
TNS at detailed placement              -2130.5 ns -25.2 ns
WNS after placement repair             not run    0.310 ns
====================================== ========== ==========

These runs predate the stage checks, the content stamps and the floorplan check, so nothing but timing was judged.
