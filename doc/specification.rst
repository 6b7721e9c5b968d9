Catamarca-RAE specification
===========================

Catamarca-RAE is the transmit-side record alignment engine of one 200 GbE port of the storage NIC. It takes NVMe/TCP
PDUs from the TCP transmit engine, inserts their header and data digests, and packs them into TLS 1.3 records for
the encrypt engine. Each record closes on a PDU boundary, or at the 16 KB record limit inside a long data PDU, so
that the receiver can decrypt and place every record on its own. The block runs at 1.0 GHz on ASAP7 with metal
layers M1 to M7 only, and it is hardened flat as ``catamarca_rae`` with about 50,000 instances and nine SRAM macros.

Everything that can be seen at the ports is specified in doc/interface.rst. This document explains how the block
does it and derives its main sizes and margins.

Design and data flow
--------------------

Data moves from west to east, one 256-bit beat per cycle. A beat enters the ingress port register on the west edge.
At a PDU's first beat the header extractor decodes lanes 0 to 7, and the context pipeline reads the stream's
128-bit context from one of four SRAM banks. The boundary decision then places the beat's bytes in the stream's open
record, counting in egress bytes with the digests that the beat will gain. It decides splits and closes in one
cycle and writes the context back. The aligner opens a 4-byte gap for each digest, rotates the bytes after a split
so that the new record starts at lane 0, and adds each record's trailer (content type byte, zero padding and 16
bytes of tag space). The two CRC32C engines run beside the aligner and fill the gaps. Beats then pass through the
staging FIFO to the egress register on the east edge. At every record close the boundary decision also writes a
64-bit descriptor into the descriptor queue, which sends it north to the DMA when a credit is held.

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

======  ======  =================================  ================================================================
Cycle   Stage   Unit                               Work
======  ======  =================================  ================================================================
1       I0      ``u_ingress``                      port register and skid buffer, pacing reserve, slot insertion
2       C1      ``u_ctx_pipe``, ``u_hdr_extract``  bank read issued unless the window or an in-flight result holds
                                                   the stream, window compare, header decode
3       C2      ``u_ctx_pipe``                     bank data, window entry or in-flight result selected
4       B3      ``u_boundary``                     positions in egress bytes, split and close, context write,
                                                   descriptor and counter updates, pacing refund
5 to 8  A4..A7  ``u_aligner``                      digest gaps, rotation after a split, trailer, beat assembly,
                                                   output queue, digests written into their gaps in A7
5 to 8  K4..K7  ``u_hdr_crc``, ``u_data_crc``      masked XOR trees, state fold, two-stage length correction
9       F8      ``u_stage_fifo``                   bank write, or bypass through the two-entry register head
10      E9      ``u_egress``                       egress register
======  ======  =================================  ================================================================

A beat that the port register takes at edge *t* is loaded into the egress register at edge *t* + 9, and it is
transferred at edge *t* + 10 when nothing waits ahead of it and ``out_ready`` is high. Past C1 the front of the
pipeline never stalls. C1 holds only when a full forwarding window makes a read yield, and the back end (the FIFO's
read side and the egress register) stalls only on ``out_ready``.

The control unit (``u_ctrl``), the descriptor queue (``u_desc_queue``) and the idle flush (``u_idle_flush``) sit
beside the pipeline and are fed from B3. The reference timer (``u_ref_timer``) runs alone in the reference domain.

Flow control and pacing
-----------------------

The aligner can make several egress beats from one ingress beat. A digest can push a beat's last bytes into a new
beat, a record closed ahead of a PDU sends its trailer first, a split sends a trailer and restarts the bytes at
lane 0, and a record closed after a PDU sends its trailer last. Every one of these beats costs an egress cycle that
the ingress must give back, or the bytes behind it would queue.

I0 therefore adds a reserve for every beat that it accepts, equal to the worst case of extra egress beats that the
beat can make. The digest positions and the splits are known from the common header and the beat's place in the PDU.
Rule 2 of the record framing closes any open record ahead of a PDU that does not fit, so a split always falls in a
record that the PDU itself opened, at a multiple of 16,384 egress bytes from the PDU's first byte. A split's trailer
is always one beat, because a full record carries no padding. What I0 cannot know is the open record's byte count.
It therefore reserves one trailer for every PDU, because a stream with coalescing can only need the trailer before
the PDU and any other stream only the trailer after it. The trailer is sized from the granule (one beat at granule 1
or 16, two at granule 32). While a granule write is between I0 and B3, the reserve counts two.

B3 knows the exact count and refunds the excess. Every cycle in which no beat is accepted pays one beat of the
reserve. ``in_ready`` is registered, and it falls while the unpaid reserve would exceed four beats. Because one more
beat can be taken after the decision, the threshold leaves room for that beat's own extra beats. With ``out_ready``
high the queue ahead of any byte is then at most four beats, and every byte leaves within 14 cycles (see Budgets).

``in_ready`` also falls when the staging FIFO or the descriptor queue has less free space than the beats in flight
can use. Extra beats leave the aligner through its output queue at up to two FIFO writes a cycle.

Engine slots
~~~~~~~~~~~~

An idle flush and a configuration packet each take one slot in the context pipeline. B3 holds the running state of
the PDU in progress in registers, so a slot may enter only between PDUs. A queued flush drops ``in_ready`` after the
next ``in_last`` and takes the cycle that follows. A configuration packet always arrives between PDUs, because it is
a one-beat packet on its own stream, so it enters in the cycle in which it is taken and B3 applies it as that
stream's context write in its own cycle. This keeps a stream write in order with the PDUs on either side of it.

Note that a slot is started only when the staging FIFO and the descriptor queue have room for its worst case (one
trailer of two beats and one descriptor) beyond everything already in flight. Without that check, 300 coalescing
streams whose ages expire on one tick would push their trailers and descriptors into a full FIFO and a full
descriptor queue while ``out_ready`` or the credits are low. A slot is paced like a beat, and its trailer counts in
the reserve.

Context pipeline and forwarding window
--------------------------------------

A stream's context is 128 bits: the open record's flag and byte count, the record sequence number, the coalescing
setting and the error state. The layout is given in doc/interface.rst, Stream context. Contexts are spread over
four single-port banks by ``sid[1:0]``, at address ``sid[9:2]``. The context is read at each PDU's first beat and at
each slot, and it is written back from B3, so a read and a write can fall in one cycle.

A request that C1 accepts in cycle *t* is in B3 in cycle *t* + 2, and it sees every write of its stream up to and
including cycle *t* + 1. The forwarding order is the B3 result of the previous cycle, then the B3 output register,
then the window, then the bank.

A written context goes straight to its bank when that bank is not being read in that cycle. Only a write that meets
a read of its own bank enters the forwarding window, which has ``FWD_DEPTH`` entries (8 by default, 4 to 16) and
holds at most one entry per stream. Every bank that is not read drains one entry a cycle, and a read is skipped when
the window or an in-flight result already holds the stream.

A direct write must invalidate any window entry of the same stream in that cycle, and it wins over a drain to the
same bank. For example, streams 0 and 4 share bank 0. If a write of stream 0 meets a read of stream 4, it waits in
the window. When the next write of stream 0 goes straight to the bank, the window entry is older than the bank, and
a later drain would put the stale copy back.

When the window is full and a write meets a read of its bank, the read yields. I0 and C1 hold for that cycle, the
I0 skid buffer catches the beat at the port, and no ``in_ready`` reserve is kept for the window. The depth therefore
matters only for runs of collisions in one bank, and throughput does not change with it for traffic spread over the
banks. A long run of reads that all target one bank can halve throughput at any depth.

After a core reset a sweep writes zero to all 1,024 contexts, four banks at a time over 256 cycles, and
``in_ready`` stays low until it ends.

CRC32C engines
--------------

``u_hdr_crc`` covers the header bytes and ``u_data_crc`` the data bytes of each PDU. Both compute the CRC32C of
NVMe/TCP (reflected polynomial 0x82F63B78, initial value and final XOR 0xFFFFFFFF). Each takes a beat with a lane
range in K4 and gives the result in a register read in K7, one beat a cycle, and a new message may start in the
cycle after a last beat.

The initial value is folded into the first four message bytes, so leading masked lanes cost nothing. A message of
one to four bytes folds over fewer bytes. A full beat advances the state by a fixed matrix in one cycle. A last beat
is corrected for its trailing masked lanes by a multiply by x^(-8n) over two stages. The engines keep no per-stream
state, because the beats of a PDU are consecutive. Which bytes each digest covers is given in doc/interface.rst,
Ingress.

Aligner
-------

The aligner keeps one carry register of up to 31 bytes for the PDU in progress. It opens a 4-byte gap for each
digest and writes the digest into it in A7, once the CRC engine has produced it. A split can fall inside DDGST or
just before it, because B3 counts in egress bytes. The aligner then splits the digest itself. After a split it
rotates the PDU's bytes so that the new record starts at lane 0, and it emits each trailer as its own beats. When
the next beat of a PDU does not follow in the next cycle, it sends the bytes that it holds as a partial beat rather
than keep them waiting. The beat structure that results is given in doc/interface.rst, Egress beats, and the
padding rule in doc/interface.rst, Records.

Its output queue holds four beats and writes up to two a cycle into the staging FIFO. The worst bursts are a rule-2
close at granule 32 with a full first beat behind it, a split in a PDU's last beat with coalescing off, and two short
PDUs in consecutive cycles whose records are nearly full. The queue depth and the pacing threshold are set together
so that none of them overflows the queue or breaks the 14-cycle bound.

Staging FIFO
------------

The staging FIFO holds 256 entries in four 64x256 banks, with entry *i* in bank *i* mod 4. Up to two writes and one
read proceed each cycle. Two writes of one cycle always fall in different banks. A write whose bank is being read
waits in that bank's holding register and commits in the next cycle, and a read of a held entry is served from the
register.

When the FIFO holds two beats or fewer, beats pass through its two-entry register head instead of the banks, so an
empty FIFO costs only the one F8 cycle. Each entry's sideband (byte count, ``sid``, ``sor`` and ``eor``, 18 bits) is
kept in flip-flops in a strip beside the bank block, not in its channel.

Descriptor queue
----------------

The descriptor queue holds 256 entries in one 256x64 macro. B3 can write two descriptors in one cycle (a split in
a PDU's last beat and the close after it, for example), and the first is queued first. A one-entry write buffer, with
a small flip-flop queue for the second write of a cycle, and a two-entry read prefetch let writes and reads share
the single port. An empty queue is bypassed.

A descriptor leaves only while a credit is held. The credit counter runs on the free-running clock so that credits
returned while the block is idle are counted, and it saturates at 1,023. The descriptor layout and the first edge
at which a credit counts are given in doc/interface.rst, Descriptors and Resets. The queue reports a registered
free count that may under-count by a few entries, which is safe for ``in_ready`` and for slot admission.

Control unit
------------

The control unit (``rae_ctrl``) holds the global registers (granule and flush age) and the eight 32-bit event
counters. A configuration packet reaches B3 as a slot. A global write takes effect from the next cycle. A stream
write is applied by B3 as that stream's context write, which first closes any open record with the flush flag. A
counter read is turned into a counter descriptor by B3, which reads the counter in the same cycle, so events of
earlier beats are counted and those of its own beat are not. Every counter can advance by up to two in one cycle.
The packet format, registers and counters are given in doc/interface.rst, Configuration.

Idle flush
----------

The reference domain holds only a prescaler (``rae_ref_timer``) that toggles a level every 100 ``ref_clk`` cycles,
which is one microsecond. A two-stage synchronizer on the free-running core clock brings the toggle across, and each
edge of it is one tick.

Each stream has an open bit and a 3-bit age in flip-flops. A tick sweeps 32 streams a cycle, so the whole array
takes 32 cycles, and ages every open stream by one. Every beat or slot that B3 handles for a stream clears its age
and records whether its record is still open. An age that reaches the flush limit queues a flush, and the age code 7
marks a stream as queued so that it is queued once. When the flush queue is full, the stream stays at its limit and
a later sweep queues it. A flush takes one slot in the context pipeline, closes the record and emits its trailer and
descriptor. A limit of 0 turns the idle flush off, and 7 acts as 6.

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
part of the reset's minimum length. The lengths and the sequence after release are given in doc/interface.rst,
Resets. ``test_mode`` bypasses both synchronizers so that the tester controls reset.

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

The enable keeps the gate open during a core reset and until the context sweep ends, and from each tick edge until
its 32-cycle age sweep ends, so idle records are aged and flushed with no traffic. Local gates cover the ingress data
flip-flops (on ``in_valid``), the window entries, the age array, the counters and the FIFO sideband. All gates are
``rae_clock_gate`` instances.

Floorplan
---------

The core is a 1.6:1 rectangle at 50% starting utilization, with the long side running west to east along the data
flow. The estimate is about 264 x 165 um (see Budgets).

.. note::

   The core outline is set by the first synthesis and entered here from that run. It is fixed at RTL freeze, and
   no outline is given before then.

The ingress pins and port register stand on the west edge, the egress register and pins on the east edge, and the
descriptor pins, ``ref_clk`` and ``ref_rst_n`` on the north edge. The core clock, the core reset and the scan and
test pins are on the south edge.

The four context macros stand in a row along the south edge in the west half, close to the ingress. Each pair is
mirrored so that the pins of both macros face a common channel (the west macro of a pair is flipped about its
vertical axis). The forwarding window, the bank multiplexers and the boundary decision sit in those channels and
directly north of them, so the context read-modify-write loop stays next to its macros. The CRC engines and the
aligner occupy the middle of the core.

The staging banks form a 2 x 2 block toward the east. The west column is mirrored so that all pins face a central
staging channel, at least 20 um wide plus halos. The channel holds only the holding registers and the bank
multiplexers. The sideband flip-flops and their multiplexers stand in a strip just north of the block, beside the
FIFO control. The block is about 86.5 um wide (2 x 33.25 um plus the 20 um channel) before halos and 93.6 um tall,
so it may reach into the middle third to leave the egress register its column at the east edge.

The descriptor macro stands at the north edge near the descriptor pins. The control unit and the age array lie north
of the context logic, and the reference-domain logic lies beside ``ref_clk``. Macros are placed by a script that
finds them by query, with halos that leave their pin edges room to escape on M4 and M5. Signals may cross macros on
M5 to M7.

Power grid and metal stack
--------------------------

The product stack is M1 to M7. A build-time script (flow/stack.tcl) copies the installed kit's technology LEF and
the other files that name layers, removes M8, M9, V7 and V8 from the copies and changes nothing else. Because it
only removes, the kit's DRC and LVS decks apply unchanged. The flow, the sign-off platform settings and the hand-off
views use those copies. Signals route on M2 to M7, and M7 is the top signal layer and the top supply layer.

The grid is M1 rails under the cell rows with horizontal M6 straps and vertical M7 straps, which also carry signals.
Supply enters on the M7 straps from the chip grid, and the IR analysis feeds each net at points on those straps on a
50 um grid. The rails are on M1 alone, so the strap pitch is set by the drop, and the via stacks from M1 to M7 are
counted against the routing tracks that they block.

Budgets
-------

Timing
~~~~~~

The period is 1,000 ps, and every figure below subtracts the 30 ps setup uncertainty.

=======================  ================================================  =========================================
Item                     Arithmetic                                        Consequence
=======================  ================================================  =========================================
ingress inputs           1,000 - 400 input delay - 30 = 570 ps             the first register takes ``in_*`` at the
                                                                           west edge, and ``in_ready`` comes from a
                                                                           register
egress outputs           1,000 - 450 output delay - 30 = 520 ps            ``out_*`` come straight from the egress
                                                                           register, which leaves only its clock to
                                                                           output and the wire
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

The path from the port register to the egress transfer is 10 cycles. Pacing holds the queue ahead of any byte to at
most four beats while ``out_ready`` is high, so 10 + 4 = 14 cycles meets the specification's 14 with no margin. This
is why the ``in_ready`` threshold must count the extra beats of the one beat that can still be taken after it falls.

The line brings 200 Gb/s, or 200 / 256 = 0.78 G beats per second. At 1.0 GHz the egress can send 1.0 / 0.78 = 1.28
beats for every beat that the line delivers, which leaves about 28% more beats than the line needs for digests,
trailers and splits.

Clock tree and cells
~~~~~~~~~~~~~~~~~~~~

Sign-off holds the registers on port paths within 5% of the period or 30 ps of their mean clock arrival. At 1.0 GHz
5% is 50 ps, so we build to the tighter 30 ps. The ingress register is on ``clk_free`` while the egress and
descriptor registers are behind the root gate, so the tree is balanced across the gate for them. Clock slew at
register pins must stay within 60 ps at the typical corner, and we build the tree to meet 60 ps at SS, which covers
typical with margin.

SLVT cells may be at most 35% of cells, which is about 17,500 of the 50,000 estimated instances. LVT is used first
for flip-flops and clock buffers.

Static IR drop must stay within 3% per rail, which is 0.03 x 0.7 V = 21 mV on VDD and 21 mV on VSS, measured from
the M7 feed points. The nine macros alone draw an estimated 9 x 3 mW = 27 mW at full load, about 39 mA at 0.7 V.

Flip-flops and area
~~~~~~~~~~~~~~~~~~~

=====================  ================================================  ============
Group                  Arithmetic                                        Flip-flops
=====================  ================================================  ============
age array              1,024 streams x (open bit + 3-bit age)            4,096
FIFO sideband          256 entries x (6 + 10 + 1 + 1) bits               4,608
forwarding window      ``FWD_DEPTH`` x (10 + 128 + 1), at depth 8        1,112
holding registers      4 banks x 256 bits                                1,024
counters               8 x 32 bits                                       256
beat stages and rest   pipeline, context and CRC registers and control   the balance
total                                                                    about 16,000
=====================  ================================================  ============

The window costs 556 flip-flops at depth 4 and 2,224 at depth 16. These are estimates, and the first synthesis
count replaces them.

Cells are estimated at 16,000 scan flip-flops x 0.36 um2 = 5,760 um2 plus 34,000 other cells x 0.10 um2 = 3,400 um2,
about 9,200 um2 in all. The macros take 4 x 16.72 x 84.0 + 4 x 33.25 x 46.8 + 16.72 x 42.0 = 12,545 um2. At 50%
utilization the core is (9,200 + 12,545) / 0.5 = 43,490 um2. A 1.6:1 rectangle of that area is sqrt(43,490 x 1.6) =
264 um wide and 264 / 1.6 = 165 um tall. The context row is 4 x 16.72 = 67 um wide before its channels and 84 um
tall, about half the core's height, and the staging block needs about a third of its width.

Protocol models
---------------

The Murphi models in model/murphi are described in doc/models.rst.

Verification
------------

This document and doc/interface.rst come before the RTL, with a SystemVerilog reference model. The self-checking
testbench is written from doc/interface.rst, independently of the RTL, and it compares every egress beat and
descriptor with the model. It checks the 14-cycle bound in every run while ``out_ready`` is high, and the
sustained workload prints ``FIGURE egress_beats_per_kcycle`` and ``FIGURE max_latency_cycles`` and gives the
activity for power. An idle run with the link up and no traffic gives the idle side of the power ratio. A
simulation of the workload at ``FWD_DEPTH`` 4 and 16 shows the same throughput. The cases that cover each fault of
the plan are listed in doc/design_review.rst.
