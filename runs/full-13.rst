full-13: the layout of mend-02's RTL
====================================

full-13 is a clean clone of fe8d79d, the RTL with every mend of the RTL freeze including mend-02's idle-flush
aging and near-limit pacing, taken through the flow of that commit with ``make route THREADS=8``; the stages after it are below.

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

Sign-off, own checks and hand-off checks
----------------------------------------

``make record THREADS=14`` on this final database, with the pending rows of 0dfca7f (full-12's setup row at SS
and hold rows at FF and TT), read SIGNOFF FAIL: 26 checks passed, and two failed.

- slack: every item passed in both modes at SS, TT and FF, and the three pending rows failed for having nothing
  under them. Setup at SS in the functional mode +0.5 ps (``u_stage_fifo.fetch_bank[1]_reg/QN`` to
  ``head_word[0]_reg/D``); hold +5.9 ps at SS, +5.4 ps at TT and +2.8 ps at FF, all at the scan link
  ``u_ctx_pipe.entry_data[116]_reg/QN`` to ``entry_data[245]_reg/SI``; output hold +41.2 ps at FF.
- clocks: clock-pin slew at TT 75.97 ps against 60 at 5 of 23,057 pins, worst ``u_ctx_pipe.sweep_busy_reg/CLK``,
  in both modes. Port registers lie within 41.5 ps of the mean at SS (50 allowed), 32.3 at TT and 32.2 at FF.

The other figures of that run: IR drop VDD 2.60% (18.2 mV) and VSS 2.65% (18.5 mV); power 104.2 mW on the
workload at TT (the SRAMs' typical-only views make it an estimate); no routing violation, open or short; LVS
clean (693 ports, 144,011 nets; the kit has no LVS deck, so the GDS's metal was traced to the cells' pins); the
DRC deck ran on 139 of the die's 693 windows; 119,560 cells at the size check; cell area 21,121 um2; 1,127,600 um
of wire. Equivalence, gate-level simulation, coverage, mutants, electrical, SDC and exception checks passed.

The five slow pins were read again with OpenSTA at TT on the final SPEF (a script outside the repository):
``clknet_leaf_1098_clk``, a BUFx12 at x = 128.6 um whose output slew is 19.1 ps, drives two gate copies beside it,
one flip-flop at x = 137.6 um and four flip-flops at x = 84 um, whose clock pins read 75.7 to 76.0 ps; the fifth,
``u_ctx_pipe.entry_data[238]_reg``, reads 71.7 ps, 45 um from its gate copy
``g_entry[2].u_entry_gate.u_cell_leaf4``. The tree database (``5_0_tree.odb``) already had these leaves so; the
tree stage's regrouping reaches 20 um from a leaf's buffer, so the far sinks come from the tree builder's
clusters or the gate copies, and which one was not looked into. No stage of the flow times TT.

``make -k own-checks THREADS=4`` on the same build, beside the record: Vt mix 2.42% SLVT (3,442 of 142,232
cells), GDS 55,779,634 shapes on 39 layers with none above M7, four-state reset pass on the RTL and the netlist
in all three runs, idle power 11.91% of full load, scan flush pass on 8 chains (longest 3,293 flip-flops), and
the hand-off checks: abstract with 691 signal pins and 131 M7 straps equal to the database, pin order equal,
no layer above M7 in the GDS or the abstract, and the eight Liberty models' 1,994 (func) and 2,004 (shift) port
arcs within 1 ps and 5 ps of STA. All passed.

Leaf stage trial (e4e4afe)
--------------------------

The leaf stage (``flow/leaf_split.tcl``) ran on the ECO's database with its extraction, outside make, with the
logic of e4e4afe. It found 2 leaf nets with register clock pins over 60 ps among 23,066 at TT: it gave the four
far flip-flops of ``clknet_leaf_1098_clk`` to a BUFx12 copy at (83.7, 17.6) um and ``entry_data[238]_reg`` to a
clock-gate copy at (83.3, 17.8) um, each fed from its driver's input net, and took up 111 nets. The detailed route
with the other wires kept stopped in its first attempt with DRT-1231 at ``u_ctx_pipe.entry_data[469]_reg/D``, 87
um from the nearest copy; the second attempt, with that pin's net taken up too (2,045 nets), ended with no
violation after its eighth pass (11,563, 1,279, 666, 27, 6, 6, 4, 0), in 15 min 51 s at eight threads, with
1,127,520 um of wire and no antenna violation.

The trim stage on it then read setup -19.9 ps and hold -20.1 ps; 13 swaps took setup to +0.4 ps, and hold stayed
at -20.1 ps at FF, from ``u_ctx_pipe.sweep_address[6]_reg`` through the copy to
``u_ctx_pipe.u_ctx_bank1.u_macro/addr_in[6]``, with ``entry_data[94]_reg/SI`` at -10.5 ps and four more bank 1
inputs below zero. The copy clocks its flip-flops at 224.1 ps at FF, earlier than the leaf did, since it hangs
on the net before the leaf's buffer: that path's hold fell by at least 22.9 ps, as it had at least the +2.8 ps
of the whole block before. Its clock slew at TT was not measured and no sign-off ran on it. The final
stage and the GDS of this trial were stopped, and full-13's final database was restored from the copy taken
before the trial; the stage is off by default since 2a8c93c.

Record run on the final database
--------------------------------

``make record THREADS=14`` on the restored final database, with the pending rows of 2a8c93c (the three rows
removed and a row for the clock-pin slew at TT), read SIGNOFF OPEN: 27 checks passed and clocks is open under its pending row (the same 75.97 ps at 5 pins); slack passed all 36 items, and every other figure equals the first run's. Its figures are in runs/signoff.csv.

``make picture`` drew the final database (full-13-layout.png, generated by flow/picture.py) and the global-route
usage: 64.7% mean over the die and 82.4% over the staging block, no cell over 100%.
