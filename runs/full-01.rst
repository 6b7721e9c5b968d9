full-01: first full pass from a clean checkout
==============================================

A clean clone of commit 8848b15 (frozen RTL of d358711; synthesis with ``-nordff`` and the reset list, a tie cell per
load, chains ending on reset flip-flops) with an empty build folder. ``make grt THREADS=8`` built the stack copy and
every stage to global routing in 48.5 minutes; ``make signoff THREADS=8 ECO=0 DRT_END_ITERATION=20
SIGNOFF_ARGS=--record`` then went on from detailed routing in the same clone, without rebuilding any earlier stage.
ECO=0 takes the routed database straight to the final views, since the ECO stage has never run. The cap of 20
routing passes follows route-03, where the violations fell by about 5% a pass after the eighth.

Stages to global routing
------------------------

==========  ===================================================================================================
Stage       Figures (log lines of the run)
==========  ===================================================================================================
synth       118,493 cells, 20,840 flip-flops, 28,168.8 um2 (119,319 and 20,894 before ``-nordff``)
floorplan   46.0% of the core (30,204 of 65,599 um2), core 323.946 x 202.5 um
place       WNS -483.4 ps, TNS -751.5 ns, 47%; 169 TIELO cells where one shared cell drove 156 loads
stitch      8 chains of 2,975 or 2,976 flip-flops and one of 10, each ending on a flip-flop that reset clears
tree        6,407 gate copies for 1,308 gates; free branch 25 ps early, one buffer; means 477 and 474 ps
cts         WNS -205.0 ps, TNS -1.67 ns, hold +8.4 ps; 14,506 hold buffers; 51%
grt         WNS -226.3 ps, TNS -1.42 ns, hold +10.0 ps at both corners; 1,016 more hold buffers; no overflow,
            25.9% of the routing resources; 144,067 cells, 51%
==========  ===================================================================================================

.. image:: full-01-density.png

Placement density after global routing (``flow/picture.tcl`` with ``PICTURE_ODB=5_1_grt.odb``): the dark area at the upper right is the
staging FIFO's crowded square (runs/route-03.rst).

The worst setup paths are still the ingress's: ``in_data`` through the header decode to the ``in_ready``
candidates, from the 400 ps port budget.

Netlist checks on the global-route database
-------------------------------------------

While the router ran, sign-off's netlist checks and the own netlist checks ran on a copy of the global-route
database as ``6_final.odb`` (``build/flow_g2``, ``-D flow=build/flow_g2``), with its Verilog written by
``write_verilog``. Routing changes no cell when ECO=0, but fill and ``global_connect`` come after it.

.. code-block:: text

   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 40 s
   PASS  crossings    4 of 4 items passed, 51 s
   FAIL  rtl          7 of 8 items passed, 1280 s
           fail pending/*: nothing fails under the pending row catamarca_rae:rtl: remove the row
           note: not a full proof: 492 of 65137 compare points rest on 20000 random cycles (u_ctx_pipe.entry_data[100], ...)

   PASS  placement    4 of 4 items passed, 33 s
   PASS  macros       15 of 15 items passed, 41 s
   PASS  gatesim      24 of 24 items passed, 899 s
   FAIL  grid         6 of 7 items passed, 30 s
           fail pins: 53856 supply pins are on no net of their kind (global_connect ties cells that were added late): ...
   ERROR sdc, constrained, exceptions: extraction found no routed net

   VT MIX PASS: SLVT 2445 of 144068 cells, 1.70% against 35% (build/flow_g2/6_final.v)
   FOUR STATE PASS: no control output unknown after reset on the netlist in any of the three runs
   SCAN FLUSH PASS: 8 chains, longest 2976 flops, in build/flow_g2/6_final.v

The CRC state registers now pair with the RTL, so the rtl row left signoff/pending (commit b39ae1e). The grid
check's miss belongs to the global-route database: the cells that the tree, repair and tie stages add get their
supply pins from the ``global_connect`` that follows fill in the routing stage. sdc, constrained and exceptions
need a routed layout for their extraction and could not run here. The
four-state check passes on the netlist: every chain ends on a flip-flop that reset clears, and ``scan_out[7]``
counts from the end of the first reference reset.

Detailed routing
----------------

Violations after each pass, from the router's log (DRT-0199), eight threads:

====  ===========  =========
Pass  Violations   Elapsed
====  ===========  =========
0     128,587      16.7 min
1     41,573       15.2 min
2     38,220       14.8 min
3     11,891       10.9 min
4     8,427        7.7 min
5     7,205        5.7 min
6     6,484        4.8 min
7     5,748        4.0 min
8     5,278        4.9 min
9     4,747        7.6 min
10    4,402        13.4 min
11    4,178        21.3 min
12    3,886        29.1 min
13    3,823        43.9 min
====  ===========  =========

From the ninth pass on, each pass took longer while its count fell by under 10%: the passes work on the
staging FIFO's crowded area (runs/route-03.rst), and the cores sat mostly idle (1 h 42 min of processor time in
the thirteenth pass's 43.9 minutes at eight threads). At that rate the remaining six passes would have run past
the end of the session, so the run was stopped in its fifteenth pass and started again from the same
global-route database with ``DRT_END_ITERATION=6``, which takes the router's database on to the final views, the
GDS, ``signoff run --record`` and the own checks. The session ended in that attempt's first pass; the next session
started it a third time, unchanged, and it ran to its end.

Routing with seven passes and sign-off
--------------------------------------

The third attempt ran passes 0 to 6 (the same counts as above, 6,484 violations after pass 6; sign-off's own
checker counted 6,431), then fill, the final views, the GDS and ``signoff run --record`` (runs/signoff.csv, written
by that command). The clone sat beside no lock folder, so the lock check printed N/A; CI compares the lock.

.. code-block:: text

   SIGNOFF FAIL catamarca_rae (not signed off): 18 passed; failed: rtl, ir, drc, lvs, clocks, electrical, sdc;
   open: routing, slack

=============  =================================================================================================
Check          Result and cause
=============  =================================================================================================
slack          Functional setup at SS -1.767 ns, from ``scan_in[3]`` to an SI pin, and -1.742 ns from the last chain
               flip-flop to ``scan_out[6]``: the cells time SI whatever ``scan_en`` holds, and the scan ports kept the
               tester's 2.5 ns in the functional mode. Without the scan ports the worst is -178 ps at
               ``u_ingress.ready_light_q_reg`` from ``in_data[8]`` (136 endpoints), 48 ps better than at global
               route. Hold at SS -0.4 ps and at FF -11.7 ps (17 endpoints, scan links); in shift, -47 ps from
               ``core_rst_n`` to the first synchronizer stage, which only the functional mode excepts.
sdc            The scan ports have delays in the functional mode, for which no port entry gives a budget.
clocks         Port registers: 57.5 ps from the mean at SS (67 of 1,394 over 50 ps), early ingress registers and
               late gated ones such as ``u_ingress.i0_data[135]_reg``. Clock-pin slew at TT 66 ps against 60 at
               four pins of ``u_ctx_pipe``.
electrical     1,228 pins over the 320 ps slew limit at SS, most of them the test-enable pins of the staging
               FIFO's gate copies (up to 485 ps at FF).
ir             49.8% drop on VDD and 49.6% on VSS (348 mV), against 3%. 79% of the cells' supply pins lie over 3%
               across the whole core, so the grid itself is too weak: M1 rails reach the M7 straps only through
               the stacks at the straps, every 10.8 um, and the narrow M6 straps carry little.
drc            31,288 markers beyond the stock blocks' rules: 30,797 of them V6.S.1-2-3 in the rail stacks'
               V6 arrays (34 nm apart, 45 needed), the rest in the routing violations' area. 177,987 markers in
               rules that stock blocks break too are not judged.
lvs            301 shorts, in the unrouted violations.
rtl            The stale pending row, removed in b39ae1e after this commit.
routing        6,431 violations (pending).
=============  =================================================================================================

Passed: size, structure, design, bench, placement, crossings, equiv, coverage, grid, gatesim, mutants, power
(111 mW on the workload at TT), macros, parasitics, corners and goals.

The own checks on the final views all pass: Vt mix 1.70% SLVT (2,445 of 144,068 cells), GDS layers (56,410,065
shapes on 39 layers, none above M7), four-state reset on the RTL and on the final netlist (three runs each), idle
power 9.45% of full load with the final SPEF (standard cells 5.543 mW idle, 58.659 mW on the workload), and the
scan flush of all eight chains.

The constraints of commit 6a98fe7 were then tried on this layout, in the same clone with the new SDC and
configuration copied in and not committed there, by ``signoff run --only sdc,constrained,exceptions,slack``:

.. code-block:: text

   OPEN  slack        29 of 36 items passed, 2129 s
   PASS  exceptions   3 of 3 items passed, 3830 s
   PASS  constrained  19 of 19 items passed, 3831 s
   PASS  sdc          23 of 23 items passed, 3832 s

Functional setup is then -178 ps at SS from ``in_data[8]`` (136 endpoints), and the shift mode's hold misses are
those of the functional mode (-0.4 ps at SS, -2.8 ps at TT and -11.7 ps at FF on scan links): the scan ports
and the reset's first stages no longer fail.

The IR figure in more detail, from sign-off's own ir log and voltage file: 111 mW enter at 24 points of the M7
straps, on a 50 um grid from x = 26 to 275 um, so the east 53 um of the core have no point. The average drop is
66.7 mV (9.5%), the worst 348 mV at an output buffer at x = 325 um, and 79% of the supply pins drop more than 3%.
With sign-off's sheet resistances (M1 1.27, M6 0.38, M7 0.40 ohm a square, V1 to V3 17.2 ohm a cut), an M7 strap
of 0.544 um has 0.74 ohm/um, but the 0.032 um M6 straps, the only horizontal supply layer above M1, have
11.9 ohm/um, so current hardly spreads from the fed straps to the others 10.8 um apart. The next grid needs strong
horizontal straps and feed points that cover the whole core.

What followed: the scan ports' functional budget and the shift-mode reset exception (commit 6a98fe7), an 80 nm cut
pitch in the rail stacks (commit 936926f, V6 cuts 48 nm apart), and the tree's regrouping and port-register trim,
which full-02 takes through routing. The grid's weakness and the gate copies' test-enable slew are open.
