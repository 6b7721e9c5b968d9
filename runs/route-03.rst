route-03: detailed routing of the route-02 database, ten passes
===============================================================

Detailed routing (``flow/drt.tcl`` of commit bf51250, fill after routing) on the global-route database of run
route-02 (``5_1_grt.odb``, frozen RTL, flow of commit 2f277d1), copied to ``build/flow_r3``, eight threads. The run
was stopped during its eleventh pass to free the cores for the full pass from a clean checkout (full-01), so it
wrote no routed database.

Violations after each pass, from the router's log (DRT-0199):

====  ===========  ====================
Pass  Violations   Elapsed
====  ===========  ====================
0     121,948      16.7 min
1     41,372       15.7 min
2     37,107       14.0 min
3     11,862       9.8 min
4     8,217        5.3 min
5     6,635        4.3 min
6     5,580        3.8 min
7     5,144        3.9 min
8     4,589        5.4 min
9     4,375        7.3 min
10    4,093        12.5 min
====  ===========  ====================

Passes 8 to 10 shared the cores with the full-01 run's routing and slowed. The router converges, but slowly
after the eighth pass, by about 5% a pass. The report of pass 8
(``drt_violations.rpt-8.rpt``, read by a short script in 20 um tiles) places 4,421 of the 4,589 violations
(96%) in one area of about 60 by 60 um, x 240 to 300 um and y 120 to 180 um, the dark area at the upper right of
the density picture of route-02. By rule: end-of-line keep-out on M2 (519), M4 (443) and M3 (357), shorts on M2
(451), M4 (294) and M3 (205), metal and corner spacing on M3 (389, 377), and the cut spacing table on V3 (198).
Only 43 of 9,073 sources are cells; the rest are nets, so this is crowding, not pin access on one master.

The same area of the full-01 global-route database (a later netlist of the same RTL, read by a short OpenROAD
script) holds 14,759 cells at 91% utilization, against 55% in an area of the same size on the left. Most are the
staging FIFO's: 2,918 scan flip-flops, 2,661 ICGx1 gate copies at the clock leaves, 1,673 hold buffers and 2,433
BUFx2. Each leaf of the tree there clocks flip-flops of many staging entries, each behind its own gate, so the
tree's leaves take a gate copy for every entry that they touch.

What this decided: the first full pass (full-01) routes with a cap of 20 passes and takes the violations left as
a listed miss. The cure lies in the tree: clustering the staging flip-flops by their gate, so that each leaf
needs one copy, would remove most of the 2,661 copies and relieve the area. Not tried yet.
