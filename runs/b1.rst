Run b1: rebuilds of releases 1.0 and 1.1
========================================

Releases 1.0 (commit 63ab9dc) and 1.1 (commit c767891) were checked out into worktrees of their own under build/releases and built to their final layouts with each commit's own make at 8 threads, as ``make rebuild-release REL=1.0`` and ``REL=1.1`` do. The rebuild of 1.0 took 190 s (``make final``) and that of 1.1 232 s (``make final eco1-final``, which builds release 1.0 first and then runs the ECO script on it). A second rebuild of 1.0 from a fresh worktree gave the same DEF. Until this run no digest of a released DEF was kept, so runs r16 and r17 could say only that their DEFs matched byte for byte (design review finding 21).

Final DEF digests
-----------------

The digests are committed in ``runs/release_digests.sha256``, which the rebuild target reads.

======= ============================================== ================================================================
Release DEF in the worktree                            SHA-256
======= ============================================== ================================================================
1.0     build/flow/results/.../base/6_final.def        c266d66ad9d02379238d917567aeb0234b7a3e02dcef2ad713b33d1f84b17ec4
1.1     build/flow/results/.../base/6_final.def        c266d66ad9d02379238d917567aeb0234b7a3e02dcef2ad713b33d1f84b17ec4
1.1     build/flow/results/.../eco1/6_final.def        2c526fd7409393420f9f81c9886a30b3069da91dc5d0c638be7892545dbbfb15
======= ============================================== ================================================================

Release 1.1's base layout is release 1.0's, as the ECO requires. With the digests committed, both rebuilds passed the comparison, and the comparison failed on a digests file with one digit of the ECO DEF's digest changed::

  rebuild_release: PASS 1.1 build/flow/results/ihp-sg13g2/baotou/eco1/6_final.def 2c526fd7...
  rebuild_release: FAIL 1.1 build/flow/results/ihp-sg13g2/baotou/eco1/6_final.def is 2c526fd7..., committed 2c526fd8...

Figures against the record
--------------------------

The sign-off command ran on each rebuilt layout in its worktree with ``--only placement,power,routing,slack,record``, against that commit's own runs/signoff.csv (level ``baotou`` for 1.0, ``baotou_eco1`` for 1.1).

============================ ============ ============ ========================
Figure                       1.0 rebuilt  1.1 rebuilt  runs/signoff.csv
============================ ============ ============ ========================
power, workload, typical     176.16 mW    176.16 mW    176.156 mW (both)
worst setup slack            +0.29311 ns  +0.29311 ns  +0.293111 ns (both)
worst hold slack             +0.032526 ns +0.032519 ns +0.032526 / +0.032519 ns
wire length                  4,206,829 um 4,207,232 um 4.20683e6 / 4.20723e6 um
die area                     9.1689e6 um2 9.1689e6 um2 9.16892e6 um2
============================ ============ ============ ========================

Each run ended with ``PASS record 9 of 9 items passed`` and placement (3 of 3), slack (36 of 36), routing (6 of 6) and power (5 of 5) passed. The per-instance power table of the 1.1 rebuild is the input of run p1.

Not run on the rebuilds: DRC, LVS, the function checks (bench, coverage, mutants, gatesim), equivalence, the fill timing and the project's own checks. Runs r16 and r17 ran those on the same DEFs.
