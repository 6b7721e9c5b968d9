cts-03: local gates split before the tree, left to the tree builder
===================================================================

A trial of the tree stage on the full-01 stitched database (``4_stitch.odb``, commit 8848b15), from a scratch copy
of ``flow/cts_tree.tcl`` that was not committed. In place of the gate copies at the leaves, each local gate with
more than 20 flip-flops was split before the tree into copies that clock compact groups of at most 20 (recursive
halving along the longer side), each copy at its group's centre, and the tree builder was left to handle the
1,632 gates as it does by default.

.. code-block:: text

   [INFO FLW-0067] prototype: 1308 gates, 324 split copies
   [INFO FLW-0060] tree: free branch -29 ps early, 0 buffers; means now clk 762 core_clk_regs 789 ps
   [INFO FLW-0064] tree: hold misses by pin SI 3748 D 8667 ENA 1088 sram_wd_in 1533 sram_addr_in 46 ...

   Clock core_clk           min       max
   network latency       426.13    923.62
   skew                             497.50

Against the committed stage on the same database (6,407 gate copies at the leaves, means 477 and 474 ps, hold
misses D 4,775, SI 1,152, ENA 84, SRAM write data 1,147, address 15), the split gates needed only 324 copies, but
the tree builder again built a tree of its own below every gate and balanced them coarsely: latency from 426 to
924 ps at the slow corner, mean arrivals near 770 ps, and about twice the hold misses. This is the behaviour of
runs/cts-01.rst, and it does not depend on how many flip-flops a gate clocks.

What this decided: the gates stay off the tree while it is built. Fewer copies must come from regrouping the
flip-flops among the leaves after the tree, not from the tree builder.
