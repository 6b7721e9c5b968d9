full-14: the tree built to the clock-pin slew
=============================================

full-14 is the layout of the current RTL (fe8d79d, as full-13) through the flow of 711eda5, whose tree stage
splits clock leaves to the specification's clock-pin slew (``flow/clock_leaves.tcl``) and whose final stage
stops on a register clock pin over 60 ps at TT on the routed wires (``flow/clock_slew.tcl``). It was built from
a clean build folder on a new machine: ``make stitch THREADS=8``, then ``make gds THREADS=14``.

Synthesis, placement and scan stitching gave full-13's figures again: 131,158 cells, WNS -202.5 ps and TNS
-37.85 ns at placement, hold 12.7 ps, and eight chains of up to 3,293 flip-flops.

Tree stage
----------

After each step that changes what a leaf drives, the stage logged the clock pins more than 30 um (Manhattan)
from the pin that drives them (``FLW-0197``):

======================================  =============  =====================================================
After                                   Beyond 30 um   Farthest
======================================  =============  =====================================================
the tree builder                        28             47.4 um, ``u_ctx_pipe.sweep_address[6]_reg/CLK``
trunk sinks moved to leaves (none)      28             the same
regrouping (5,789 flip-flops moved)     25             the same
gate copies (2,992 for 1,309 gates)     23             the same
SRAM buffers                            24             the same
port registers' buffers and gate moves  1              33.3 um, ``u_ingress.u_port_gate.u_cell_leaf33/CLK``
======================================  =============  =====================================================

So the far sinks of full-13's failing leaf come from the tree builder's clusters: ``clknet_leaf_1098_clk``
clocked ``sweep_address[6]_reg`` 47.4 um from its buffer straight after ``clock_tree_synthesis``. The last
row's pin comes from the port registers' gate move (``flow/port_clocks.tcl``), after the first mend.

The first mend, after the SRAM buffers, read the worst clock pin at 86.1 ps at SS (placement estimate with the
kit's clock wire figure) at ``u_ctx_pipe.entry_data[227]_reg/CLK``, with 47 nets over 60 ps or beyond reach.
Most were gate copies for 12 to 26 flip-flops at 60.2 to 69.7 ps, and eleven were leaves or SRAM buffers with
sinks 28 to 47 um away. 50 splits in three rounds (47, 2 and 1) left the worst pin at 59.8 ps
(``u_aligner.a7_window[520]_reg/CLK``) with none beyond reach; the third round split ``clknet_leaf_1098_clk``
again, once the second had moved a gate copy away from it. The mend after the port registers split one more
leaf (one round). The tree stage's hold misses before repair: SI 282, D 5,622, ENA 262, SRAM inputs 1,190.

The check was seen to fail on a bad input: on this tree database, ``clock_leaves::mend`` with a 50 ps limit and
no rounds stopped with ``FLW-0196`` at 1,674 pins; with 60 ps it passed with no split.

Clock tree and global route
---------------------------

=============  ==========  ===========  ==========
Stage          WNS (ps)    TNS (ns)     Hold (ps)
=============  ==========  ===========  ==========
placement      -202.5      -37.85       12.7
cts            -38.6       -0.22        8.4
global route   -43.3       -0.60        10.0
=============  ==========  ===========  ==========

The figures are the flow's STA at SS in the functional mode, hold at the repair corners. full-13 read -24.0 ps
after the cts stage and -30.8 ps after global route, so full-14 starts detailed routing 12.5 ps further from
setup; its worst paths after global route end in the ingress (``u_ingress.i0_first_rem_low[4]_reg/D``), as
full-13's did. Whether the 51 splits cause the difference was not looked into. Global routing had no overflow,
used 22.8% of the resources and 1,369,079 um of wire; its repair inserted 194 buffers and 131 hold buffers, and
warned that setup and the hold margin were not met everywhere (RSZ-0062, RSZ-0064). Design area 33,840 um2
(52%).

``flow/clock_slew.tcl`` was seen to fail on a bad input, run outside make on the tree database with placement
estimates in place of the SPEF: at TT with a 40 ps limit it stopped with ``FLW-0204`` (177 register clock pins
over, exit 1); at 60 ps it passed (worst register pin 48.7 ps at ``u_ctx_pipe.u_ctx_bank0.u_macro/clk``, worst
gate clock pin 42.9 ps).

Detailed routing
----------------

Detailed routing (``make gds THREADS=14``, beside a CI run for its first hour) took 1 h 23 min and ran 52 passes:
84,562, 19,134, 17,926, 1,195, 104, 18, 7 and 7 violations after the first eight, then 1 or 2 until the last,
which left one M2 spacing violation at a pin of staging bank 2 (``net14351`` at ``u_stage_fifo.u_stage_bank2.u_macro``,
(215.015, 94.914) um). 1,123,923 um of wire and 1,738,228 vias; the antenna check found no net in violation. The
ECO stage routes every signal wire again, so whether the violation stays is its result.

Clock-pin slew on the routed wires before the ECO, read by ``flow/clock_slew.tcl`` outside make on
``5_2_route.odb`` with the ECO stage's extraction of it (``5_3_eco_1_before.spef``), each corner in a session of
its own:

======  ==============================================  ======================================
Corner  23,066 register and SRAM clock pins             3,029 clock-gate clock pins
======  ==============================================  ======================================
TT      worst 49.39 ps, none over 60                    worst 38.29 ps, none over 60
SS      worst 66.02 ps, 80 over 60                      worst 47.83 ps, none over 60
======  ==============================================  ======================================

At TT the worst pin is ``u_stage_fifo.head_word[121]_reg/CLK`` on the gate copy net
``u_stage_fifo.u_head0_gate.gated_clk_leaf29``; full-13's five pins of 71.7 to 76.0 ps have no counterpart.
At SS the same leaf is the worst, and 80 register pins read over 60 ps on the routed wires although the tree
stage's estimate held every pin to 59.8 ps: the estimate with the kit's clock wire figure reads up to 6.2 ps
under the routed wires there. So the tree meets 60 ps at SS on its estimates only, and the margin of the limit at
TT (60 against 49.39) comes from the corner. The estimate was not calibrated further.

The ECO stage was running when this record was written; the trim and final stages, the GDS and sign-off had not
run.
