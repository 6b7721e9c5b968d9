full-05: denser M6 straps, HB hold cells, planned scan_en tree, ECO stage on
============================================================================

A clean clone of d4cff22, started with ``make -k signoff handoff THREADS=8 DRT_END_ITERATION=30 SIGNOFF_ARGS=--record``
and so with the ECO stage on. Before its tree stage the clone was brought to 66c6b6f, which changes the tree stage
alone (the planned ``scan_en`` tree) and records; no earlier stage ran again. The session ended in its global-route
stage, and the next one resumed it in the same folder with ``make -k signoff handoff THREADS=8
SIGNOFF_ARGS=--record``, so from global routing on with the flow's default of 64 routing passes at most. The tree
stage ran again on resuming (its stamp had changed, for a reason we did not find) and wrote the same database, so
the cts stage was not repeated. Before the ECO stage the clone was brought to 54a7956 (the ECO stage's extraction
in a session of its own, runs/eco-01.rst), which changes that stage alone and records. Against full-04 it has M6 straps
every 2.16 um (runs/pdn-02.rst), hold repair with the HB delay cells (runs/stage-01.rst), the planned ``scan_en``
tree, the global-route stage that only measures the branch gap, and the ECO stage's port trim.

.. code-block:: text

   [INFO FLW-0086] M6 straps and their M7 vias: VDD 148 5415 VSS 148 5423
   [INFO FLW-0031] place: WNS -518.3 ps, TNS -628686.1 ps, hold 12.3 ps
   [INFO FLW-0095] tree: scan_en 23754 loads, 409 buffers removed, 1170 added in 4 levels
   [INFO FLW-0079] tree: port registers from 15 ps early to 62 ps late, 1 more than 30 ps late
   [INFO FLW-0031] cts: WNS -59.6 ps, TNS -263.5 ps, hold 5.4 ps

==================================  ======================  ======================
After the cts stage                 full-04                 full-05
==================================  ======================  ======================
WNS, TNS                            -63.6 ps, -0.38 ns      -59.6 ps, -0.26 ns
Hold (10 ps margin)                 -44.0 ps                +5.4 ps
Cell area                           32,309 um2 (49%)        32,032 um2 (49%)
Staging channel cells, hold cells   9,608, 3,291            7,523, 1,196
Staging channel density             51.7%                   45.3%
==================================  ======================  ======================

Global and detailed routing
---------------------------

.. code-block:: text

   [INFO FLW-0063] grt: free branch 14 ps early, 0 buffers; means now clk 498 core_clk_regs 484 ps
   [INFO FLW-0079] grt: after repair, port registers from 30 ps early to 69 ps late, 81 more than 30 ps late
   Design area 32437 um^2 49% utilization.
   [INFO FLW-0031] grt: WNS -63.0 ps, TNS -338.9 ps, hold 10.0 ps
   [INFO FLW-0071] antenna: 0 nets in violation after detailed routing

==================================  ======================  ======================
Routing                             full-04                 full-05
==================================  ======================  ======================
WNS, TNS at global route            -86.6 ps, -0.70 ns      -63.0 ps, -0.34 ns
Cell area at global route           32,805 um2 (50%)        32,437 um2 (49%)
Global-route usage, die / staging   67% / 86%               67.7% / 86.1%
Router's count after pass 0 to 4    105,522 36,953 33,552   106,836 31,128 28,077
                                    9,110 6,563             3,527 1,101
Staging channel, after pass 4       5,600 of 6,640          37 of 1,101
Last count                          2,150 after pass 12     1 after pass 60
                                    (stopped, no sign-off)
==================================  ======================  ======================

Detailed routing took 1 h 36 min on eight threads, 59.6 minutes of it in passes 0 to 2, then 3,527, 1,101,
461, 266 and 135 violations after passes 3 to 7, 27 after pass 12, 4 after pass 16 and 1 from pass 32 to the
last, pass 60, where the router ended. The one left is an M2 spacing between a net and staging bank 2's west edge at (215.0, 73.4) um,
where the pins are not. After the fourth pass, 882 of the 1,101 violations lay north of the staging block, 37 in
its channel and 15 over bank 3 (``scripts/drt_violations.py`` on ``drt_violations.rpt-4.rpt`` with the picture
data of the global-route database). In full-04 the channel held 5,600 of 6,640 at the same pass. The global-route
usage of the channel is the same in both (86%, ``runs/full-05-grt-staging.png``), so the load that stalled
full-04 was the cells' pin access, not the wires through the channel: the HB hold cells left 1,196 hold cells
there against 3,291.

Sign-off without the ECO stage (full-05n)
-----------------------------------------

The routed database went to the final views and sign-off without the ECO stage, in a copy of the build folder
(``/work/full05n``, a clean clone of 54a7956 on the same stage databases, ``make -k signoff handoff ECO=0 THREADS=6
SIGNOFF_ARGS=--record``), while the ECO stage ran in the pass's own folder. The final stage read WNS -57.4 ps,
TNS -1.49 ns and hold -17.5 ps with the extracted wires at both corners. Sign-off took 87 minutes on six jobs:

.. code-block:: text

   SIGNOFF FAIL catamarca_rae (not signed off): 19 passed; failed: grid, lvs, sdc; open: routing, ir, drc,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

grid, lvs and sdc failed only because nothing failed under their pending rows, which therefore left the list.

==================  ==================================================================================
Check               full-05 without the ECO stage
==================  ==================================================================================
lvs                 clean (metal and vias traced to the cells' pins; SRAMs as their LEF pins)
grid                every item passes
sdc                 every item passes
routing             1 violation: M2 spacing, net7459 against staging bank 2 at (215.0, 73.4) um
drc                 M6.AUX.3, 15 markers; V1.S.3, 169 markers (139 of 693 windows run)
ir                  VSS 3.016% at clkbuf_7_85__f_clk (271.7, 67.0) um; VDD 2.90% at clkload47 beside it
slack               setup -57.4 ps at SS, 111 endpoints, u_ingress.i0_sid_lane[29]_reg/QN to
                    u_ingress.ready_heavy_q_reg/D; hold -17.5 ps (SS), -10.0 ps (TT), -11.5 ps (FF), from
                    in_data[12] to u_ingress.skid_data[12]_reg/D
clocks              port registers up to 61.4 ps (SS), 57.2 ps (TT), 54.3 ps (FF) from the mean, worst
                    u_egress.out_data[20]_reg; clock-pin slew at TT 87.7 ps at u_ingress.i0_room[9]_reg/CLK,
                    32 of 20,840 pins over 60 ps
electrical          one pin over the slew limit: _186799_/A2, 324.4 ps against 320 at SS
power               105.5 mW (typical-only SRAM views, so an estimate)
==================  ==================================================================================

Reading the misses:

- M6.AUX.3 markers come in pairs 0.59 um apart in x. In the final DEF, the core M6 strap at y 91.80 um
  (``flow/pdn_straps.tcl``) runs from x 2.16 to 215.08 um, and staging bank 2's grid strap of the same width at
  y 91.72 um starts at x 214.488 and ends its via on the M7 strap there: the two overlap for 0.59 um, 0.08 um
  apart, and their union bends. The core straps are cut only for the other net's shapes; cutting them short of
  a same-net macro-grid strap, or setting the macro grids' M6 straps on the core straps' rows, removes the bend.
  The grid stage places them, so the change needs a new pass.
- V1.S.3 markers lie at the router's own V1 vias across the die, where the router's rules do not hold that
  corner spacing (full-02: 89 in its windows).
- The worst clock-pin slew is at ``u_ingress.i0_room[9]_reg/CLK``, the one register of the core clock that hangs
  on a trunk net of the tree (``clknet_2_0_0_core_clk_regs``, whose other 14 loads are leaf buffers), read from
  the final netlist; the other 31 pins over 60 ps were not read.
- The worst drop lies in the staging channel at (272, 67) um, where the clock buffers of the banks' holding
  registers gather; the estimate outside sign-off, on full-02's power, had read 2.78% for this grid.
- The late port registers are the egress ``out_data`` groups that the tree stage delayed with port buffers on
  placement estimates. The ECO stage's ``port_clocks::trim`` cannot pull them forward, since no gate copy drives
  them; since 643f265 it removes their buffers (``flow/port_unbuffer.tcl``). On this final database, in a scratch
  session with its SPEF, that moved 80 registers ahead of 6 buffers and took the worst from 61 to 35 ps late
  (the changed nets without parasitics of their own).

The own checks on the same final netlist: Vt mix passes (SLVT 2,300 of 132,776 cells, 1.73%); the GDS holds
56,236,517 shapes on 39 layers, none above M7; the idle-to-full ratio passes at 8.83% (standard cells 4.720 mW
idle against 53.447 mW on the workload, with the final SPEF, every pin annotated); the scan flush passes through
all 8 chains (longest 2,976 flip-flops). The hand-off views' own checks: the abstract's 691 signal pins and VDD
and VSS on 120 M7 straps equal the final database, the pin order file equals the final pins (east 302, north 68,
south 20, west 301), and neither the GDS nor the abstract holds a layer above M7. The four-state reset check fails twice. On the RTL, Icarus Verilog
cannot compile ``rtl/rae_ingress.sv`` since the ingress change of e02c433 to 804dcc2 (line 251, a packed struct's
member indexed by a loop variable in a function, an assertion in its elaborator); the RTL as frozen passed. On the
netlist, all three runs (together, gate_closed_start, reference_first) read ``scan_out[2]`` and ``scan_out[4]``
unknown for 1,194 cycles. Those chains end on ``u_boundary.b3_item[63]_reg`` and ``u_aligner.a7_control[62]_reg``,
which ``reset_flops.txt`` lists as reset flip-flops, on leaves of the gated ``clk`` branch; chain 0, whose end is
on the same branch, stays known. full-01's netlist, whose chains ended elsewhere, passed. Why those two stay
unknown is not yet read. The netlist miss stands in
signoff/pending. The RTL one is fixed in 9cb8b02: the loop builds a plain vector that is then assigned to the struct,
the unit is proven equal to the frozen RTL (``make equiv-ingress``, 214 register nets paired), and the check
passes in all three runs on the RTL.

The tree stage's hold misses before repair rose at ENA pins, from 135 to 602. That count is taken with the
port delays removed and the SDC as the tree stage first reads it. Read again on both tree databases with the SDC
as the later stages read it (``flow/sdc_check.tcl`` after placement parasitics, the clock propagated), in sessions
with the fast corner alone, the slow corner alone and both, no ENA pin misses hold on either database: the
clock gates' enables were never short, and the rise is not a repair load. The worst ENA hold slack at FF is
43.9 ps in full-05 (``u_ctrl.g_counter[6]``) and 49.1 ps in full-04 (``u_ctrl.g_counter[4]``), both at a
counter's clock gate from its own increment register.

The hand-off timing models of full-05n (``make handoff-check``, each mode and corner in a session of its own),
compared with STA on the routed database and the hand-off SPEF: setup and hold arcs equal STA at both corners
in both modes (624 and 620 to 624 arcs). Clock-to-output arcs miss the 5 ps bar: late at 702 of 750 at SS
(worst -28.4 ps, ``out_sid[6]``) and 150 of 750 at FF (-10.1 ps); early at 721 and 717 of 750 (worst 166.2 ps at
``in_ready`` in func at SS), which one arc an output cannot carry. The shift models' reset-to-output arcs differ
by up to 17.3 ps. The 17 views were written (``handoff: 17 views in build/handoff``).

Not run or not checked: the ECO stage on this pass (it was routing again at this record, runs/eco-01.rst) and
sign-off of the patched database.
