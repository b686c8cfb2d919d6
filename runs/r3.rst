Run r3: the size of the scan enable tree
========================================

Commit ee8459e. Every check passed, with WNS 0.466 ns after placement repair. The scan enable tree had 2,200 buffers in 4 levels for 9,076 loads, and utilization rose to 54.7%. Halving the loads until each part held eight or fewer left groups of four to eight.

Commit 78c6189 keeps a whole number of full groups on one side of each split, so the leaves number the loads over eight, rounded up.

==================== ======= ========
Figure               r3      r4
==================== ======= ========
Tree buffers         2,200   1,298
Utilization, placed  54.7%   54.4%
==================== ======= ========
