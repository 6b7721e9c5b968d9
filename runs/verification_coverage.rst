verification-coverage: coverage and mutants of the testbench
=============================================================

We ran sign-off's coverage and mutant checks on the twelve runs of the testbench and added tests where
survivors showed gaps. Coverage was met from the start. The mutant check could not run on the RTL as it
stands, and with one cast corrected it stays below its bar.

Mutants do not run on the RTL as it stands
------------------------------------------

The mutant check simulates the RTL as Yosys reads it (``read_slang``). With no mutant on, every run with traffic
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

We left the RTL as it is and ran the mutant check on a copy of the RTL of that time with only this cast
corrected. With it every run passes on the Yosys netlist. The figures below come from that copy.

Coverage
--------

================================  ==========  ==========  ===========================
Run                               Lines       Branches    Bar
================================  ==========  ==========  ===========================
Testbench as we found it          99.37 %     98.58 %     90 % of each
With the tests added below        99.37 %     98.59 %     90 % of each
================================  ==========  ==========  ===========================

Both come from ``signoff run --only coverage`` (the second on the copy described above). We added no exclusion,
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

======================================  ============  ============  ==========
Draw                                    All modules   Control       Bar
======================================  ============  ============  ==========
Seed 0, before the tests below          20 of 30      18 of 20      26 and 14
Seed 0, with the tests below            22 of 30      18 of 20      26 and 14
Seed 1, with the tests below            18 of 30      18 of 20      26 and 14
======================================  ============  ============  ==========

All rows come from ``signoff run --only mutants`` on the corrected copy. One mutant of seed 0 was proved
equivalent and replaced.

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

Each check was seen to fail. The HLEN cases and the flush timing failed with the mutants named above. The rate
check failed with 500 beats per 1,000 cycles when we tried the ``reset`` case at granule 32 (see below). The
``banks`` bar takes the same figure and was not tried apart. The per-stream flush count reported two flushes
for active streams in a trial at ``flush_age`` 2, where a round of traffic can outlast two ticks, which is why
the test uses 4.

Survivors of seed 0
~~~~~~~~~~~~~~~~~~~

================================================  ===================================================================
Mutant                                            Why no test catches it
================================================  ===================================================================
idle flush, ``age + 1 >= bound`` stuck at 1 in    Only the sweep's wait decision changes. A sweep waits one more cycle
the stall decision (3)                            at a group, which moves a flush by at most 32 cycles, well inside the
                                                  2 us that the specification allows.
aligner, ``a6_coarse`` byte 55 bit 7 stuck at 1   Coarse byte 55 takes a beat byte only for a shift of 56 or more.
(9)                                               The shift is 40 plus the carry, and the carry ahead of a beat is 0
                                                  or 4 bytes (every beat but a PDU's last is full, records start on
                                                  32-byte steps of a PDU and HDGST is the only earlier gap), so the
                                                  byte is always zero and never reaches the egress.
counter 0 bit 27 stuck at 0 (11)                  Needs 2^27 PDUs.
sideband gate of FIFO entry 11 with its clock     The entry's sideband is captured half a cycle early. The FIFO reads
inverted (12)                                     only entries written in earlier cycles and never fills, so no read
                                                  sees the difference.
ingress ``near_full_table`` without reset (19),   The ingress's pacing estimate of rule 2 and of trailers changes.
coalescing table written for every stream (20)    B3 replaces the estimate with the exact count three cycles later,
or never (21)                                     so ``in_ready`` moves by a cycle here and there without breaking
                                                  the 14-cycle bound. An over-estimate would lower the rate of
                                                  one-beat PDUs, but at granule 32 the design already takes them at
                                                  one every two cycles, and at granules 1 and 16 the extra reserve
                                                  stays inside the slack.
context window, one entry never counted for its   That entry never drains and holds its stream until a direct write
bank (25)                                         replaces it. Forwarding stays correct and only the window is one
                                                  entry smaller, which no traffic we tried turns into a lost cycle.
================================================  ===================================================================

The control survivors (91 and 109) are pacing estimates of the same kind as 19 to 21.

Seed 1 leaves twelve survivors in all modules. Four are of the kinds above: pacing estimates (3, 22 and 25) and
a window drain (5). Busy flags held high (9, and 106 in control logic) only keep the root clock gate open. We
have not analysed the rest: the tick synchronizer's output inverted (13), two conditions of the staging FIFO's
bank write and empty test (19, 21), the zero fill of the coarse shift (20), an open bit of the age array stuck
high (23), the HDGST position in the A4 gap (27), a bit of the ingress split position of a tail (28) and the
descriptor queue's second write slot (94, in control logic, unreachable as described under Coverage). Some of
them may be real gaps in the testbench.

Other findings
--------------

With granule 32, one-beat PDUs of coalescing streams are taken at one every two cycles (500 egress beats per
1,000 cycles, seen on the RTL and on the Yosys netlist alike), although each makes one egress beat. The port
register's bound of a first beat never drops below ``trailer_max - 1``, the trailer of a possible framing
error. The specification's rate applies to PDUs of mixed sizes, so this is no violation, but it costs
throughput for streams of small coalesced PDUs.

What stays open
---------------

The mutant check fails on both draws and stands on the pending list. It cannot run at all until the aligner's
queue index is made unsigned.
