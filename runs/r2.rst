Run r2: the scan enable chain and the supplies of new cells
===========================================================

Commit 90c6c2a. The flow check passed, and the floorplan check failed:

::

  check_floorplan: FAIL scan: 34 scan flops not enabled by SCAN_EN, such as
    {u_core.u_isp.u_csum.column_new\[1\]\[19\]$_DFF_P_} ...

Repair had buffered the SCAN_EN net, with its 9,076 loads, into chains of up to 33 buffers and inverters (rebuffer11595 to rebuffer20822 ahead of that flop), deeper than the 32 cells the check followed. The check then ran for more than five minutes, because it walked every pin of a clock net to find its driver, once for each flop.

Looking at the DEF also showed that the 35 lockup latches and their tie cells had VDD and VSS on no net, 120 pins in all. The grid check had passed, since it follows only the pins on a supply net.

Fixes:

- 91d18db keeps repair off the scan enable net after the swap, and the stitching builds its tree from the placed loads, at most eight a buffer. The stitching joins every new cell to the supplies, and the stage report fails on a supply pin on no net. On r2's database the report then failed as it should: ``report_stage: 120 supply pins on no net, such as scan_lockup_0_0/VDD``.
- ee8459e asks each net for its driver, remembers the root of each clock net and follows the enable through 64 cells. The check took 9.7 s on r2's database and passed.

Placement repair reached WNS 0.353 ns, TNS 0 and hold 0.096 ns.
