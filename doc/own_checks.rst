Catamarca-RAE checks beside sign-off
====================================

Sign-off judges the block with the ``signoff`` command. These short scripts under ``scripts/`` cover what it does not
measure: the Vt mix, the metal stack of the GDS, a four-state reset simulation, the idle-power ratio, a scan flush
through every chain, and the hand-off views against the final database. ``scripts/checks.mk`` gives each a make target, which prints one verdict line and exits
non-zero on a miss or when it cannot run (a missing tool, file or report section, a line it cannot read, or a
time-out). Each also has a ``-selftest`` target that writes a faulty input under ``build/checks/selftest`` at run
time and passes only when the check rejects it. Runs go to ``build/checks``.

The four-state check runs Icarus Verilog with the kit's cell models, renamed at run time for each Vt flavour, and
holds every input at a known value. From the simulator's unknown start it resets both domains at the
specification's minimum lengths (4 ``core_clk`` and 3 ``ref_clk`` cycles), then checks every cycle that
``in_ready``, ``out_valid``, ``out_sor``, ``out_eor``, ``desc_valid``, ``out_sid``, ``out_keep`` and ``scan_out``
are neither X nor Z. ``scan_out[7]`` comes from a reference-domain flip-flop that only edges of ``ref_clk`` clear, and
the core reset ends long before the reference reset when both start together, so that bit counts from the end of
the first reference reset on. The check continues through the context rewrite, which must hold ``in_ready`` low for 256
cycles and release it by edge 300, then through a long idle until the root gate has stayed closed for 100 cycles,
and through a second core reset with the gate closed. There are three runs. In the first both resets fall
together. The second holds the root gate closed from the start and lets it go only as the resets assert, so the
reset itself must open it. In the third the reference reset ends before the core reset begins.

The scan flush reads the chains from ``build/flow/scan_chains.txt``, written by the tree stage once it has ordered each
chain by clock leaf. It holds one line
per chain: the chain's index (that of its ``scan_in`` and ``scan_out`` bit), then its flip-flops from ``scan_in`` to
``scan_out``, named as the netlist names them without Verilog escapes. The script traces each link through buffers,
inverters and lockup latches, which gives the chain's inversion parity, since an SDFH flip-flop has only QN. It then
shifts a different pseudo-random sequence into each chain and expects each bit at ``scan_out`` after exactly the
chain's length, inverted by that parity.

The idle-power ratio comes from the testbench's ``test=idle`` and ``test=workload`` runs on the netlist in Verilator,
with cell models that Yosys reads from the kit's Liberty. Tracing a design that holds the bench stops Verilator
5.046 with an internal error, so ``tests/power/power_record_tb.sv`` records every change at the design's inputs
during each run, and ``tests/power/power_replay_tb.sv`` replays them on the netlist alone and dumps its activity
over the whole run as VCD. The replay must repeat the run's count of egress beats and descriptors, or the check
fails. OpenSTA then reports the power of every instance at the typical corner with the extracted parasitics, and
the fakeram instances are left out. At least 95% of the pins must take their activity
from the dump. A run without parasitics is only an estimate, which is never counted as signed off.

Hand-off views
--------------

``make handoff-check`` holds the views that ``make handoff`` writes to the final database they came from, and
builds any view that is missing first. It is part of ``make own-checks``, so ``make signoff`` and
``make signoff handoff`` run it too. ``scripts/final_pins.tcl`` writes the die, every pin shape and every M7 supply
strap of ``6_final.odb`` into a table, which the first two checks read.

The abstract check (``check-handoff-lef``) compares every pin of ``catamarca_rae.lef`` with the database: its name,
direction and use, and the layer and rectangle of each shape, to the database unit of 1 nm. The edge that each pin
touches is compared first, so that a pin on the wrong edge is reported as such. The macro's size must equal the
die. The supply pins' shapes must equal the database's, every full-height M7 strap of VDD and VSS must lie
inside a shape of that net's LEF pin, and every shape of a supply pin must lie on a strap and on M7. The shorter
row-end M7 straps beside the macros (``flow/pdn_straps.tcl``) carry no pin in the database, since supply enters on
the full-height straps, so they carry none in the abstract either; the check counts them. Before this rule it
failed on full-07n's abstract at those 11 straps (5 of VDD, 6 of VSS), which the database gives no pin.

The pin order check (``check-handoff-pin-order``) sorts the database's signal pins along each edge, west to east on
the north and south edges and south to north on the east and west edges. The file must list the same pins on the
same layers in that order, numbered from 1, with centres within 0.6 nm, since it prints three decimals.

The stack check (``check-handoff-layers``) runs ``scripts/gds_layers.py`` on the hand-off GDS and
``scripts/lef_layers.py`` on the abstract. Every layer that a pin or an obstruction of the abstract uses must be in
the seven-metal copy of the technology LEF, and the layers that the kit stacks above M7 are named in the report.

The timing model check (``check-handoff-timing``) compares each pair of Liberty models (``func`` and ``shift``, slow
and fast, each a max and a min model) with STA on the routed database and the hand-off SPEF of the same corner. In
its own OpenROAD session for each mode and corner, ``scripts/port_timing.tcl`` reads the cell views that the models
were written with and the mode's constraints, less what ``write_timing_model`` sets aside (port delays, derates and
uncertainty), the driving cells that the hand-off leaves out, and the reset ports' ``set_max_delay``,
which the model writes as a plain register check. For each clock it puts a zero input delay on every data input, or
a zero output delay on every output, and records for each port and edge the setup margin (the period less the worst
slack), the hold margin (the worst hold slack negated), and the late and early arrival at each output with the load
that ``block.sdc`` puts on it (3 fF, 6 fF on the descriptor port). The loads stay in the constraints as read,
because the timer reduces each net's parasitics at its first update, inside the SDC, and a later ``set_load`` does
not change that reduction. Paths from an input straight to an output are recorded the same way.
``scripts/liberty_arcs.py`` reads both models, stops at any statement it cannot read, and requires an arc for every
figure and a figure for every arc in each. It evaluates each output table at that load plus the output pin's own
capacitance, since the timer adds that to the load, the max model against the late arrival and the min model against
the early one.

Setup and hold arcs must lie within 1 ps of STA. The model takes the same paths in the same timer from the same
parasitics, so only printed digits should part the two, and a larger difference points to another SPEF, corner, cell
view or constraint. Clock-to-output and input-to-output arcs must lie within 5 ps of the late arrival in the max
model and of the early arrival in the min model. The models take the arrival at the same load from STA and keep the
output driver's own slope along the load axis, which ignores the wire's shielding, so a chip load far from the
block's differs more, and 5 ps is a sixth of the 30 ps setup uncertainty that would otherwise have to absorb it. A
model holds one arc for each output edge, which the chip reads for setup and for hold alike, so each corner has a
min model for the early arrival. The reference reads the same cell views as the models, so it cannot find a fault in
those views by comparison. Both scripts therefore stop when ``check_setup`` finds an unconstrained endpoint, the
model session under the mode's own port delays and the reference with every port delayed against one clock. On the
kit's own sequential views both found 36,573 in shift, where the clock gates' held-open arc leaves the registers
behind them untimed (``flow/handoff.mk``).

The hand-off writes shift models as well as functional ones because the tester drives both resets straight to
every register through the synchronizer bypass in shift. On full-02's database ``core_rst_n`` then needs 302 to
312 ps of setup before ``core_clk`` at SS, has a hold arc of 260 to 274 ps, and reaches ``in_ready``,
``out_valid`` and ``desc_valid`` directly in 220 to 303 ps. In the functional model it is only the synchronizer's
input. The scan ports' arcs are the same in both modes.

Run on full-02's database
~~~~~~~~~~~~~~~~~~~~~~~~~

The checks were developed and run on a copy of full-02's final database, an earlier layout than the committed
sources give, with ``make -j2 -o build/flow/6_final.odb -o build/flow/6_final.gds THREADS=1 handoff handoff-check``
from an empty ``build/handoff``. The ``-o`` options keep make from rebuilding that database with the newer
scripts. The abstract (691 signal pins, and VDD and VSS on all 60 M7 straps), the pin order file and the stack of
both views passed. The GDS holds 56,271,414 shapes on 39 layers, and the abstract uses LVTN, LVTP, SLVTN, SLVTP and
M1 to M7. The two SPEF files equal the flow's ``6_final.spef`` apart from the date line.

The timing model check failed on every model. Setup and hold arcs agree with STA to 0.01 ps, but the output
arcs do not. The table gives the model less STA for each kind of arc, as the range over all ports, with the
count over the 5 ps bar.

==========  =============  ========================  ========================  ====================
Model       Setup, hold    Clock to output, late     Clock to output, early    Input to output
==========  =============  ========================  ========================  ====================
func SS     0.00 ps, 0     -25.1 to +19.2 ps, 689    -7.2 to +189.5 ps, 698    no arc
func FF     0.00 ps, 0     -10.0 to +10.3 ps, 185    -0.8 to +161.7 ps, 696    no arc
shift SS    0.00 ps, 0     -25.1 to +19.2 ps, 689    -7.2 to +47.2 ps, 698     +5.9 to +20.1 ps, 12
shift FF    0.00 ps, 0     -10.0 to +10.3 ps, 185    -0.8 to +24.7 ps, 696     +4.3 to +16.1 ps, 6
==========  =============  ========================  ========================  ====================

Each count is out of 750 clock-to-output figures, or 12 input-to-output figures (6 arcs, late and early) in shift.
The late arcs run up to 25 ps short on outputs whose buffer drives a long wire (``out_keep[31]``'s drives
16 fF with a 111 ps slew at SS) and up to 19 ps long on ``desc_data``. STA's early arrival lies 10 ps (FF) to
19 ps (SS) below its late one at the median, since the timer takes the low end of each pin's capacitance range
for it, and up to 184 ps below on ``desc_valid`` and 89 ps on ``in_ready``, whose earliest changes take other
paths. The model states one figure for both, so at the top it hides that much hold margin at the receiving
registers. These misses stand until the output arcs are mended.

A miss of an own check stands in ``signoff/pending`` under the key ``own:CHECK``, which sign-off leaves to the
project, with its figure and the run that found it.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 24 28

   * - Check
     - Target
     - Limit
     - Input
     - Seen to fail on
   * - Vt mix
     - ``check-vt``
     - SLVT at most 35% of cells
     - final netlist, macros and tap, filler and decap cells left out
     - a netlist of ten cells with four SLVT, and a netlist with a behavioural statement
   * - Metal stack
     - ``check-gds-layers``
     - no shape on V7, M8, V8, M9 or V9
     - final GDS, with layer numbers from the kit's ``asap7.lyt`` and ``asap7.lyp``, checked against the
       seven-metal copies in ``build/kit``
     - a GDS with one M8 strap, and a GDS with no shapes
   * - Four-state reset
     - ``check-four-state``, ``check-four-state-netlist NETLIST=...``
     - no unknown control output after reset
     - RTL with the SRAM models of ``tb/models``, or a netlist
     - a netlist whose ``out_valid`` flip-flop has no reset
   * - Idle power
     - ``check-idle-power``
     - idle at most 15% of full load
     - final netlist and its SPEF
     - equal activity for idle and full load (100%), and a missing SPEF
   * - Scan flush
     - ``check-scan``
     - every chain delivers its pattern
     - final netlist and the chain file
     - eight hand-made chains with one link skipped, and with one flip-flop's clock tied low
   * - Hand-off abstract
     - ``check-handoff-lef``
     - every pin's name, direction, use, edge, layer and rectangle equal to the database's, supply pins on every
       full-height M7 strap
     - ``build/handoff/catamarca_rae.lef`` and the pin table of ``6_final.odb``
     - a three-pin block whose east pin is moved 0.144 um, whose VDD pin misses one of its two straps, and whose
       database and abstract both leave a full-height strap without a pin
   * - Hand-off pin order
     - ``check-handoff-pin-order``
     - the database's signal pins, in order along each edge, with layer and centre
     - ``build/handoff/catamarca_rae_pin_order.txt`` and the pin table
     - the same block with its south pin listed 0.144 um off
   * - Hand-off stack
     - ``check-handoff-layers``
     - no shape above M7 in the GDS or the abstract
     - ``build/handoff/catamarca_rae.gds`` and ``catamarca_rae.lef``, against the kit's and the seven-metal layer
       files
     - the block's abstract with an M8 obstruction, and a missing abstract
   * - Hand-off timing models
     - ``check-handoff-timing``
     - setup and hold within 1 ps, output arcs within 5 ps late and early
     - the four Liberty models, and STA on ``6_final.odb`` with the hand-off SPEF of each corner
     - a model with one setup arc 5 ps off, a model with a statement it cannot read, a port path that the
       model lacks, full-02's FF model against its SS timing (setup up to 135 ps off), and the shift reference
       on the kit's own sequential views (36,573 unconstrained endpoints)
