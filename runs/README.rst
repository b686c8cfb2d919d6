Runs
====

Each row is one run of the flow from a clean checkout of the commit named, with 8 threads. Timing is the func mode at the slow corner with the SDC's 5% derates, as ``flow/report_stage.tcl`` reports it: ideal clocks and placement parasitics up to placement, propagated clocks from the clock tree on, global-route parasitics after global routing, and extraction with nominal RC after detailed routing. WNS and TNS are setup figures over all path groups, and hold is the worst hold slack. Overflow is the global router's last figure in tracks over the derated capacity (for r4 and r4b, gcells over it), and none of the runs from r5 on had an edge short of real tracks. DRC is the detailed router's count of violations. Utilization is standard cells and macros over the core. Sign-off figures are in each run's record. Row r23's detailed-route figures are the flow's own after the ECO, and its utilization the own check's; rows r24 and r25 are runs of ``make signoff`` whose final DEFs are byte for byte that of r23, so their figures are r23's. Row r11 is a run of ``make signoff`` whose routed layout is byte for byte that of r10, so its stage figures are r10's, and row r12, a second such run, read the same stage figures in its own log and matched r11's sign-off record. Row e1 is the ECO script's run on release 1.0's final database. Its WNS is the router's timer after the ECO, with extraction, which found the same worst setup before and after; the script times hold at the slow and fast corners together, so its hold is not in the row. Row r14 is a run of ``make signoff`` from a clean checkout whose final DEF is byte for byte that of r13, so its stage figures are r13's, and so is row r15, the release run. Rows r16 and r17 sign off release 1.0, whose stage figures are again r13's, and ECO 1 on it (row e1). Rows b1 are the rebuilds of the released commits, whose DEFs equal those of runs r13 and r16, so their stage figures are theirs. Rows p2 are release 2.0's candidate layouts from the main line's build folder. Row r18 is a run of ``make signoff`` from a clean checkout whose final DEF is byte for byte that of the last p2 layout, r19 a run of it that was stopped during sign-off, and r20 the run of release 2.0's RTL that held the record before run r21, which holds it now and whose stages before detailed routing are r20's. Rows c1 are a trial of a density cap in the box-sum channels, from a worktree's build folder with runs/c1.patch applied. Rows p3 are the trial layouts of run p3 from the main line's build folder: the row marked asum is commit d935db0 with runs/p3_asum.patch, the row marked margins is d935db0 with the setup margins of cdc94c6 but the stock placement repair, and the last four rows are the layout that run r22 rebuilt byte for byte. A dash marks a figure that the build folder no longer held. Runs r0a and r0b ran the flow's scripts before their first commit, on the RTL of the commit named. Rows m1 are the trial layouts of the main line's build folder on the RTL of commit 7c520e9, each named by the commit that took its change: the first is the flow of bba33fa on that RTL, the second d66d198's ECO with its clock buffers also before clock gates, and both were built in a session whose build folder was lost; the placement and the first clock tree are those of the row marked area, which is d66d198 with a repair price of area that was not taken; the rows of 003d94f are that commit's ECO at sign-off's capacitance scaling alone (1.12), as committed, and with a fill share of 1.25. Their detailed-route figures are the router's after the ECO, at nominal capacitance.

====== ======= ========================== ======== ========= ======= ======== ======= ===========
Run    Commit  Stage reached              WNS (ns) TNS (ns)  Hold    Overflow DRC     Utilization
====== ======= ========================== ======== ========= ======= ======== ======= ===========
s1     4d42b9a synthesis, units apart     --       --        --      not run  not run --
r0a    4ef33c2 global placement           -18.653  -7108.374 -0.648  not run  not run --
r0a    4ef33c2 detailed placement         -18.651  -2130.491 -0.649  not run  not run --
r0b    4ef33c2 global placement           -3.499   -150.940  -0.645  not run  not run --
r0b    4ef33c2 detailed placement         -2.106   -25.162   -0.672  not run  not run --
r0b    4ef33c2 placement repair           0.310    0.000     0.090   not run  not run 54.2%
r1     4c3c773 global placement           -1.896   -103.523  -0.668  not run  not run 54.8%
r1     4c3c773 detailed placement         -1.372   -11.728   -0.669  not run  not run --
r1     4c3c773 placement repair           0.313    0.000     0.111   not run  not run 54.1%
r2     90c6c2a placement repair           0.353    0.000     0.096   not run  not run 54.2%
r3     ee8459e placement repair           0.466    0.000     0.110   not run  not run 54.7%
r4     78c6189 global placement           -3.464   -280.009  -0.661  not run  not run 55.0%
r4     78c6189 detailed placement         -1.514   -76.082   -0.663  not run  not run --
r4     78c6189 placement repair           0.350    0.000     0.114   1,407    not run 54.4%
t1     29dc948 global placement           -0.497   -2.918    -0.636  not run  not run --
t1     29dc948 detailed placement         -0.220   -0.315    -0.681  not run  not run --
t1     29dc948 placement repair           0.142    0.000     0.081   not run  not run 54.4%
r4b    db504a7 clock tree                 -0.075   -0.320    -0.075  not run  not run --
r4b    db504a7 global route               -1.294   -5.198    -0.036  4,927    not run --
r5     0451402 detailed placement         0.084    0.000     -0.682  not run  not run --
r5     0451402 clock tree                 0.664    0.000     0.088   not run  not run --
r5     0451402 global route               0.596    0.000     0.217   145      not run --
r5     0451402 detailed route             0.516    0.000     0.128   145      0       55.4%
r6     b3d207f detailed route             0.135    0.000     0.040   --       0       55.4%
r7     d174f90 detailed route             0.240    0.000     0.118   --       0       --
r8     baff0da detailed placement         -0.377   -0.377    -0.668  not run  not run --
r8     baff0da clock tree                 0.285    0.000     0.163   not run  not run --
r8     baff0da global route               0.100    0.000     0.219   87       not run --
r8     baff0da detailed route             0.145    0.000     0.110   87       0       52.9%
r10    20c79e2 detailed placement         -0.164   -0.164    -0.667  not run  not run --
r10    20c79e2 clock tree                 0.582    0.000     0.163   not run  not run --
r10    20c79e2 global route               0.555    0.000     0.217   160      not run --
r10    20c79e2 detailed route             0.570    0.000     0.154   160      0       52.8%
r11    d88b34b sign-off, SIGNOFF PASS     0.570    0.000     0.154   160      0       52.8%
r12    f8f0529 sign-off, SIGNOFF PASS     0.570    0.000     0.154   160      0       52.8%
r13    836b2ad global placement           -1.303   -27.936   -0.669  not run  not run --
r13    836b2ad detailed placement         -0.838   -11.923   -0.674  not run  not run --
r13    836b2ad placement repair           0.274    0.000     0.065   not run  not run --
r13    836b2ad clock tree                 0.395    0.000     0.115   not run  not run --
r13    836b2ad global route               0.141    0.000     0.131   2,907    not run --
r13    836b2ad detailed route, ECO        0.371    0.000     0.279   2,907    0       53.4%
r14    836b2ad sign-off, SIGNOFF PASS     0.371    0.000     0.279   2,907    0       53.4%
r15    63ab9dc release, SIGNOFF PASS      0.371    0.000     0.279   2,907    0       53.4%
e1     96a2d57 ECO 1 on release 1.0       0.371    0.000     --      --       0       53.4%
r16    ca449b2 sign-off, SIGNOFF PASS     0.371    0.000     0.279   2,907    0       53.4%
r17    c767891 release, SIGNOFF PASS      0.371    0.000     0.279   2,907    0       53.4%
b1     63ab9dc rebuild of release 1.0     0.371    0.000     0.279   2,907    0       53.4%
b1     c767891 rebuild of release 1.1     0.371    0.000     --      --       0       53.4%
p2     a5e5be5 placement repair           0.363    0.000     0.053   not run  not run --
p2     a5e5be5 clock tree                 0.243    0.000     0.218   not run  not run --
p2     a5e5be5 global route               0.382    0.000     -0.100  --       not run --
p2     a5e5be5 detailed route, ECO        0.451    0.000     0.372   --       0       --
p2     6e5acb4 clock tree                 0.309    0.000     0.188   not run  not run --
p2     6e5acb4 global route               0.626    0.000     0.215   499      not run --
p2     6e5acb4 detailed route, ECO        0.456    0.000     0.363   499      0       53.3%
r18    89f1354 sign-off, SIGNOFF FAIL     0.456    0.000     0.363   499      0       53.3%
r19    cd503eb detailed route, ECO        0.628    0.000     0.343   2,288    0       --
r20    571d470 global route               0.392    0.000     0.253   351      not run --
r20    571d470 sign-off, SIGNOFF OPEN     0.461    0.000     0.382   351      0       53.6%
r21    0041581 sign-off, SIGNOFF OPEN     0.461    0.000     0.352   351      0       53.6%
c1     add2089 placement repair           0.657    0.000     0.085   not run  not run --
c1     add2089 clock tree                 0.524    0.000     0.220   not run  not run --
c1     add2089 global route               0.622    0.000     0.255   427      not run --
p3     d935db0 global route               0.040    0.000     0.267   1,339    not run --
p3     d935db0 detailed route, ECO        --       --        --      1,339    0       --
p3     d935db0 global route, asum         0.132    0.000     0.244   1,482    not run --
p3     d935db0 global route, margins      0.230    0.000     0.246   1,230    not run --
p3     cdc94c6 global route               0.153    0.000     0.239   935      not run --
p3     0660c5e placement repair           0.353    0.000     0.220   not run  not run --
p3     0660c5e clock tree                 0.219    0.000     -0.473  not run  not run --
p3     0660c5e global route               0.227    0.000     -0.386  808      not run --
p3     0660c5e detailed route, ECO        0.295    0.000     0.343   808      0       --
m1     bba33fa detailed route, ECO        --       --        --      --       --      --
m1     d66d198 detailed route, ECO, gates --       --        --      --       --      --
m1     d66d198 placement repair           0.406    0.000     0.148   not run  not run --
m1     d66d198 clock tree                 0.028    0.000     0.166   not run  not run --
m1     d66d198 global route               0.136    0.000     0.226   1,843    not run --
m1     d66d198 detailed route, ECO, area  0.168    0.000     0.309   1,843    0       --
m1     fdaaa25 clock tree                 0.076    0.000     0.225   not run  not run --
m1     fdaaa25 global route               -0.133   -0.133    0.172   1,414    not run --
m1     fdaaa25 detailed route, ECO        0.145    0.000     0.377   1,414    0       --
m1     003d94f detailed route, ECO, 1.12  0.191    0.000     0.370   1,414    0       --
m1     003d94f detailed route, ECO        0.159    0.000     0.375   1,414    0       --
m1     003d94f detailed route, ECO, 1.25  0.180    0.000     0.374   1,414    0       --
r23    003d94f placement repair           0.406    0.000     0.148   not run  not run --
r23    003d94f clock tree                 0.076    0.000     0.225   not run  not run --
r23    003d94f global route               -0.133   -0.133    0.172   1,414    not run --
r23    003d94f sign-off, SIGNOFF OPEN     0.159    0.000     0.375   1,414    0       54.3%
r24    2a5e83a sign-off, SIGNOFF FAIL     0.159    0.000     0.375   1,414    0       54.3%
r25    ba03f5e sign-off, SIGNOFF OPEN     0.159    0.000     0.375   1,414    0       54.3%
====== ======= ========================== ======== ========= ======= ======== ======= ===========

Records
-------

- ``s1.rst``: cell counts by unit at two and three angle lanes.
- ``r0.rst``: timing-driven placement, placement repair and chains that start in the receiver's domain.
- ``r1.rst``: the first committed flow; coverage, the halo at global placement and the growth of cells.
- ``r2.rst``: the scan enable chain and the supply pins of the new scan cells.
- ``r3.rst``: the size of the scan enable tree.
- ``r4.rst``: placement of the current RTL, with the worst paths for the RTL.
- ``t1.rst``: local selects in the guide and the color sums.
- ``c1.rst``: a density cap in the u_csum channels at global route, not taken.
- ``r5.rst``: the first routed layout: the street between the stacks, the box-sum channels and the analog feeds.
- ``r6.rst``: scan shift timing: lockup latches at chain ends and hold repair in shift mode.
- ``r8.rst``: the core sized for the final layout (r7), and the sign-off findings on the chains, the pad ports, the analog feeds and the analog pad model.
- ``r10.rst``: the full sign-off runs on r8 and r10, the fill rules, and the PLL's supply power.
- ``r11.rst``: ``make signoff`` from a clean checkout in one call, with the first SIGNOFF PASS and the recorded figures.
- ``r12.rst``: ``make signoff`` from a clean checkout held to r11's record, with the final netlist's equivalence and the antenna decks in the same call.
- ``r13.rst``: the first routed layout after RTL freeze, with the exact color-pass sums, the frozen outline and the spare cells, and the ECO on the routed database that mends slew and pad input hold.
- ``r14.rst``: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout under the limits of RTL freeze, with the views, the fill timing and the pad slack table in the same call.
- ``r15.rst``: ``make release`` from a clean checkout, release 1.0, with the views built and read back.
- ``e1.rst``: ECO 1 on release 1.0's routed database: the netlist it was read from, the spares used, the rerouted nets, the frozen figures, the timing of the touched paths and the first sign-off of ``baotou_eco1``.
- ``r16.rst``: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, release 1.0 and ECO 1 signed off in one call, with the record of ``baotou_eco1``.
- ``r17.rst``: ``make release`` from a clean checkout, release 1.1, with both levels under the release bars and the views of both releases built and read back.
- ``f1.rst``: the metal fill's coupling in timing on the build of r12, and fill at the routing spacing, which breaks setup and hold.
- ``b1.rst``: releases 1.0 and 1.1 rebuilt from their commits, the digests of their final DEFs and their figures against the record.
- ``p1.rst``: release 2.0's power budget from release 1.1's power table and the register banks' activity, before any change.
- ``p2.rst``: release 2.0's power recovery: the clock gates, the clock tree trials, the ECO in mode shift, and the gates on the regression lanes that were not taken.
- ``r18.rst``: the first clean-checkout sign-off of release 2.0, which failed the rtl check on u_out's buffer entries.
- ``r19.rst``: the sign-off of the first mend, stopped when the equivalence with release 1.1's RTL stayed undecided.
- ``r20.rst``: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, release 2.0, with the power goal missed.
- ``r21.rst``: the same with the ECO's larger slew margin; the fill timing met.
- ``p3.rst``: the fifth power attempt, clock gates that open only when the lanes' stage registers change; the layout repairs without pin swaps and with setup margins; the gates on u_asum's picked pixels that were not taken (``p3_asum.patch``).
- ``r22.rst``: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of the layout of run p3.
- ``r23.rst``: the two RTL mends of release 2.0 (the settings copy at a pipeline reset release, u_cstore's row assertions in scan shift) with their tests before and after, the trial layouts m1 with the ECO's clock slew repair, the tree's root cell and the ECO's timing with sign-off's scaling and the fill's share, and ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 003d94f.
- ``r24.rst``: runs r24 and r25, ``make signoff SIGNOFF_ARGS=--record`` from clean checkouts of commits 2a5e83a and ba03f5e, which rebuilt run r23's layout: the final netlist proved in two chained proofs, release 1.1's proof without hints in make ci, the metal fill kept off the clock wires, its corners off the drawing grid in run r24, and where the final layout's area lies.

``signoff.csv`` holds the sign-off figures of ``baotou`` that run r23 wrote for release 2.0, and run r25 wrote again unchanged, with ``signoff run --record`` (``make signoff SIGNOFF_ARGS=--record``), and those of ``baotou_eco1`` that run r16 wrote for release 1.1, whose configuration stays in commit c767891. The sign-off command writes it, and its record check holds every later run of the level to it.
