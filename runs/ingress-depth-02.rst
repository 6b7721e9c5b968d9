ingress-depth-02: stream-table words at the load, the port's logic mapped apart
==============================================================================

full-07n missed setup at SS by 51.2 ps at 59 endpoints, all in the ingress. The worst paths ran from
``u_ingress.i0_sid_lane[*]_reg`` through the 1,024-to-1 selections of the coalescing and near-full tables into
``ready_heavy_q_reg`` and ``ready_light_q_reg``, and from the port into ``i0_first_at_most[*]`` and
``i0_first_rem_low[*]`` (runs/full-07.rst). This record covers a5bc880, the RTL change that followed. Its trial flows
are full-09a and full-09b (runs/full-09.rst).

Cause
-----

``make ingress-depth`` synthesizes the unit as the flow does and times it at SS with ideal clocks and no wires.
On release 1.0's RTL (a6f138f) it gave these worst paths:

* into ``ready_heavy_q`` +54.8 ps over 28 cells, from ``i0_sid_lane[27]_reg``. The table selection took the first
  330 ps (a BUFx4f and a BUFx2 at fanout 10, then OR4 and AND trees), and the checks the rest.
* into ``i0_first_at_most[0]`` +23.6 ps over 20 cells from ``in_keep[1]``, which arrives 400 ps into the cycle.
  The lane count was a chain of 12 AO21 cells. ABC maps without input delays, so it had no reason to balance it.

Fix
---

* The two tables are read for the beat's group of 32 streams as the beat is loaded, into two word registers that
  take every table write and reset of the group in step with the tables. I0 only selects the lane.
* ``rtl/rae_ingress_port.sv`` holds the port's count, first-beat terms, count match and pacing class, and the
  flow's synthesis (``flow/synth.tcl``) keeps it apart until mapping. A first try with the same logic inside the
  ingress took the terms to +93 to +113 ps, but ABC shared the port's terms with the ``in_ready`` checks and
  a path from ``in_keep[12]`` reached ``ready_heavy_q`` at -153.9 ps over 20 cells. Kept apart, no port term is
  shared.

Estimates
---------

``make ingress-depth``, slack in ps with the cells of the worst path, release 1.0 (a6f138f) against a5bc880 as
built at 8c020d7. There are no wires, so all figures are estimates, and ABC's result moves by 10 to 20 ps from one
change to the next on logic that did not change.

======================  ==============  ==============  ==============  ==============
Endpoint                Worst, 1.0      Worst, new      Port, 1.0       Port, new
======================  ==============  ==============  ==============  ==============
ready_heavy_q           +54.8 (28)      +75.4 (25)      +272.5 (10)     +224.4 (12)
ready_light_q           +54.8 (28)      +79.6 (27)      +307.9 (8)      +318.7 (8)
i0_first_at_most        +23.6 (20)      +116.2 (14)     +23.6 (20)      +116.2 (14)
i0_first_rem_low        +54.3 (19)      +89.2 (12)      +54.3 (19)      +89.2 (12)
i0_first_exact          +85.7 (18)      +106.6 (12)     +85.7 (18)      +106.6 (12)
c1_cost                 +130.3 (25)     +125.4 (27)     none            none
Any ingress register    +20.5 (25)      +46.4 (16)
======================  ==============  ==============  ==============  ==============

Into the ``in_ready`` registers, by the family of the start (worst slack, ps):

==================  =========  =========
Start               1.0        new
==================  =========  =========
i0_sid_lane         +54.8      +158.8
track_*             +110.6     +75.4
i0_count            +127.3     +120.3
c1_cost             +124.6     +133.1
c1_valid            +120.9     +164.1
==================  =========  =========

The unit grew from 19,335 to 20,551 cells (2,503.9 to 2,638.0 um2). The ``i0_sid_lane`` family no longer limits
the checks. The worst path now starts at ``track_in_pdu_reg`` (``i0_first``), whose output reaches the checks
through six buffers at fanout 10, 196 ps before the first gate. ABC's ``buffer -c`` builds such chains on every net
of more than ten loads, and no flow stage took them out. a08384d removed every synthesis buffer before global
placement (``remove_buffers`` in ``flow/place.tcl``). In full-09a that took placed timing from -354.3 to -981.8 ps,
since electrical repair buffers the wide selects for slew alone, so 41c0da4 reverts it (runs/full-09.rst). The
chains stay for the setup repair of the tree and global-route stages to rebuffer.

Equivalence
-----------

``make equiv-ingress`` now pairs every output and every register that both units keep, and the two lookups, by
name. ``i0_sid_group`` is gone, and ``coalesce_word`` and ``near_full_word`` are new, as
``formal/ingress_register_changes.txt`` lists. Every pair but the two lookups is proven with the lookups as cut
points. The lookups are proven equal to the frozen unit's expressions (the table bit of ``i0_sid``, and the
coalescing write register's value in the cycle of the write) by k-induction from reset, with the clocks stepped,
the kit's clock gates modelled with their enable latch and the root gate as in the block
(``formal/ingress_lookup.sby``, 33 s, depth 8).

.. code-block:: text

     Of those cells 3749 are proven and 2 are unproven.
   equiv-ingress: PASS, 212 register nets paired, 3 changed as listed, lookups proven by k-induction

Seen to fail on changed copies, not committed: the rule-2 term with ``&&`` for ``||`` leaves ``c1_cost[2]``
unproven (``equiv-ingress: FAIL, unproven pairs``), and a copy that drops the near-full write to the waiting
beat's word fails the lookup proof (``DONE (FAIL, rc=2)`` at depth 14, failed assertion at the word check).
Before the words took writes only in cycles where the root gate passes the tables' clock, the proof failed, and
the base case found a port register not yet loaded after reset, so the checks hold for a beat in I0.

The frozen unit selects its table bits with one-hot copies of ``i0_sid`` loaded with it. That these copies equal
``i0_sid``'s decode is read from the frozen RTL and not proven.

Tests
-----

==================================  ==========================================================================
Check                               Result
==================================  ==========================================================================
``make bench``                      12 of 12 runs pass; workload 991 beats per kcycle, worst latency 13 cycles
``make check-four-state``           passes in all three runs on the RTL
``make depth-study``                the same figures at a6f138f and a5bc880: the pacing decision is the same in
                                    every cycle, so ``test=rates`` at granule 32 stays at 500 and keeps its row
==================================  ==========================================================================
