cts-05: scan chains ordered by clock leaf
=========================================

A trial of the tree stage on the full-01 stitched database (``4_stitch.odb`` and its chain file, commit 8848b15):
once the gate copies are at the leaves, each chain's flip-flops are grouped by clock leaf (a gate copy counts as
its leaf), in the order in which the chain first reaches each leaf, and the chain's last flip-flop, which reset
clears, stays last. The stitcher's serpentine by location is kept within and between the groups. The trial ran
first from a scratch script and then as the committed ``flow/cts_tree.tcl`` in ``build/scratch/tree2``; both gave:

.. code-block:: text

   [INFO FLW-0078] scan chains ordered by clock leaf: 9944 scan inputs linked anew
   [INFO FLW-0060] tree: free branch 25 ps early, 1 buffers; means now clk 477 core_clk_regs 474 ps
   [INFO FLW-0064] tree: hold misses by pin D 4773 SI 210 ENA 84 sram_wd_in 1150 sram_addr_in 14

Against the same stage without the grouping (full-01: D 4,775, SI 1,152, ENA 84, SRAM inputs 1,162), the hold
misses at SI fall from 1,152 to 210 and nothing else moves. The tree-stage counts use the constraints as first
read, so the cts stage's repair will show the saving in buffers. The scan flush (``make check-scan``) on the
Verilog of that tree database with the chain file that the stage wrote shifted through all eight chains.

What this decided: the tree stage orders the chains by leaf, from the commit that adds this record on. The next
full pass shows what it saves in hold buffers.
