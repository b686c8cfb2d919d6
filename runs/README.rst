Runs
====

Each row is one run of the flow from a clean checkout of the commit named, with 8 threads. Timing is the func mode at the slow corner with ideal clocks, placement parasitics and the SDC's 5% derates, as ``flow/report_stage.tcl`` reports it. WNS and TNS are setup figures over all path groups, and hold is the worst hold slack. Detailed routing has not been run, so there is no DRC count yet, and the one overflow figure comes from a global route of r4's placement before the clock tree (r4.rst). Utilization is standard cells and macros over the core, as the floorplan check counts it. Runs r0a and r0b ran the flow's scripts before their first commit, on the RTL of the commit named.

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
====== ======= ========================== ======== ========= ======= ======== ======= ===========

Records
-------

- ``s1.rst``: cell counts by unit at two and three angle lanes.
- ``r0.rst``: timing-driven placement, placement repair and chains that start in the receiver's domain.
- ``r1.rst``: the first committed flow; coverage, the halo at global placement and the growth of cells.
- ``r2.rst``: the scan enable chain and the supply pins of the new scan cells.
- ``r3.rst``: the size of the scan enable tree.
- ``r4.rst``: placement of the current RTL, with the worst paths for the RTL.
