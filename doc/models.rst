Catamarca-RAE protocol models
=============================

Two Murphi models check the two protocols that the engine keeps per stream. The context pipeline model follows
the context read, forwarding and write-back cycle by cycle. The record framing model treats the record state of
one stream as a state machine driven by messages (beats and engine slots). Both are checked exhaustively by Rumur
at the smallest size at which their requests collide. ``make model`` builds and runs them under build/model, with
two checker threads each, and fails when a model finds an error or does not finish within five minutes. It is not
part of CI.

========================  ===================================  ===========  ==================
Model                     Size                                 States       Checker run time
========================  ===================================  ===========  ==================
``ctx_pipe.m``            5 streams, 2 banks, window depth 2   550,876      50 s
``record_framing.m``      1 stream, record limit of 4 units    74,060       1 s
========================  ===================================  ===========  ==================

Idle fields (an empty stage, a free window entry, the length of a PDU that is not in progress) are undefined in
both models, so that states differing only in dead values are counted once.

Context pipeline
----------------

The model has the stages I0 (with its skid buffer and the registered ``in_ready``), C1, C2 and B3, the B3 output
register, the forwarding window and the banks. One rule firing is one core cycle. In each cycle the TCP engine may
offer a beat or not. A beat is a one-beat PDU, or the first or last beat of a two-beat PDU, and any number of idle
cycles may fall between the two beats. Engine slots (an idle flush or a stream write) read and write the context
exactly like a one-beat PDU, so the model does not tell them apart. Global writes and counter reads touch no
context. Longer PDUs add only middle beats, which touch no context either.

Four streams share bank 0, as streams 0, 4, 8 and 12 do, and a fifth stream has bank 1. This is the smallest size
at which every collision of the context pipeline occurs: a write that meets a read of its bank, a direct write while another
stream of the bank waits in the window, a full window that makes a read yield, and yields in consecutive cycles.
The window has 2 entries, below the range of ``FWD_DEPTH``, so that it fills with few streams. At depth 2 the window
never holds entries of two banks at once. An entry is added only in a cycle in which its bank is read, and in that
cycle the other bank drains its entry.

The model does not carry context values. Each copy of a context (in a bank, a window entry, the B3 output
register, or on its way to B3) carries one bit that says whether it is the stream's newest. B3's update of a
stream marks every other copy of that stream stale. The model checks that:

* B3 never takes a stale context
* the newest context of every stream is always in the B3 output register, in the window or in its bank, and the
  window's copy takes priority over the bank's
* no window entry is added to a full window, and the skid buffer never overflows
* C1 never holds for more than three cycles in a row
* from every state the pipeline can drain, with the window empty (no deadlock)

Left out are the context contents and the boundary decision itself, the reset sweep, the pacing reserve (the
engine's offer is free in every cycle, which covers every pattern that pacing allows) and window depths above 2.
At depth 3, where the window can hold entries of both banks, the same checks except the deadlock check also pass
with three streams in bank 0 and two in bank 1 (328,422 states). That run is not part of ``make model``.

Decisions
~~~~~~~~~

The specification makes the following choices, and the model checks them together.

1. A direct write invalidates any window entry of the same stream in that cycle, and it wins over a drain to the
   same bank, which waits for a later cycle. Without these two rules the model fails (see Counterexamples).
2. The write-back is registered. B3 computes the new context, and the B3 output register writes it to its bank or
   to the window in the following cycle.
3. The four forwarding sources are taken as follows. When C2 passes a request to B3, it takes the context that B3
   computes in that cycle, else the B3 output register, else the copy that C1 found, else the bank data.
4. The in-flight result that makes C1 skip its bank read is the B3 output register. A request whose stream is in
   C2 or B3 still reads its bank, and the selection in C2 replaces that data.
5. When C1 skips the read, it captures the window entry or the B3 output register in that cycle. The entry may
   therefore drain in the same cycle.
6. A write that meets a read of its bank updates the stream's entry in place when the stream has one, and
   otherwise takes a free entry. The window counts as full when every entry is in use, and a full window makes the
   read yield even when the write could update an entry in place.
7. Which entry of a bank drains first is free. The model lets any entry drain.
8. Only requests that read a context (a PDU's first beat and the slots) can hold C1. With a window of 2 entries and
   four streams in one bank, C1 holds for up to three cycles in a row, and the skid buffer behind the registered
   ``in_ready`` catches the one beat that arrives meanwhile.

Record framing
--------------

The model follows one stream. The TCP engine sends first beats and later beats, each of 1 or 2 units, with
``in_last`` set or not, and a first beat carries PLEN (1 to 6 units) and passes or fails the header checks. Beats
may therefore end a PDU short or late. The age sweep queues an idle flush whenever the stream's open bit is set
and the stream has not been queued since B3 last handled it. I0 inserts a queued flush or a stream write only
between PDUs, and both may come before or after the next PDU. Messages reach B3 in order through a channel of two
entries, so a slot can be queued while B3 still works on earlier beats. One unit stands for a quarter of the record
limit, so records split at 4 units.

B3 applies the rules of the Catamarca-RAE interface specification (Records, and Framing errors). A message that B3 does not expect in its
current state is an error: a first beat inside a PDU, a later beat with no PDU in progress, or a flush or stream
write inside a PDU. The model also checks that:

* every record holds at most 4 units
* a record that holds 4 units is open only between PDUs, because a split closes it at once (decision 3)
* every record opens once and closes once with exactly one descriptor, whose length equals the units that left in
  the record
* a descriptor of length 0 carries the error flag and belongs to no record
* every unit of a PDU without a framing error leaves exactly once
* from every state the stream can return to no open record, no error state and no queued flush (no deadlock)

Units leave in the order in which they arrive, because the channel and B3 keep that order.

Left out are the digests (the ingress length equals the egress length), the trailer bytes and padding, the
granule, sequence numbers, counters, the descriptor queue and credits, the timing of the idle flush, and the
interleaving with other streams on the egress.

Decisions
~~~~~~~~~

The specification makes the following choices, and the model checks them with the rules above.

1. A beat that shows a framing error is checked before rule 2. A first beat that fails therefore closes the open
   record with the error flag, rather than closing it normally and then sending a descriptor of length 0.
2. A stream in the error state drops every PDU whole, whether or not the PDU is itself malformed.
3. A split closes the record as soon as it holds the limit and PLEN says that more bytes follow. When the PDU then
   ends short, the stream has no open record, so the error gives a descriptor of length 0. Records already closed
   by splits of that PDU keep their descriptors without the error flag.
4. A flush that finds no open record does nothing, in the error state too. A stream can have more than one flush
   queued (a beat clears the age after the first was queued), and the later ones do nothing.
5. A stream write without ``clear_error`` leaves the error state in place but still sets the coalescing bit.
6. A PDU that fills the record exactly leaves it open under coalescing. The next PDU closes it by rule 2, or a flush
   or stream write closes it.

Counterexamples
---------------

Without the two rules of the first decision, the context pipeline model finds two faults, and with the
invalidation alone it finds a third. Each is a testbench case in tests/cases, where streams 0 and 4 share bank 0.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Rules checked
     - Counterexample
     - Testbench case
   * - neither rule
     - One-beat PDUs on streams 0, 0 and 4 at edges t, t + 1 and t + 3. The first write-back of stream 0 meets the
       read of stream 4 and waits in the window. The second goes straight to bank 0 a cycle later, in the same
       cycle as the window drains the older copy to that bank.
     - ``model_window_drain_conflict.txt``
   * - the direct write wins over a drain
     - The same PDUs. The window keeps the older copy of stream 0 after the direct write, and a PDU on stream 0 at
       edge t + 5 is given that copy.
     - ``model_window_stale_entry.txt``
   * - the direct write invalidates
     - One-beat PDUs on streams 0, 4 and 4 at edges t, t + 1 and t + 3. The write-back of stream 0 waits in the
       window, and then the direct write of stream 4 and the drain of the entry of stream 0 meet on bank 0.
     - ``model_direct_write_before_drain.txt``

The record framing model finds no counterexample against the interface specification.
