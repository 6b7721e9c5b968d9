full-04: new ingress logic, three-cut rail stacks, every fix through one pass
=============================================================================

A clean clone of 391482d, built with ``make -k signoff handoff THREADS=8 ECO=0 DRT_END_ITERATION=30
SIGNOFF_ARGS=--record``. It holds the ingress change after the freeze (e02c433 to 804dcc2, proven equal to the
frozen RTL), the grid with three-cut rail stacks, the SDC read again on parasitics (871bb1c), the late port
registers moved up (ef11b8c), the gate copies sized for their spread (c8fff15), the slew margin in the grt repair
(e7eb5ac) and the tree cells released after repair (aebb5c1). Synthesis to the cts stage ran at 391482d. The grt
stage stopped twice and ran a third time with ``flow/grt.tcl`` of dea9fc1, taken into the clone alone, so that
no earlier stage ran again.

Global route stage
------------------

The first run stopped at its first ``repair_design``:

.. code-block:: text

   [INFO FLW-0063] grt: free branch 19 ps early, 1 buffers; means now clk 500 core_clk_regs 504 ps
   [ERROR EST-0104] inconsistent parasitics state

The stage balances the free-running branch against the gated tree once more on the global routes. full-03 needed
no buffer there and ran through. Here one buffer went in by odb after the first parasitics estimate, and the
estimator keeps every net that odb changes as invalid until a repair command updates it, which that command then
refuses (the same error stopped the port trim at this stage in full-02). In the second run (2b31049) the buffer
went in by ``insert_buffer``, which keeps the estimator in step, but its legalizer crashed (signal 8 in
``dpl::Opendp::pointOffMacro``). Since dea9fc1 the stage measures the gap and leaves the tree stage's balance as
it is. The third run:

.. code-block:: text

   [INFO FLW-0063] grt: free branch 19 ps early, 0 buffers; means now clk 499 core_clk_regs 480 ps
   [INFO FLW-0079] grt: port registers from 34 ps early to 57 ps late, 1 more than 30 ps late
   [INFO RSZ-0034] Found 1108 slew violations.
   [INFO RSZ-0038] Inserted 2161 buffers in 936 nets.
   [INFO RSZ-0032] Inserted 1091 hold buffers.
   [INFO FLW-0031] grt: WNS -86.6 ps, TNS -702.5 ps, hold 10.0 ps

The two failed runs cost 40 minutes.

Timing and size
---------------

==============================  ================================  ================================
Figure                          full-03                           full-04
==============================  ================================  ================================
synthesis cells                 118,493                           119,615
cts: WNS, TNS, hold             -151.5 ps, -1.75 ns, -56.3 ps     -63.6 ps, -0.38 ns, -44.0 ps
grt: WNS, TNS, hold             -140.2 ps, -0.93 ns, 10.0 ps      -86.6 ps, -0.70 ns, 10.0 ps
grt: failing endpoints          not recorded                      40 (ingress 8, staging FIFO 31)
grt: cells, cell area           136,070, 32,722 um2               138,184, 32,805 um2 (50%)
==============================  ================================  ================================

The ingress change gains 54 ps at global route. The worst path now runs from ``in_keep[1]`` to
``u_ingress.i0_first_at_most[2]_reg/D`` at -86.6 ps. Its capture register is clocked 40 ps before the mean (435.7
ps after the 5% early derate, against a reference register at 530.4 ps with the late derate), so about 40 ps of
the miss is the port register's early clock rather than logic. The tree stage trims port registers on placement
estimates, and on the global routes the ingress group came out early. The ECO stage now trims them again on
the extracted wires.

At TT on the global routes (an own reading, outside sign-off) the worst clock-pin slew is 53.4 ps against
sign-off's 60 ps (full-02 at sign-off: 113.7 ps at 666 pins), so the sizing of c8fff15 holds on these wires.

Routing
-------

Global routing had no overflow. Usage was M2 37.1%, M3 38.0%, M4 30.0%, M5 19.8%, M6 19.4% and M7 7.1%, close
to full-02's and below full-03's (37.7%, 40.5%, 32.9%, 24.4%, 22.7% and 10.0%). Detailed routing:

=========  ==========  ==========  ==========
Pass       full-02     full-03     full-04
=========  ==========  ==========  ==========
0          108,566     156,217     121,075
1          30,848      59,072      37,846
2          27,608      55,215      34,369
3          5,476       15,346      9,344
4          2,830       8,918       6,640
5          1,812       6,618       5,907
6          1,300       5,334       5,587
7          1,012       4,461       5,302
8          842         3,929       5,144
9                      3,085       4,861
10                     2,495       3,945
11                                 3,404
12                                 2,150
=========  ==========  ==========  ==========

The three-cut stacks took the third pass's M3 shorts from full-03's 19,573 down to 1,477, but the count then
fell only 3 to 6% a pass up to the ninth, and 14 to 37% in the tenth to the twelfth. 5,600 of the fourth pass's 6,640 violations lie in the staging channel, 4,273 of them in
one 20 um square between banks 2 and 3, where 4,073 hold buffers for the SRAMs' write pins raised the channel's
cell density from 38% at placement to 59% at global route (runs/stage-01.rst, from ``scripts/drt_violations.py``
on ``drt_violations.rpt-4.rpt``). The pass limit of 30 is a guard against a diverging run; whether the count
reaches zero within it is not known at this record. Since d663476 hold repair may use the kit's HB delay cells, which
halve the hold buffers on this database.

Pictures
--------

``full-04-grt-layout.png`` and ``full-04-grt-staging.png`` are drawn by ``make picture`` (``flow/picture.tcl``,
``flow/picture.py``) from ``5_1_grt.odb``, in a folder of their own: cell area per 2.7 um bin with the SRAMs and
straps, and the global-route usage around the staging banks. The router wrote no congestion report, since no
cell was over capacity.

Sign-off's grid check on the global-route database
--------------------------------------------------

A copy of ``5_1_grt.odb`` with every cell released from dont_touch and ``global_connect`` run was judged by
``signoff run --only grid,ir -D flow=FOLDER`` with its own ``--out``. The grid passed its items (the run failed only
on the pending row ``catamarca_rae:grid``, under which nothing failed there). Before ``global_connect``, 39,840
supply pins of cells added by repair were on no net, which the final stage's ``global_connect`` ties. The ir check
stopped, since extraction found no routed net, so it gives no figure.

Not run or not checked
----------------------

At this record, detailed routing had run 13 passes. Sign-off, the own checks, the ECO stage and the hand-off
views had not run on this pass.
