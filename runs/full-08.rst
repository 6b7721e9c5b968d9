full-08: the ECO route keeps the wires of nets near the setup limit
===================================================================

full-07's ECO stage at 74300d0 judged its repair at -3.1 ps and read -34.6 ps once routed (runs/full-07.rst).
Its route took up every signal wire. This pass keeps full-07's database up to the routed one and runs the ECO
stage again at 84857f3, which keeps the routed wires of nets near the setup limit that the round did not change
(``flow/eco_keep.tcl``, ``ECO_KEEP_SLACK_PS`` = 40).

Why 40 ps
---------

Two scratch STA sessions on full-07's databases, each with every endpoint under 80 ps of setup slack
(``find_timing_paths``, one path per endpoint, SS, functional mode), compared the ECO's judgement with the routed
result. The judged state is the round's global-route database (``5_3_eco_1_grt.odb``) with the extraction of the
routed input (``5_3_eco_1_before.spef``), so the ECO's new nets carry no wire there; the routed state is
``6_final.odb`` with ``6_final.spef``.

.. code-block:: text

   endpoints under 80 ps in both: 1,728
   routed minus judged: mean -4.1 ps, standard deviation 12.6 ps, from -65.5 to +51.0 ps
   endpoints below zero once routed: 21, judged from -12.5 to +30.9 ps; none judged at 40 ps or more

==================================================  ==========  ==========
Endpoint below zero once routed (the worst ten)     Judged      Routed
==================================================  ==========  ==========
``u_stage_fifo.u_stage_bank3.u_macro/wd_in[110]``   +30.9 ps    -34.6 ps
``u_ingress.ready_heavy_q_reg/D``                   -0.8 ps     -25.1 ps
``u_ingress.ready_light_q_reg/D``                   +1.8 ps     -24.3 ps
``u_aligner.a7_control[60]_reg/D``                  +9.3 ps     -14.6 ps
``u_stage_fifo.u_stage_bank2.u_macro/wd_in[170]``   +0.2 ps     -11.9 ps
``u_aligner.a7_control[63]_reg/D``                  +15.0 ps    -9.2 ps
``u_ingress.i0_first_at_most[0]_reg/D``             -12.5 ps    -6.9 ps
``u_stage_fifo.arrival_side[49]_reg/D``             +1.8 ps     -5.1 ps
``u_stage_fifo.u_stage_bank2.u_macro/wd_in[18]``    +3.3 ps     -4.9 ps
``u_stage_fifo.u_stage_bank3.u_macro/wd_in[108]``   +18.0 ps    -4.9 ps
==================================================  ==========  ==========

Every endpoint that the route took below zero was judged under 40 ps, so a net counts as near the limit when its
driver's worst setup slack, as the round judges it after its changes, is under 40 ps. On full-07's final
database 6,719 nets qualify, about 5% of the signal nets. With every unchanged wire kept, earlier ECO routes
stopped with DRT-1231 at one to three pins of some 110,000 kept nets (runs/eco-02.rst, runs/full-06.rst); with
a few thousand kept the chance of a stop is small, and a stop now routes again with the named pins' nets taken
up, three attempts at most.

ECO stage at 84857f3
--------------------

A clone of 84857f3 with full-07's build folder copied up to the routed database (no stage before the ECO ran
again), ``make eco final THREADS=8``. The repair is the same as full-07's to the figure, since its inputs and
scripts are unchanged up to the list of kept nets:

.. code-block:: text

   [INFO FLW-0091] before ECO: setup -51.2 ps, hold -16.7 ps
   [INFO FLW-0146] useful skew: 6 registers missing setup, 6 delayed by 8 buffers
   [INFO FLW-0091] after useful skew: setup -5.7 ps, hold -51.8 ps
   [INFO FLW-0092] ECO: 1717 nets to route again
   [INFO FLW-0092] ECO: 730 cells new, resized or moved, 5958 cells beside them, 10963 more nets to route again
   [INFO FLW-0148] eco keep: 6010 nets driven under 40 ps of setup slack, 4652 of them keep their wires
   [INFO FLW-0099] 116350 nets taken up before routing, 4652 kept as routed, 0 pins from earlier attempts

The other 1,358 nets under 40 ps belong to cells that the round changed or to their neighbours, and are routed
again.

Route
-----

The route's violation count by pass, on eight threads beside full-07's ``signoff run --release`` (four jobs) and
then alone:

.. code-block:: text

   117270 20490 14723 2783 1034 503 302 183 158 134 83 83 39 39 35 34 34 34 34 27 27 27 27 27 27 28 27 27 25 25 25 25

The first passes fell faster than in full-07's route of every wire (110196 30446 27824 3192 1106 511 ...), but
from the twentieth pass on the count stayed at 25 to 27, in windows small enough that each pass ran on one
thread for four to five minutes. At pass 27 the 27 violations were 15 shorts (10 on M3), 6 metal spacings, 3
corner spacings, a cut spacing on V3 and one recheck. full-07's route stood at 24 for four passes and then
reached none in its thirtieth. Where these lie, and whether they touch kept wires, is not yet read: the router
writes its violation report only at the end. Since the remaining passes would have taken the session's time
before a sign-off could run, the release was built from full-07 with the ECO stage of 74300d0, and the flow
went back to it (9c4864c). full-08's route went on beside the release's two sign-off runs until the machine's
free memory reached zero, and was stopped at 22:05 in its 33rd pass, with 25 violations after the 32nd. No
routed database, final timing or violation report of full-08 exists, so whether kept wires hold setup through
the route is still open. A next attempt needs the machine to itself, and the router's violation places read
against the kept wires.
