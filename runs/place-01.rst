place-01: first placement of the whole block
============================================

The first run of the flow through detailed placement on the complete RTL. Synthesis maps to LVT at the slow
corner, the floorplan swaps every flip-flop to SDFH, and the placement runs timing- and routability-driven
global placement, port buffers, electrical repair and detailed placement. There is no timing repair in this
stage, and clocks are ideal. The SRAMs have a typical view only, so every figure that passes through them is
an estimate.

Synthesis
---------

145,169 cells and 21,721 flip-flops, against the plan's 50,000 instances and 16,000 flip-flops. About 24,000
of the cells are inverters and buffers, one inverter behind each DFFHQN (which has only QN) and ABC's
buffering.

==================  ==========  ===========  ===========
Unit                Cells       Flip-flops   Area (um2)
==================  ==========  ===========  ===========
u_aligner           34,803      3,717        4,096
u_stage_fifo        32,388      6,265        10,182
u_ingress           21,613      3,095        2,604
u_idle_flush        20,440      4,153        2,998
u_ctx_pipe          9,485       1,662        6,865
u_hdr_crc           7,061       239          986
u_data_crc          6,952       239          981
u_boundary          5,338       1,220        706
u_desc_queue        3,332       503          1,085
u_egress            2,976       602          376
u_ctrl              1,806       261          224
u_hdr_extract       378         0            38
others              26          12           7
total               145,169     21,721       30,934
==================  ==========  ===========  ===========

Areas include the macros of ``u_ctx_pipe``, ``u_stage_fifo`` and ``u_desc_queue``.

Floorplan
---------

``make outline`` gives 20,279 um2 of cells (flip-flops counted as SDFH) and 12,545 um2 of macros, so the
1.6:1 core at 50% is 323.946 x 202.500 um (die 328.266 x 206.820 um). This is 60 um wider than the plan's
264 x 165 um, because the cell area is about twice the plan's estimate. The figure is now fixed in
``flow/flow.mk``. The floorplan holds 50.4% of the core in cells, taps and macros.

Results
-------

.. code-block:: text

   [INFO FLW-0031] placed: WNS -909.3 ps, TNS -3734707.2 ps, hold 38.3 ps
   [INFO FLW-0041] global route overflow 0 (horizontal 0, vertical 0)
   [INFO FLW-0044] routing usage all      mean 66.6%, peak 100.0%, cells over 90% 40122, over 100% 0 of 208150
   [INFO FLW-0044] routing usage staging  mean 82.1%, peak 100.0%, cells over 90% 12666, over 100% 0 of 38793

==================  ===================  ===========
Unit                Failing endpoints    Worst (ps)
==================  ===================  ===========
u_ingress           2,063                -909
u_stage_fifo        7,573                -614
u_ctrl              66                   -421
u_boundary          152                  -381
u_ctx_pipe          94                   -324
u_idle_flush        52                   -309
u_aligner           883                  -191
u_egress            417                  -156
ports               2                    -67
==================  ===================  ===========

The worst paths start at the ingress header lanes (``u_ingress.hdr_lanes[28]_reg``) and end in the pacing
reserve (``u_ingress.t_last_lead``, ``t_last_excess``, ``t_full_lead``). They pass 45 cells and arrive at
1,855 ps, so the reserve's arithmetic needs another pipeline stage or a simpler form before any placement
setting can matter. The staging FIFO's holding registers (``u_stage_fifo.hold_data``, about 25 cells), the
32-bit event counters of ``u_ctrl`` and the boundary's ``excess`` come next. ``in_ready`` and ``desc_valid``
miss their output budgets by 67 and 51 ps, because their registers were placed away from the pins.

.. image:: place-01-density.png

.. image:: place-01-congestion.png

The global route finds no overflow, but the staging block is the crowded region, as the design review
expected. Within 10 um of the four staging macros the routing cells are 82% used on average, and a third of
them above 90%. The hot area is the central channel and the strip north of the block, where the holding
registers, the bank multiplexers and the 4,608 sideband flip-flops meet the 1,024-bit read buses. The
context row and its channels stay below 70%.

Not checked in this run: timing repair, the clock tree, hold at the fast corner, IR drop, and routing.
