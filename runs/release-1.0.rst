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

To be written from the two runs at 9c4864c.

Own checks and hand-off checks
------------------------------

To be written from the make at 9c4864c.

What stayed unchecked or open
-----------------------------

- Setup at SS in the functional mode: -34.6 ps at 21 endpoints, in signoff/pending with its four attempts.
- The kit's DRC deck runs on 139 of the layout's 693 windows; the others are not checked by it.
- Every timing and power figure through the nine SRAMs rests on their typical-only views and is an estimate.
- The one-bank throughput at ``FWD_DEPTH`` 4 and the one-beat coalescing PDUs at granule 32 stay below the
  sustained rate (README, Targets and measured results; signoff/pending).
