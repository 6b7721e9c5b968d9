full-12: the mended RTL with a timing-driven placement
======================================================

full-12 is full-11's synthesis (a clean clone of 01e1826, 126,436 cells) taken on from the placement stage with
e7e8874's placement, in which the placer weights nets by timing at its default overflows of 64% and 20%
(runs/full-11.rst gives the cause). Every stage's inputs equal those of a clean clone of e7e8874, which the
content stamps confirmed: only the placement and the stages after it ran again. The commands were ``make cts THREADS=4``,
``make grt THREADS=8`` and ``make gds THREADS=8``, and the final stage and sign-off ran on a copy of the routed
build folder with ``make -k signoff THREADS=12 ECO=0``.

=============  ==========  ===========  ==========  ==========================================
Stage          WNS (ps)    TNS (ns)     Hold (ps)   Failing endpoints by unit
=============  ==========  ===========  ==========  ==========================================
placement      -127.8      -4.05        12.3        ingress 113, context pipeline 3
clock tree     -28.9       -0.36        7.4         ingress 29, context pipeline 3, staging 3
global route   -36.6       -0.62        10.0        ingress 27, egress 4, context pipeline 1
final          -6.4        -0.007       -8.2        egress 1, ingress 1
=============  ==========  ===========  ==========  ==========================================

The figures are the flow's STA at SS in the functional mode, hold at the repair's corners. The placer's two
timing-driven passes rebuffered the netlist as they went: the first removed 11,509 cells and added 5,779 (ABC's
buffer trees, mostly), and the second added 2,653. Global routing had no overflow, used 22.2% of the resources
(full-11: 29.4%) and 1,325,127 um of wire (full-11: 1,686,348 um). The worst paths left at global route run from
the ingress's data inputs (400 ps of input delay) to its first-beat checks, as in full-07.

Detailed routing took 1 h 03 min at eight threads (81,248 violations after the first pass, none after the ninth),
and check_antennas found no net in violation. A copy of the routed build folder went through the final stage and
sign-off without the ECO stage (full-12n, below), and the final stage's STA on its extracted wires read:

.. code-block:: text

   u_egress.out_data[146]_reg/D          setup at SS   -6.38 ps   (u_aligner.queue_head[0]_reg through a hold buffer)
   u_ingress.i0_hx_header_ok_reg/D       setup at SS   -0.7 ps    (from in_data[63])
   u_stage_fifo.head_word[62]_reg/D      hold at FF    -8.24 ps
   _143185_/A2                           max slew      400.86 ps against 320 ps

The worst setup path carries an ``HB4xp67`` delay cell (91 ps) that global route's hold repair put there, and the
routed wires took the rest of its margin.

Sign-off without the ECO stage (full-12n)
-----------------------------------------

``make -k signoff ECO=0`` at f35d12c on a copy of the routed build folder: SIGNOFF FAIL, 24 checks pass (routing,
DRC, LVS, gate-level simulation, the netlist checks, power, grid and placement among them). Failed:

- slack: setup -6.4 ps at SS (2 endpoints), hold -8.2 ps at FF in both modes (12 endpoints)
- electrical: 33 pins over the 320 ps slew limit at SS, all loads of one BUFx5 (``place11109``, 65 loads)
- clocks: ``u_stage_fifo.bank_write_data[20]_reg`` 109.9 ps after the mean of the port registers at SS, against
  50 ps. It is the first flip-flop of scan chain 5, which ``scan_in[5]`` feeds, and sign-off counts such registers
  in the functional mode; the flow's trim counted only the data ports
- ir: VSS 3.099% (21.7 mV) at ``clkbuf_sram_u_stage_fifo_u_stage_bank1_u_macro``, VDD 2.89%. The buffers of staging
  banks 0 and 1 (BUFx12) stood side by side on one VSS rail 2.4 um from the nearest stacks at x = 312.0 and
  317.4 um, and the rail there read 21.7 mV where the rows around read about 16 mV (sign-off's VSS voltage map)
- record: runs/signoff.csv held full-07's figures

The own checks and the hand-off checks passed: Vt mix 1.91% SLVT, GDS 55,534,846 shapes on 39 layers, four-state
reset on the RTL and the netlist, idle power 11.19%, scan flush (8 chains, longest 3,141 flip-flops), abstract,
pin order and the eight Liberty models' port arcs.

ECO stage
---------

From those causes the ECO stage gained two steps (019e4f0, b40f9ac): each SRAM clock buffer moves onto a supply
stack column, on a row whose rails no other clock buffer uses (``flow/supply_columns.tcl``; all nine moved, by at
most 2.9 um across and 3.3 um up or down), and the port-register trim counts the scan chains' first and last flip-flops. ``make gds THREADS=8`` then
ran the stage on the routed database at b40f9ac:

- before repair, on the extracted wires: setup -6.4 ps, hold -8.2 ps; port registers 38 ps early to 110 ps late
- trim: 39 of 1,554 port registers delayed by 15 buffers; one late port register brought forward by moving its
  gate copy to an earlier leaf (the log gives only the count; sign-off afterwards reads chain 5's first flip-flop,
  110 ps late before, 34.4 ps late); two late port registers moved
  ahead of a port buffer
- slew repair: one net, two buffers; setup sizing: three Vt swaps; useful skew: nothing to do (setup +1.7 ps)
- hold repair: -73.4 ps at 244 endpoints before it (the earlier clocks of the moved copy's registers and the
  later ones of the trimmed), 254 hold buffers
- route of every signal wire: 283 cells new, resized or moved; no violation after the fifth pass, 1 h 03 min
- final stage: WNS -22.2 ps, TNS -64.6 ps, hold -13.0 ps at FF

The worst setup path, ``u_aligner.queue_head[1]_reg`` to ``u_stage_fifo.head_word[67]_reg``, carries two HB4xp67 cells
that the ECO's hold repair inserted (78.8 and 170.3 ps). Once routed, the second drives a 13.6 fF wire at 197 ps
of slew. The repair judged its cells on the old wires and placed them before the route, which it does not foresee.
The hold misses left are on one scan link (``u_ctx_pipe.entry_data[164]_reg`` to ``entry_data[413]_reg/SI``).

Sign-off after the ECO stage
----------------------------

``make record THREADS=10`` on the ECO's final database, with the pending rows of f62081e: SIGNOFF OPEN, 27 checks
pass, slack open (setup -22.2 ps at SS at 5 endpoints; hold -13.0 ps at FF and -2.7 ps at TT on the scan link
``u_ctx_pipe.entry_data[164]_reg`` to ``entry_data[413]_reg/SI``, both modes; hold at SS +10.6 ps). Slew passes
(worst 300.1 ps at SS), port registers lie within 34.4 ps of the mean at SS, clock-pin slew 54.7 ps at TT, static
drop VDD 2.52% and VSS 2.51%. Power 102.1 mW at TT, 52.0 mW of it in the macros' typical-only views (an estimate).
runs/signoff.csv holds these figures. The own checks passed on the same build (Vt 1.91%, GDS 55,532,330 shapes on
39 layers, four-state reset on the RTL and the netlist, idle power 11.18%, scan flush 8 chains, longest 3,141;
check-floorplan 47.6%), and so did the hand-off checks (abstract, pin order, layers, eight Liberty models).
