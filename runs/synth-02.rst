synth-02: forwarding window depth against the instance count
============================================================

The specification plans about 50,000 instances and lets ``FWD_DEPTH`` lie anywhere from 4 to 16, so we
synthesized the RTL of commit c6f2b8f at depths 4, 8 and 16 (``make synth SYNTH_PARAMETERS=FWD_DEPTH=N``,
each into its own folder) and took the depth that comes nearest the plan.

.. code-block:: text

   depth 4    total                   121148       20758      28377.0
   depth 8    total                   122767       21314      28797.6
   depth 16   total                   127290       22426      29587.0

=========  ============  ===========  =================  ===========================  ==========================
Depth      Cells         Flip-flops   Cell area (um2)    Workload (beats per kcycle)  One bank (beats per kcycle)
=========  ============  ===========  =================  ===========================  ==========================
4          121,148       20,758       28,377             991                          654
8          122,767       21,314       28,798             991                          929
16         127,290       22,426       29,587             991                          998
=========  ============  ===========  =================  ===========================  ==========================

Throughput comes from ``make depth-study`` and the bench's ``test=banks`` run. The workload spreads its
streams over the four banks, so the window depth does not change it, and a run of PDUs whose contexts all lie
in one bank still makes progress at depth 4. Each step of four entries costs about 400 cells and 140
flip-flops, a small share of the block, so no depth comes near 50,000. We set the default to 4, the nearest.

The count is 2.4 times the plan's. The largest units are the staging FIFO (about 28,000 cells), the aligner
(about 24,000), the ingress (about 19,500) and the idle flush (about 16,000); place-01 gives the per-unit
table. Every flip-flop array needs a clock gate or an enable multiplexer per entry and a read multiplexer,
which the plan's 34,000 other cells did not allow for.
