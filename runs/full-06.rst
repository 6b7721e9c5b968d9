full-06: row-end straps, capped pin via, known chain ends, split gate copies
============================================================================

A clean clone of d825ca2, synthesized with ``make synth THREADS=8``; the RTL change of 9cb8b02 made synthesis run
again. Before its floorplan the clone was brought to 5a141df and then to ab1aad1, and the pass went on with
``make -k signoff handoff THREADS=8 SIGNOFF_ARGS=--record``. Both commits change stages from the floorplan on,
which had not yet run with them (the floorplan ran again after the technology LEF changed). The clone was
brought to 0e26102 during its global-route stage; those commits change only the hand-off views and the ECO
stage. Against full-05 it has:

* the row-end M7 straps beside the macros and the M6 straps cut clear of offset shapes of their own net
  (ab1aad1),
* the router's pin via with a 6 nm M2 end in the run-time technology LEF (5a141df),
* scan chains that end on flip-flops known after reset in the four-state runs (5a141df),
* the tree stage's trunk-register move and gate-copy split (9b473c7),
* the ECO stage in rounds with the route in a session of its own (5a141df, runs/eco-02.rst).

.. code-block:: text

   synth:  119,615 cells, 28,327.0 um2
   [INFO FLW-0088] row-end M7 straps: 11
   [INFO FLW-0086] M6 straps and their M7 vias: VDD 148 5612 VSS 148 5657
   known_flops: 3070 flip-flops known at every checked cycle, written to build/flow/known_flops.txt
   [INFO FLW-0031] place: WNS -519.8 ps, TNS -633070.8 ps, hold 12.3 ps
   [INFO FLW-0141] 1 flip-flops moved from trunk nets to leaves: u_ingress.i0_room\[9\]_reg to clknet_leaf_40_core_clk_regs
   [INFO FLW-0068] 3012 gate copies at the leaves for 1308 gates, 83 groups split
   [INFO FLW-0079] tree: port registers from 21 ps early to 35 ps late, 14 more than 30 ps late
   [INFO FLW-0031] cts: WNS -118.2 ps, TNS -519.6 ps, hold 7.5 ps
   [INFO FLW-0031] grt: WNS -78.6 ps, TNS -386.5 ps, hold 10.0 ps

The grid has no M6 pair that bends (``scripts/m6_bends.tcl`` on ``3_pdn.odb``: 121,767 supply shapes on M6, 0
pairs), and ``make power-sources`` on it writes the committed feed points unchanged. Chains 2 and 4 now end on
``u_boundary.c2_item[92]_reg`` and ``u_aligner.queue_head[2]_reg``; the other six end where full-05's did. The
four-state reset check on a netlist written from the tree stage's database passes all three runs (full-05's
final netlist failed all three).

======================================  ======================  ======================
After global routing                    full-05                 full-06
======================================  ======================  ======================
WNS, TNS                                -63.0 ps, -0.34 ns      -78.6 ps, -0.39 ns
Failing endpoints after repair          8                       9
Endpoints failing before repair         597 (worst -104.6 ps)   1,044 (worst -171.3 ps)
Hold (10 ps margin)                     +10.0 ps                +10.0 ps
Cell area                               32,437 um2 (49%)        32,353 um2 (49%)
Global-route usage M2 / M3 / M6 / M7    37.6 / 38.6 / 19.3 /    37.6 / 38.8 / 19.4 /
                                        7.3%                    7.5%
======================================  ======================  ======================

The worst endpoint before repair moved from the ingress to staging bank 2's write data (``wd_in[18]``), and the
repair took it back to the ingress path of full-05 (``u_ingress.i0_first_at_most[2]_reg/D``). The cts stage
already read 58.6 ps more setup miss than full-05's, on ``u_ingress.i0_sid_lane[10]_reg`` to
``u_ingress.ready_heavy_q_reg``, whose launch register sits 57 ps later than its capture register on the tree.
We have not read why the staging write data is worse before repair.

Detailed routing started with 64 passes at most and ended with no violation after 22 passes (2 h 05 min on
eight threads, 17.1 GB at its peak), the first pass of this block to route clean in its own routing stage:

.. code-block:: text

   110520 31974 28211 3293 1133 520 272 157 107 103 47 41 41 4 4 3 3 3 3 1 1 0
   [INFO FLW-0071] antenna: 0 nets in violation after detailed routing

The clone was brought to 8188f12 before the ECO stage, which changes that stage and records only.

ECO, first round
----------------

Extraction of the routed database read setup -51.2 ps and hold -16.7 ps (full-05 routed: -57.4 and -17.5). The
repair took setup to -34.1 ps at 6 endpoints (``u_ingress.i0_first_at_most[2]_reg/D`` the worst; RSZ-0062, the
rebuffering of the ``u_ingress.i0_sid_lane`` registers' outputs failing with RSZ-0075) and met hold with 470
buffers: 736 cells new, resized or moved, 6,047 cells beside them, 1,728 + 11,179 nets to route again.

.. code-block:: text

   [INFO FLW-0091] before ECO: setup -51.2 ps, hold -16.7 ps
   [INFO FLW-0079] eco: port registers from 23 ps early to 42 ps late, 25 more than 30 ps late
   [INFO FLW-0092] ECO: 736 cells new, resized or moved, 6047 cells beside them, 11179 more nets to route again

The route with the unchanged wires kept stopped with DRT-1231 three times, each at D pins of flip-flops:

==========  =======================================================  ===========================
Attempt     Pins named by DRT-1231                                   Time to the stop
==========  =======================================================  ===========================
1           ``u_ctx_pipe.entry_data[411]_reg/D``,                    14 min
            ``u_stage_fifo.gen_side[207].side_value[13]_reg/D``
2           ``u_idle_flush.age_q[1150]_reg/D``                        44 min, in pass 2
3           ``u_idle_flush.age_q[1151]_reg/D``                        42 min, in pass 2
==========  =======================================================  ===========================

Each of the four nets kept its wire, and none of the four cells lies in an abutting row cluster with a changed
cell: the nearest changed cell in the same row was 13 to 303 um away (a scratch session on the round's
global-route database and the routed one). So the stops do not come from neighbours that the ECO moved. The
session ended during the first attempt; the second to fourth attempts ran from a copy of ``flow/eco.sh`` that
starts at attempt 2, with the same scripts. The fourth attempt took up every signal wire (120,779 nets) and
routed the round's global routes again; it ran beside full-07's detailed route and had 89 violations after its
thirteenth pass, three hours in, when this was written:

.. code-block:: text

   110836 30766 28009 3433 1220 548 344 280 255 207 137 95 89

Since 5fe8a9c every ECO round routes every wire on its first attempt, and since e4934ff the stage runs one round
by default and starts again where it stopped. Not yet done: the final stage, sign-off and the hand-off views of
this pass.
