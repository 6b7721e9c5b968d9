Catamarca-RAE integration notes
===============================

Catamarca-RAE is delivered as one flat hard block, ``catamarca_rae``, with one instance for each of the NIC's two
ports. It sits between the TCP transmit engine on its west edge, the TLS encrypt engine on its east edge and the DMA
to the north. Its ports and their behaviour are specified in doc/interface.rst, and its design in
doc/specification.rst.

Clocks
------

============  =====================================  ==========  ==========  ======================================
Clock         Source                                 Functional  Scan shift  Notes
============  =====================================  ==========  ==========  ======================================
``core_clk``  chip core clock tree                   1.0 GHz     100 MHz     every data port is synchronous to it
``ref_clk``   chip reference clock                   100 MHz     100 MHz     asynchronous to ``core_clk``
============  =====================================  ==========  ==========  ======================================

The TCP transmit engine, the encrypt engine and the DMA's descriptor port must run on the same ``core_clk`` as the
block. The port budgets (400 ps on the ingress, 450 ps on the egress and 550 ps on the descriptor port) are
measured from ``core_clk`` at the block's pin, and the block's own clock insertion delay is in its Liberty model.
``ref_clk`` only drives the microsecond tick of the idle flush, so it must run whenever records may be left open on
an idle link.

Resets
------

Both resets may be asserted at any time without regard to their clocks. Each is synchronized inside the block, in
assertion and in release, so both clocks must run while a reset is held. The minimum lengths are given in
doc/interface.rst, Resets. The two resets are independent and may be released in either order. At power-up we
recommend asserting both together for at least the longer of the two minimum lengths, with both clocks running.

A core reset loses every beat and descriptor inside the block and sets the descriptor credits to zero. A reference
reset only stops the ticks for its duration. With ``test_mode`` high the synchronizers are bypassed and the tester
drives both resets directly.

First transfer after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the block rewrites all 1,024 stream contexts before it raises ``in_ready``. The TCP engine only
needs to follow ``in_ready``, and the latest edge at which it rises is given in doc/interface.rst, Resets.
``out_valid`` and ``desc_valid`` stay low until traffic produces records.

Descriptor credits
~~~~~~~~~~~~~~~~~~

The credit counter starts at zero after every core reset and counts from the edge given in doc/interface.rst,
Resets. The DMA must not grant a credit before that edge, because it would be lost. Since a core reset also drops
the descriptors that were queued, the DMA must return its own count of this block's credits to zero whenever
``core_rst_n`` is asserted. ``desc_valid`` has no ready, so the DMA must take every descriptor for which it has
granted a credit.

Scan
----

The block has eight scan chains, seven in the core domain and one in the reference domain, on ``scan_in[i]`` and
``scan_out[i]``. They are stitched after placement, so their lengths and order come from the flow and are delivered
with the hand-off views. In scan shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high. In
functional operation both must be held low. ``test_mode`` also bypasses the two reset synchronizers, so the tester
controls reset during test.

Pins
----

=====  ==================================================================================
Edge   Pins
=====  ==================================================================================
west   ``in_valid``, ``in_ready``, ``in_data``, ``in_keep``, ``in_sid``, ``in_last``
east   ``out_valid``, ``out_ready``, ``out_data``, ``out_keep``, ``out_sid``, ``out_sor``, ``out_eor``
north  ``desc_valid``, ``desc_data``, ``desc_credit``, ``ref_clk``, ``ref_rst_n``
south  ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ==================================================================================

The order of the pins along each edge is set by the flow's pin placement and delivered as the pin order file with
the hand-off views below. The neighbours' pins should follow that order to keep the abutting buses straight.

Hand-off views
--------------

Every view comes from one clean build of the committed sources by ``make``.

===================  ===============================================================================
View                 Contents
===================  ===============================================================================
GDS                  full layout on M1 to M7, with no shape above M7
LEF abstract         outline, pins and routing blockages on M1 to M7
Liberty              timing model of the block's ports, one for each corner at which timing is signed
                     off (SS and FF)
netlist              final gate-level Verilog
SPEF                 extracted parasitics of the final layout
SDC                  constraints by mode (functional and scan shift)
pin order            the order of the pins along each edge
stack script         the script that makes the seven-metal copies of the kit's layer files
===================  ===============================================================================

``make handoff`` writes these views into ``build/handoff`` from the flow's final database, and runs the flow first
wherever its inputs have changed. ``catamarca_rae.gds``, the netlist ``catamarca_rae.v``, ``catamarca_rae.spef`` and
``catamarca_rae_scan_chains.txt`` are copies of the flow's final files. ``catamarca_rae.lef`` is OpenROAD's abstract,
which blocks the whole outline on every layer that the block uses, and ``catamarca_rae_pg.v`` is the netlist with
its supply connections. ``catamarca_rae_slow.lib`` and ``catamarca_rae_fast.lib`` model the functional mode. Each
is written in an OpenROAD session of its own, with only that corner's libraries, the final SPEF and the functional
constraints. No port has a driving cell there, since ``write_timing_model`` would count it into every arc, and the
top's own drivers and clock tree drive those pins.
``catamarca_rae_pin_order.txt`` lists the signal pins of each edge in order, with layer and position. The
constraints are in ``sdc/`` as the project keeps them (``func.sdc``, ``shift.sdc`` and the ``block.sdc`` that both
read), and ``block.sdc`` needs the sign-off installation's ``sdc.tcl``. ``stack.tcl`` is the stack script.

Metal stack and supply
----------------------

The product uses M1 to M7 only. The stack script removes M8, M9, V7 and V8 from copies of the installed kit's
files and changes nothing else, so the kit's DRC and LVS decks apply unchanged. The chip flow should use the same
copies. Signals in the block route on M2 to M7, and M7 carries both signals and supply.

VDD and VSS enter on the block's vertical M7 straps, which the chip grid must connect. The block's IR analysis feeds
the straps at points on a 50 um grid for each net, so the chip grid should reach the straps at least that densely.
The block holds its static drop within 3% of 0.7 V, which is 21 mV on each rail, measured from those feed points.
Any drop in the chip grid up to the straps adds to it.

Power
-----

Every power figure is an estimate until it is measured on the final layout with the testbench's activity. The
nine SRAM macros are assumed to take 3 mW each at full load, 27 mW in all. Standard-cell power at full load and with
the link up and no traffic will be taken from the power runs on the sustained workload and the idle run, and the
idle figure must be at most 15% of the full-load figure.

What the neighbours must guarantee
----------------------------------

=====================  ====================================================================================
Neighbour              Guarantee
=====================  ====================================================================================
TCP transmit engine    Once ``in_valid`` is high, the beat holds until it is taken. ``in_keep`` is
                       contiguous from lane 0 and full on every beat of a PDU but the last. PDUs of a stream
                       arrive whole and in order, streams interleave only between PDUs, and ``in_sid`` is
                       constant within a PDU. PDUs carry no digests, and stream 1023 carries only
                       configuration packets.
encrypt engine         It takes egress beats with ``out_ready`` and writes the tag over the 16 reserved
                       bytes at the end of each record.
DMA                    It grants credits only for descriptors that it can take, starts no earlier than the
                       edge given in doc/interface.rst, Resets, and returns its credit count to zero on a
                       core reset. It builds each record's TLS header from the descriptor.
chip                   Both clocks run while a reset is held. ``scan_en`` and ``test_mode`` are low in
                       functional operation.
=====================  ====================================================================================
