verification-coverage: coverage and mutants of the testbench
=============================================================

We ran sign-off's coverage and mutant checks on the twelve runs of the testbench and added tests where
survivors showed gaps. Coverage was met from the start. On the frozen RTL the mutant check catches 28 of 30
mutants over all modules with seed 0, against its bar of 26, and 20 of 20 in control logic, against 14. Seed 1
catches 21 of 30 and 20 of 20, and its nine survivors are analysed below.

The aligner's queue index
-------------------------

At first the mutant check simulates the RTL as Yosys reads it (``read_slang``). With no mutant on, every run with traffic
failed on that netlist:

.. code-block:: text

   error run: with no mutant on, run test=workload of catamarca_rae_tb does not pass on the RTL as Yosys
   reads it: BENCH FAIL with 8558 errors, after: BENCH ERROR edge 358: out_keep 00000000 is not contiguous
   from lane 0

A side-by-side simulation of ``rae_aligner`` against its Yosys netlist showed every output queue entry in slots
4 to 7 reading as zero. The queue is indexed with ``QUEUE_BITS'((int'(queue_head) + ...) % QUEUE_DEPTH)``. A size
cast keeps the signedness of its operand, so the index is a signed 3-bit value and slots 4 to 7 are indices -4
to -1, which are out of range. Writes there are dropped and reads return nothing. Slang and Icarus read it this
way, while Verilator takes the bits as unsigned, which is why the testbench passes on the RTL. The three queue
indices (the write, the store pop count and the head read) need an unsigned value, for example
``QUEUE_BITS'(unsigned'(...))``. The synthesized netlist is read the same way, so it carries the same fault.

We ran the first rounds below on a copy of the RTL of that time with only this cast corrected. The RTL now
casts the three indices to an unsigned value, and the later rounds run on the RTL itself.

Coverage
--------

================================  ==========  ==========  ===========================
Run                               Lines       Branches    Bar
================================  ==========  ==========  ===========================
Testbench as we found it          99.37 %     98.58 %     90 % of each
With the tests added below        99.37 %     98.59 %     90 % of each
Frozen RTL, empty-path check      99.61 %     98.25 %     90 % of each
================================  ==========  ==========  ===========================

All come from ``signoff run --only coverage``, the second on the copy described above and the third on the frozen
RTL with every test of this record (1,785 of 1,792 lines, 674 of 686 branches). We added no exclusion,
since the bar is met. The points still uncovered are these.

* The aligner's carry copy for a carry past the window (``32 * data_beats + index < WINDOW`` false). It needs two
  data beats in an operation that is not a PDU's last, which the carry of 0 or 4 bytes never gives.
* The boundary's second descriptor write after a rule-2 close (``if (desc_a_valid)`` under the last-beat close).
  Rule 2 needs an open record, and a record stays open between PDUs only while its stream coalesces, so the
  close at the last beat never follows a rule-2 close. The descriptor queue's second write port (the ``wr1``
  buffer slot) is fed only from there, so it is never used either.
* The saturation of the boundary's excess count at 511, and of the descriptor queue's free count at zero. The
  ingress pacing holds both far below their limits.
* ``flush_age`` 7 acting as 6, the clamps of the ingress lookahead cost and lead at zero, and ``test_mode`` in the
  reset synchronizer. These can be reached from the ports and are left for later tests.

Mutants
-------

==========================================  ============  ============  ==========
Draw                                        All modules   Control       Bar
==========================================  ============  ============  ==========
Seed 0, copy, before the first tests        20 of 30      18 of 20      26 and 14
Seed 0, copy, with the first tests          22 of 30      18 of 20      26 and 14
Seed 1, copy, with the first tests          18 of 30      18 of 20      26 and 14
Seed 0, RTL, window depth 8                 23 of 30      19 of 20      26 and 14
Seed 0, RTL, with the one-bank runs         24 of 30      19 of 20      26 and 14
Seed 0, RTL of d358711, bench as it was     26 of 30      20 of 20      26 and 14
Seed 0, RTL of d358711, pacing checks       28 of 30      20 of 20      26 and 14
Seed 0, frozen RTL, empty-path check        28 of 30      20 of 20      26 and 14
Seed 1, frozen RTL, empty-path check        20 of 30      20 of 20      26 and 14
Seed 1, frozen RTL, guess cases             21 of 30      20 of 20      26 and 14
Seed 0, frozen RTL, guess cases             28 of 30      20 of 20      26 and 14
==========================================  ============  ============  ==========

All rows come from ``signoff run --only mutants``. The first three ran on the corrected copy described above,
the next four on the RTL with the window depth of its time (8, then 4). One mutant of seed 0 was proved
equivalent and replaced each time. The two RTL rows draw the same mutants in a slightly different order. The window
mutant is 26 in the first and 24 in the second, and the idle flush stall decision is 25 and then 26.

The last four rows ran on the frozen RTL with ``-j 2``. Seed 0 ran within the CI set (``--only
lock,design,bench,coverage,mutants``), which passed with the twelve runs taking 31 s of simulation, and sign-off
proved two of its mutants equivalent. Seed 1 ran alone and stays below the bar over all modules. Its ten survivors
are the six equivalent mutants of Seed 1 survivors on the frozen RTL (1, 14, 20, 24, 28 and 29), three pacing
estimates of the ingress (3, 22 and 25) and the descriptor queue's busy flag held high (10), and sign-off proved
none of them equivalent. The last four are taken up in Pacing and busy-flag survivors of seed 1. With the guess
cases added there, seed 1 ran again alone (2,539 s) and caught mutant 3 in ``test=insertion``. Sign-off proved
none of the other nine equivalent, and mutant 109 in control logic was proved equivalent and replaced as before.
The CI set then passed with the guess cases in (``--only lock,design,bench,coverage,mutants``). Its twelve runs
took 26.5 s of simulation (``test=insertion`` 2.9 s), coverage stayed at 1,785 of 1,792 lines and 674 of 686
branches, and seed 0 gave 28 of 30 and 20 of 20. Its two survivors are the two of the table under Mutants of the frozen RTL
(the near-full table without reset and the sweep's wait decision), now numbered 20 and 25.

Tests added
~~~~~~~~~~~

* Header lengths of every size (``insertion``): 90 PDUs with HLEN from 8 to 200, random digests and data
  offsets, so HDGST lands on every lane. Framing cases 12 and 13 (``framing``) give PLEN and PDO four bytes short
  of ``HLEN + H`` at header lengths with bit 2 set. Both catch the mutant that drops bit 2 of HLEN in the header
  checks, which no PDU of HLEN 24, 72 or 128 can show.
* Idle flush of every stream (``flush``): all 1,023 streams coalesce at ``flush_age`` 4, streams of odd bit
  parity get a PDU about every 0.8 us for 5 us and the others go idle. Every stream must then be flushed
  exactly once, between 3 and 6 us after its last beat. Because the two sets differ in every single sid bit, an
  update that lands on the wrong place in the age array is seen whichever bit it gets wrong. It caught the
  mutant of the update compare in group 9 (stream 302 flushed 657 cycles after its last beat).
* One-beat PDUs of coalescing streams (``banks`` and ``reset``): these make one egress beat each, so the egress
  must carry at least 990 beats per 1,000 cycles. In ``reset`` this follows a core reset taken while four
  coalesced records were near their limit.
* One-bank runs on every bank (``banks``): before the other bank cases and with idle flushes off, 600 one-beat
  PDUs go round robin over 16 fresh coalescing streams of one bank, on banks 0, 1, 2 and 3 and then on bank 0
  again. Each run must come within 25 egress beats per 1,000 cycles of the first. A forwarding-window entry that
  never drains leaves a smaller window for every later run. On the RTL all five runs give 652.

Each check was seen to fail. The HLEN cases and the flush timing failed with the mutants named above. The rate
check failed with 500 beats per 1,000 cycles when we tried the ``reset`` case at granule 32 (see below). The
``banks`` bar takes the same figure and was not tried apart. The per-stream flush count reported two flushes
for active streams in a trial at ``flush_age`` 2, where a round of traffic can outlast two ticks, which is why
the test uses 4. The one-bank runs failed with the window mutant of the last round (24), at 652, 652, 574,
574 and 574 beats per 1,000 cycles, and with the same mutant on the netlist of window depth 8 (830, 848, 765, 765
and 765, against 830, 848, 848, 848 and 848 without it). The first run of that netlist comes 18 below the others
for a reason we have not traced, which is why the check allows a margin rather than asking for equal rates.

Survivors of seed 0
~~~~~~~~~~~~~~~~~~~

================================================  ===================================================================
Mutant                                            Why no test catches it
================================================  ===================================================================
counter 0 bit 27 stuck at 0 (11)                  Needs 2^27 PDUs.
ingress ``near_full_table`` without reset (19)    Stale bits only add a rule-2 reserve to small PDUs of coalescing
                                                  streams, an over-estimate. It stays inside the slack at granules 1
                                                  and 16, and at granule 32 one-beat PDUs already go one every two
                                                  cycles.
coalescing table written for every stream (20)    Plain streams look coalescing after a coalescing write to another
                                                  stream. In our trials 200 plain one-beat PDUs went in one cycle
                                                  sooner (396 cycles instead of 397) with the worst latency still 13
                                                  cycles, since B3 replaces the estimate three cycles later.
coalescing table written one cycle late, or       As we read the RTL, the write lands in a cycle when the stream
never (21)                                        write stays in the port register without issuing, so it is lost
                                                  under back-to-back writes. A coalescing stream then looks plain,
                                                  an over-estimate that stayed inside the slack in every trial.
idle flush, ``next_due >= 2`` with bit 0 stuck    Only the sweep's wait decision changes. We have not found a case
at 1 (26)                                         where it moves a flush outside the 2 us that the specification
                                                  allows, and we wrote no test for it.
ingress idle-port check with the port register    The idle-port lookahead counts a stale beat when none waits and
presence inverted (30)                            misses a waiting beat when the port is idle. Neither changed a rate,
                                                  a transfer edge or the worst latency in our trials.
``hx_plen > RECORD_LIMIT`` stuck at 1 (92,        Not yet analysed.
control)
================================================  ===================================================================

Our trials for 19, 20, 21 and 30 were one-beat PDUs with and without digests and two-beat PDUs, on plain and
coalescing streams at granules 1, 16 and 32, after stream writes of either setting to other streams, and
stream writes back to back with PDUs. We also compared the ingress transfer edges of 200 one-beat PDUs on plain
streams that were never coalescing with those on streams set plain by back-to-back writes after being
coalescing, with a coalescing write to another stream last. They matched with 20 and 21 on, so we did not keep
that check. These mutants change the ingress's estimate of the egress beats it owes, and B3 replaces the
estimate with the exact count three cycles later. A port-level check would need a case where the estimate
alone decides a transfer edge, which we have not found.

On the corrected copy, seed 1 left twelve survivors in all modules. We have not drawn it again on the RTL. Four
were of the kinds above, pacing estimates (3, 22 and 25) and a window drain (5). Busy flags held high (9, and 106
in control logic) only keep the root clock gate open. We have not analysed the rest, which are the tick
synchronizer's output inverted (13), two conditions of the staging FIFO's bank write and empty test (19, 21), the
zero fill of the coarse shift (20), an open bit of the age array stuck high (23), the HDGST position in the A4
gap (27), a bit of the ingress split position of a tail (28) and the descriptor queue's second write slot (94, in
control logic, unreachable as described under Coverage). Seed 1 survivors on the frozen RTL takes up the seven
that were left, except 94.

Other findings
--------------

With granule 32, one-beat PDUs of coalescing streams are taken at one every two cycles (500 egress beats per
1,000 cycles, seen on the RTL and on the Yosys netlist alike), although each makes one egress beat. The port
register's bound of a first beat never drops below ``trailer_max - 1``, the trailer of a possible framing
error. The specification's rate applies to PDUs of mixed sizes, so this is no violation, but it costs
throughput for streams of small coalesced PDUs.

Mutants of the frozen RTL
-------------------------

The RTL of commit d358711 draws a new set. With the bench as it was, the check caught 26 of 30 over all modules
and 20 of 20 in control logic, two mutants having been proved equivalent and replaced. Two checks added to
``test=banks`` (``tb/rae_tests.svh``, idle flushes off) then caught two more:

- Every stream, in groups of 16, takes a coalescing write followed at once by a one-beat PDU, and then seven
  rounds of one-beat PDUs around its group. Each group's rounds must reach 990 egress beats per 1,000 cycles, and
  every group after the first must take its writes and first PDUs in the same cycles as the second group (47 on
  the RTL). This catches the ingress's coalescing copy of one stream taking a wrong value (mutant 1).
- Stream 1022 is kept within 1,024 bytes of the record limit. For every other stream in turn, stream 1022 sends
  an 8-byte PDU, the stream sends a one-beat PDU two to five cycles later, and three filler streams follow. Pairs
  with the same gap must take the same cycles (992 of 992 do, in 7 to 10 cycles by gap). This catches mutants 1
  and 30, the near-full copy of one stream following the last stream that the pipeline handled.

Each new check failed with its mutant on, in the confirming run. Both are timing checks tied to the present pacing:
a legitimate change of the pacing can fail them, and they are then to be reviewed, while the rate checks follow the
specification's bar of 990.

==========================================  ===================================================================
Survivor                                    Why no test catches it
==========================================  ===================================================================
ingress near-full copy of stream 772        Only that stream's first PDU after reset is over-counted, and only
without reset (19)                          when it follows its coalescing write within about three cycles. The
                                            over-estimate stays inside the pacing slack. Exposing it with a full
                                            record before reset would take about 490,000 cycles.
idle-flush sweep waits one more cycle at a  Trailers and descriptors leave one cycle later, well inside the 2 us
group with exactly two streams due (24)     that the specification allows for the sweep, which it does not fix to
                                            the cycle.
==========================================  ===================================================================

Seed 1 survivors on the frozen RTL
----------------------------------

Sign-off draws its mutants from the RTL as Yosys reads it. Each cell's rank comes from a hash of the seed, the cell's
type, the signal it feeds and the text of its source expression, so a draw moves little when other code changes.
We ran that draw with seed 1 on the frozen RTL, first without simulating it. It gives the same seven mutants under
new numbers, listed below. We then made each one by hand as a patched copy of the frozen RTL in the build folder,
ran the twelve testbench runs on it, and either added a check or looked for the reason that no run could fail.
Last we ran ``signoff run --only mutants --seed 1`` on the frozen RTL with the new check (Mutants above). Its
verdicts agree with the hand copies for all seven, after one correction to mutant 28 described below.

For the equivalent ones we also built one copy of the frozen RTL with run-time checks added (the build folder only)
and ran the twelve runs on it. Each check compares what the mutant would change with what the RTL does, and none
fired. Mutants 14 and 24 were also proved with SymbiYosys (``smtbmc yices``, k-induction to depth 8, ``multiclock
on``) on ``rae_idle_flush`` alone, and mutant 1 on ``rae_stage_fifo`` alone, with the kit's clock gate replaced by
the latch model of the unit tests. The units' own assertions were left out of the proof copies, which only frees
``flush_take`` in the idle flush, while the FIFO's proof states the relations it needs. Mutant 28 was proved with
Yosys's equivalence passes on ``rae_aligner``.

=======  ==========  =====================================================  ===================================
Earlier  Frozen RTL  Change (sign-off's text, shortened)                    Hand patch
=======  ==========  =====================================================  ===================================
13       14          ``rae_sync.sv:12``, ``u_tick_sync.stage2_q`` inverted  ``assign q = !stage2_q;``
19       1           ``rae_stage_fifo.sv:159``, bit 0 of a constant         ``bank_write[bank] = (bank == 2);``
                     inverted in the read arm, in the logic of              in the read arm
                     ``u_stage_bank2.write``
20       20          ``rae_aligner.sv:196``, bit 7 of the zero fill of      zero fill of byte 10 is ``8'h80``
                     ``coarse`` byte 10 inverted
21       21          ``rae_stage_fifo.sv:101``, ``bank_count == 9'd0``      ``!(bank_count == 9'd0)``
                     inverted in ``fifo_empty``
23       24          ``rae_idle_flush.sv:107``, open bit of head            ``(open_q[0][p] || p == 15)``
                     position 15 stuck at 1 in ``eligible``
27       28          ``rae_aligner.sv:92``, bit 2 of                        ``(op_header_position ^ 6'd4)``
                     ``op_header_position`` inverted in its sum with 4,     in place of ``op_header_position``
                     in the adder of gap position 27                        for ``position == 27``
28       29          ``rae_ingress.sv:780``, ``tail_split[1]`` stuck at 0   ``tail_split & 6'b111101`` where
                                                                            ``c1_split`` takes it
=======  ==========  =====================================================  ===================================

The numbers below are those of the frozen RTL.

Mutant 21, FIFO empty test
~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =============================================================================================
Verdict         caught by ``test=insertion``, check "empty path"
Effect          An empty FIFO no longer passes a beat straight to the egress head. The beat goes through the
                register head instead, one cycle later. All twelve runs passed on the hand copy, with the
                workload's worst latency at 14 cycles against 13 on the RTL, so the 14-cycle bound alone cannot
                see it.
New check       The specification (Units and pipeline) sends a beat taken at edge *t* at edge *t* + 10 when
                nothing waits ahead of it. ``empty_path_latency`` sends eight one-beat PDUs 40 cycles apart, with
                HLEN 8 to 29 and HDGST on every other one, and requires each first egress transfer exactly 10
                edges after the ingress transfer.
Runs            RTL: 8 of 8 at 10 edges, ``test=insertion`` passes. Hand copy: 8 of 8 at 11 edges, ``BENCH
                FAIL with 8 errors`` (``empty path: stream 300 PDU taken at edge 357 was first sent at edge
                368, expected 367``).
==============  =============================================================================================

Mutant 28, HDGST gap end
~~~~~~~~~~~~~~~~~~~~~~~~

==============  =============================================================================================
Verdict         equivalent, proved
Effect          Yosys keeps one adder per byte position of the A4 loop, and the drawn cell is the adder of
                position 27 alone. Position 27 takes the byte 4 lanes back when it is at or above the header
                position plus 4. With bit 2 of the header position inverted, a header position of 0 to 23
                still gives a threshold of 27 or less, and 24 to 27 still give one above 27 (32 to 35 against
                28 to 31). A header position above 27 leaves position 27 in the first arm of the loop. The
                selected byte is therefore the same for every header position.
Proof           Yosys equivalence (``equiv_make``, ``equiv_simple``, ``equiv_induct``) of ``rae_aligner`` with
                the mutant against the frozen unit: 6,653 of 6,653 equivalence cells proven.
Runs            Hand copy: 12 of 12 runs pass. Our first hand copy inverted the bit in every position's adder.
                That copy made the four bytes after HDGST zero whenever bit 2 of the header position is clear,
                and 11 of 12 runs failed on it (``test=long``: ``stream 10 egress beat 0 at edge 328 lane 28 is
                00, expected 9a``), while sign-off's seed-1 run left mutant 28 a survivor. The same equivalence
                script on that copy leaves 232 cells unproven, on ``gapped`` bytes 28 to 31. Only the corrected
                copy matches sign-off's mutant.
==============  =============================================================================================

Mutant 14, tick synchronizer output inverted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =============================================================================================
Verdict         equivalent once the core reset has acted
Reason          The tick level is read only by compares with ``tick_previous`` and ``tick_taken``, which copy
                it. ``tick_previous`` copies it in every cycle out of reset. The context sweep keeps
                ``sweep_busy`` high from inside the reset until 256 cycles after it, which holds ``tick_seen``
                and ``tick_pending`` low and loads ``tick_taken``. From the first edge after the release, both
                registers therefore hold the inverse of their values in the RTL, and every compare gives the
                same result. The two signals can differ only while the core reset is asserted, where every
                register that reads them is reset and the reset holds the clock gates open anyway, and before
                the first reset, which the interface specification leaves undefined. Sign-off's prover starts
                from zeros without a reset and sees a tick there, which is why it cannot prove the mutant.
Proof           The mutant unit beside a copy of the RTL's tick logic. Assumed: ``sweep_busy`` is high in the
                first cycle after the reset ends. Asserted after the first reset: equal ``tick_seen`` and
                ``tick_pending`` while the reset is released, and inverse ``tick_previous`` and ``tick_taken``
                from the first edge after the release. PASS by k-induction. Without the assumption it fails at
                step 1 with a tick right after the release.
Runs            Hand copy: 12 of 12 runs pass. Run-time check with the same copy of the tick logic: no
                difference in the twelve runs.
==============  =============================================================================================

Mutant 24, open bit stuck high in the flush pick
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =============================================================================================
Verdict         equivalent
Reason          A stream without an open record always has age 0. A core reset writes every stream closed
                with age 0, every update from B3 writes age 0, an age advances only while the record is open,
                and the queued code 7 is written only for a stream that is picked, which needs an open record.
                With age 0 and a limit of 1 or more the age test of ``eligible`` is false, so forcing the open
                bit of position 15 changes no pick.
Proof           The mutant unit, asserting after the first reset that every closed stream has age 0 and that
                ``eligible[15]`` equals the unmutated expression. PASS by k-induction. Without the first
                assertion the induction does not close (UNKNOWN).
Runs            Hand copy: 12 of 12 runs pass. Run-time check of the same invariant over all 1,024 streams in
                every cycle: no violation in the twelve runs.
==============  =============================================================================================

Mutant 29, split position of a tail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =============================================================================================
Verdict         equivalent for traffic within the interface specification
Reason          A tail's split position is the record's room at the start of the split beat. Only a PDU that
                starts a fresh record can split, so the room is a multiple of 16,384 less the PDU's egress
                bytes before the beat. Every beat but the last is full, and the only bytes inserted before the
                last beat are the four of HDGST, so the room is a multiple of four (0 or 28 modulo 32) and bits
                1 and 0 of the position are always zero. A PDU with a partial beat before its last could give
                other positions, and the interface specification leaves such traffic out.
Runs            Hand copy: 12 of 12 runs pass. Run-time check that every tail's position is a multiple of four:
                53 tails in the twelve runs (38 in ``test=long``), no violation.
==============  =============================================================================================

Mutant 20, zero fill of the coarse shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =============================================================================================
Verdict         equivalent for traffic within the interface specification
Reason          Byte 10 of the coarse shift is zero-filled only when ``shift[6:3]`` is 0 or at least 6. The
                boundary decision sets the shift to 40 for a first beat, a pause and a framing error, to 40 plus
                the carry for a later beat, and to 40 less the split position for a tail. The carry is 0 or 4
                bytes, since it comes only from HDGST, and split positions are 0, 28 or 32 (mutant 29). The
                shift is therefore 40, 44, 12 or 8, never in the zero-filled range, and the mutant changes no
                register. Even with a carry of 8 bytes or more the changed byte would fall below the carry
                length and be replaced by the carry in A7.
Runs            Hand copy: 12 of 12 runs pass. Run-time check that compares A7's window and the bytes it sends
                or carries with those of the mutant: no operation of the twelve runs had a changed window.
==============  =============================================================================================

Mutant 1, bank 2 written while it is read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =============================================================================================
Verdict         equivalent with the testbench's model of ``fakeram7_64x256``
Reason          The read still returns the word, because the model gives the old contents in a write cycle
                (read before write). The extra write goes to the entry just read, which is free until the
                write pointer comes back to it and writes it again before the read pointer can reach it. A
                write of bank 2 that meets the read is still caught by the holding register, since the read arm
                sets ``hold_load`` as before. On a macro whose read data in a write cycle is not the old word,
                every read of bank 2 would return something else, so the equivalence rests on the model that
                sign-off simulates.
Proof           The unmutated unit with its macros replaced by stubs, asserting after the first reset that no
                word of bank 2 is read twice without a write between. Assumed: the aligner never offers more
                beats than ``free_count``. The induction needs the pointer and free-count relations, that the
                register head and a read in flight hold at most two beats, that a holding register is followed
                by the read of the next bank, and that a live entry that was read since its last write is the
                one waiting in the holding register. PASS by k-induction. With the held write committed to a
                wrong address the induction does not close (UNKNOWN).
Runs            Hand copy: 12 of 12 runs pass. Run-time check that a word of bank 2 is written again between
                two reads: 4,729 reads of bank 2 in the twelve runs, no violation.
==============  =============================================================================================

The run-time checks counted 4,729 reads of bank 2 (1,191 in ``test=backpressure``), 53 tails and no changed window
of the coarse shift. The tail check and the coarse-shift check cover the bench's traffic only, and mutants 20 and
29 have no proof beyond the reasoning above.

Pacing and busy-flag survivors of seed 1
----------------------------------------

Four survivors of seed 1 on the frozen RTL were left unanalysed above. We made each one by hand in a patched copy
of the frozen RTL in the build folder, with the mutant selected by a plusarg so that one build serves all four,
and ran ``test=insertion`` on it. For mutant 10 we also built a lock-step copy, in which the frozen RTL drives the
ports and a renamed copy with the mutant sees the same inputs, and every output of the two is compared at every
edge once the first reset has acted.

=======  ====================================================  ==========================================
Mutant   Change (sign-off's text, shortened)                   Hand patch
=======  ====================================================  ==========================================
3        ``rae_ingress.sv:1148``, ``track_last_excess[4]``      ``track_last_excess[step] ^ 3'd2`` in the
         inverted in the ``port_light`` compare of              ``port_light`` compare, for ``variant`` 8,
         ``g_check[8].g_owed[0]``                               ``value`` 0 and ``step`` 1 only
10       ``rae_desc_queue.sv:175``, ``buffer_count != 3'd0``    ``busy`` with that term replaced by
         stuck at 1 in ``busy``                                 ``1'b1``
22       ``rae_ingress.sv:324``, bit 2 of the room stuck at 1   room ``| 15'd4`` into ``room_low - 5'd1``
         in ``room_low - 5'd1``, in ``g_check[1].g_owed[5]``    alone, for ``variant`` 1 and ``value`` 5
25       ``rae_ingress.sv:963``, ``track_last_count[7]``        ``count & 6'b111101`` in the compare of
         stuck at 0 in ``6'(lane + 1) == count``, in            lane 4 of ``port_count_match[1]``
         ``port_count_match``
=======  ====================================================  ==========================================

Mutant 3, guess on a last beat with a two-beat trailer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =============================================================================================
Verdict         caught by ``test=insertion``, guess cases
Effect          ``in_ready`` is chosen between two registers by the guess that the beat just taken adds no
                egress beat (Flow control and pacing in the specification). The guess is made from the class of
                the beat on the pins, and a later beat is classed by whatever its lanes 1 and 2 hold. In class 3
                (a last beat whose lanes read as HDGST with HLEN 33 to 64) the mutant guesses "adds nothing" for
                a last beat two beats behind the tracker when the lookahead expects two extra beats, in place of
                none. The ingress then takes the next beat a cycle or two early.
New check       ``guess_cases`` in ``test=insertion``, at granule 32. A coalescing stream is filled to 32 bytes
                short of the record limit. A plain stream then sends a three-beat PDU without digests, 72 or 76
                bytes long, whose last beat holds 01 and 48 in lanes 1 and 2, so that its record closes with a
                two-beat trailer. The near-full stream follows at once with a 132-byte PDU with both digests,
                whose first beat brings a two-beat rule-2 trailer and an HDGST carry. A beat taken early puts its
                carry past the 14-cycle bound that the bench checks for every byte.
Runs            RTL: ``test=insertion`` passes, worst latency 13 cycles. Hand copy: ``BENCH FAIL`` with ``stream
                401 egress beat 14836 at edge 17532 sends a byte taken at edge 17517 after 15 cycles``, 8 bytes
                late in all. Sign-off's seed-1 run caught its own mutant 3 with the same line.
==============  =============================================================================================

Mutant 25, count match of a short last beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =============================================================================================
Verdict         not caught, within the specification
Effect          The port beat's count is matched against the count that ends the PDU. With the mutant a beat of
                5 or 6 bytes matches an expected 7, so a last beat that ends short of its PLEN is guessed to add
                no egress beat. Such a beat is a framing error, and its record closes with the error flag. Its
                own bytes are dropped and the error trailer takes at most two beats in their place, so the guess
                is short by one beat at most. The guess only matters at granule 32, since at granules 1 and 16
                the pacing bounds an error close at no extra beat and both registers agree.
Reason          No run of the twelve has a byte above 13 cycles on the RTL. The guess cases include two short
                last beats (69 and 70 bytes sent against a PLEN of 71, on coalescing streams), placed so that a
                beat taken early comes behind a rule-2 trailer. With the mutant the worst byte took 14 cycles,
                which the interface specification allows. It states no cycle at which ``in_ready`` must be low,
                so no check written from it can see a beat taken one cycle early that still meets the bound.
Runs            Hand copy, ``test=insertion``: passes, worst latency 14 cycles against 13 on the RTL. Sign-off's
                seed-1 run: survivor, every run passes.
==============  =============================================================================================

Mutant 22, room of a one-beat PDU at owed count 5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =============================================================================================
Verdict         equivalent, proved
Reason          The mutated subtract sits in the trailer estimate of a one-beat PDU in the port register, within
                the check for an owed count of 5 and a port beat of class 0. That check compares the port beat's
                bound and lead with ``LATENCY_SLACK - owed_before_port``, and ``owed_before_port`` is 5 plus the
                registered beat's bound, so the budget is negative whatever the estimate gives. The check's
                ``ok`` is therefore false with and without the mutant (the port beat is a first beat, so the
                check has no drain to take instead), and nothing else reads the estimate.
Proof           Yosys equivalence (``equiv_make``, ``equiv_simple``, ``equiv_induct``) of ``rae_ingress`` with the
                mutant against the frozen unit, with the kit's clock gate modelled as an AND gate: 7,655 of 7,659
                equivalence cells proven. The four left are the bits of ``owed_before_port`` of that check, which
                the mutant changes by design. Its only reader ``ok`` and every output and register of the unit
                are among the proven cells.
Runs            Hand copy, ``test=insertion``: passes. Sign-off's seed-1 run: survivor, not proved within its
                time.
==============  =============================================================================================

Mutant 10, descriptor queue busy held high
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =============================================================================================
Verdict         not caught, within the specification
Effect          The descriptor queue's busy flag feeds only the root clock gate's enable, which is then high in
                every cycle, so the core tree never stops. The registered enable also gates the ingress issue
                and the pacing's idle drain, but as we read the RTL nothing waits and nothing is owed while it is
                low. What the ports can see is the idle flush. The RTL opens the gate one cycle after a tick
                edge, and the mutant's gate is already open, so its age sweep, and any flush that it queues, run
                one cycle earlier.
Reason          The interface specification (Idle flush) places a flush between ``flush_age - 1`` and
                ``flush_age`` microseconds after the stream's last beat, plus up to 2 microseconds for the sweep
                and queueing, so a flush one cycle earlier is within it. The extra clock power while idle shows
                only in the idle-power figure, which the testbench does not judge.
Runs            Lock-step copy, ``test=insertion``: the first output difference is at edge 20052, where the
                mutant takes a flush slot one cycle earlier (``in_ready`` low a cycle earlier). Its descriptor
                follows one cycle earlier at edge 20059 and its trailer at edge 20060. No output differed before
                that edge. Sign-off's seed-1 run: survivor, every run passes.
==============  =============================================================================================

We did not run the lock-step copy over the other eleven runs, and no formal proof covers mutant 10, since its
effect crosses the whole core. Mutant 25 rests on the targeted case and the twelve runs, not on a proof that
no input gives a byte a 15th cycle.

What stays open
---------------

Both bars of the mutant check are met with seed 0 (28 of 30, 20 of 20), so it no longer stands on the pending
list. Seed 1 gives 21 of 30, below the bar of 26. Of its nine survivors, seven are equivalent (1, 14, 20, 22,
24, 28 and 29), and only a better equivalence proof than sign-off's would replace them. Mutant 1 rests on the
testbench's SRAM model, and mutants 20 and 29 are equivalent only for traffic within the interface specification
and have no formal proof. Mutants 10 and 25 change the ports, but only within what the interface specification
allows (a flush one cycle earlier, a beat taken one cycle earlier that still meets the latency bound), so no
check written from it can catch them. Seed 1 therefore cannot reach 26 with checks from the specification alone.

``make depth-study`` (outside sign-off's bench) reads every stated rate as the mean over at least 20,000 cycles,
from 1,000 cycles after the traffic starts and until every stream of the traffic has taken 16,384 bytes, and holds
it to 990. In its ``banks`` run the plusarg ``sustained`` replaces the short round robin and one-bank runs of
sign-off's bench, and the one-bank rate is the least of twelve starts. At ee2caf3 (RTL of fc3b1a5) and at 583c67e (the RTL with the
split, idle-flush and pacing mends, runs/mend-01.rst) it gives these egress beats per 1,000 cycles:

==========================================  ====================  ====================  ====================
Run                                         ``FWD_DEPTH`` 4       ``FWD_DEPTH`` 8       ``FWD_DEPTH`` 16
==========================================  ====================  ====================  ====================
``rates``, mixed PDUs, granule 32           990, 993              990, 993              990, 993
``rates``, one-beat PDUs, granule 1         975 (fails), 1,000    975 (fails), 1,000    975 (fails), 1,000
``rates``, one-beat PDUs, granule 16        958 (fails), 1,000    958 (fails), 1,000    958 (fails), 1,000
``rates``, one-beat PDUs, granule 32        485, 500 (both fail)  485, 500 (both fail)  485, 500 (both fail)
``banks``, round robin                      975 (fails), 1,000    975 (fails), 1,000    975 (fails), 1,000
``banks``, every context in bank 0          647, 653 (both fail)  824, 848 (both fail)  954 (fails), 997
==========================================  ====================  ====================  ====================

The first figure of each cell is ee2caf3's (eight starts of up to 63 idle cycles), the second 583c67e's (twelve
starts of up to 1,000 idle cycles, one reference tick).

At 583c67e the study prints, for example:

.. code-block:: text

   FWD_DEPTH 8 banks roundrobin_beats_per_kcycle 1000
   FWD_DEPTH 8 banks onebank_beats_per_kcycle 848
   FWD_DEPTH 8 banks: one-bank traffic gave 848 egress beats per 1,000 cycles from its slowest start, below 990

The one-beat rates stand in signoff/pending as ``depth-study-rates`` and the one-bank rate as
``depth-study-banks``. Sign-off's ``test=banks`` still reads its round robin (1,000) and one-bank traffic (654)
over about 4,000 and 3,000 cycles. The bench's own one-bank runs over each bank in turn, 600 PDUs each, which it
holds only to their first run, read 652 at depth 4, 830 and then 848 at depth 8 and 1,000 at depth 16 in the same
study.
