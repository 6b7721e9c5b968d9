release-1.0: the release build
==============================

Release 1.0 is full-07 (runs/full-07.rst): a clean clone of the frozen design, built by ``make -k signoff handoff
THREADS=8`` in a build folder of its own, with its ECO stage run at 74300d0. Commit 9c4864c returns the ECO stage
to 74300d0's after the full-08 trial (runs/full-08.rst), so its flow, constraints and RTL equal 74300d0's
(``git diff --stat 74300d0 9c4864c -- flow constraints rtl Makefile`` lists nothing). At 9c4864c, on full-07's
build folder, ``make -k signoff handoff THREADS=8`` ran no flow stage again, since every stage's stamp hashes the
content of its inputs and none had changed; the make went straight to sign-off, the own checks and the hand-off
views. A clean checkout of 9c4864c builds the same database: the flow repeats exactly at a fixed thread count
(full-07 equals full-06 byte for byte through the routed database, by ``md5sum``).

Stages
------

==================  ===============================================  ================================
Stage               Figures                                          Time
==================  ===============================================  ================================
synthesis           119,615 cells, 28,327.0 um2                      about 7 min (07:30 to 07:37)
floorplan, grid     core 323.946 x 202.5 um, die 67,892 um2          1 min
placement           WNS -519.8 ps (ideal clocks, estimate)           5 min
scan stitching      8 chains: 7 of 2,975 or 2,976, one of 10         5 min, with the known-flop run
clock tree, cts     WNS -118.2 ps, hold 7.5 ps                       33 min
global route        WNS -78.6 ps, hold 10.0 ps, no overflow          1 h 19 min
detailed route      no violation after 22 passes                     2 h 32 min, beside another route
ECO (74300d0)       as judged -3.1 ps; 472 hold buffers; route of    17 min repair, 1 h 37 min route
                    every wire, no violation after 30 passes
final               WNS -34.6 ps, TNS -156.6 ps, hold 2.1 ps         5 min
hand-off views      GDS, abstract, 8 Liberty models, netlists,       9 min (at 04f25d5 and again at
                    SPEF, SDC, pin order, chain list, stack script   9c4864c)
==================  ===============================================  ================================

The stage figures are the flow's own (``FLW-0031`` and the stage logs, runs/full-07.rst); sign-off's follow.
Global and detailed routing ran beside full-06's ECO route on the same machine, so their times are longer than
alone.

Sign-off
--------

The make was given ``SIGNOFF_ARGS="--record --release"``, and its sign-off step stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So ``signoff run`` ran twice by hand at 9c4864c on the same final database, side by side, each with an --out of
its own: ``-j 8 --record`` (92 minutes) and ``-j 6 --release`` (95 minutes).

.. code-block:: text

   --record:  SIGNOFF OPEN catamarca_rae (not signed off): 27 passed; open: slack; not applicable: frozen,
              antenna, rebuilt, levels, faults, record
   --release: SIGNOFF FAIL catamarca_rae (not signed off): 28 passed; failed: slack; not applicable: frozen,
              antenna, rebuilt, levels, faults

   slack: fail setup/func/SS: -0.034622 ns (at least 0), u_aligner.queue_head[1]_reg/QN to
          u_stage_fifo.u_stage_bank3.u_macro/wd_in[110]; 21 of 46285 endpoints miss, by 0.1584 ns in all

Under the release bars the open setup item fails, as it must; every other check passes in both runs, and the
release run's ``record`` check finds the figures within 2% of ``runs/signoff.csv``. The --record run wrote
``runs/signoff.csv`` equal to the committed file, byte for byte: the figures of full-07's sign-off at 74300d0
(runs/full-07.rst) came out again. The release run printed one more pass than the record run, the
``record`` check, which a --record run does not apply.

Own checks and hand-off checks
------------------------------

The same make, at 9c4864c, went on with ``make -k own-checks`` and ``make handoff`` (21 views in
``build/handoff``), and every check passed:

.. code-block:: text

   VT MIX PASS: SLVT 2684 of 132199 cells, 2.03% against 35%
   GDS LAYERS PASS: 56386737 shapes on 39 layers, none above M7 in build/flow/6_final.gds
   FOUR STATE PASS: no control output unknown after reset on the rtl in any of the three runs
   FOUR STATE PASS: no control output unknown after reset on the netlist in any of the three runs
   IDLE POWER PASS: idle 8.92% of full load against 15% (with build/flow/6_final.spef)
   SCAN FLUSH PASS: 8 chains, longest 2976 flops, in build/flow/6_final.v
   LEF PINS PASS: 691 signal pins and 2 supply pins of catamarca_rae, 131 M7 straps (11 shorter row-end
      straps without a pin, as in the database) equal the final database
   PIN ORDER PASS: 691 pins (east 302, north 68, south 20, west 301) equal the final database
   GDS LAYERS PASS: 56386737 shapes on 39 layers, none above M7 in build/handoff/catamarca_rae.gds
   LEF LAYERS PASS: LVTN, LVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, none above M7
   LIBERTY ARCS PASS: 1994 port arcs (func) and 2004 (shift) at SS and at FF, within 1 ps (setup, hold)
      and 5 ps (clock to output, input to output)

The make itself ended with an error, from its sign-off step above.

What stayed unchecked or open
-----------------------------

- Setup at SS in the functional mode: -34.6 ps at 21 endpoints, in signoff/pending with its four attempts.
- The kit's DRC deck runs on 139 of the layout's 693 windows; the others are not checked by it.
- Every timing and power figure through the nine SRAMs rests on their typical-only views and is an estimate.
- The one-bank throughput at ``FWD_DEPTH`` 4 and the one-beat coalescing PDUs at granule 32 stay below the
  sustained rate (README, Targets and measured results; signoff/pending).
