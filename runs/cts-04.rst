cts-04: flip-flops regrouped among the leaves after the tree
=============================================================

A trial of the tree stage on the full-01 stitched database (``4_stitch.odb``, commit 8848b15), from a scratch copy
of ``flow/cts_tree.tcl`` that was not committed. After the tree is built for the flip-flops alone, and before the
gate copies go to the leaves, each gate's flip-flops in a leaf where the gate has fewer of them move to a leaf
within 20 um (Manhattan, flip-flop to leaf buffer) where it has more, while that leaf clocks fewer than 26
sinks. A leaf that loses all of a gate's flip-flops needs no copy of it.

====================================  ==============  ===============
Tree stage on the same database       committed       regrouped
====================================  ==============  ===============
flip-flops moved between leaves       none            5,070
gate copies at the leaves             6,407           3,271
mean arrival, gated and free (ps)     477, 474        481, 479
latency range at SS (ps)              229 to 570      230 to 585
hold misses at D                      4,775           4,781
hold misses at SI                     1,152           2,400
hold misses at ENA                    84              53
hold misses at SRAM inputs            1,162           1,170
====================================  ==============  ===============

The tree-stage counts use the constraints as first read, before the port budgets follow the tree (doc/flow.rst),
so only their difference means something. Regrouping halves the gate copies without moving the means, but
doubles the hold misses on the scan links, since neighbours in a chain now hang on different leaves more often.

A second trial added the chain ordering by leaf that the flow now has (runs/cts-05.rst) after the regrouping:

.. code-block:: text

   [INFO FLW-0070] prototype: 5070 flip-flops moved between leaves
   [INFO FLW-0068] 3271 gate copies at the leaves for 1308 gates
   [INFO FLW-0078] scan chains ordered by clock leaf: 11516 scan inputs linked anew
   [INFO FLW-0060] tree: free branch 25 ps early, 1 buffers; means now clk 481 core_clk_regs 479 ps
   [INFO FLW-0064] tree: hold misses by pin D 4775 SI 460 ENA 53 sram_wd_in 1152 sram_addr_in 18 sram_we_in 1

Together they give half the gate copies and 460 misses at SI, against 6,407 copies and 1,152 misses without
either, and 210 with the ordering alone. Not decided yet: whether 3,136 fewer gate copies in the crowded staging
area (91% utilization, runs/route-03.rst) route faster needs the cts and grt stages and a routing run. The
regrouping is not in the flow.
