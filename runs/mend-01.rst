mend-01: split at a beat's end, idle flushes of a whole tick, and the pacing's owed count
==========================================================================================

Five faults of the RTL were seen at the block's ports: a split that falls exactly at the end of an ingress beat
closed only with the next beat, an idle-flush sweep that left a group's remaining due streams for later ticks,
and three cases in which the pacing counted egress beats that no item could owe. Each got a test of its own in
``tb/rae_tests.svh`` that failed on fc3b1a5, then a mend at its cause. Sign-off's bench takes twelve runs at most,
so the new runs stand in three lists of ``tb/bench.mk`` that ``make bench-more`` runs in CI beside the twelve.

Causes and mends
----------------

Split. B3 split only when a beat's egress bytes exceeded the room (``split_now = egress > room``), and I0
predicted the same, so a beat that filled the record exactly left it open at 16,384 bytes. The record then closed
with the next beat, as a head item of no bytes, or as the error close when that beat showed a framing error. The
reference model's rule 3 loop closed only when more forwarded bytes followed, so the bench agreed with the RTL.
B3 now splits on an equal fit when the beat is not the PDU's last, I0 predicts it from the same compares, and the
model closes whenever PLEN says that more bytes follow. The record framing Murphi model already closed this way;
it now has an invariant that a record holding the limit is open only between PDUs, which a copy with the late
close fails.

Idle flush. The sweep waited at a group only while the four-entry flush queue held two or fewer entries. It now
waits while the group's next head still has two or more due streams, or one that may find the queue full, and
stops waiting only once the next tick is pending, so that a sweep never spans two ticks. No register was added.

Pacing. Three over-counts, all in ``rtl/rae_ingress.sv``:

- a one-beat PDU of a coalescing stream was charged a rule-2 trailer once its record passed 15,360 bytes. A
  third stream table now holds a near-limit bit (room under 40 bytes), which decides for PDUs of PLEN 40 or less
  when no item of the stream lies between I0 and the tables
- a PDU's second beat at the port, with the first waiting in I0, was bounded as a closing trailer and a digest
  overflow. It is now bounded from what I0 knows of the first beat
- a light later last beat kept the header digest's carry as a whole beat. It now takes the lookahead's drain

B3 asserts that no item makes more egress beats than its estimate, so an uncharged rule-2 close stops a
simulation with assertions at once. The 14-cycle latency bound is unchanged.

Results
-------

=================================================  ======================  ======================
Test                                               fc3b1a5                 f4cd8f5
=================================================  ======================  ======================
``test=split_framing``, stream 100 descriptors     one, error, no split    split, then length 0
``test=split_pause``, trailer after beat 512       2,011 cycles            11 cycles
``test=flush_bound``, granule 32, flush_age 2      496 of 1,023 late       none late (2,013)
``test=flush_bound``, granule 32, flush_age 1      748 of 1,023 late       none late (650)
``test=flush_bound``, 29 records under traffic     2 late, worst 954       none late
``test=limit_rates`` at granules 1, 16, 32         956, 956, 486           998, 998, 500
``test=pair_rates`` at granules 1 and 16           669, 670                998, 997
``test=digest_rates`` at granule 32                753                     1,000
``test=workload``, beats per 1,000 cycles          991                     992
=================================================  ======================  ======================

Rates are egress beats per 1,000 cycles over at least 20,000 cycles of the traffic (40,000 for
``test=limit_rates``, which closes 64, 64 and 32 records at the limit). The figures in parentheses are the
slowest flush after the last beat, in cycles. The before column is ``make split-tests``, ``make flush-tests`` and
``make pacing-rates`` on each test's own commit over fc3b1a5's RTL, and the after column is ``make bench`` and
``make bench-more`` at f4cd8f5.

``make bench`` with the mends failed ``test=reset,seed=2`` once: its traffic rounds had drained before the core
reset that ``after_core_reset`` expects a beat through ("no ingress beat was offered when in_ready first rose").
The test now offers a beat through each such reset, as its first case does.

Unit estimates
--------------

``make ingress-depth`` (the ingress alone at SS without wires) read 48.9 ps of worst slack on fc3b1a5 and 52.1 ps
with the pacing mend alone, and 33.6 ps with the split mend alone. Rewrites of the same logic move this estimate by
about 45 ps (one swapped AND operand took fc3b1a5's unit from 48.9 to 4.7 ps), so these figures cannot show whether
either mend is deeper. The near-limit table adds about 4,200 cells and 650 um2 to the ingress. No layout of the
mended RTL has been through global route when this was written.

Coverage and mutants
--------------------

``make ci-signoff`` at 583c67e: lock, design, bench and coverage pass (bench 16 of 16 items, coverage 3 of 3),
and mutants fail at 24 of 30 caught against the bar of 26 (2 more proved equivalent; control 19 of 20). Before
the mends (fc3b1a5) it caught 28 of 30. Seven survive:

.. code-block:: text

   4   rtl/rae_ingress_port.sv:91: bit 1 of 'first_rem_low | ...' stuck at 0
   21  rtl/rae_ingress.sv:958: u_idle_flush.u_tick_sync.rst_n stuck at 1 in 'near_full_table[stream] <= 1'b0;'
   22  rtl/rae_ingress.sv:970: 'room_valid && (room_sid == 10'(stream))' stuck at 0 (near_limit_table)
   26  rtl/rae_ingress.sv:971: u_boundary.room_near_limit inverted (near_limit_table)
   28  rtl/rae_ingress.sv:970: 'room_sid == 10'(stream)' stuck at 0 (near_limit_table)
   31  rtl/rae_ingress.sv:970: u_boundary.room_sid[2] stuck at 1 (near_limit_table)
   105 rtl/rae_stage_fifo.sv:431: 'write_pending != 4'd0' stuck at 1 (busy, idle power only)

For the four in the near-limit table, ``test=long`` now ends with one-beat PDUs of 16 coalescing streams filled to
15,500 bytes at granules 1 and 32. An RTL copy whose table takes the inverted bit gives 913 and 479 egress beats
per 1,000 cycles there and fails, and a copy whose table is never written fails ``test=insertion`` on latency (15
cycles). Sign-off's netlist mutants 22 and 26, run with the same bench, give 1,000 and 502 and pass; the cause of
the difference was not found. The miss stands in signoff/pending.

Not done
--------

- ``test=split_framing`` and ``test=split_pause`` cover splits without digests, coalescing or granule 32.
- No bench case fails with the near-limit bit's check for items in flight removed; that term rests on the
  argument in ``rtl/rae_ingress.sv``.
- With one to three streams near the limit the rate at granule 1 is about 957 to 970; the cause was not found.
- ``make equiv-ingress`` now proves fc3b1a5's unit against the frozen one; the current unit has no equivalence
  proof, only ``make proof-ingress-lookup`` of its assertions.
