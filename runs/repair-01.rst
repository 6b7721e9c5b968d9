repair-01: where setup repair starts, placement estimate against global routes
===============================================================================

The cts stage's setup repair on placement estimates starts far below what global routing later reads: -548 ps
over 9,410 endpoints in full-04 (-521 ps over 6,875 in full-02), against -140 ps at full-03's global route. The
stage takes about 40 minutes, most of it in ``repair_timing``, so we asked whether the estimate makes repair chase
paths that the routed wires would meet.

We read both parasitics on the same database, full-04's tree stage output (``5_0_tree.odb``, commit 391482d),
which has the built tree and no setup repair yet. ``make estimate-compare`` (``flow/estimate_compare.tcl``) reads
it at the slow corner with the kit's wire RC and the clock on M5, as the cts stage does, then routes it globally
with the grt stage's 0.25 adjustment. The SDC is read again on each set of parasitics, so the reference register
is the one nearest the mean arrival on those wires. Three threads, 308 s.

.. code-block:: text

   [INFO FLW-0093] placement: WNS -547.9 ps, TNS -1011793.6 ps, 10024 endpoints, worst u_ingress.ready_heavy_q_reg/D
   [INFO FLW-0093] global_routing: WNS -586.8 ps, TNS -2117903.8 ps, 12803 endpoints, worst u_ingress.ready_heavy_q_reg/D

===========================  =====================  =====================
Tree database, slow corner   Placement estimate     Global routes
===========================  =====================  =====================
WNS                          -547.9 ps              -586.8 ps
TNS                          -1,012 ns              -2,118 ns
Failing endpoints            10,024                 12,803
Worst endpoint               ready_heavy_q_reg/D    ready_heavy_q_reg/D
===========================  =====================  =====================

The estimate is not pessimistic. Global routes read the unrepaired netlist 39 ps worse at the worst endpoint and
with twice the total negative slack. The -548 ps is simply the netlist before any setup repair: the place stage
runs only ``repair_design``, so the cts stage is the first to repair setup, and the -140 ps of full-03 was read
after that repair. The clock is not the cause either, because both readings use the built, propagated tree.

We keep setup repair in the cts stage. Moving it after global routing would hand the grt stage 12,803 failing
endpoints, repaired with incremental routing, which is slower per move than repair on placement estimates. Nothing
in the flow was changed, so there is no effect on run time or final slack to report.

Not run: the same comparison on an earlier netlist, and a setup repair in the place stage ahead of the tree.
