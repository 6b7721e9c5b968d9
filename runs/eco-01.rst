eco-01: the ECO stage on full-02's routed database
==================================================

The ECO stage (``make eco``) had never finished a run. We ran it on a copy of full-02's routed database
(``5_2_route.odb``, commit 5e97ee1, nine routing passes, 817 violations left), in a folder of its own with the kit
copy of that pass, six threads and ``DRT_END_ITERATION=30``, with the committed ``flow/eco.tcl`` of each attempt.

First attempt: extraction in the same session
---------------------------------------------

The stage then extracted the routed wires, read the SPEF into both corners, trimmed the port registers, repaired
and legalized. Its repair read the database as sign-off had:

.. code-block:: text

   [INFO FLW-0091] before ECO: setup -120.8 ps, hold -43.0 ps
   [INFO FLW-0079] eco: 48 of 1425 port registers delayed by 5 buffers, 245 brought forward
   [INFO RSZ-0051] Resized 350 instances: 168 up, 0 up match, 0 down, 182 VT
   [INFO RSZ-0032] Inserted 421 hold buffers.
   [INFO FLW-0092] ECO: 2419 nets to route again

Setup repair took the worst slack from -119.9 to -67.9 ps and the failing endpoints from 46 to 3, and hold repair
met the 10 ps margin with 421 buffers. The detailed route that followed, in the same session, ended its first
pass with 7,054,474 violations (622,897 minimum-area and 389,177 rectangle-only markers on M2 alone) at
29.5 GB, and was stopped.

Cause: ``extract_parasitics`` rewrites the wires of the database that it runs on. A short session read the same
database, sampled every 50th routed net (2,723 nets), extracted, and sampled again: every sampled net had changed,
to about half its wire length and a fifth of its wire entries (net ``_000049_``: length 193 to 86, 92 entries to
18), and the DEF written after extraction was 225 MB against 322 MB before. The final stage already writes its
database before extracting; the ECO stage did not.

Fix: ``flow/eco_extract.tcl`` extracts in a session of its own and writes the SPEF, and ``flow/eco.tcl`` reads the
routed database afresh with that SPEF.

Second attempt: extraction apart
--------------------------------

The same repair, then the detailed route: at 90% of its first pass it had 11,637 violations (against millions),
and then stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin u_boundary.b3_item\[80\]_reg/SE does not have access point

a scan flop's test-enable pin on a net that the ECO did not route again. The stage's retry found no net name in
the Tcl error, which carries only the code. Fix: the stage now reads the router's log of the attempt for the
pins that DRT-1231 names, removes their nets' wires too, and routes again, three times at most.

The pins come back escaped as the database holds them (``b3_item\[80\]_reg``), so the stage looks up the
instance by that name and then its pin; a lookup of the unescaped name found nothing.

On full-05: the retry routes everything again
---------------------------------------------

The stage then ran in full-05's own folder on its routed database (1 violation left), with eight threads and the
flow's 64 passes at most. Its repair started from sign-off's reading and ended with 1,337 nets to route again:

.. code-block:: text

   [INFO FLW-0091] before ECO: setup -57.4 ps, hold -17.5 ps
   [INFO FLW-0079] eco: port registers from 17 ps early to 61 ps late, 81 more than 30 ps late
   [INFO FLW-0079] eco: 44 of 1431 port registers delayed by 3 buffers, 0 brought forward
   [INFO FLW-0092] ECO: 1337 nets to route again
   [ERROR DRT-1231] Pin u_aligner.a5_bytes\[16\]_reg/SE does not have access point
   [WARNING FLW-0099] ECO detailed route stopped with DRT-1231 (attempt 1); wires removed from test_enable_leaf_net_477

The retry worked as written, but its first pass read 24,407 violations at 30%, 48,269 at 50% and 70,898 at 80%,
the counts of a whole routing run (full-05's route stage: 106,836 after its first pass), and 30,569 and 27,108
after its second and third. The stopped router had already taken up the database's wires, so the second attempt
routed every net from its global route. It was left running as a reroute of the patched netlist, reached 55
violations after its eighth and ninth passes and 26 at half of its eleventh, and was then killed by the kernel
for memory (22.1 GB resident) while full-05b's stage (18.6 GB), a CI run's compile and an own check ran beside
it. Two routers of this block do not fit beside other work in 47 GB.

Two changes follow. The stage now takes up, before routing, the wires of every signal net on a cell within a micron
of a new, resized or moved cell in its own row and the rows beside it (``flow/eco.tcl``), so that no kept wire
ends on a lost access point; on full-02's routed database with 28 cells moved by hand, that read 11,217 cells
beside the moved ones and 3,098 nets more to route. The retry stays as the last resort and is written down as a
whole reroute. And the late port groups that the ECO's trim could not pull forward get their port buffers back
(``flow/port_unbuffer.tcl``, runs/full-05.rst). Its first run stopped at once with ODB-0362: the tree's buffers are
dont_touch during repair, so the removal now releases them first (643f265).

With both changes (full-05b, a copy of full-05's folder from its routed database, clone of 643f265)
------------------------------------------------------------------------------------------------------

.. code-block:: text

   [INFO FLW-0079] eco: 44 of 1431 port registers delayed by 3 buffers, 0 brought forward
   [INFO FLW-0079] eco: 80 late port registers moved ahead of 6 port buffers, 1 late ones behind no port buffer
   [INFO RSZ-0051] Resized 372 instances: 199 up, 0 up match, 0 down, 173 VT
   [INFO RSZ-0032] Inserted 244 hold buffers.
   [INFO FLW-0092] ECO: 1359 nets to route again
   [INFO FLW-0092] ECO: 549 cells new, resized or moved, 4754 cells beside them, 9289 more nets to route again
   [ERROR DRT-1231] Pin u_aligner.a5_bytes\[16\]_reg/SE does not have access point

Setup repair took the worst slack from -57.4 to -12.5 ps and the failing endpoints from 125 to 3 (the changed nets
on wire-load estimates), and hold met the 10 ps margin with 244 buffers. The router stopped at the same pin as
before, although 9,289 more nets had lost their wires: so the pin's cell was not beside a changed cell, or the
pin itself lost its access, and the neighbour rule does not prevent the stop. The retry then routed every net
again, as in full-05's own folder. A whole reroute takes about as long as the route stage (96 minutes there), so
the next step is to find what takes the SE pin's access (a new cell nearby in another row, or the scan_en tree's
changed leaf net) before the stage runs again.

The reroute ended with no violation after its last pass and no antenna violation (``FLW-0071``), 1 h 43 min
after the stop. The final stage then read, with the extracted wires at both corners:

.. code-block:: text

   Design area 32472 um^2 50% utilization.
   [INFO FLW-0031] final: WNS -126.7 ps, TNS -355.8 ps, hold -1.5 ps

==========================  ========================  ========================
Final stage, slow corner    full-05 without ECO       full-05b (ECO, rerouted)
==========================  ========================  ========================
WNS                         -57.4 ps                  -126.7 ps
TNS                         -1.49 ns                  -0.36 ns
Failing units               ingress 111 endpoints     ingress 6, staging FIFO 4
Hold (worst of both)        -17.5 ps                  -1.5 ps
Routing violations          1                         0
==========================  ========================  ========================

The repair's 21 clones made the worst path worse once every net was routed again: from
``u_ingress.i0_sid_lane[7]_reg`` its QN now drives 9.4 fF at 125.7 ps of slew (118.3 ps) into two BUFx4 clones of
fanout 5 (80.5 and 64.2 ps), to ``u_ingress.ready_heavy_q_reg/D`` at -126.7 ps. The repair had judged them on the
old wires, and the whole reroute gave the nets other wires. So an ECO whose routing falls back to a whole reroute
has to repair again on the new wires; the stage as it stands does one round. The hold, routing and total
negative slack gains stand.

Sign-off's slack and electrical checks on the patched database (``signoff run --only slack,clocks,electrical -j 12
--out build/signoff/eco_timing`` in full-05b's clone, 643f265):

.. code-block:: text

   fail setup/func/SS: -0.1267 ns (at least 0), u_ingress.i0_sid_lane[7]_reg/QN to u_ingress.ready_heavy_q_reg/D;
        10 of 46186 endpoints miss, by 0.3506 ns in all
   fail hold/func/FF: -0.001545 ns (at least 0), u_ingress.c1_sid[4]_reg/QN to
        u_ctx_pipe.u_ctx_bank3.u_macro/addr_in[2]; 1 of 46184 endpoints miss
   fail slew/func/SS: 3 pins over; worst _185287_/A 0.3292 ns (at most 0.32)

So against full-05 without the ECO stage: setup worse (-126.7 against -57.4 ps) but on 10 endpoints instead of
111, hold from -17.5 ps at SS to -1.5 ps at one SRAM address pin at FF, and 3 pins over the slew limit instead
of 1. The clocks check had not finished when this was written, so the port registers' spread after the
unbuffering is not measured; nor were drc, lvs, ir and the other checks run on this database.
