cts-06: regrouped tree and leaf-ordered chains through timing repair
=====================================================================

The tree database of the second trial in runs/cts-04.rst (flip-flops regrouped by gate among the leaves, then the
chains ordered by leaf, on the full-01 stitched database of commit 8848b15) taken through the committed cts stage
(``flow/cts.tcl``: the constraints again with the tree, repair at both corners with a 10 ps hold margin), six
threads, in ``build/scratch/combo``.

==============================================  ==================  ==================
cts stage                                       full-01 (8848b15)   regrouped, ordered
==============================================  ==================  ==================
gate copies at the leaves                       6,407               3,271
hold misses before repair, at D / SI            481 / 1,151         488 / 458
hold misses before repair, at SRAM inputs       1,162               1,171
endpoints with hold misses (10 ps margin)       7,125               3,763
hold buffers inserted                           14,506              9,099
endpoints with setup misses before repair       6,747               6,335
WNS after repair                                -205.0 ps           -230.7 ps
TNS after repair                                -1.67 ns            -12.79 ns
hold after repair                               +8.4 ps             +7.6 ps
==============================================  ==================  ==================

The regrouped tree with ordered chains needs 5,407 fewer hold buffers and 3,136 fewer gate copies, about 8,500
cells fewer, much of it in the staging FIFO's crowded area. Setup repair ended worse, with the same worst paths
(the ingress's in_ready candidates at -230.7 and -226.0 ps, then the first-beat compares), and nine times the
total negative slack. Where that comes from is not read yet.

The grt stage on this database first stopped with RSZ-3006: with every clock-net driver dont_touch, repair_design
could not put a buffer ahead of a gate copy's enable pin (``u_stage_fifo.gen_side[0].u_gate.u_cell_leaf1/ENA``).
Commit 54b3427 keeps only the tree's buffers and inverters out of repair (1,306 here), and the stage then ran to
its end (``flow/grt.tcl`` of 54b3427):

.. code-block:: text

   [INFO FLW-0063] grt: free branch 3 ps early, 0 buffers; means now clk 496 core_clk_regs 495 ps
   [INFO FLW-0074] grt: after repair, means clk 496 core_clk_regs 495 ps
   [INFO FLW-0031] grt: WNS -244.9 ps, TNS -1587.4 ps, hold 10.0 ps

At global route the trial stands at WNS -244.9 ps and TNS -1.59 ns against full-01's -226.3 ps and -1.42 ns, with
298 more hold buffers (full-01: 1,016) and 134,824 cells at 49% (full-01: 144,067 at 51%). Most of the setup
loss after the cts stage was repaired here.

Not decided yet: whether the smaller cell count relieves the staging FIFO's square enough for the router needs a
routing run.
