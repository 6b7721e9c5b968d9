full-07: clean build for the release
====================================

A clean clone of a900b33 in a folder of its own, with ``make -k signoff handoff THREADS=8 SIGNOFF_ARGS=--record``
started at 07:30 UTC, the candidate for the release build. During its global-route and routing stages the clone
was brought to 5fe8a9c, 9c6ae60 and then 5307c00, whose changes reach only the ECO stage (``flow/eco.sh``,
``flow/eco.tcl``, ``flow/eco_route.tcl``, the stage's settings in ``flow/flow.mk``) and documents. The stages
rerun by the hashes of their inputs, so every stage runs as in a clean build of 5307c00. Since make reads its
makefiles once, its process was stopped during the detailed route (the router ran on) and started again once the
routed database was written.

From synthesis to the stitched database its stages equal full-06's to the byte (``md5sum`` of ``synth.v``,
``2_floorplan.odb``, ``3_pdn.odb`` and ``4_stitch.odb``): full-06 ran the same stage scripts from its floorplan
on, and the flow repeats exactly at a fixed thread count. Its routed database equals full-06's too (``5_cts.odb``, ``5_1_grt.odb`` and ``5_2_route.odb`` by
``md5sum``), with the same figures and the same violation count pass by pass, no violation after 22 passes:

.. code-block:: text

   synth:  119,615 cells, 28,327.0 um2
   [INFO FLW-0031] place: WNS -519.8 ps, TNS -633070.8 ps, hold 12.3 ps
   [INFO FLW-0051] scan: 8 chains of 2975, 2976, 2976, 2975, 2976, 2976, 2976, 10 flip-flops
   [INFO FLW-0031] cts: WNS -118.2 ps, TNS -519.6 ps, hold 7.5 ps
   [INFO FLW-0031] grt: WNS -78.6 ps, TNS -386.5 ps, hold 10.0 ps
   110520 31974 28211 3293 1133 520 272 157 107 103 47 41 41 4 4 3 3 3 3 1 1 0
   [INFO FLW-0071] antenna: 0 nets in violation after detailed routing

Synthesis to the tree stage took 23 minutes, the tree and cts stages 33 minutes, global routing 1 h 19 min and
detailed routing 2 h 32 min, beside full-06's ECO route. Its make was started again at 12:14 at 9c6ae60 and ran
the ECO stage's first round:

.. code-block:: text

   [INFO FLW-0091] before ECO: setup -51.2 ps, hold -16.7 ps
   setup repair, sizing and swaps only:  -51.248 -> -34.088 ps, 58 -> 6 endpoints, 288 cells resized, 94 pin swaps
   [INFO RSZ-0046] Found 15777 endpoints with hold violations.

Without clones the setup repair reached the same -34.1 ps as full-06's repair with its 9 clones. At the 20 ps hold
margin of 9c6ae60, 15,777 endpoints needed repair (full-06 at 10 ps: 418), since every earlier repair leaves its
endpoints just above 10 ps. The make was stopped there, during the hold repair, and the margin went back to 10 ps
(5307c00). The clone was brought to 5307c00; its ECO stage, the final views, sign-off and the hand-off views run
when the make starts again.

The make started again at 13:16 at fa375b9. The ECO's repair at the 10 ps margin read as full-06's had:

.. code-block:: text

   [INFO FLW-0091] before ECO: setup -51.2 ps, hold -16.7 ps
   setup repair, sizing and swaps only:  -51.248 -> -34.088 ps, 58 -> 6 endpoints, 288 cells resized, 94 pin swaps
   hold repair: 418 endpoints, 470 buffers, -51.808 -> +10.001 ps
   [INFO FLW-0092] ECO: 1705 nets to route again
   [INFO FLW-0092] ECO: 720 cells new, resized or moved, 5862 cells beside them, 10790 more nets to route again

Its route of every wire (110,820 violations after pass 0, 31,080, 27,903) was killed by the kernel for lack of
memory at 15:08, during its fourth pass, while a second whole ECO route (the late-clock trial below, 17 GB), the
sign-off of full-07n and a CI run ran beside it on the machine's 47 GB. The six endpoints left by the sizing were
all ingress port registers with room on their clocks (below), so the clone was brought to 74300d0, which adds the
late clocks to the ECO, and its make started again at 15:17. Its ECO stage reruns from the extraction, since its
stamp changed; the stages before it are kept.

Sign-off without the ECO stage (full-07n)
-----------------------------------------

While the ECO stage ran, a copy of the build folder up to the routed database (``/work/full07n``, a clean clone of
fa375b9 on full-07's stage databases) went to the final views and sign-off without it: ``make -k signoff THREADS=6
ECO=0``, with no ``--record``. The final stage read WNS -51.2 ps, TNS -794.2 ps and hold -16.7 ps. Sign-off took
106 minutes on six jobs beside the ECO route:

.. code-block:: text

   SIGNOFF FAIL catamarca_rae (not signed off): 23 passed; failed: routing, ir, drc, clocks; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

routing, ir, drc and clocks failed only because nothing failed under their pending rows. Against full-05n:

==================  ======================================  ======================================
Check               full-05n                                full-07n
==================  ======================================  ======================================
routing             1 violation (M2 beside staging bank 2)  no violation, open or short
drc                 M6.AUX.3 15, V1.S.3 169 markers, in     no violation of 258 rules in the 139 of
                    139 of 693 windows                      693 windows that the deck ran on
lvs                 clean                                   clean (693 ports, 133,543 nets)
ir                  VSS 3.016%, VDD 2.90%                   VSS 2.73% (19.1 mV) at clkbuf_leaf_828_clk
                                                            (228.7, 108.5) um; VDD 2.70% (18.9 mV) at
                                                            clkbuf_leaf_888_clk (320.7, 57.5) um
clocks              port registers 61.4 ps from the mean;   port registers within 47.7 ps (SS), 36.7
                    clock-pin slew 87.7 ps at 32 pins       (TT), 35.0 (FF); clock-pin slew at TT
                                                            52.2 ps, no pin over 60
electrical          1 pin over 320 ps at SS                 6 pins over 320 ps at SS, worst
                                                            _187515_/A2 at 332.3 ps; none at TT, FF
slack               setup -57.4 ps, hold -17.5 ps           setup -51.2 ps at SS (59 endpoints), worst
                                                            u_ingress.i0_sid_lane[6]_reg/QN to
                                                            ready_heavy_q_reg/D; hold -17.4 ps at SS,
                                                            -9.4 ps at TT and FF, from in_sid[9] to
                                                            u_ingress.skid_sid[9]_reg/D
power               105.5 mW                                105.8 mW (typical-only SRAM views, an
                                                            estimate)
==================  ======================================  ======================================

So the grid, strap and pin-via changes of ab1aad1 and 5a141df and the tree changes of 9b473c7 removed every
routing, DRC, IR and clock miss of full-05 on this layout. Its own checks: Vt mix passes (SLVT 2,541 of 131,699
cells, 1.93%), the GDS holds 56,396,093 shapes on 39 layers, none above M7, and the four-state reset check passes
all three runs on the RTL and on the final netlist (full-05's netlist failed all three). The idle-to-full ratio
passes at 8.85% (standard cells 4.763 mW idle against 53.811 mW on the workload, with the final SPEF, every pin
annotated). The scan flush passes through all 8 chains (longest 2,976 flip-flops).

The hand-off views of full-07n (``make handoff handoff-check ECO=0 THREADS=4``, 21 views) pass their checks: the
pin order (691 pins: east 302, north 68, south 20, west 301), the GDS and abstract layers (none above M7), and
all eight Liberty models within 0.03 ps of STA (1,994 port arcs in each functional model, 2,004 in each shift
model). The abstract check failed first: 5 of 65 VDD and 6 of 66 VSS M7 straps had no LEF pin shape. They are the
short row-end straps, which ``flow/pdn_straps.tcl`` leaves without a pin since ab1aad1, as supply enters on the
full-height straps, so the abstract was true to the database. Since 6a6e349 the check asks for supply shapes
equal to the database's and a pin on every full-height strap, and counts the shorter ones; on the same abstract
it passes (120 straps with pins, 11 without). A first run of the timing check for the shift model at FF read a
table that two makes in the same folder had written at once; run again alone, it passed.

Late clocks for the ingress registers (trial eco-03)
----------------------------------------------------

A scratch STA session on the routed database with its extracted SPEF listed every register whose D pin missed
setup, with its clock against the mean arrival at SS, the setup slack of the paths that it launches and the hold
slack of its D pin. The six that the ECO's sizing left failing are ingress port registers:

==============================================  ============  ==========  ===========  ==========
Register                                        After sizing  Clock       Outputs'     D hold
                                                              vs mean     setup slack  slack
==============================================  ============  ==========  ===========  ==========
``u_ingress.i0_first_at_most[2]_reg``           -34.1 ps      -9.9 ps     598 ps       46.7 ps
``u_ingress.i0_first_at_most[0]_reg``           -26.6 ps      -1.0 ps     95 ps        31.2 ps
``u_ingress.i0_first_at_most[1]_reg``           -19.9 ps      -7.1 ps     498 ps       41.3 ps
``u_ingress.ready_heavy_q_reg``                 -4.8 ps       +12.5 ps    308 ps       55.5 ps
``u_ingress.i0_first_rem_low[5]_reg``           -3.0 ps       -2.0 ps     107 ps       43.8 ps
``u_ingress.ready_light_q_reg``                 -2.5 ps       +12.5 ps    309 ps       51.6 ps
==============================================  ============  ==========  ===========  ==========

(clock, outputs' and hold slack on the routed database before the ECO.) ``flow/useful_skew.tcl`` gives each a
BUFx12 delay buffer at its clock pin, one at a time, while a port register stays within 40 ps of the mean, its
outputs keep 30 ps of setup slack and its D pin 12 ps of hold slack. In a copy of this build folder
(``/work/eco03``, the ECO stage only, six threads) its first form read:

.. code-block:: text

   useful skew: u_ingress.i0_first_at_most[0]_reg: -26.6 -> -5.1 ps with 1 buffers, clock +26.2 ps on the mean (band)
   useful skew: u_ingress.i0_first_at_most[1]_reg: -19.9 -> 19.6 ps with 2 buffers, clock +38.0 ps on the mean (met)
   useful skew: u_ingress.i0_first_at_most[2]_reg: -34.1 -> 5.6 ps with 2 buffers, clock +35.6 ps on the mean (band)
   useful skew: u_ingress.i0_first_rem_low[5]_reg: -3.0 -> 18.9 ps with 1 buffers, clock +25.5 ps on the mean (met)
   useful skew: u_ingress.ready_heavy_q_reg: -4.8 -> 15.6 ps with 1 buffers, clock +34.4 ps on the mean (met)
   useful skew: u_ingress.ready_light_q_reg: -2.5 -> 18.3 ps with 1 buffers, clock +35.0 ps on the mean (met)
   useful skew: 6 registers missing setup, 6 delayed by 8 buffers
   after useful skew: setup -5.7 ps, hold -51.8 ps (before hold repair)

A second buffer would have taken ``i0_first_at_most[0]_reg`` to 48.6 ps past the mean, over the band. The new
clock nets have no parasitics before routing, so these are estimates. 74300d0 adds a second sizing pass after
the late clocks; the trial ran without it and went on to its whole route.

Pictures
--------

``runs/full-07n-layout.png`` (placed cell area per 2.7 um bin, the SRAMs by role, the supply straps in a window at
the core's centre) and ``runs/full-07-grt-staging.png`` (global-route usage around the staging banks) are written
by ``make picture THREADS=2 ECO=0`` (``flow/picture.tcl``, ``flow/congestion.tcl``, ``flow/picture.py``) on
full-07n's final database and on full-07's global-route database, routed again for its usage:

.. code-block:: text

   [INFO FLW-0041] global route overflow 0 (horizontal 0, vertical 0)
   [INFO FLW-0044] routing usage all      mean 67.9%, peak 100.0%, cells over 90% 45406, over 100% 0 of 208150
   [INFO FLW-0044] routing usage staging  mean 86.5%, peak 100.0%, cells over 90% 23005, over 100% 0 of 38793

The staging window's mean usage is 86.5% (full-05: 86%), with no cell over capacity, and detailed routing finished
with no violation there. The usage per layer over the banks was not read.

ECO stage at 74300d0
--------------------

The make started again at 15:17 at 74300d0; the ECO stage ran again from the extraction, on eight threads, with
the machine to itself from 15:35 on apart from a CI run and full-07n's own checks:

.. code-block:: text

   [INFO FLW-0091] before ECO: setup -51.2 ps, hold -16.7 ps
   slew repair: 15 violations, 12 buffers
   setup repair, sizing and swaps only:  -51.248 -> -34.088 ps, 58 -> 6 endpoints, 288 cells resized, 94 pin swaps
   useful skew: 6 registers missing setup, 6 delayed by 8 buffers
   [INFO FLW-0091] after useful skew: setup -5.7 ps, hold -51.8 ps
   second sizing: -5.7 -> -3.144 ps, 1 endpoint (u_ingress.i0_first_at_most[0]_reg/D), 2 pin swaps
   hold repair: 472 buffers, +10.001 ps
   [INFO FLW-0092] ECO: 1717 nets to route again
   [INFO FLW-0092] ECO: 730 cells new, resized or moved, 5958 cells beside them, 10963 more nets to route again
   [INFO FLW-0099] 121002 nets taken up before routing, 0 pins from earlier attempts
   110196 30446 27824 3192 1106 511 321 198 180 136 96 52 39 27 27 25 25 37 24 24 24 2 2 2 2 2 2 1 1 0
   [INFO FLW-0071] antenna: 0 nets in violation after the ECO
   [INFO FLW-0031] final: WNS -34.6 ps, TNS -156.6 ps, hold 2.1 ps

Extraction and repair took 17 minutes and the route session 1 h 37 min (the router's own 1 h 29 min, 30 passes,
no violation). The final stage's
timing on the extracted wires is the flow's own, not sign-off's. A scratch STA session on ``6_final.odb`` with
``6_final.spef`` read the registers again:

==============================================  ===========  ===========  ==========  ==========
Register                                        Setup,       Setup,       Clock vs    Hold
                                                estimate     routed       mean        (routed)
==============================================  ===========  ===========  ==========  ==========
``u_ingress.ready_heavy_q_reg``                 +15.6 ps     -25.1 ps     +34.7 ps    36.9 ps
``u_ingress.ready_light_q_reg``                 +18.3 ps     -24.3 ps     +34.7 ps    34.2 ps
``u_ingress.i0_first_at_most[0]_reg``           -3.1 ps      -6.9 ps      +36.7 ps    13.4 ps
``u_ingress.i0_first_at_most[2]_reg``           +5.6 ps      -1.2 ps      +40.5 ps    17.5 ps
``u_ingress.i0_first_at_most[1]_reg``           +19.6 ps     +13.1 ps     +42.3 ps    11.9 ps
``u_ingress.i0_first_rem_low[5]_reg``           +18.9 ps     +12.9 ps     +35.6 ps    26.3 ps
==============================================  ===========  ===========  ==========  ==========

The late clocks came out as placed: each register's clock moved by the buffers' delay, 22 ps at
``ready_heavy_q_reg`` (capture edge at 1,431.7 ps before the ECO, 1,453.4 ps after). The data did not: the worst
arrival at ``ready_heavy_q_reg/D`` was 1,469.7 ps before the ECO (from ``i0_sid_lane[6]_reg``) and 1,465.1 ps
after it (from ``i0_sid_lane[29]_reg``), so the sizing that the ECO judged worth 46 ps on the old wires gave 5 ps
once every net was routed again. On the new wires the 32 ``i0_sid_lane`` paths of nearly equal depth take turns
as the worst; the one from lane 29 runs through a BUFx12f driving 20.3 fF at 69.8 ps. Which of the resized cells
lost their gain, and why, was not read. The worst path of the block is now elsewhere: ``u_aligner.queue_head[1]_reg`` to staging
bank 3's ``wd_in[110]`` at -34.6 ps, met before the ECO, where the new route gives the last two gates 99 and
116 ps of slew into 24.7 fF. Other endpoints below zero on the routed database: ``u_aligner.a7_control[60]_reg``
(-14.6 ps) and ``[63]`` (-9.2 ps), ``u_stage_fifo.arrival_side[49]_reg`` (-5.1 ps), and six more above -2.2 ps.

So on this block the ECO's whole route moves setup by up to about 40 ps at paths that it did not change, which
is as large as the miss it repairs. What the ECO gains on a path judged on the old wires does not survive the
route. Neither a second round (which judges on the new wires and routes everything again) nor a setup margin in
the ECO's repair has been tried.

Sign-off's timing on full-07's final database
---------------------------------------------

While the make's own sign-off ran, ``signoff run signoff/catamarca_rae.toml --only slack,electrical,clocks -j 4
--out /var/cache/catamarca_rae/full07_timing`` judged the same final database at 74300d0's pending list:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1456 s
           fail pending/*: nothing fails under the pending row catamarca_rae:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 1457 s
           fail setup/func/SS: -0.034622 ns (at least 0), u_aligner.queue_head[1]_reg/QN to
           u_stage_fifo.u_stage_bank3.u_macro/wd_in[110]; 21 of 46285 endpoints miss, by 0.1584 ns in all

Its STA reports give hold at +8.8 ps (SS), +9.1 ps (TT) and +2.1 ps (FF) in both modes, and the worst slew at
307.2 ps (SS, ``_186601_/B``) against 320. The same run's clocks check passed every item (it failed only on the pending row that 74300d0 still had): port
registers within 47.4 ps of the mean at SS, 36.6 ps at TT and 38.7 ps at FF, the late-clocked ingress registers
among them, and clock-pin slew at TT 53.4 ps. The make's own sign-off, at the same time, read lvs, power and rtl
passing and drc and ir failing only on their pending rows; its ir logs read VSS 2.73% (19.1 mV) and VDD 2.70%
(18.9 mV), as on full-07n. So after the ECO only setup at SS in the functional
mode stays open of what has been judged so far; the electrical row left the list.

Whole sign-off of full-07
-------------------------

The make's own ``signoff run`` (``-j 8 --record``, 74300d0's pending list) took 64 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL catamarca_rae (not signed off): 22 passed; failed: routing, ir, drc, clocks, electrical;
   open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

routing, ir, drc, clocks and electrical failed only because nothing failed under their pending rows, which the
commits after 74300d0 remove; with that list the one open check is slack (setup -34.6 ps at SS in the functional
mode, 21 endpoints). Its figures, written to ``runs/signoff.csv``: 132,199 placed cells, 19,632 um2 of cells
(49.4% of the core), 1,381,490 um of wire and 1,830,036 vias, 105.95 mW on the workload at TT (typical-only SRAM
views, an estimate), static drop VSS 2.73% and VDD 2.70%, no routing violation and no DRC violation in the
windows run, LVS clean (693 ports, 134,043 nets), hold +2.1 ps (FF). Of the make's own checks that followed, these had finished
when this record was written: the Vt mix passes (SLVT 2,684 of 132,199 cells, 2.03%), the GDS holds 56,386,737
shapes on 39 layers, none above M7, and the four-state reset check passes all three runs on the RTL and on the
final netlist. The idle-to-full ratio, the scan flush and the hand-off views were still running, and are not
reported here.

Own checks and hand-off views of full-07
----------------------------------------

The clone was brought to 04f25d5, whose changes after 74300d0 reach only records and check scripts, and ran
``make -k handoff own-checks THREADS=8``; no flow stage ran again. Every check passed:

.. code-block:: text

   IDLE POWER PASS: idle 8.92% of full load against 15% (with build/flow/6_final.spef)
      idle: standard cells 4.813 mW, macros 3.060 mW; workload: standard cells 53.946 mW, macros 24.930 mW
   SCAN FLUSH PASS: 8 chains, longest 2976 flops, in build/flow/6_final.v
   LEF PINS PASS: 691 signal pins and 2 supply pins of catamarca_rae, 131 M7 straps (11 shorter row-end
      straps without a pin, as in the database) equal the final database
   PIN ORDER PASS: 691 pins (east 302, north 68, south 20, west 301) equal the final database
   GDS LAYERS PASS: 56386737 shapes on 39 layers, none above M7 in build/handoff/catamarca_rae.gds
   LEF LAYERS PASS: LVTN, LVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, none above M7
   LIBERTY ARCS PASS: 1994 port arcs (func, SS and FF) and 2004 (shift, SS and FF), each model within
      0.03 ps of STA at its corner

Each Liberty model is written in an openroad session with its one corner loaded (``flow/handoff.mk``,
``FLOW_CORNERS``), so the fast models carry the fast corner's delays: the core clock's longest tree path reads
514.0 ps (rise) in the SS model and 326.5 ps in the FF one.
