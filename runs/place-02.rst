place-02: the flow end to end from make
=======================================

``make place`` from the RTL after further changes to its units, with the constraints rearranged so that
every port has a driver or load and a budget in both modes. Synthesis, floorplan, grid and placement took
9 minutes on 8 threads, and a second ``make place`` did nothing. ``make check-floorplan`` passes. The outline stays at
323.946 x 202.500 um, which this netlist fills to 49.2% at the floorplan.

.. code-block:: text

   total                   141932       21248      30191.6
   [INFO FLW-0031] placed: WNS -1243.4 ps, TNS -3399222.2 ps, hold 35.9 ps
   [INFO FLW-0041] global route overflow 0 (horizontal 0, vertical 0)
   [INFO FLW-0044] routing usage staging  mean 81.0%, peak 100.0%, cells over 90% 12832, over 100% 0 of 38793

==================  ===================  ==================  ===================  ==================
Unit                place-01 failing     place-01 worst      place-02 failing     place-02 worst
==================  ===================  ==================  ===================  ==================
u_ingress           2,063                -909 ps             2,067                -1,243 ps
u_stage_fifo        7,573                -614 ps             7,576                -527 ps
u_idle_flush        52                   -309 ps             62                   -378 ps
u_ctrl              66                   -421 ps             93                   -360 ps
u_boundary          152                  -381 ps             14                   -115 ps
u_aligner           883                  -191 ps             3                    -88 ps
u_ctx_pipe          94                   -324 ps             46                   -45 ps
u_egress            417                  -156 ps             0                    met
ports               2                    -67 ps              1                    -91 ps
==================  ===================  ==================  ===================  ==================

The worst path now runs from ``u_egress.stalled_reg`` at the east edge to ``u_ingress.ready_heavy_q_reg`` at
the west edge. It spends about 250 ps in wire buffers across the 324 um core before its logic, and arrives
at 2,184 ps. A signal from the egress that decides ``in_ready`` in the same cycle cannot close on this
floorplan, so it needs a register stage in the RTL. The staging FIFO's holding registers and the pacing
reserve remain the other large misses. Of 152,388 cells, 210 are SLVT, all from electrical repair.

The congestion map looks as in place-01: no overflow, and the staging block the most crowded region.
