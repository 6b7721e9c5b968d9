Catamarca-RAE interface specification
=====================================

Catamarca-RAE takes NVMe/TCP PDUs from the TCP transmit engine, inserts their header and data digests, and packs
them into TLS 1.3 records for the encrypt engine. A 64-bit descriptor per record goes to the DMA. This document
gives everything that can be seen at the ports, in enough detail to verify the block from it. The plan
(``doc/specification.rst``) explains how the block does it.

Ports
-----

All ports are synchronous to ``core_clk`` except ``ref_clk``, ``ref_rst_n`` and the two resets' assertion.

=================  ====  =====  =====  ==========================================================
Port               Dir   Width  Edge   Meaning
=================  ====  =====  =====  ==========================================================
``core_clk``       in    1      south  core clock, 1.0 GHz (100 MHz in scan shift)
``core_rst_n``     in    1      south  core reset, asserted low, asynchronous to ``core_clk``
``ref_clk``        in    1      north  reference clock, 100 MHz, asynchronous to ``core_clk``
``ref_rst_n``      in    1      north  reference-domain reset, asserted low
``in_valid``       in    1      west   ingress beat offered
``in_ready``       out   1      west   ingress beat taken when ``in_valid`` is also high
``in_data``        in    256    west   lane *n* is ``in_data[8n+7:8n]``; lane 0 is the earliest byte
``in_keep``        in    32     west   byte enables, contiguous from lane 0
``in_sid``         in    10     west   stream ID, constant within a PDU; 1023 carries configuration
``in_last``        in    1      west   last beat of a PDU
``out_valid``      out   1      east   egress beat offered
``out_ready``      in    1      east   egress beat taken when ``out_valid`` is also high
``out_data``       out   256    east   record bytes, lanes as on the ingress
``out_keep``       out   32     east   byte enables, contiguous from lane 0, never zero
``out_sid``        out   10     east   stream of the record
``out_sor``        out   1      east   first beat of a record
``out_eor``        out   1      east   last beat of a record
``desc_valid``     out   1      north  descriptor transfer (one cycle each, no ready)
``desc_data``      out   64     north  descriptor
``desc_credit``    in    1      north  one descriptor credit returned per cycle asserted
``scan_en``        in    1      south  scan shift enable
``test_mode``      in    1      south  test mode: reset synchronizers bypassed
``scan_in``        in    8      south  scan chain inputs
``scan_out``       out   8      south  scan chain outputs
=================  ====  =====  =====  ==========================================================

Both streaming ports follow the usual valid/ready rule. A beat is transferred at a rising edge of ``core_clk`` at
which valid and ready are both high. Once valid is high, the beat's signals hold until it is transferred. Ready
may change in any cycle. The engine never waits for ``in_valid`` before raising ``in_ready``, and never waits
for ``out_ready`` before raising ``out_valid``.

Ingress
-------

PDUs of one stream arrive whole and in order. Streams interleave only between PDUs, so the beats of a PDU are
consecutive transfers. A PDU starts at lane 0, and every beat of it but the last has all 32 byte enables set. The
byte count of a beat is the number of ones in ``in_keep``. A PDU's first beat holds at least the eight bytes of the
common header. A mask that is not contiguous from lane 0 is outside
this interface. Streams 0 to 1022 carry PDUs, and stream 1023 carries configuration packets.

The ingress carries each PDU without its digests. The engine reads the common header from lanes 0 to 7 of the
first beat.

=====  ========  =========================================================================
Lane   Field     Use
=====  ========  =========================================================================
0      PDU-type  not interpreted
1      FLAGS     bit 0 HDGSTF (header digest present), bit 1 DDGSTF (data digest present), other bits not interpreted
2      HLEN      header length in bytes
3      PDO       PDU data offset, 0 when the PDU has no data
4-7    PLEN      total PDU length in bytes, little-endian, including both digests
=====  ========  =========================================================================

From these the engine derives the following, where ``H`` is 4 when HDGSTF is set and ``D`` is 4 when DDGSTF is
set and PDO is not zero (both are 0 otherwise).

* The ingress length ``L = PLEN - H - D``. This is the number of bytes that arrive.
* The header digest (HDGST) covers ingress bytes 0 to HLEN-1 and is inserted after byte HLEN-1.
* When PDO is not zero, the data digest (DDGST) covers ingress bytes ``PDO - H`` to ``L - 1`` and is inserted
  after byte ``L - 1``. Bytes from HLEN to ``PDO - H - 1`` are padding and are covered by neither digest.
* The egress length of the PDU is PLEN.

A digest is the CRC32C of the bytes it covers (Castagnoli polynomial, reflected, initial value and final XOR
0xFFFFFFFF), sent least significant byte first. For example the nine ASCII bytes ``123456789`` give 0xE3069283,
which goes out as ``83 92 06 E3``.

Framing errors
~~~~~~~~~~~~~~

A PDU has a framing error when its first beat fails any of these checks:

* HLEN is at least 8.
* PLEN is at least ``HLEN + H``.
* When PDO is zero, PLEN equals ``HLEN + H``.
* When PDO is not zero, PDO is at least ``HLEN + H`` and PLEN is at least ``PDO + D + 1``.

It also has one when a beat ends short or late: a beat with ``in_last`` that leaves the count of ingress bytes
below ``L``, a beat that takes the count past ``L``, or a beat that reaches ``L`` without ``in_last``. The beat
that shows the error and every later beat of the PDU up to ``in_last`` are dropped. The bytes of earlier beats have
already been forwarded, with HDGST when they reach HLEN. DDGST is never sent for a PDU with an error.

On a framing error the stream's open record closes with the error flag in its descriptor. When the stream has no
open record, a descriptor of length 0 with the error flag is sent instead, and the sequence number does not advance.
Records that a split closed earlier in the same PDU keep their descriptors without the error flag, and a split that
falls exactly at the end of the last good beat leaves no record open, so the error then gives the length-0
descriptor. A length-0 descriptor carries the sequence number that the stream's next record will use. The checks of
a first beat come before rule 2, so an open record that a bad PDU would not fit closes with the error flag and not
as a rule-2 close. The stream then enters the error state. Every PDU of a stream in the error state is dropped
whole, with no descriptor, until a stream configuration write clears the state.

Records
-------

Each record on the egress is its TLSInnerPlaintext followed by 16 bytes of tag space. The content is whole PDUs,
with their digests inserted, except where a PDU is split at the record limit. After the content come the content
type byte 23 (0x17), ``P`` zero bytes of padding and 16 zero bytes of tag space, which the encrypt engine
overwrites. The TLS record header is not sent on the egress. The DMA builds it from the descriptor.

Let ``C`` be the record's content in bytes and ``G`` the padding granule (1, 16 or 32). The padding brings
``C + 1 + P`` to a multiple of ``G``, but never lets ``C + P`` exceed 16,384:

.. code-block:: text

   P = (G - (C + 1) mod G) mod G
   if C + P > 16384: P = 16384 - C

The record's length on the egress, and in its descriptor, is ``C + 1 + P + 16``. For example a CapsuleResp PDU
(HLEN 24) with HDGSTF has PLEN 28. Alone in a record with granule 32 it gives ``C = 28``, ``P = 3`` and a length of
48.

The content of one record is at most 16,384 bytes. The engine applies these rules, counting in egress bytes (with
digests), at each PDU's first beat and at every beat of a long PDU.

1. A stream with no open record opens one at the PDU's first byte.
2. When the stream's record is open and ``C + PLEN > 16384``, the record is closed before the PDU. Its trailer
   leaves ahead of the PDU, and the PDU opens a new record.
3. When a PDU has more bytes than the record has room for (``16384 - C``), the record closes after exactly
   16,384 content bytes, and a new record of the same stream opens with the PDU's next byte. This repeats for PDUs
   of any length. The split may fall anywhere, including inside either digest or just before DDGST. A PDU that
   ends exactly at 16,384 content bytes is not split.
4. After a PDU's last byte the record stays open when the stream's coalescing bit is set. Otherwise it closes.
5. An idle flush or a stream configuration write closes the stream's open record (see below).

For example PLEN 16,385 with both digests on a fresh record gives a first record of 16,384 content bytes that ends
with the first three bytes of DDGST, and a second record that holds the last DDGST byte.

Egress beats
~~~~~~~~~~~~

A record starts at lane 0, and every beat holds bytes of one record. Within a record each PDU's bytes (a segment)
start at lane 0 of a new beat, and so does the trailer (type byte, padding and tag space). A beat is partial only at
the end of a segment, at the end of a trailer, or where the ingress paused inside a PDU, in which case the engine
sends the bytes that it holds rather than keep them waiting. ``out_sor`` marks the first beat of the record's first
segment and ``out_eor`` the last beat of its trailer. ``out_data`` lanes outside ``out_keep`` carry no meaning.

Records of different streams interleave at segment boundaries. The bytes of one stream leave in order, and every
record's bytes are contiguous on the egress except that beats of other streams' records may come between its
segments and trailer.

Descriptors
-----------

One descriptor is sent for every record, and one for every counter read. ``desc_valid`` is high for one cycle per
descriptor, at most one per cycle, and only while a credit is held. Each descriptor sent spends one credit, and
each cycle with ``desc_credit`` high adds one. Credits start at zero after a core reset. The count saturates at
1,023.

=======  ==========  ===================================================================
Bits     Field       Record descriptor (kind 0)
=======  ==========  ===================================================================
14:0     length      record length on the egress: ``C + 1 + P + 16``, or 0 (see Framing errors)
15       error       closed by a framing error
25:16    sid         stream
27:26    kind        0
28       split       closed at the record limit inside a PDU (rule 3)
29       flush       closed by an idle flush or a stream configuration write
31:30    reserved    0
63:32    seq         the stream's record sequence number
=======  ==========  ===================================================================

=======  ==========  ===================================================================
Bits     Field       Counter descriptor (kind 1)
=======  ==========  ===================================================================
7:0      index       counter index, the target's low eight bits
15:8     reserved    0
25:16    sid         1023
27:26    kind        1
31:28    reserved    0
63:32    value       counter value
=======  ==========  ===================================================================

Descriptors leave in the order in which their records close and their reads are made, which is the order in which
the beats and idle flushes that caused them entered the pipeline. A record's descriptor may leave before or after
the record's bytes on the egress.

Each stream's sequence number starts at 0 after a core reset, advances by one for every record that it closes
(including error closes of open records), and returns to 0 on a stream write with the reset bit.

Configuration
-------------

A configuration packet is one beat on stream 1023 with ``in_last`` high and at least lanes 0 to 7 enabled. Lanes 8
to 31 are ignored.

=====  =======  ==============================================
Lane   Field    Use
=====  =======  ==============================================
0      opcode   1 global write, 2 stream write, 3 counter read
1      -        ignored
2-3    target   register index, stream ID or counter index, little-endian
4-7    value    little-endian
=====  =======  ==============================================

A beat on stream 1023 without ``in_last``, with fewer than eight lanes, with another opcode, a global write to an
unknown register, or a stream write with a target above 1022 is a configuration error. It is counted once, and it
and the following beats up to ``in_last`` are dropped.

A configuration packet travels through the pipeline in order with the PDUs. Every PDU taken before it is handled
with the old settings and every PDU taken after it with the new ones.

Global registers
~~~~~~~~~~~~~~~~

=====  ==========  ======  ==========================================================================================
Index  Register    Reset   Meaning
=====  ==========  ======  ==========================================================================================
0      granule     0       value[1:0]: 0 for 1 byte, 1 for 16, 2 or 3 for 32
1      flush_age   2       value[2:0]: idle ticks before a flush, 0 disables and no age advances while it is 0, 7 acts as 6
=====  ==========  ======  ==========================================================================================

Other value bits are ignored. A record uses the granule in force when it closes.

Stream write
~~~~~~~~~~~~

A stream write closes the stream's open record, if it has one, with the flush flag, and then applies the value:

=====  =============  ========================================================
Bit    Name           Meaning
=====  =============  ========================================================
0      coalesce       1 keeps a record open after a PDU's last byte (rule 4)
1      clear_error    1 leaves the error state
2      reset_seq      1 sets the sequence number of the next record to 0
=====  =============  ========================================================

Other value bits are ignored. Bit 0 replaces the stream's coalescing setting on every write. After a core reset
every stream has coalescing off, no error and sequence number 0.

Counters
~~~~~~~~

A counter read sends a counter descriptor with the value of the counter named by the target. Counters are 32 bits
wide, wrap, and are cleared only by a core reset. An index of 8 or more reads 0. A read returns the count of events
caused by beats taken before the configuration packet.

=====  ================  =======================================================
Index  Counter           Counts
=====  ================  =======================================================
0      pdus              PDU first beats on streams 0 to 1022, dropped ones included
1      records           record descriptors (zero-length error descriptors too)
2      splits            records closed at the limit (rule 3)
3      flushes           records closed by an idle flush (not by a stream write)
4      framing_errors    framing errors, not counting PDUs of a stream in the error state
5      config_packets    well-formed configuration packets
6      config_errors     configuration errors
7      dropped_beats     ingress beats dropped (framing and configuration errors, streams in the error state)
=====  ================  =======================================================

Idle flush
----------

The reference domain divides ``ref_clk`` by 100 into a tick every microsecond. At each tick the age of every
stream with an open record advances by one, and a beat of the stream clears it. When the age reaches
``flush_age``, the engine closes the record with the flush flag, its trailer and its descriptor, between PDUs and
with no traffic at all. A record that is left open and idle is therefore closed between ``flush_age - 1`` and
``flush_age`` microseconds after its last beat, plus at most 2 microseconds for the sweep and queueing when there
is no traffic, as long as the trailers of the records that expire on one tick fit in a microsecond of egress.
Beyond that a record also waits for the trailers ahead of it. Under traffic the same bound holds, extended by the
end of the PDU in progress and by any wait for room in the staging FIFO and the descriptor queue, so a flush can be
delayed for as long as the egress or the credits are held back. A flush that
has been queued closes whatever record the stream has open when it is carried out, even if a PDU has arrived since.
When the stream has no open record by then, the flush does nothing.

Stream context
--------------

The engine keeps 128 bits for each stream in its context memory. The layout is internal but fixes what survives a
reset.

=======  ===========  ===============================================
Bits     Field        Meaning
=======  ===========  ===============================================
0        open         the stream has an open record
15:1     count        ``C``, content bytes in the open record
16       error        error state
17       coalesce     coalescing setting
31:18    reserved     0
63:32    seq          record sequence number
127:64   reserved     0
=======  ===========  ===============================================

Flow control and latency
------------------------

The engine takes one ingress beat and sends one egress beat per cycle, sustained. Digests, trailers and splits
make more egress beats than ingress beats, so ``in_ready`` falls when the egress bytes already owed would delay a
new beat too long, and when the staging FIFO or the descriptor queue could not hold what is in flight.

Without backpressure every ingress byte leaves the egress within 14 cycles of its ingress transfer: a byte taken at
rising edge ``t`` is sent at an edge no later than ``t + 14`` when no edge from the last edge at or before ``t`` at
which ``out_valid`` was low up to ``t + 14`` has ``out_valid`` high and ``out_ready`` low. After backpressure the
bound holds again once the backlog has drained. With ``out_ready`` and credits held high and PDUs of mixed sizes
always offered over streams spread across the four context banks, the egress carries at least 990 beats per 1,000
cycles. Each rate is the mean over at least 20,000 cycles of such traffic, from any starting state. PDUs whose
contexts all lie in one bank can halve that (see Requests that meet).

Resets
------

``core_rst_n`` may fall at any time. It is synchronized in two stages. Counting as for the release below, from the
first edge at which ``core_rst_n`` is low, the synchronized reset asserts at edge 2. Its synchronized copy clears
every core register. ``in_ready``, ``out_valid`` and ``desc_valid`` fall at the same edge at which the synchronized
reset asserts, through a register, so a handshake never changes within a clock cycle. Beats and descriptors inside
the engine are lost.

===================  ============================  ==============================================================
Reset                Minimum length                What it does alone
===================  ============================  ==============================================================
``core_rst_n``       4 ``core_clk`` cycles         clears the pipeline, the forwarding window, the FIFO, the
                                                   descriptor queue, the counters, the global registers and the
                                                   credits, and rewrites all 1,024 contexts
``ref_rst_n``        3 ``ref_clk`` cycles          stops the ticks; they resume when it ends. The tick level
                                                   returning to zero as the reset asserts can give one extra tick
===================  ============================  ==============================================================

Number the rising edges of ``core_clk`` from the first one at which ``core_rst_n`` is high as edge 1. The
synchronized reset releases at edge 2. ``desc_credit`` is counted when it is high at edge 3 or later, so the DMA
starts its grants no earlier than edge 3. When ``core_rst_n`` rises within a setup time of an edge, that edge may
or may not be edge 1, so a DMA that counts edges from its own view of the release starts at edge 4.
The context rewrite then takes 256 cycles, and ``in_ready`` first rises no later than edge 300. Egress and
descriptors follow the first PDUs.

With ``test_mode`` high both synchronizers are bypassed, so the tester controls the resets directly.

Requests that meet
------------------

============================================================  ===========================================================
Case                                                          Outcome
============================================================  ===========================================================
a PDU's first beat and the previous PDU's write-back of the   the new PDU sees the written context
same stream in one cycle
two streams of one context bank in consecutive PDUs           both proceed. A run of collisions that fills the forwarding
                                                              window costs one cycle of ``in_ready`` per extra collision
an idle flush and a PDU of the same stream                    ordered by pipeline entry. A flush only enters between PDUs
a stream write and a PDU of the same stream                   in ingress order
an idle flush and a stream write of the same stream           ordered by pipeline entry. The first closes the record, and
                                                              ``flushes`` counts it only when the flush came first
a stream write under a live record                            the record closes first (flush flag), then the write applies
a global granule write under open records                     each record uses the granule in force when it closes
a counter read and events in the same cycle                   events of earlier beats are counted, its own beat's are not
two descriptors in one cycle                                  queued in ingress order
``desc_credit`` and ``desc_valid`` in one cycle               both count
============================================================  ===========================================================

Scan and test
-------------

Eight scan chains are inserted after placement, seven in the core domain and one in the reference domain, on
``scan_in[i]`` and ``scan_out[i]``. In scan shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode``
high. In functional operation both are held low.
