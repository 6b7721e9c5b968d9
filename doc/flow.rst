Catamarca-RAE implementation flow
=================================

The flow is a chain of OpenROAD and Yosys scripts under ``flow/``, one make target per stage. Each stage writes a
database under ``build/flow`` and reruns only when the hash of its inputs, scripts and settings changes. Stages up to
placement time the slow corner alone; from the clock tree on, every stage times the slow and fast corners together.
The SRAMs have a typical view only, which both corners use under the SDC's 10% derate. Release 1.0's build, stage
by stage with its figures and times, is recorded in runs/release-1.0.rst.

=========  ==========================  ================================================================================
Target     Database                    What it does
=========  ==========================  ================================================================================
synth      synth.v                     Yosys with ``read_slang``, LVT mapping, flip-flop names kept, ``reset_flops.txt``
floorplan  2_floorplan.odb             outline, SRAM columns, pins, taps, scan flip-flops, root clock gate at the pin
pdn        3_pdn.odb                   M1 rails, M7 straps, SRAM grids, then wide M6 straps on their rails
place      4_place.odb                 port buffers, global placement, input buffers to pins, tie cells, repair
stitch     4_stitch.odb                eight scan chains by location, ``scan_chains_placed.txt``
tree       5_0_tree.odb                clock tree, gates regrouped and copied to leaves, SRAM clocks, leaves split to
                                       the clock-pin slew, chains by leaf, balance, port registers to the mean
cts        5_cts.odb                   constraints again with the tree, setup and hold repair at both corners
grt        5_1_grt.odb                 global routing, branch gap measured, repair on its parasitics
route      5_2_route.odb               detailed routing on M2 to M7, fill, antenna check
eco        5_3_eco.odb                 port registers trimmed and repair on extracted parasitics, changes routed
trim       5_4_trim.odb                threshold-voltage swaps on extracted parasitics, no wire changed
final      6_final.odb                 DEF, Verilog, extraction (``6_final.spef``) and final timing at both corners;
                                       clock-pin slew at TT and SS, which stops the flow over 60 ps at TT
gds        6_final.gds                 KLayout stream with the seven-metal layer map
=========  ==========================  ================================================================================

``make signoff`` runs the chain to the GDS, then ``signoff run signoff/catamarca_rae.toml`` and the project's own
checks on the same views.

Synthesis
---------

Each flip-flop takes the name of the bit that it drives, so that sign-off pairs it with the RTL register. Synthesis
runs with ``-nordff``: otherwise a register fed from a constant table merges into the table's read port and comes
back from ``memory_map`` under a generated name, as 64 flip-flops of the two CRC units did (runs/logic-01.rst).
The block has no inferred memory, so only such tables see the option. Synthesis also writes ``reset_flops.txt``,
the flip-flops whose synchronous reset input is a unit's reset port (``rst_n``, or ``ref_rst_n`` in the reference
timer), for the scan stitcher.

Every data input gets a buffer, which the placer pulls towards the input's loads, so that the neighbour's driver
would drive the long wire (25 fF and 126 ps of slew on ``in_keep[31]`` in full-01). After global placement each
such buffer moves to its pin, and detailed placement legalizes it there.

Global placement is timing-driven. At overflows of 64% and 20%, outside its routability passes (60% to 30%), the
placer rebuffers and resizes the netlist and weights the nets of the worst paths. This also takes out ABC's
buffer trees, which synthesis builds for every net of more than ten loads before any location is known. A single
reweight at 50% fell inside the routability passes and never ran, and the placed staging FIFO then missed by up to
287 ps on such trees.

Yosys ties every constant to one shared cell of each kind. Placement gives each load a tie cell of its own beside
it (``repair_tie_fanout``), since the shared net spanned the die with 156 loads and 2.2 ns of slew, and electrical
repair leaves tie nets alone.

Power grid
----------

The grid is M1 rails under every row, vertical M7 straps (0.544 um, a VDD and VSS pair every 5.4 um) and
horizontal M6 straps (0.288 um, a pair every 2.16 um), both shared with signals. The rails reach M7 through a via
stack at each crossing, with every cut on an 80 nm pitch so that V6 cuts stand 48 nm apart (the kit asks 45).
Each stack is three cuts across (0.19 um), so that the stacks' columns take about as many M3 and M5 tracks as
the old grid's did at half the pitch.

pdngen lets no M6 strap lie over a rail, even one of the rail's own net: each such strap blocks the rail's stacks,
and pdngen stops with PDN-0179. Between two rails only the narrowest M6 width fits beside the stacks' pads, and a
0.032 um strap has 11.9 ohm/um with sign-off's sheet resistance, so the first grid (full-01, 49.8% drop) could not
spread current between its M7 straps. ``flow/pdn_straps.tcl`` therefore adds the M6 straps after pdngen, each centred
on a rail of its own net, whose stacks pass through it. A 0.288 um strap keeps 0.099 um from the other net's stack
pads on the neighbouring rails, where the kit asks 0.072 um beside a wide wire. The straps cross the SRAMs, cut
wherever a shape of the other net stands within 0.08 um, and join their own net's M7 straps at each crossing by two
rows of six V6 cuts either side of the stack's own row. A segment that meets no M7 strap is left out.

Sign-off feeds each net at points on its own M7 straps on a 50 um grid (signoff/power_sources.toml, generated by
``make power-sources``). The grid is centred on the core with as many points each way as 50 um steps fit, rounded
(6 by 4), so that every point serves about 50 by 50 um and no edge is left without one.

The grid's commands stand in ``flow/pdn_grid.tcl``, which the pdn stage sources. ``make ir-estimate``
(``scripts/ir_estimate.tcl``) builds the same grid on a database with placed cells, by default the pass's
``5_1_grt.odb``, and solves it outside sign-off. It takes the pitches from ``PDN_M6_PITCH_UM`` and
``PDN_M7_PITCH_UM``, sign-off's workload power per instance from ``IR_POWER`` and the feed points of
``signoff/power_sources.toml``, and prints the worst and mean drop of each net at the cells. Clock tree cells
that are still dont_touch are connected to the grid first, because ``global_connect`` skips them.

The pitches come from such solves of full-02's placed cells (runs/pdn-02.rst). The M7 pitch matters most,
since each point feeds one strap and the current spreads from it over the M6 crossings. The 5.4 um M7 pitch
takes about a quarter of the M7 tracks, and the technology LEF allows M7 no wider than 0.544 um. With M6 at
3.24 um, ``make ir-estimate`` on full-02's global-route database gives 2.84% on VDD and 3.05% on VSS, so VSS is 0.05
points over the limit. M6 at 2.16 um gives 2.60% and 2.78% and costs no rail stack, since the M6 straps join M7 by V6
alone, so the flow uses it for the passes after full-04. These are estimates, and sign-off has not measured the grid.

Scan stitching
--------------

Seven chains run in the core domain and one in the reference domain. Each core chain takes a stripe of flip-flops
across the core, in the order of its ports on the south edge, and runs up the stripe's left half and back down its
right half in bands of 5.4 um, so both ends lie near the ports. ``scan_in`` gets an input buffer at its pin and
``scan_out`` keeps the output buffer that drove the RTL's tie. No chain ends on a synchronizer's first stage, and
each ends on a flip-flop that a synchronized reset clears (``reset_flops.txt``) and that stays 0 or 1 at every
checked cycle of the three four-state runs, both of the RTL and of the synthesized netlist (``known_flops.txt``,
written by ``scripts/known_flops.py``), so that ``scan_out`` is known after reset in functional mode. The last
such flip-flop in the chain's order moves to the end. Being cleared is not enough, because a pipeline register
such as ``u_boundary.b3_item`` is cleared by reset and loads the unreset contents of the stage before it one edge
after the release. Two such chain ends left ``scan_out[2]`` and ``scan_out[4]`` of full-05's final netlist unknown
for 1,194 cycles in the four-state check. The RTL runs alone are not enough either, as RTL simulation resolves
some unknowns that the gates pass on. ``u_boundary.c2_item[3]`` stays known in the RTL runs but not in those of
full-05's synthesized netlist.
The SDFH scan flip-flop has only QN, so every link inverts, which the flush simulation allows for.

Once the tree is built, the tree stage groups each chain's flip-flops by clock leaf, in the order in which the
chain first reaches each leaf, and keeps the chain's last flip-flop last. Neighbours on different leaves need hold
buffers on their scan link; on the full-01 database the grouping took the tree stage's hold misses at SI from
1,152 to 210 (runs/cts-05.rst). The tree stage writes the final ``scan_chains.txt``.

Clock tree
----------

The tree builder balances a gated net's own tree against the rest of its clock only coarsely. Left to itself it
clocked the design from 345 to 784 ps at the slow corner and needed 25,565 hold buffers (runs/cts-01.rst). The
flow therefore builds the tree for the flip-flops alone. Each local gate's flip-flops move onto the gate's own clock
for the time being, and after the tree a copy of the gate goes to every leaf that clocks any of its flip-flops, sized
to that leaf's share. Before the copies are made, a gated flip-flop moves to another leaf within 20 um that
already clocks more of its gate's flip-flops and has fewer than 26 sinks, so that fewer copies serve the same gates.
On the full-01 database that took the copies from 6,407 to 3,271 and the cts stage's hold buffers from 14,506 to
9,099, most of them in the staging FIFO's crowded area (runs/cts-04.rst, runs/cts-06.rst). A gated flip-flop then
lags its ungated neighbours by one gate delay, about 25 ps. The copies
keep the gate's enable and test enable, so the logic is unchanged, which sign-off's equivalence check confirmed
on the netlist after global routing (runs/logic-01.rst).

The root gate stays alone at the root, beside the ``core_clk`` pin, and is sized to ICGx4. The tree builder balances
the free-running registers only against the root gate's clock pin, so the flow adds buffers ahead of the free
branch's trunk until the mean arrivals of the two branches at the slow corner agree. The tree stage measures them
on placement estimates, and the global-route stage measures them again on the global routes (``flow/clock_branches.tcl``).
It no longer adds trunk buffers there. Once a stage has parasitics, a cell made in odb leaves the estimator with
stale nets and the next repair stops with EST-0104, and ``insert_buffer``'s legalizer crashed on the same database
(full-04, runs/full-04.rst).

The registers on port paths must lie within 30 ps or 5% of the period of the mean arrival, which is also where
the port budgets count from. The tree builder balances each branch on its own, so on full-01's global-route
database the ingress registers ranged from 67 ps early to 58 ps late. After the balance, the tree stage puts buffers
between a leaf and its early port registers, one for each whole buffer delay of their mean lead, and moves a gate copy that clocks late port registers to an
earlier leaf nearby (``flow/port_clocks.tcl``). The global-route stage measures them again on the global routes. The
ECO stage trims them once more on the parasitics extracted from the routed wires, before its repair, since the
routed clock moves them again (full-04's ingress group was 34 ps early at global route).
In the functional mode the cells still time SI and drive ``scan_out``, so sign-off also counts each chain's first
and last flip-flop as a port register. ``flow/port_clocks.tcl`` counts only the data ports; the ECO stage adds the
scan ports to its count (``flow/eco.tcl``), after full-12's sign-off found the first flip-flop of chain 5 109.9 ps
after the mean behind its write gate's copy. The tree and global-route stages still count the data ports alone.

``scan_en`` reaches every scan flip-flop's and every clock gate's SE pin. The place stage buffers it like any
other net, and the gate copies then hang on those nets wherever their original gate did. Once every copy exists,
the tree stage removes the net's buffers and builds a tree of its own (``flow/test_enable_tree.tcl``): the loads
are split in halves along the longer side until each group has at most 24, each group gets a BUFx4 at its centre,
and the BUFx4 inputs are grouped the same way by tens under BUFx8 until ten or fewer remain on the port buffer.
The cts stage's electrical repair then buffers the few long top-level wires.

A gate copy for more than 16 flip-flops spread over more than 28 um is split in two along the longer side of its
group, since three ICGx4 copies for 26 flip-flops over 33 to 48 um read up to 66.1 ps of clock-pin slew at TT
in full-05, against 60. The tree builder can also leave a flip-flop on a trunk net among the next level's
buffers, where full-05's one such register read 87.7 ps. The tree stage moves each one to the nearest leaf of its
own tree.

The specification builds the tree to meet 60 ps of clock-pin slew at SS, which covers the limit at TT. Each step
above changes what a leaf drives, and each can leave a sink far from its leaf's driver: the builder's clusters,
the move of trunk sinks to the nearest leaf, the regrouping, the gate copies, and the port registers' gate moves
below. The tree stage logs, after each of these steps, how many clock pins stand more than ``CTS_LEAF_REACH_UM``
(30 um, Manhattan) from the pin that drives them, and the farthest (``FLW-0197``). Once the leaves are complete,
and again after the port registers' buffers and gate moves, it mends them (``flow/clock_leaves.tcl``). A leaf is
split where one of its clock pins (a flip-flop's, an SRAM's or a clock gate's) reads over ``CLOCK_PIN_SLEW_PS``
(60 ps) at SS, or stands beyond that reach. The sinks nearer the offending pins' centre than the driver move to a
copy of the driver (a BUFx12, or a gate copy with the same enable and test enable) at their centre. The copy is fed
from the driver's own input nets, so its sinks stay at the leaf's depth in the tree; the cts stage's hold repair
follows. A split is followed by legalization and a new estimate, for up to ``CTS_LEAF_ROUNDS`` (4) rounds, and the
stage stops with ``FLW-0196`` if a pin is still over the limit or beyond reach. Slew is judged here on placement
estimates with the kit's own clock wire figure (51 ohm/um), not the M5 figure by which the stage times insertion
delay, since a leaf's wires are routed on the low layers at its sinks.

The final stage reads the slew at every register, SRAM and clock-gate clock pin on its extracted wires, at TT and
at SS, each in a session with that corner's Liberty alone (``flow/clock_slew.tcl``, ``reports/clock_slew_TT.txt``
and ``clock_slew_SS.txt``). A register or SRAM clock pin over 60 ps at TT stops the flow before the GDS, so that
sign-off is not the first check to see it. SS and the clock gates' own pins are reported, not judged.

Each SRAM's clock pin loads 25 fF, so it gets a buffer of its own beside the leaf buffer nearest its pin, fed from the
same net. The tree uses BUFx12 on M5 wires, whose resistance the flow sets in place of the kit's clock figure.
Two SRAMs that share a leaf get two BUFx12 beside each other and beside the leaf buffer, and their current then
runs along the same M1 rails to the stacks. In full-12 the buffers of staging banks 0 and 1 stood 2.4 um from the
nearest stacks, and the VSS rail under them read 21.7 mV of static drop (3.099%) where the rows around read about
16 mV. The ECO stage therefore moves each SRAM buffer onto the nearest free place centred on a stack column
(a VSS strap and its VDD neighbour), on a row whose rails no other clock buffer within 2 um uses
(``flow/supply_columns.tcl``). The tree stage still places them beside the leaf.

Timing repair
-------------

After the tree the SDC is read again with ``::clock_tree_built`` set, so port budgets count from the tree's mean
arrival. The flow leaves ``scan_en`` and ``test_mode`` free during repair, so that shift paths get hold repair. The
functional mode gives the scan ports the ingress budget, so scan links are repaired at the core clock's period.
Sign-off reads the SDC as written, one mode at a time. Setup is repaired at the slow corner and hold at both, with a 10 ps hold margin, after
the tree, after global routing and on the routed database. During repair after global routing and in the ECO stage, the
tree's buffers and inverters are dont_touch, so that repair neither resizes them nor swaps their threshold voltage;
they are released right after repair, since ``global_connect`` leaves the supply pins of dont_touch cells alone.
Electrical repair after global routing aims 30% under the slew limit and 20% under the capacitance limits, because
the routed test-enable nets of the gate copies exceeded the limit where the global routes had passed.

Setup repair starts in the cts stage, since the place stage repairs only slew, capacitance and fanout. Read on the
tree database before repair, the placement estimate is 39 ps better than the global routes at the worst endpoint
(-547.9 against -586.8 ps) and has half their total negative slack, so the cts stage's repair works on real misses
(``make estimate-compare``, runs/repair-01.rst).

The ECO stage runs in rounds (``flow/eco.sh``, one by default, ``ECO_ROUNDS``). Each round extracts its input database with the
kit's rules in a session of its own (``flow/eco_extract.tcl``), then reads the database again and the SPEF into
both corners, as the final stage does. Extraction rewrites the wires of the database it runs on: on full-02's
routed database every sampled net came out with about half its wire length and a fifth of its wire entries, and a
detailed route in that same session found 7,054,474 violations after its first pass (runs/eco-01.rst). The round
then trims the port registers, repairs slew, setup and hold, and legalizes with every cell locked except the new
and resized ones. Setup repair there only sizes cells, swaps threshold voltages and swaps pins, since the route
that follows gives every net new wires and clones judged on the old ones made full-05b's worst path 114 ps worse
(runs/eco-01.rst); hold repair has a margin of its own, ``ECO_HOLD_MARGIN_PS``. The same route moved the worst hold slack by
11.5 ps on full-05b, but at a 20 ps margin full-07's routed database had 15,777 endpoints to repair, against
418 at 10 ps, since every earlier repair leaves its endpoints just above 10 ps; the margin stays at 10 ps. The repair
puts each delay cell at its driver and judges the nets it makes with no wire, so each new delay cell then moves to
the centre of its loads' pins before legalization, and the old driver keeps the long wire. Scan inputs at registers whose clock net the round changes (the port-register trim's delayed and pulled registers, and the registers that drive them) then get HB1xp67 delay cells at the pin until their hold slack reaches ``ECO_MOVED_HOLD_MARGIN_PS`` (40 ps), as long as their setup slack stays above ``ECO_MOVED_SETUP_FLOOR_PS`` (150 ps). The repair judges those new clock nets with no wire, and the route then takes hold from such links: up to 30.5 ps in full-12m (u_ctx_pipe.entry_data[413]_reg/SI from 19.8 to -10.7 ps at FF), while over all 21,993 scan inputs it moved hold by less than 1.5 ps at the first and ninety-ninth percentiles (runs/full-12m.rst). In full-13 the step added 86 delay cells at 44 scan inputs of 35 registers (runs/full-13.rst). Between setup and hold repair, registers that sizing left short of setup get delay buffers at their clock pins
(``flow/useful_skew.tcl``, ``ECO_USEFUL_SKEW``), one at a time, each timed again, while a port register stays
within 40 ps of the mean clock arrival at SS (the specification's band is 50 ps), the paths that it launches keep
30 ps of setup slack and its D pin 12 ps of hold slack; then sizing runs once more. On full-07's routed database
the six ingress port registers that sizing left at up to -34.1 ps took eight buffers, and the estimate before
routing read -5.7 ps (-3.1 ps after the second sizing). Once routed, the clocks held, but the final stage read
-34.6 ps: the sizing's gains judged on the old wires did not survive the route of every wire, and a path into a
staging bank that was met before fell to the worst (runs/full-07.rst). The nets of new or moved pins lose their wires, and so do the nets on every cell within a micron
of a changed cell in its own row or the rows beside it, and all of them are routed globally
(``flow/eco.tcl``). The detailed route, fill and antenna check follow in a session of their own
(``flow/eco_route.tcl``), which takes up every signal wire and routes the round's global routes again. With the
unchanged wires kept, the router stopped with DRT-1231 (a pin without an access point, with a kept wire ending on
it) on nets that the ECO did not touch, in every first attempt on this block: full-02 and full-05
(runs/eco-01.rst), full-05b (runs/eco-02.rst) and full-06's first round, at scan-enable pins and, once every
test-enable leaf net was taken up as well, at D pins of flip-flops whose row neighbours the ECO had not changed.
Retries with the named pins' nets taken up stopped again at new pins every time (twice in full-05b's round,
twice in full-06's, 42 and 44 minutes a retry there). A route of every wire from the guides is what a retry in
the stopped session would do anyway, since the stopped router has already taken up every wire (full-05b: 1 h 43
min). A later round that stops in its repair leaves the last routed round as the stage's result, since a third round over full-05b's database stopped there with RSZ-0074 (runs/eco-02.rst). A second round judges the first round's new wires: on full-05b the first round's clones, placed
on the old wires' parasitics, read 126.7 ps of setup miss once routed (runs/eco-01.rst). Since each round's route
became a whole detailed route, the stage runs one round unless ``ECO_ROUNDS`` asks for more; a second round has
not run since. A trial that kept the routed wires of nets under 40 ps of setup slack that the round did not change (84857f3,
full-08 in runs/full-08.rst) cut its violation count faster than the route of every wire in its first passes, then
stayed at 25 to 27 violations from its twentieth pass on; it was stopped in its 33rd pass with no timing known,
and the stage here is 74300d0's. A run that stops part way, with the session or the machine, starts again at the round and step
where it stopped: each round's global-route and routed databases carry a key file that hashes the stage's stamp,
the round's number and the previous round's key.

The trim stage (``flow/vt_trim.tcl``, ``TRIM``) then works on the routed wires of the ECO without changing one. An
LVT cell and its SLVT twin share their footprint and pins, so a swap keeps every wire and the parasitics
extracted from them. Along the worst path to each endpoint that misses setup, cells go to SLVT until the
endpoint meets its check, and along paths that miss hold, cells go back to LVT; a swap that takes the other
check below where it stood, or below zero, is undone, and clock cells are left alone. On full-12's final
database, run outside make with the script as first committed, nine swaps took setup from -22.2 ps to +0.8 ps, and the hold miss
of -13.0 ps on a scan link stayed, since that path has no SLVT cell.

Routing and views
-----------------

Signals route on M2 to M7 and clocks on M4 to M7. The kit's pin via (VIA12) ends its M2 pad 5 nm past the cut.
The kit's DRC deck counts only a longer end as an end cap, and two uncapped V1 cuts need 30 nm corner to corner
(V1.S.3). pdngen ends the rail stacks' M2 5 nm past their outer V1 cuts too, and in full-05 the router set pin vias
on the first M2 track 28.5 to 29.2 nm from them, which gave 169 V1.S.3 markers. The grid stage therefore gives the
stacks' V1 via an M2 end of 6 nm (``flow/pdn_grid.tcl``), so such a pair needs only 27 nm (V1.S.4), which the first
track always leaves. This changes the block's own via definition in the database, and the kit's files stay as the
stack script leaves them. Plain fillers of each threshold-voltage flavour follow detailed
routing, as in the stock flow. They hold only the M1 rails, so they cannot break spacing to the routed wires as
decoupling cells could. The kit has no antenna diode, so the router's own layer changes are the only
antenna repair. The GDS is streamed from the DEF with a run-time copy of the kit's technology file that names each
LEF by absolute path; the SRAMs have no layout, so their cells stay empty.
