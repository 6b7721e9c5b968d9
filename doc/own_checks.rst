Catamarca-RAE checks beside sign-off
====================================

Sign-off judges the block with the ``signoff`` command. These short scripts under ``scripts/`` cover what it does not
measure: the Vt mix, the metal stack of the GDS, a four-state reset simulation, the idle-power ratio and a scan flush
through every chain. ``scripts/checks.mk`` gives each a make target, which prints one verdict line and exits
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
