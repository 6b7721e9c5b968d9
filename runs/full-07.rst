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
