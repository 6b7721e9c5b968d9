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

Not decided yet: with the staging FIFO's area at 91% utilization (runs/route-03.rst), 3,136 fewer gate copies may
outweigh about 1,250 more scan-link misses, but that needs the cts and grt stages and a routing run. Ordering each
chain by leaf after the tree would remove most scan-link misses in either case. Neither is in the flow.
