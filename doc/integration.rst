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
In release 1.0's models (full-07, runs/full-07.rst) the tree from the ``core_clk`` pin to the registers takes
371.7 to 514.0 ps at SS and 226.2 to 326.5 ps at FF on a rising edge (shortest and longest path), and the
``ref_clk`` tree 45.9 to 47.5 ps at SS; the chip's tree should allow for the longest of these where it balances
the block against its neighbours.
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
``scan_out[i]``. They are stitched after placement by location, so their order comes from the flow and is delivered
as the scan chain list with the hand-off views. The lengths below are those of the last full pass (full-07: 2,975, 2,976, 2,976,
2,975, 2,976, 2,976, 2,976 and 10); a pass with another placement gives the same count per chain within one
flip-flop.

=====  ============  ===========  ==========================================
Chain  Clock         Flip-flops   Notes
=====  ============  ===========  ==========================================
0-6    ``core_clk``  2,975-2,976  ends on a reset flip-flop of its domain
7      ``ref_clk``   10           reference timer and its reset synchronizer
=====  ============  ===========  ==========================================

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high, so a full load of the longest chain
takes 29.8 us. In functional operation both must be held low. ``test_mode`` also bypasses the two reset
synchronizers, so the tester controls reset during test. The chains are built from ASAP7's SDFHx1, whose only
output is QN, so every flip-flop inverts. The scan chain list gives each chain's cells in shift order with the
inversion between them, which the test program needs.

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

Every view comes from one clean build of the committed sources by ``make signoff handoff``, and ``make
handoff-check`` compares them with the final database.

==============================================  =============================================================================
View (in ``build/handoff``)                     Contents
==============================================  =============================================================================
``catamarca_rae.gds``                           full layout on M1 to M7, with no shape above M7
``catamarca_rae.lef``                           outline, pins, routing blockages on M1 to M7, VDD and VSS on every M7 strap
``catamarca_rae_{func,shift}_{slow,fast}.lib``  port timing in each mode at SS and FF, late arrivals (Timing model, below)
``..._{slow,fast}_min.lib``                     the same models with the early arrivals, for min analysis
``catamarca_rae.v``, ``_pg.v``                  final gate-level netlist, without and with supply connections
``catamarca_rae_{slow,fast}.spef``              extracted parasitics of the final layout at each corner
``sdc/{func,shift}_{slow,fast}.sdc``            constraints of each mode as the timer read them, with ``block.sdc`` folded in
                                                and the reference register of each corner named
``catamarca_rae_pin_order.txt``                 signal pins of each edge in order, with layer and position
``catamarca_rae_scan_chains.txt``               every chain's flip-flops in shift order
``stack.tcl``                                   makes the seven-metal copies of the kit's layer files
==============================================  =============================================================================

The kit has one set of extraction rules, which sign-off also uses at both corners, so the two SPEF files hold the
same wires and differ only in their header. The SDC files need no part of the sign-off installation. ``stack.tcl``
runs alone as ``tclsh stack.tcl PLATFORM_DIR KIT_DIR``. The hand-off build runs it in an empty environment and
compares its output with the flow's own copies.

The checks of ``make handoff-check`` are described in doc/own_checks.rst. The abstract's and the pin order's pins
must equal the final database's, no layer above M7 may appear in the GDS or the abstract, and the Liberty arcs must
lie within 5 ps of STA on the routed database, the late arrivals in the max models and the early ones in the min
models.

Metal stack and supply
----------------------

The product uses M1 to M7 only. The stack script removes every layer above M7 from copies of the installed kit's
files (M8, M9, V7 and V8, and the pad layer and V9 above them, with which detailed routing crashed) and changes
nothing else, so the kit's DRC and LVS decks apply unchanged. The chip flow should use the same
copies. Signals in the block route on M2 to M7, and M7 carries both signals and supply.

VDD and VSS enter on the block's vertical M7 straps, paired every 5.4 um across the core, which the chip grid must
connect from M8. Under them run horizontal M6 straps every 2.16 um and the M1 rails (doc/flow.rst, Power grid). The
block's IR analysis feeds the straps at points on a 50 um grid for each net, centred on the core (24 points a net,
listed in ``signoff/power_sources.toml``), so the chip grid should reach the straps at least that densely. The block
holds its static drop within 3% of 0.7 V, which is 21 mV on each rail, measured from those feed points. This 3% is
the block's own share. Any drop in the chip grid above the straps adds to it, so the chip's IR budget must leave the
block its 21 mV.

Timing model
------------

The Liberty models describe the block at its pins in each mode and corner that sign-off covers: the functional mode
at SS and at FF, and the scan shift mode at SS and at FF. Each is written in its own OpenROAD session, with only that
corner's cell libraries and the extracted parasitics of that corner, because with several corners loaded the fast
model was given the slow clock-to-output delays. The input arcs are setup and hold to ``core_clk`` and the output arcs
clock-to-output, all from ``core_clk`` at the pin, so the block's clock insertion delay is inside the arcs. The shift models
matter at the chip because in shift the tester drives both resets straight to the registers through the synchronizer bypass. There ``core_rst_n`` has setup and hold arcs of about 300 and 270 ps at SS and reaches ``in_ready``, ``out_valid`` and ``desc_valid`` directly, where in the functional mode it only feeds its synchronizer (full-02's database). No port
has a driving cell in the model's constraints, since ``write_timing_model`` would count it into every arc. The top's
own drivers and clock tree drive these pins.

Each mode and corner has two models of the same cell, which the chip's timer reads as a pair, for example
``read_liberty -max catamarca_rae_func_slow.lib`` and ``read_liberty -min catamarca_rae_func_slow_min.lib`` (or
``define_scene -liberty_max ... -liberty_min ...``). The max model holds the late clock-to-output and
input-to-output arrivals and the min model the early ones. Their setup and hold arcs are the same. A single model
carries one arc per output edge, which the timer reads for setup and hold alike, and the early arrival lies up to
160 ps below the late one at SS (``in_ready`` in the functional mode, whose earliest change takes another path,
full-05n). Each output table passes through STA's arrival on the extracted nets at the load that ``block.sdc`` sets
(3 fF, 6 fF on the descriptor port) and keeps the output driver's slope along the load axis. The output pins have no
capacitance of their own, so the chip's net alone is the load, and the block's wire to each output pin is inside the
tables. A chip load far from the block's own is read less exactly, since the driver's slope ignores the shielding of
that wire.

The SRAM macros have only a typical view, used at both corners with a wider derate in the SDC. Every figure that
passes through them is therefore an estimate: the SRAM read and write paths inside the block, the power of the
nine macros (3 mW each at full load, as the specification assumes) and the static drop that rests on that power.
The port arcs themselves do not pass through a macro, because the egress and descriptor outputs come from registers and every input ends at the ingress, credit or reset registers.

Power
-----

Every power figure rests on the typical-only SRAM views and is therefore an estimate. Sign-off's power check on
release 1.0's layout (full-07 after its ECO stage, runs/full-07.rst), with its extracted parasitics and the
bench's workload at 1.0 GHz at TT, reads 105.95 mW, 52.0 mW of it in the nine macros as their views give it. On
the same routed layout without the ECO stage (full-07n) the check read 105.8 mW, of which 18.5 mW in the clock
network and 1.4 mW of leakage; that split was not read for full-07. The specification's planning figure for the
macros was 3 mW each at full load, 27 mW in all. The idle-to-full ratio of the standard cells (``make
own-checks``, doc/own_checks.rst) must be at most 15%; on full-07's final netlist with its SPEF it reads 8.92%
(4.813 of 53.946 mW). The static drop at the workload's power is 2.73% on VSS and 2.70% on VDD (full-07,
sign-off's ``ir`` check), inside the block's 3% share (Metal stack and supply, above).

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
