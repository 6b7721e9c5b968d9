place-03: placement at FWD_DEPTH 4 after the ingress and idle-flush rework
==========================================================================

``make place check-floorplan congestion`` on commit 8230a35, 8 threads. The ingress now reads its stream tables
from a registered stream ID, the idle flush gates each stream, and the window depth is 4. The outline stays at
323.946 x 202.5 um, which this netlist fills to 46.4% at the floorplan.

.. code-block:: text

   total                   121148       20758      28377.0
   [INFO FLW-0031] placed: WNS -932.5 ps, TNS -3336659.0 ps, hold 34.1 ps
   [INFO FLW-0041] global route overflow 0 (horizontal 0, vertical 0)
   [INFO FLW-0044] routing usage all      mean 61.7%, peak 100.0%, cells over 90% 30513, over 100% 0 of 208150
   [INFO FLW-0044] routing usage staging  mean 79.7%, peak 100.0%, cells over 90% 11556, over 100% 0 of 38793

==================  ===================  ==================  ===================  ==================
Unit                place-02 failing     place-02 worst      place-03 failing     place-03 worst
==================  ===================  ==================  ===================  ==================
u_ingress           2,067                -1,243 ps           2,128                -933 ps
u_stage_fifo        7,576                -527 ps             7,562                -582 ps
u_idle_flush        62                   -378 ps             1,120                -385 ps
u_ctrl              93                   -360 ps             41                   -265 ps
u_boundary          14                   -115 ps             49                   -91 ps
u_ctx_pipe          46                   -45 ps              61                   -49 ps
u_egress            0                    met                 6                    -26 ps
ports               1                    -91 ps              2                    -39 ps
==================  ===================  ==================  ===================  ==================

The worst path is still the one from ``u_egress.stalled_reg`` at the east edge to the two ``in_ready``
candidates in the ingress at the west edge. It spends 210 ps in two BUFx12 wire buffers across the core and then
about 1.1 ns in the ingress's owed-count and slack logic:

.. code-block:: text

     2    2.1   39.1   64.8   64.8 ^ u_egress.stalled_reg/QN (SDFHx1_ASAP7_75t_L)
     1   16.9   21.0   47.4  139.1 v wire1144/Y (BUFx12_ASAP7_75t_L)
     1   16.9   23.4   71.9  210.9 v wire1143/Y (BUFx12_ASAP7_75t_L)
     ...
     5    3.9   50.1   41.6 1385.0 v _182596_/Y (NOR3x2_ASAP7_75t_L)

The backlog count that the egress feeds back must take a register stage at each end, and the owed-count
arithmetic must be split over the C1 to B3 items (the per-PDU event schedule), before placement can reach the
5% target. The staging FIFO's misses run from the aligner's queue fill count to the staging banks' write
enables, and the idle flush's from its group selects to the per-stream gate enables. None of these was
attempted in the flow: they are RTL changes.

Not run: timing repair, clock tree, routing. The SRAM views are typical only, so paths through them are
estimates.
