Catamarca-RAE specification
===========================

Catamarca-RAE is the transmit-side record alignment engine of one 200 GbE port of the storage NIC. It takes NVMe/TCP
PDUs from the TCP transmit engine, inserts their header and data digests, and packs them into TLS 1.3 records for
the encrypt engine. Each record closes on a PDU boundary, or at the 16 KB record limit inside a long data PDU, so
that the receiver can decrypt and place every record on its own. The block runs at 1.0 GHz on ASAP7 with metal
layers M1 to M7 only, and it is hardened flat as ``catamarca_rae`` with nine SRAM macros. The requirements plan
about 50,000 instances, and the first synthesis gave 145,169 cells (runs/synth-01.rst, see Floorplan).

Everything that can be seen at the ports is specified in the Catamarca-RAE interface specification. This document
explains how the block does it and derives its main sizes and margins.

Design and data flow
--------------------

Data moves from west to east, one 256-bit beat per cycle. A beat enters the ingress port register on the west edge,
where the header extractor decodes lanes 0 to 7 of a PDU's first beat. The context pipeline then reads the stream's
128-bit context from one of four SRAM banks. The boundary decision places the beat's bytes in the stream's open
record, counting in egress bytes with the digests that the beat will gain. It decides splits and closes in one cycle
and writes the context back. The aligner opens a 4-byte gap for each digest, rotates the bytes after a split so that
the new record starts at lane 0, and adds each record's trailer (content type byte, zero padding and 16 bytes of tag
space). The two CRC32C engines run beside the aligner and fill the gaps. Beats then pass through the staging FIFO to
the egress register on the east edge. At every record close the boundary decision also writes a 64-bit descriptor
into the descriptor queue, which sends it north to the DMA when a credit is held.

.. code-block:: text

   west                                                                           east
   in_*  >  I0  >  C1  >  C2  >  B3  >  A4 .. A7  >  F8  >  E9  >  out_*
                  context banks    |    K4 .. K7 (CRC32C)
                                   |
                                   +  descriptor queue  >  desc_* (north)

Configuration packets arrive on stream 1023 and travel down the same pipeline as slots, so a setting changes
exactly between two ingress beats. A 100 MHz reference clock on the north edge drives a tick every microsecond, and
the idle flush uses it to close records that stay open without traffic.

As an example, take a CapsuleResp PDU with HDGSTF set (HLEN 24, PLEN 28) on a stream without coalescing, at a
padding granule of 32. It arrives as one beat of 24 bytes. The engine sends a 28-byte beat with the header and its
digest, then a 20-byte trailer beat (the type byte, 3 bytes of padding and 16 bytes of tag space), and queues one
descriptor of length 48. One ingress beat has made two egress beats, and the pacing described below pays for the
second.

Units and pipeline
------------------

======  ======  ===================================  ================================================================
Cycle   Stage   Unit                                 Work
======  ======  ===================================  ================================================================
1       I0      ``u_ingress``, ``u_hdr_extract``     port register and skid buffer, header decode, pacing, split
                                                     items, slot insertion
2       C1      ``u_ctx_pipe``                       bank read issued unless the window or the B3 output register
                                                     holds the stream, window compare
3       C2      ``u_ctx_pipe``                       bank data, window entry or forwarded context selected
4       B3      ``u_boundary``                       positions in egress bytes, split and close, context write,
                                                     descriptor and counter updates, count of owed egress beats
5 to 8  A4..A7  ``u_aligner``                        digest gaps, rotation after a split, trailer, beat assembly,
                                                     output queue, digests written into their gaps in A7
5 to 8  K4..K7  ``u_hdr_crc``, ``u_data_crc``        masked XOR trees, state fold, length correction in K4 and K6
9       F8      ``u_stage_fifo``                     two entries a cycle from the aligner, bank write, or bypass
                                                     through the two-entry register head
10      E9      ``u_egress``                         egress register with a one-beat skid
======  ======  ===================================  ================================================================

A beat that the port register takes at edge *t* is loaded into the egress register at edge *t* + 9, and it is
transferred at edge *t* + 10 when nothing waits ahead of it and ``out_ready`` is high. Past C1 the front of the
pipeline never stalls. C1 holds only when a full forwarding window makes a read yield, and the back end (the FIFO's
read side and the egress register) stalls only on ``out_ready``.

The header is decoded in I0 rather than C1, because the pacing needs PLEN, HLEN and the flags of the beat waiting
in I0. The header extractor decodes the beat on its way into the I0 register, and the register keeps the decoded
fields with the beat, together with the first-beat length compares that need only the beat itself.

A beat that a split cuts enters the pipeline twice, as a head item and a tail item, which costs one ingress cycle. A
split that falls exactly at the end of a beat cuts nothing, so that beat enters once and closes the record, and the
PDU's next beat opens the next one. I0 predicts every split exactly. A PDU that can split always starts a fresh
record, because rule 2 closes any open record that it does not fit, so its splits fall at multiples of 16,384 egress
bytes from its first byte. B3 still makes the 16-bit subtract, compare and select on its count register, and an
assertion checks that the result agrees with the prediction.

The egress register has a one-beat skid behind it. ``out_ready`` has an input delay of 450 ps, so it only steers the
output multiplexers, and whether E9 takes a new beat from the FIFO depends on registered state alone. The skid
costs about 300 flip-flops (256 data bits, 32 byte enables, the stream and the two record flags).

The control unit (``u_ctrl``), the descriptor queue (``u_desc_queue``) and the idle flush (``u_idle_flush``) sit
beside the pipeline and are fed from B3. The reference timer (``u_ref_timer``) runs alone in the reference domain.

Flow control and pacing
-----------------------

The aligner can make several egress beats from one ingress beat. A digest can push a beat's last bytes into a new
beat, a record closed ahead of a PDU sends its trailer first, a split sends a trailer and restarts the bytes at
lane 0, and a record closed after a PDU sends its trailer last. Every one of these beats costs an egress cycle that
the ingress must give back, or the bytes behind it would queue.

Pacing is an exact model of that queue. A plain reserve of the worst case per beat, refunded by B3, with
``in_ready`` falling above four unpaid beats, gave about 814 egress beats per 1,000 cycles in ``test=workload``,
because a beat's worst case is far above its usual cost. Instead B3 keeps the exact count of egress beats owed beyond
one per cycle, with the aligner's carry counted as one beat. B3 carries that count forward through the estimates of
the items in B3 and C2 and of the C1 item that moves on, and registers the result. An estimate is never below the
beats that its item makes, so in the next cycle the registered count bounds the beats owed ahead of the C1 item. I0
adds the C1 item and the item that it issues in the cycle. It bounds the beats not yet issued with a three-beat
lookahead of the PDU in progress and with the common headers of the beats waiting in I0. The owed count is the last
input to arrive, so each check is made for every count that can pass and the count selects the result.
``in_ready`` rises only when the beats owed and the lead of the next beat's own bytes leave every byte within the
14-cycle bound (see Budgets).

Four 1,024-bit tables in I0 feed the estimates. One holds each stream's coalescing setting and is written in the
cycle after a stream write is issued, while the beat behind the write reads the new setting from the write register.
The other three are written from B3 and hold a bit per stream that is set while its open record holds more than
16,384 - 1,024 bytes (near full), more than 16,384 - 200 bytes (wide near limit) or more than 16,384 - 40 bytes
(near the limit). A first beat of a coalescing stream is charged a rule-2 trailer only when the record may hold
more than 16,384 - PLEN bytes. The tables lag B3 by at most four items (C1, C2, B3 and the B3 result), and an item
adds at most 40 bytes to its record (a full beat and both digests), so a PDU of PLEN 768 or less is charged only
near full, and a longer one always. A PDU of PLEN 40 or less is charged only within the last 200 bytes when an item
of its stream is among those four, and only within the last 40 bytes when none is, because the near-limit bit is
then the record's own. I0 compares the stream of its beat with the four items to choose. For example, one-beat
PDUs of PLEN 28 on four streams in turn always find the stream's previous PDU in the B3 result, so each record
is charged for about seven of its 585 PDUs. Together the tables cost 4,096 flip-flops.

The pacing checks start from the two bits of the beat in I0, so we read the tables a cycle early. As a beat is
loaded into the port register, the 32 bits of each table that hold its group of streams (``sid[9:5]``) are loaded
into four word registers beside it, and I0 only selects the lane (``sid[4:0]``, kept one-hot). While the beat waits,
a table write or reset of its group is applied to the word in the same cycle as to the table. The tables run on
the gated core clock and the words on the free-running clock, so a word takes a write or a reset only in a cycle
in which the root clock gate lets the tables' clock through. The words then equal the tables' bits in every cycle,
and the pacing is the same as when I0 read the tables directly. This took the 1,024-to-1 selections, about ten
levels and the wires across 2,048 flip-flops, off the paths into ``in_ready``. In full-07n the 32 ``i0_sid_lane``
paths of nearly equal depth took turns as the worst of the block (-51.2 ps). With the port logic below, the unit
grew from 19,335 to 20,455 cells in the unit synthesis of ``make ingress-depth`` (runs/ingress-depth-02.rst), and
``make equiv-ingress`` proves the words equal to the table bits from reset.

The port's lane enables and data arrive 400 ps into the cycle, and they decide the lane count, the first-beat
length terms, the port beat's class for the ``in_ready`` checks and its count against the lookahead. These live in
``rae_ingress_port``, which synthesis keeps apart until mapping. ABC maps without input delays, and inside the
ingress it had built the count as a chain over the 32 lanes and shared the port's terms with the checks, so a late
lane enable started paths of 20 levels. The count and the terms are found from the "some lane at or above j"
vector, a parallel prefix of five levels, and from the one-hot highest lane.

Whether the beat taken in a cycle adds an egress beat is known only after it is taken, but ``in_ready`` must come
from a register. It is therefore a choice between two registers, selected by a registered bit. One register assumes
that the beat taken in this cycle adds no egress beat and the other does not, and in the next cycle the select bit
says whether the guess held. ``in_ready`` stays glitch-free and falls with the synchronized reset.

After backpressure every cycle in which the egress held a beat is added to the owed count. The ingress then waits
until the backlog drains, and every byte meets the 14-cycle bound again. The flag of a held beat crosses the core
from the east edge, so it is registered at the egress and again at B3, and it reaches ``in_ready`` two cycles
later than the held beat. A beat that the ingress takes in those two cycles is outside the interface
specification's latency bound, because ``out_ready`` was low after the egress was last idle, unless the egress has
been idle since the held beat, which then delays nothing.

At granule 32 a trailer can take two beats, and the pacing allows for one wherever a first beat could bring it.
A first beat not yet seen is assumed to bring a rule-2 trailer and a carry, a lead of four beats, and a first beat
in the port register is allowed at least the trailer of a possible framing error, one beat beyond its own. Back-to-back
one-beat PDUs of coalescing streams at granule 32 therefore run at half rate (see Latency and throughput).

``in_ready`` also falls when the staging FIFO or the descriptor queue has less free space than the items in flight
can use. Extra beats leave the aligner through its output queue at up to two FIFO writes a cycle.

Engine slots
~~~~~~~~~~~~

An idle flush and a configuration packet each take one slot in the context pipeline. B3 holds the running state of
the PDU in progress in registers, so a slot may enter only between PDUs. A queued flush holds ``in_ready`` low
ahead of the next PDU's first beat, and the flush slot is inserted only when I0 holds no beat and no PDU is in
progress, so that a slot never goes ahead of a beat already taken. A configuration packet is its own slot. It is a one-beat packet on its own
stream, so it always arrives between PDUs, and B3 applies a stream write as that stream's context write in its own
cycle. This keeps a stream write in order with the PDUs on either side of it.

Note that a slot is started only when the staging FIFO and the descriptor queue have room for its worst case (one
trailer of two beats and one descriptor) beyond everything already in flight. Without that check, 300 coalescing
streams whose ages expire on one tick would push their trailers and descriptors into a full FIFO and a full
descriptor queue while ``out_ready`` or the credits are low. A slot is paced like a beat, and its trailer counts among
the owed beats.

Context pipeline and forwarding window
--------------------------------------

A stream's context is 128 bits: the open record's flag and byte count, the record sequence number, the coalescing
setting and the error state. The layout is given in the interface specification, Stream context. Contexts are spread
over four single-port banks by ``sid[1:0]``, at address ``sid[9:2]``. The context is read at each PDU's first beat
and at each slot, and it is written back from B3, so a read and a write can fall in one cycle.

A request that C1 accepts in cycle *t* is in B3 in cycle *t* + 2, and it sees every write of its stream up to and
including cycle *t* + 1. B3 computes the new context, and the B3 output register writes it back in the following
cycle. The forwarding sources are taken when C2 passes a request to B3: the context that B3 computes in that cycle,
else the B3 output register, else the copy that C1 found, else the bank data. The in-flight result that lets C1
skip its bank read is the B3 output register only. A request whose stream is still in C2 or B3 reads its bank, and
the selection above replaces that data. When C1 skips the read, it captures the window entry or the output
register's copy in that cycle, so the entry may drain in the same cycle.

A written context goes straight to its bank when that bank is not being read in that cycle. Only a write that meets
a read of its own bank enters the forwarding window, which has ``FWD_DEPTH`` entries (4 by default, within the range 4 to 16) and
holds at most one entry per stream. A write of a stream that already has an entry updates it in place. Every bank
that is neither read nor written drains one entry a cycle. Per-bank drains cost about 2,000 cells more than a single
drain a cycle at depth 8 (an estimate from a mapping of the context pipeline alone), and we keep them.

A direct write invalidates any window entry of the same stream in that cycle, and it wins over a drain to the same
bank, which waits for a later cycle. For example, streams 0 and 4 share bank 0. If a write of stream 0 meets a read
of stream 4, it waits in the window. When the next write of stream 0 goes straight to the bank, the window entry is
older than the bank, and a later drain would put the stale copy back.

When the window is full and a write meets a read of its bank, the read yields, even when the write could have
updated an entry in place. I0 and C1 hold for that cycle, and the I0 skid buffer catches the beat at the port. C1 can
hold for up to three cycles in a row. No ``in_ready`` margin is kept for the window, so the depth matters only for
runs of collisions in one bank. ``make depth-study`` at 028169b gives these egress beats per 1,000 cycles, each the
mean over at least 20,000 cycles in which every stream of the traffic takes 16,384 bytes:

=============================================  ===============  ===============  ================
Traffic                                        ``FWD_DEPTH`` 4  ``FWD_DEPTH`` 8  ``FWD_DEPTH`` 16
=============================================  ===============  ===============  ================
mixed PDUs as ``test=workload``                993              993              993
one-beat PDUs round robin over 16 streams      1,000            1,000            1,000
one-beat PDUs, every stream in bank 0 (least   500              500              655
of 24 starts; at least 500 from any start)
=============================================  ===============  ===============  ================

The last row misses the sustained rate at every depth, and the requirement that throughput stays the same over the
window's range. Latency and throughput describes both.

After a core reset a sweep writes zero to all 1,024 contexts, four banks at a time over 256 cycles, and
``in_ready`` stays low until it ends.

CRC32C engines
--------------

``u_hdr_crc`` covers the header bytes and ``u_data_crc`` the data bytes of each PDU. Both compute the CRC32C of
NVMe/TCP (reflected polynomial 0x82F63B78, initial value and final XOR 0xFFFFFFFF). Each takes a beat with a lane
range in K4 and gives the result in a register read in K7, one beat a cycle, and a new message may start in the
cycle after a last beat.

The initial value enters as a constant chosen by the first message lane, so leading masked lanes cost nothing.
This is equivalent to folding the value into the first four message bytes, and it also serves messages of 1 to 4
bytes and messages that start in lanes 29 to 31. A full beat advances the state by a fixed matrix in one cycle. A
last beat is corrected for its trailing masked lanes by a multiply by x^(-8n), done as a shift of 0 to 3 lanes in
K4 and a matrix in K6. An engine restarts on a first beat even when the previous message had no last beat, because
a framing error can cut a PDU short. The engines keep no per-stream state, because the beats of a PDU are
consecutive. Which bytes each digest covers is given in the interface specification,
Ingress.

Aligner
-------

The aligner keeps one carry register of up to 31 bytes for the PDU in progress. It opens a 4-byte gap for each
digest and writes the digest into it in A7, once the CRC engine has produced it. A split can fall inside DDGST or
just before it, because B3 counts in egress bytes. The aligner then splits the digest itself. After a split it
rotates the PDU's bytes so that the new record starts at lane 0, and it emits each trailer as its own beats. When
the next beat of a PDU does not follow in the next cycle, it sends the bytes that it holds as a partial beat rather
than keep them waiting. The beat structure that results is given in the interface specification, Egress beats, and the
padding rule in the interface specification, Records.

Only the valid flags of the A5 to A7 control registers are reset. Every other field is read only under its valid
flag, and a reset on it would only put the core reset net on the D pins of about 190 flip-flops. In release 1.0 the
reset net and the previous stage's register were the only paths into ``a7_control``, and ``a7_control[60]`` and
``[63]`` (``sid`` bits 2 and 5, counted from the struct's least significant bit) fell from +9.3 and +15.0 ps to
-14.6 and -9.2 ps once routed again (runs/full-08.rst). The stage registers are now fed from the previous stage alone.

Its output queue holds 8 entries. A trailer beat is kept as flags only, and data beats go to a separate store of
4 beats. The queue hands the staging FIFO two entries a cycle. When the FIFO is empty, one goes straight to the
egress head and the other is written. The worst bursts are a rule-2 close at granule 32 with a full first beat
behind it, a split in a PDU's last beat with coalescing off, and two short PDUs in consecutive cycles whose records
are nearly full. In the twelve testbench runs, assertions saw at most 4 of the 8 entries and 2 of the 4 data beats
in use.

Staging FIFO
------------

The staging FIFO holds 256 entries in four 64x256 banks, with entry *i* in bank *i* mod 4. Up to two writes and one
read proceed each cycle. Two writes of one cycle are consecutive entries, so they always fall in different banks.
The write decisions depend on flip-flops only. The output queue's two head flags are registered in the aligner, and
the FIFO reads whether the egress has room rather than whether it takes a beat, which comes to the same since the
egress takes the head whenever it has room.

When the FIFO holds two beats or fewer, beats pass through its two-entry register head instead of the banks, so an
empty FIFO costs only the one F8 cycle. Each entry's sideband (byte count, ``sid``, ``sor`` and ``eor``, 18 bits) is
kept in flip-flops in a strip beside the bank block, not in its channel. It is read through a 256-to-1 multiplexer
into a register that loads through a clock gate, so the read decision drives only the gate's enable.

Write registers
~~~~~~~~~~~~~~~

Every bank has a write register (256 data bits, a 6-bit address and a pending flag) in the staging channel at its
pins. Every bank write goes through it. The output queue's beat loads the register of its bank, and the register
commits to the macro in the next cycle unless the bank is read in that cycle, in which case it commits one cycle
later. The register alone drives the macro's write-data pins. The macros are single-port, so the address pins take
either the read pointer or the register's address through one two-input select of flip-flops. The chip enable is
the read select or the pending flag, and the write enable is the pending flag without the read select.

The read select is two gates from flip-flops. The read condition is registered for the next cycle's read pointer
in two terms, one that reads whatever the egress does and one that reads only if the egress has room. The egress
room (a NAND of the egress valid flags) then joins them in one AND-OR. We cannot decide the whole read a cycle
earlier, because the room depends on ``out_ready`` of the cycle before, and a later read would refill the register
head a cycle late and change what the egress sees.

We chose this structure because the paths into the macros were the ones that the ECO route of full-07 moved most.
In release 1.0 the write data passed the output queue's multiplexers, a bank select and the holding register's
select before the pin, and the path from ``u_aligner.queue_head[1]_reg`` to bank 3's ``wd_in[110]`` went from
+30.9 ps to -34.6 ps when the nearby wires were routed again and the last two gates drove their long wires at 99
and 116 ps of slew (runs/full-08.rst). That path now ends at a write register's D pin, and each macro input is
reached from a flip-flop alone or through the one address select.

=======================================  ===========================================================================
Case                                     Outcome
=======================================  ===========================================================================
two writes in one cycle                  entries *i* and *i* + 1 load the registers of two different banks
a pending write meets a read of its      the read takes the port and the write commits in the next cycle. The next
bank                                     read of that bank is at least four reads later, so a write never waits twice
a write to a bank whose register is      the register loads at the edge where the older write commits. Entries *i*
pending                                  and *i* + 4 are written at least two cycles apart, and a pending write
                                         commits within two cycles
a read of an entry still in its          only possible in the cycle after the entry's write. The bank is read as
register                                 usual, and its data is replaced by the register's in the next cycle, when
                                         the register still holds the entry
full FIFO                                the ingress keeps the writes within ``free_count``, so a write never meets
                                         an unread entry 256 places back
empty FIFO                               beats join the register head directly while the banks are empty, as before
no egress room                           no read is issued, so every pending write commits in its next cycle
=======================================  ===========================================================================

A pending write always has its entry counted in the FIFO, or its read data in flight, so ``busy`` is unchanged and
the root gate stays open until the write commits. Assertions in ``rtl/rae_stage_fifo.sv`` check that no write loads a register
whose pending write does not commit, that a pending write never meets a second read, that a read served from a
register finds it pending, the occupancy bound, the read select against the read decision, and the pending flag
against ``busy``. The unit testbench
``tests/unit/rae_stage_fifo_tb.sv`` runs the FIFO beside the release 1.0 FIFO on the same random stimulus (bursts of
two writes a cycle, egress stalls of over 1,000 cycles, the full and the empty edge) and compares every output in
every cycle.

Depth estimate
~~~~~~~~~~~~~~

``make stage-depth`` synthesizes the aligner, the staging FIFO and the egress register as one unit with the flow's
settings, from the release 1.0 RTL (a6f138f) and from the working tree. OpenSTA then times it at SS with ideal
clocks, a 1,000 ps period, 30 ps of uncertainty, the unit's inputs at 0 ps except ``out_ready`` at 450 ps, and the
macro's own Liberty. There are no wires and no buffering of high fanout, so every figure is an estimate. Slack is in
ps, with the cells of the worst path in parentheses.

===========================================  =================  =================
Endpoints                                    Release 1.0        Now
===========================================  =================  =================
staging macros' write data                   345.6 (16)         826.1 (3)
the same from ``u_aligner.queue_head``       410.2 (15)         no path
write or holding registers' D                415.6 (15)         379.1 (17)
the same from ``u_aligner.queue_head``       487.1 (14)         501.8 (14)
staging macros' address                      342.9 (15)         473.4 (11)
staging macros' chip and write enables       394.9 (13)         485.4 (10)
``u_aligner.a7_control[60]`` to ``[63]``     827.9 (3)          894.9 (2)
sideband read register (``arrival_side``)    450.4 (14)         512.8 (13)
register head sideband                       401.2 (17)         361.6 (17)
register head data                           369.0 (17)         362.8 (17)
register head data from a bank read          570.9 (7)          560.3 (9)
===========================================  =================  =================

The address and enable paths count 10 and 11 cells because the egress room also feeds the rest of the FIFO's
decisions and is buffered for that fanout. The sideband strip's write select drives 128 flip-flops per bit without a
buffer here (-30.8 ps before, -0.1 ps now), which placement buffers. These figures leave out the 60 ps by which the
macros' clock pins are tapped early.

Descriptor queue
----------------

The descriptor queue holds 256 entries in one 256x64 macro. An item closes at most one record, because a split
beat enters as two items and rule 2 needs an open record, which only a coalescing stream keeps, while a coalescing
stream does not close after a PDU. The queue therefore takes one write a cycle. B3 adds the record length one cycle
after its decision, so descriptors leave one cycle later. A four-entry write buffer and a two-entry read prefetch
let writes and reads share the single port, and an empty queue is bypassed.

A descriptor leaves only while a credit is held. The credit counter runs on the free-running clock so that credits
returned while the block is idle are counted, and it saturates at 1,023. The descriptor layout and the first edge at
which a credit counts are given in the interface specification, Descriptors and Resets. The queue reports a
registered free count that may under-count by a few entries, which is safe for ``in_ready`` and for slot admission.

Control unit
------------

The control unit (``rae_ctrl``) holds the global registers (granule and flush age) and the eight 32-bit event
counters. A configuration packet reaches B3 as a slot. A global write takes effect from the next cycle. A stream
write is applied by B3 as that stream's context write, which first closes any open record with the flush flag. A
counter read is turned into a counter descriptor by B3, which reads the counter in the same cycle, so events of
earlier beats are counted and those of its own beat are not. Every counter can advance by up to two in one cycle.
The increments come late in the B3 cycle, so each counter registers its increment and adds it in the next cycle,
and a read adds the increment still pending.
The packet format, registers and counters are given in the interface specification, Configuration.

Idle flush
----------

The reference domain holds only a prescaler (``rae_ref_timer``) that toggles a level every 100 ``ref_clk`` cycles,
which is one microsecond. A two-stage synchronizer on the free-running core clock brings the toggle across, and each
edge of it is one tick.

Each stream has an open bit and a 3-bit age in flip-flops. Each tick's aging pass visits 32 streams a cycle and ages
every open stream by one. Every beat or slot that B3 handles for a stream clears its age and records whether its
record is still open. An age that reaches the flush limit queues a flush, one stream a cycle, and the age code 7
marks a stream as queued so that it is queued once. A flush takes one slot in the context pipeline, closes the
record and emits its trailer and descriptor. A limit of 0 turns the idle flush off, and 7 acts as 6.

The flush queue holds four entries. The 32 groups of 32 streams rotate past a head, and a pass of 32 moves brings
every group back to its place. An aging pass starts 40 cycles after each tick and moves every cycle, so every group
is aged once per tick, always the same number of cycles after the tick, and the time between two agings of a
stream is exactly one tick. It queues at most one due stream of the head per move. Due streams that it leaves
behind are queued by a queue pass, which follows at once, does not age, and waits at a group until every due
stream of it is queued. A queue pass takes 32 cycles when few streams are due, and longer when the ingress takes
flushes more slowly than the pass finds them. For example, 500 due streams at granule 32, where a trailer takes
two egress beats, hold it for about 1,000 cycles. When the next tick comes first, the queue pass stops waiting and
is back at its start within 33 cycles, before the aging pass begins. The streams that it passes stay at their
limit, and the passes after the aging pass queue them.

The ingress takes a flush late in its cycle, so it registers the take and the queue moves its head in the next
cycle, offering the entry after the head in the meantime. A queue pass's decision to wait at a group and the room
for a new entry do not count the take of the same cycle, which at worst costs the pass a cycle. The flush
limit is registered again beside the age array, so a new limit reaches the sweep one cycle after the global
register.

The idle flush ignores ticks while the context sweep runs after a core reset, so that a reference domain still in
reset cannot feed an unknown tick into the core. The age array is zero then anyway.

Memories
--------

=================================  ===================  =====  ============  ===================================
Instance                           Macro                Count  Size (um)     Use
=================================  ===================  =====  ============  ===================================
``u_ctx_pipe.u_ctx_bank0..3``      ``fakeram_256x128``  4      16.72 x 84.0  stream contexts, 256 streams a bank
``u_stage_fifo.u_stage_bank0..3``  ``fakeram7_64x256``  4      33.25 x 46.8  staging FIFO, 64 beats a bank
``u_desc_queue.u_desc_ram``        ``fakeram_256x64``   1      16.72 x 42.0  descriptor queue
=================================  ===================  =====  ============  ===================================

Every macro sits behind a wrapper (``rae_ctx_ram``, ``rae_stage_ram``, ``rae_desc_ram``). The kit ships no
simulation model for ``fakeram7_64x256``, so the project writes one. All signal pins of the three macros lie on
their west edge on M4.

The macros have typical timing views only, so sign-off derates them by 10%. Their read data leaves 218 ps after
the clock, or 240 ps derated, and goes straight into a register. Their inputs need 50 ps of hold. Their clock pins
are tapped about 60 ps ahead of the register tree, so hold is met without delay buffers and the read paths gain the
same time. Each macro takes an estimated 3 mW at full load.

Clocks, resets and modes
------------------------

============  ============  ==========  ==========  ==========================================================
Clock         Port          Functional  Scan shift  Drives
============  ============  ==========  ==========  ==========================================================
``clk_free``  ``core_clk``  1.000 ns    10 ns       ingress port register and ``in_ready``, root gate enable,
                                                    credit counter, tick synchronizer
``clk``       ``core_clk``  1.000 ns    10 ns       every other core register, through the root gate
``ref_clk``   ``ref_clk``   10 ns       10 ns       reference prescaler and its reset synchronizer
============  ============  ==========  ==========  ==========================================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. Setup closes at SS (0.63 V, 100 C), and hold
at SS and FF. The two clocks are asynchronous, and the only crossings are the tick toggle and the two resets.

Resets
~~~~~~

=============  =======================  ===================================================================
Domain         Synchronizer             Behaviour
=============  =======================  ===================================================================
core           ``u_core_reset_sync``    assertion and release both synchronized. The one registered result
                                        gates ``in_ready``, ``out_valid`` and ``desc_valid`` at the ports and
                                        resets every core register synchronously.
reference      ``u_ref_reset_sync``     assertion and release both synchronized. It resets the prescaler
                                        only, so the ticks stop and nothing else changes.
=============  =======================  ===================================================================

Every register resets synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. Wide data registers
(beat data and SRAM read data) are not reset, but every control bit is. Because the ports close on the same
registered signal that resets the logic, no handshake completes with logic that is already in reset, and none
changes within a clock cycle. The root gate's enable holds the gate open while the core reset is asserted, so the
gated registers see it. The delay through each synchronizer, and for the core the root gate's enable register, is
part of the reset's minimum length. The lengths and the sequence after release are given in the interface
specification, Resets. ``test_mode`` bypasses both synchronizers so that the tester controls reset.

Scan
~~~~

Full scan uses the kit's SDFH scan flip-flops in eight chains, seven in the core domain and one in the reference
domain. A project script swaps the flip-flops and stitches the chains by location after placement, so ``scan_out``
is tied low in the RTL. Chains do not end on a synchronizer's first stage. In scan shift both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` high, and every clock gate is held open by ``scan_en`` on its test
enable.

Clock gating
~~~~~~~~~~~~

Clock gating is designed for idle power. The specification allows standard-cell power with the link up and no
traffic of at most 15% of full load, so the gate must stand near the root. The root gate ``u_root_gate`` drives most
of the core tree. Its enable is a register on ``clk_free`` of ``in_valid``, the busy flags of the pipeline, the
aligner and FIFO, the descriptor queue and the flush queue, a tick edge, the context sweep, and the core reset. It
therefore leads the first gated stage by one cycle, and the free-running port register holds the first beat while
the gate opens.

The enable keeps the gate open during a core reset and until the context sweep ends, for each tick edge, and from
two cycles before each aging pass until the passes and the flush queue are done, so idle records are aged and
flushed with no traffic. The 40-cycle delay before an aging pass is counted on ``clk_free`` with the gate closed. Local gates cover the ingress data
flip-flops (open only for a load, so the late load decision drives a gate instead of every data bit), the window
entries, the age array, the counters, the FIFO's write registers and its sideband. All gates are
``rae_clock_gate`` instances.

Floorplan
---------

The core is a 1.6:1 rectangle at 50% starting utilization, with the long side running west to east along the data
flow. The first synthesis gave 145,169 cells and 21,721 flip-flops (runs/synth-01.rst), with 20,279 um2 of cells
once the flip-flops are counted as scan flip-flops, against the plan's 9,200 um2 (runs/place-01.rst). With
12,545 um2 of macros this sets the core at 323.946 x 202.5 um and the die at 328.266 x 206.82 um
(runs/place-01.rst). Budgets explains why the plan's estimate was low. Later RTL brought the count down to 121,148
cells at ``FWD_DEPTH`` 4 (runs/synth-02.rst), which fills the same core to 47% at the floorplan. The outline is
fixed at RTL freeze.

The ingress pins and port register stand on the west edge, the egress register and pins on the east edge, and the
descriptor pins, ``ref_clk`` and ``ref_rst_n`` on the north edge. The core clock, the core reset and the scan and
test pins are on the south edge.

The four context macros stand in a row along the south edge in the west half, close to the ingress. Each pair is
mirrored so that the pins of both macros face a common channel (the west macro of a pair is flipped about its
vertical axis). The forwarding window, the bank multiplexers and the boundary decision sit in those channels and
directly north of them, so the context read-modify-write loop stays next to its macros. The CRC engines and the
aligner occupy the middle of the core.

The staging banks form a 2 x 2 block toward the east. The west column is mirrored so that all pins face a central
staging channel, at least 20 um wide plus halos. The channel holds only the write registers and the address
selects. The sideband flip-flops and their multiplexers stand in a strip just north of the block, beside the
FIFO control. The block is about 86.5 um wide (2 x 33.25 um plus the 20 um channel) before halos and 93.6 um tall,
so it may reach into the middle third to leave the egress register its column at the east edge.

The descriptor macro stands at the north edge near the descriptor pins. The control unit and the age array lie north
of the context logic, and the reference-domain logic lies beside ``ref_clk``. Macros are placed by a script that
finds them by query, with halos that leave their pin edges room to escape on M4 and M5. Signals may cross macros on
M5 to M7.

Power grid and metal stack
--------------------------

The product stack is M1 to M7. A build-time script (flow/stack.tcl) copies the installed kit's technology LEF and
the other files that name layers, removes M8, M9 and every layer above them with their vias from the copies, and
changes nothing else. Because it only removes, the kit's DRC and LVS decks apply unchanged. The flow, the sign-off platform settings and the hand-off
views use those copies. Signals route on M2 to M7, and M7 is the top signal layer and the top supply layer.

The grid is M1 rails under the cell rows with horizontal M6 straps and vertical M7 straps, which also carry signals.
Supply enters on the M7 straps from the chip grid, and the IR analysis feeds each net at points on those straps on a
50 um grid. The rails are on M1 alone, and the via stacks from M1 to M7 are counted against the routing tracks that
they block.

The M6 straps are of minimum width and lie in the gaps between the M1 rails. M6 runs parallel to the rails, so a
wider strap lies over rails along its whole length and blocks their via stacks to M7, which leaves those rails
unconnected (runs/pdn-01.rst). The thin straps take no V5 cut, so the SRAMs get their own 0.288 um M6 straps over
each macro, joined to the M7 straps. Static IR drop will set the M6 and M7 pitches.

Budgets
-------

Timing
~~~~~~

The period is 1,000 ps, and every figure below subtracts the 30 ps setup uncertainty.

=======================  ================================================  =========================================
Item                     Arithmetic                                        Consequence
=======================  ================================================  =========================================
ingress inputs           1,000 - 400 input delay - 30 = 570 ps             the first register takes ``in_*`` at the
                                                                           west edge, and ``in_ready`` comes from
                                                                           two registers and a registered select
egress outputs           1,000 - 450 output delay - 30 = 520 ps            ``out_*`` come straight from the egress
                                                                           register, which leaves only its clock to
                                                                           output and the wire
``out_ready``            1,000 - 450 input delay - 30 = 520 ps             ``out_ready`` steers only the egress
                                                                           output multiplexers
descriptor port          1,000 - 550 - 30 = 420 ps, each way               ``desc_valid``, ``desc_data`` and
                                                                           ``desc_credit`` are registered at the
                                                                           north edge
SRAM read                218 ps typical x 1.10 = 240 ps derated,           read data goes straight into a register
                         1,000 - 240 - 30 = 730 ps for wire and setup      near the pin edge
SRAM input hold          50 ps hold + 8 ps uncertainty = 58 ps             covered by the 60 ps early macro clock, so
                                                                           the 1,682 macro inputs need no delay
                                                                           buffers
root gate enable         one cycle                                         the enable is registered and the gate
                                                                           stands near the root
=======================  ================================================  =========================================

The 1,682 macro inputs are 4 x 138 for the context banks, 4 x 264 for the staging banks and 74 for the descriptor
macro (address, write data, chip enable and write enable). At five delay buffers each they would have cost about
8,400 hold buffers, which is why the clock pins are tapped early.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The path from the port register to the egress transfer is 10 cycles. Pacing takes a beat only when the egress
beats owed ahead of its bytes, with their lead, are at most four while ``out_ready`` is high, so 10 + 4 = 14 cycles
meets the specification's 14 with no margin.

The line brings 200 Gb/s, or 200 / 256 = 0.78 G beats per second. At 1.0 GHz the egress can send 1.0 / 0.78 = 1.28
beats for every beat that the line delivers, which leaves about 28% more beats than the line needs for digests,
trailers and splits.

The sustained rate of one egress beat per cycle, which the interface specification states as at least 990 beats per
1,000 cycles, covers PDUs of mixed sizes offered back to back over streams whose contexts are spread across the four
banks, with ``out_ready`` and credits held high. Each rate below is the mean over at least 20,000 cycles, 1,000
cycles after the traffic starts, and long enough for every stream of the traffic to take 16,384 bytes inside it, so
that each closes a record at the limit. For one-beat PDUs of 24 bytes on 16 streams that is the 20,000 cycles
alone (about 19,500 PDUs at full rate, 683 per stream would do), and for the 8-byte PDUs of the one-bank case
32,768 PDUs (2,048 per stream). Mixed PDUs (``test=rates``, granule 32, idle flushes off) give 993 at every window
depth, and one-beat PDUs of 16 coalescing streams over the four banks 1,000 at granules 1 and 16. The figures are
from ``make depth-study`` at 028169b, and the rest of this traffic runs slower:

+--------------------------------------------+-----------------------------+------------------------------------------+
| Traffic                                    | Egress beats per 1,000      | Measured by                              |
|                                            | cycles                      |                                          |
+============================================+=============================+==========================================+
| one-beat 8-byte PDUs of 16 coalescing      | at least 500 from any start | the bound below; ``test=banks            |
| streams, every context in bank 0, granule 1| at every depth; the least   | +sustained`` for the 24 starts           |
|                                            | of 24 starts 500 at         |                                          |
|                                            | ``FWD_DEPTH`` 4, 500 at 8,  |                                          |
|                                            | 655 at 16                   |                                          |
+--------------------------------------------+-----------------------------+------------------------------------------+
| back-to-back one-beat PDUs of 16           | 500 at granule 32, at every | ``test=rates``                           |
| coalescing streams over the four banks     | depth                       |                                          |
+--------------------------------------------+-----------------------------+------------------------------------------+

In the first case every context read and write-back falls in one single-port bank. Nearly every write-back then
meets a read of its bank and waits in the forwarding window, and the window drains only in cycles when the bank
is idle. Once the window is full, a colliding write makes the read yield and holds I0 and C1 for a cycle. How often
that happens depends on how many of the streams in rotation the window can hold and on how the window first fills,
so the rate rises with ``FWD_DEPTH`` and differs between starts.

With 16 streams in rotation a window of 16 entries never fills on its own, because a stream that has an entry skips
its read. It fills when entries of other streams hold part of it. Stream writes leave such entries, and the window
is not one of the root gate's busy flags, so when the pipeline goes idle behind the writes the gate closes and
nothing drains until the next traffic or tick. Drains take the lowest entry first, so entries of other streams that
sit above the traffic's own entries stay for the whole run. The pattern is then set by how many entries are held and
by the idle cycles among the first PDUs. For example, after writes to streams 0, 4, ..., 156 in that order, streams
68 to 116 hold the upper seven entries, and at ``FWD_DEPTH`` 16 the traffic settles at 997, 889 or 827 depending
on a few idle cycles in its first rounds. After the same writes from 156 down to 0 nearly every entry is held, and
the rate falls to 655 to 658 at ``FWD_DEPTH`` 16 and to 500 at depths 4 and 8.

Each start of the study is a core reset, coalescing writes to the 40 streams 0 to 156 of bank 0, idle cycles and
data of its own. Twelve start up to 1,000 idle cycles (one reference tick) after the writes, and half of them lead
in with 48 PDUs 0 to 4 cycles apart. Eight start 5 to 12 cycles after the writes, just after a tick, with up to four
short gaps among the first 48 PDUs, and four write the streams from 156 down and start 0 to 9 cycles later. Other
starts give less than 655 at ``FWD_DEPTH`` 16, but no start gives less than 500, which is the half that the interface
allows. A read yields only in a cycle when a write-back of its bank leaves B3, each one-beat PDU makes one
write-back, so the window costs each PDU at most one cycle. This bound is argued from the RTL and is not
measured from every start. Traffic spread over the four banks is not affected by the depth.

In the second case each PDU makes exactly one egress beat, but at granule 32 the pacing must allow a two-beat
trailer for every first beat (see Flow control and pacing), so the ingress takes a first beat only every second
cycle and the egress runs half empty. ``test=rates`` holds every case to 990, and ``make depth-study`` holds the
one-bank figure of ``test=banks`` to the same rate. The study therefore fails on granule 32 and on one-bank traffic
at every depth.

Clock tree and cells
~~~~~~~~~~~~~~~~~~~~

Sign-off holds the registers on port paths within 5% of the period or 30 ps of their mean clock arrival. At 1.0 GHz
5% is 50 ps, so we build to the tighter 30 ps. The ingress register is on ``clk_free`` while the egress and
descriptor registers are behind the root gate, so the tree is balanced across the gate for them. Clock slew at
register pins must stay within 60 ps at the typical corner. The tree is built to meet 60 ps at SS, the slower
corner: the tree stage splits leaves until every register, SRAM and clock-gate clock pin reads at most 60 ps at SS
on its placement estimates, and the final stage stops the flow where a register or SRAM clock pin reads over 60 ps
at TT on the extracted wires (doc/flow.rst, Clock tree).

SLVT cells may be at most 35% of cells. LVT is used first for flip-flops and clock buffers, and the placement of
runs/place-02.rst has 210 SLVT cells of 152,388, all from electrical repair.

Static IR drop must stay within 3% per rail, which is 0.03 x 0.7 V = 21 mV on VDD and 21 mV on VSS, measured from
the M7 feed points. The nine macros alone draw an estimated 9 x 3 mW = 27 mW at full load, about 39 mA at 0.7 V.

Flip-flops and area
~~~~~~~~~~~~~~~~~~~

The plan estimated about 16,000 flip-flops from the large arrays below, and cells at 16,000 scan flip-flops x
0.36 um2 plus 34,000 other cells x 0.10 um2, about 9,200 um2. That gave a core of about 264 x 165 um.

=====================  ================================================  ============
Group                  Arithmetic                                        Flip-flops
=====================  ================================================  ============
age array              1,024 streams x (open bit + 3-bit age)            4,096
FIFO sideband          256 entries x (6 + 10 + 1 + 1) bits               4,608
ingress stream tables  2 x 1,024 bits                                    2,048
forwarding window      ``FWD_DEPTH`` x (10 + 128 + 1), at depth 8        1,112
write registers        4 banks x 256 bits                                1,024
egress skid            256 + 32 + 10 + 2 bits                            300
counters               8 x 32 bits                                       256
=====================  ================================================  ============

The first synthesis gave 21,721 flip-flops and 145,169 cells (runs/synth-01.rst), and 20,279 um2 of cells with
scan flip-flops (runs/place-01.rst). The estimate was low for two reasons. Every flip-flop array needs an enable
multiplexer or a clock gate per entry and a read multiplexer across its entries, which the plan did not count. About
24,000 cells are inverters and buffers, one inverter behind each DFFHQN (which has only QN) and the buffering of the
mapping. Four units hold most of the cells (runs/place-01.rst, runs/place-02.rst gives a similar total):

==================  ==========  ===========  ===========
Unit                Cells       Flip-flops   Area (um2)
==================  ==========  ===========  ===========
``u_aligner``       34,803      3,717        4,096
``u_stage_fifo``    32,388      6,265        10,182
``u_ingress``       21,613      3,095        2,604
``u_idle_flush``    20,440      4,153        2,998
==================  ==========  ===========  ===========

The forwarding window's depth is set by the count. Synthesis at depths 4, 8 and 16 gave 121,148, 122,767 and 127,290
cells with the same workload throughput (runs/synth-02.rst), so the default is 4, the depth nearest the planned
50,000 instances.

The areas of ``u_stage_fifo`` include its four macros. The cell count is being reduced in these units. The macros
take 4 x 16.72 x 84.0 + 4 x 33.25 x 46.8 + 16.72 x 42.0 = 12,545 um2. The context row is 4 x 16.72 = 67 um wide
before its channels and 84 um tall, about two fifths of the core's height, and the staging block about a quarter of
its width.

Protocol models
---------------

Two Murphi models (``make model``) check the context pipeline cycle by cycle and the record framing of one stream as
messages. The pipeline model fixed the forwarding rules of Context pipeline and forwarding window, and its three
counterexamples, without the rule that a direct write invalidates and wins, are testbench cases. The framing model
fixed how a framing error meets an open record or a split. Catamarca-RAE protocol models gives the sizes, the
decisions and what the models leave out.

Verification
------------

This document and the interface specification come before the RTL, with a SystemVerilog reference model. The
self-checking testbench is written from the interface specification, independently of the RTL, and it compares every
egress beat and descriptor with the model. It checks the 14-cycle bound in every run while ``out_ready`` is high.
Its twelve runs (``test=workload``, ``idle``, ``long``, ``config``, ``reset``, ``flush``, ``backpressure``,
``framing``, ``insertion`` and ``banks``, and ``reset`` and ``backpressure`` again with seeds 2 and 3) all pass on
the RTL as built. The sustained workload prints ``FIGURE egress_beats_per_kcycle`` (991) and
``FIGURE max_latency_cycles`` and gives the activity for power, and ``test=idle`` gives the idle side of the power
ratio. The cases that cover each fault of the plan are listed in Catamarca-RAE design review.
