full-13: the layout of mend-02's RTL
====================================

full-13 is a clean clone of fe8d79d, the RTL with every mend of the RTL freeze including mend-02's idle-flush
aging and near-limit pacing, taken through the flow of that commit with ``make route THREADS=8``. Its ECO stage,
final stage and sign-off have not run yet.

Synthesis gave 131,158 cells (the synthesis log's count, 29,952 um2), against 126,436 for full-12's RTL; the
fourth stream table of mend-02 adds 1,024 flip-flops and the scan chains grew to 3,292 and 3,293 flip-flops.

=============  ==========  ===========  ==========  ==========================================
Stage          WNS (ps)    TNS (ns)     Hold (ps)   Failing endpoints by unit
=============  ==========  ===========  ==========  ==========================================
placement      -202.5      -37.85       12.7        ingress 463, boundary 5
clock tree     -24.0       -0.70        8.4         ingress 86, staging 4, idle flush 1, egress 1
global route   -30.8       -0.42        10.0        ingress 28, egress 1
=============  ==========  ===========  ==========  ==========================================

The figures are the flow's STA at SS in the functional mode, hold at the repair's corners. At placement the
worst paths run from ``u_ingress.c1_config_reg`` to ``u_ingress.ready_light_q_reg`` and ``ready_heavy_q_reg``
(30 levels) and to ``c1_data``, where full-12's placement had the data inputs' first-beat checks at -127.8 ps. The clock tree stage's repair took them to -24.0 ps, against full-12's
-28.9 ps. Global routing had no overflow, used 22.9% of the resources (full-12: 22.2%) and 1,373,485 um of wire
(full-12: 1,325,127 um); its repair cloned 8 cells, inserted 29 hold buffers and warned that setup and the hold
margin were not met everywhere (RSZ-0062, RSZ-0064).

Detailed routing started at eight threads after global routing and died with its session in its second pass. It
ran again from the same global-route database in a clone of c53cbe0, whose flow differs from fe8d79d's only in
the ECO stage, the trim stage and documents, so no earlier stage ran again (the stage stamps held). It ended with
no violation after its eighth pass (1,296, 166, 16, 8 and 8 after passes 3 to 7), in 54 min 53 s at eight threads,
with 1,126,764 um of wire and 1,738,054 vias, and the antenna check found no net in violation.

The ECO stage, the trim stage, the final stage and the GDS then ran with ``make gds THREADS=8`` on the flow of
3055ffc, whose ECO adds delay cells at the scan inputs of registers whose clock net the ECO changes.

ECO stage (``build/flow/logs/eco_1.log``, ``eco_route_1.log``):

- on the extracted routed wires before any change: setup -7.8 ps, hold -25.5 ps
- port registers from 42 ps early to 68 ps late; 33 of 1,594 delayed by 13 buffers, 211 brought forward, 2 late
  ones moved ahead of a port buffer; 9 SRAM clock buffers moved onto stack columns; useful skew found no register
  short of setup; setup after sizing +0.8 ps as judged
- hold repair: 796 delay cells, each moved beside its loads; then 86 HB1xp67 cells at 44 scan inputs of the 35
  registers with a new clock net, none left short of the 40 ps margin as judged
- 903 cells new, resized or moved; the route of every signal wire ended with no violation after its twelfth pass
  (87,569 after the first, 28 after the eighth and ninth, 1 after the tenth and eleventh), in 1 h 07 min at eight
  threads; the antenna check found no net in violation

Trim stage (``logs/trim.log``): on the ECO's routed wires setup read -19.7 ps and hold +2.8 ps; 13 cells went to
SLVT in the first setup round, none was undone, and setup read +0.5 ps with hold unchanged.

Final stage (``logs/final.log``): WNS +0.5 ps, TNS 0.0 ps, hold +2.8 ps, the flow's STA on the final stage's
extraction at both repair corners; design area 33,898 um2 (52% of the core). The GDS wrote with no error.

Sign-off (``make record THREADS=14``) started on this final database at 19:15 and had not finished when this was
written, so full-13 has no sign-off figure yet, and no own check or hand-off check has run on it. Figures that
follow from here are the flow's, not sign-off's.
