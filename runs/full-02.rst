full-02: regrouped tree and port-register trim, from a clean checkout
=====================================================================

A clean clone of commit cc38316 with an empty build folder: the frozen RTL of d358711, with the tree stage's
regrouping of gated flip-flops (runs/cts-04.rst) taken into the flow, port registers trimmed to the mean arrival,
and input buffers moved to their pins (commit 91fb22a), run as ``make -k signoff handoff THREADS=8 ECO=0
DRT_END_ITERATION=8 SIGNOFF_ARGS=--record``. The grt stage stopped with EST-0104 (below); the clone was then
brought to commit 5e97ee1, and the same command went on from the grt stage by the content stamps, so the result
is that of a clean build of 5e97ee1. The router, the final stage and sign-off shared the cores with full-01's
sign-off run and a CI run, so the elapsed times are longer than on an idle machine.

Stages to global routing
------------------------

==========  ===================================================================================================
Stage       Figures (log lines of the run)
==========  ===================================================================================================
synth       118,493 cells, 20,840 flip-flops, as in full-01
place       WNS -483.4 ps, TNS -751.5 ns; 302 input buffers moved to their pins
tree        5,070 gated flip-flops moved between leaves, 3,271 gate copies for 1,308 gates (full-01: 6,407).
            Port registers from 67 ps early to 63 ps late on placement estimates; 718 of 1,425 delayed by 56
            buffers and 109 brought forward by moving their gate copy to an earlier leaf, after which they lay
            from 21 ps early to 54 ps late (136 more than 30 ps late)
cts         WNS -177.0 ps, TNS -1.34 ns, hold +7.6 ps; 8,599 hold buffers (full-01: 14,506); 49%
grt         WNS -191.5 ps, TNS -1.03 ns, hold +10.0 ps at both corners; 70 more hold buffers (full-01: 1,016);
            no overflow, 26.1% of the routing resources; 134,656 cells, 49%. Port registers from 24 ps early
            to 60 ps late (148 more than 30 ps late)
==========  ===================================================================================================

The ingress paths gained from the input buffers at the pins: on ``in_keep[31]`` the port's own wire fell from
25.4 fF (98 ps) to 2.7 fF (7.5 ps), and the data reach the first gate of the decode 86 ps earlier after the cts
stage. The worst paths are still the ``in_ready`` candidates, at -177 ps after the cts stage: 17 levels of logic
from the port, and the capture register still 98 ps ahead of the reference pin at the mean once OCV is applied to
both clock paths, which share only the ``core_clk`` port.

The first grt attempt trimmed the port registers a second time, in an incremental routing session of its own
after the branch balance:

.. code-block:: text

   [INFO FLW-0079] grt: 120 of 1425 port registers delayed by 6 buffers, 0 brought forward
   [INFO FLW-0073] clock tree: 1368 cells kept out of repair
   [ERROR EST-0104] inconsistent parasitics state
   Error: grt.tcl, 55 EST-0104

Commit 5e97ee1 leaves the grt stage to measure the port registers only.

The staging FIFO's crowded square (x 240 to 300 um, y 120 to 180 um), measured on both global-route
databases by the placed cells' area without taps or fill: 2,913 um2 (81%) in full-01 with 2,727 gate copies and
1,801 hold buffers, 2,416 um2 (67%) in full-02 with 1,221 gate copies and 1,041 hold buffers.

.. image:: full-02-layout.png

The routed layout, written by ``save_image -width 480`` on ``6_final.odb`` (``flow/picture.tcl`` does the same at
800 pixels).

Detailed routing
----------------

Violations after each pass (DRT-0199), eight threads, 1 h 22 min in all:

====  =================  =================  =========
Pass  full-02            full-01            Elapsed
====  =================  =================  =========
0     108,566            128,587            23.0 min
1     30,848             41,573             18.2 min
2     27,608             38,220             14.7 min
3     5,476              11,891             9.6 min
4     2,830              8,427              4.0 min
5     1,812              7,205              2.7 min
6     1,300              6,484              3.0 min
7     1,012              5,748              2.9 min
8     842                5,278              3.4 min
====  =================  =================  =========

The passes now shorten as the count falls, where full-01's grew to 44 minutes after the eighth: the router no
longer stalls in the staging FIFO. With DRT_END_ITERATION=8 the router stopped at 842 violations. No antenna
violation was found after routing.

Sign-off
--------

``signoff run --record`` on the final layout (runs/signoff.csv now holds full-02's figures, written by that
command):

.. code-block:: text

   SIGNOFF FAIL catamarca_rae (not signed off): 19 passed; failed: grid, ir, drc, lvs, clocks, electrical, sdc;
   open: routing, slack

=============  =================================================================================================
Check          Result and cause
=============  =================================================================================================
slack          Functional setup at SS -1.715 ns from ``scan_in`` to SI and -1.784 ns to ``scan_out``, as in
               full-01 (this commit predates the scan ports' new budget). Without the scan ports the worst is -121 ps at
               ``u_ingress.ready_light_q_reg`` from ``in_data[22]`` (48 endpoints; full-01: -178 ps, 136). Hold
               at SS -43 ps from ``in_data[9]`` to ``u_ingress.skid_data[9]_reg`` (134 endpoints, 100 of them
               ``skid_data``): the trimmed port registers are clocked 82 ps after the reference pin there.
clocks         Port registers up to 64.9 ps from the mean at SS (78 of 1,394 over 50 ps), the latest
               ``u_ingress.skid_data[223]_reg``: the tree stage's trim, judged on placement estimates, overshoots
               on the routed clock. Clock-pin slew at TT 113.7 ps against 60 at 666 pins, the worst in the staging
               FIFO (full-01: 66 ps at four pins). The worst, ``u_stage_fifo.gen_side[79].side_value[14]_reg``,
               hangs on a gate copy sized ICGx1 for its four sinks, which the regrouping spread over
               31.9 x 14.6 um; the copies are sized by sink count alone.
grid           2,724 supply pins of the 1,362 clock-tree cells that the grt stage keeps dont_touch are on no
               net: ``global_connect`` skips dont_touch cells. Fixed in commit aebb5c1.
ir             Could not count those cells' current, so it gave no figure.
electrical     652 pins over the 320 ps slew limit at SS (full-01: 1,228), again the gate copies' test enables.
drc            30,911 markers beyond the stock blocks' rules: 30,788 V6.S.1-2-3 in the rail stacks (this commit
               predates the cut pitch) and 123 in the routing's unfinished places.
lvs            91 shorts (full-01: 301).
sdc            The scan ports' functional budget, as in full-01.
routing        817 violations.
=============  =================================================================================================

Passed: lock, size, design, structure, bench, coverage, equiv, crossings, placement, gatesim, mutants, rtl,
power, parasitics, corners, exceptions, constrained, macros and goals. rtl now passes, with every register paired. Power is 106 mW on the workload at TT, with typical-only SRAM views.
The own checks on the final views: Vt mix 1.99% SLVT (2,679 of 134,657 cells), GDS layers (56,271,414 shapes,
none above M7) and the four-state reset on the RTL and the netlist pass. The idle-power and scan flush checks and
``make handoff`` had not ended when this record was written.

What followed: the tree cells are released from dont_touch after repair (commit aebb5c1), and the gate copies are
sized for the spread of their sinks as well as their count (commit c8fff15; on full-02's stitched database, timed
on placement estimates at SS, the worst clock-pin slew went from 147 to 124 ps and the pins over 60 ps from 4,782
to 2,500). The port-register trim needs a target short of the mean and input hold repair, which no commit has
yet.
