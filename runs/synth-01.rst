synth-01: memory inference stalls synthesis
===========================================

The first synthesis of the whole block read the RTL with Yosys's default memory inference. It did not get
past the memory passes. After the coarse passes it reported, for the ingress unit's per-stream coalescing
table,

.. code-block:: text

   Removed top 22 address bits (of 32) from memory init port rae_ingress$catamarca_rae.u_ingress.$9694 (coalesce_table).
   ...
   12.15.2. Executing OPT_MEM_PRIORITY pass (removing unnecessary memory write priority relations).

and stayed in ``OPT_MEM_PRIORITY``. The table (``logic coalesce_table [1024]``) is cleared by a loop over all
1,024 streams, so Yosys built a memory with a write port per entry and then compared every pair of ports.

Every memory of the block is a macro, so no RTL array should become a Yosys memory in the first place. The
synthesis script now reads the sources with ``--no-implicit-memories``, which keeps each array as registers.
The next run went through in about six minutes.

=================================  ==================  ==================
Figure                             Before              After
=================================  ==================  ==================
Synthesis                          stalled in memory   6 min, one thread
Cells (flat netlist)               none                145,169
Flip-flops                         none                21,721
=================================  ==================  ==================
