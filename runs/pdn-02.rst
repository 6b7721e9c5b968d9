pdn-02: wide M6 straps on their own rails, and the strap pitches
=================================================================

full-01 dropped 49.8% on VDD against the 3% limit. Two causes stood out in sign-off's voltage file. The feed
grid started 25 um in from the core's west edge, so the east 53 um had no point, and the worst pin (348 mV) sat
there. And the only horizontal supply above M1 was the 0.032 um M6 strap between two rails (pdn-01), at
11.9 ohm/um with sign-off's sheet resistance, so a fed M7 strap hardly shared its current with the straps
beside it.

pdngen will not put an M6 strap over a rail, even one of the rail's own net, so we add the M6 straps after
pdngen (``flow/pdn_straps.tcl``). Each is 0.288 um wide and centred on a rail of its own net. That rail's stacks pass
straight through it, and its edges keep 0.099 um from the other net's stack pads on the neighbouring rails. Each
strap joins its net's M7 straps at every crossing through two rows of six V6 cuts. The feed grid is now
centred on the core, 6 by 4 points a net (``flow/power_sources.tcl``).

The pitches were chosen from a static solve outside sign-off: OpenROAD's PSM on full-02's global-route
database with the grid rebuilt, full-02's workload power per instance from sign-off's power check (79 mW,
of which 25 mW are the SRAMs from their typical view), sign-off's sheet and cut resistances, and a feed point
on the nearest strap of each net at each point of the centred grid. A scratch script outside the repository
made the two tables below. It left the clock tree's buffers off the grid, so its figures are low (see the
rerun at the end). The solve is now ``scripts/ir_estimate.tcl`` (``make ir-estimate``). Every figure in this
record is an estimate, and none is sign-off's.

Estimates of the scratch solve on full-02's ``5_1_grt.odb``, without the clock tree's 16 mW:

=======================================  ===============  ===============  ================
Grid (M6 strap and pitch, M7 pitch)      VDD worst drop   VSS worst drop   VDD mean drop
=======================================  ===============  ===============  ================
0.032 um M6 at 10.8 um, M7 at 10.8 um    17.8%            not solved       23.8 mV
0.288 um M6 at 10.8 um, M7 at 10.8 um    4.7%             not solved       12.1 mV
0.288 um M6 at 5.4 um, M7 at 10.8 um     4.2%             not solved       9.7 mV
0.288 um M6 at 2.7 um, M7 at 8.1 um      3.3%             3.6%             7.3 mV
0.288 um M6 at 5.4 um, M7 at 5.4 um      2.7%             3.0%             8.1 mV
0.288 um M6 at 4.32 um, M7 at 5.4 um     2.7%             2.8%             7.6 mV
0.288 um M6 at 3.24 um, M7 at 5.4 um     2.5%             2.6%             6.9 mV
0.288 um M6 at 2.7 um, M7 at 5.4 um      2.4%             not solved       6.5 mV
=======================================  ===============  ===============  ================

The first row is full-02's grid with the centred points, so the centring alone took the drop from 49.8% (with
full-01's power) to 17.8%. Two early tries of the wide straps, both with M6 and M7 at 5.4 um, went wrong. The
first cut the straps at every stack pad of the other net, because the keep-out was 0.100 um against the pads'
0.099 um, and left them in pieces between stacks (11.8%). The second stopped them at the SRAMs' halos, which left
the logic between the staging FIFO's banks fed only from above (7.8%). The script now keeps 0.080 um, and the
straps cross the SRAMs, where they stop only at the SRAM grid's straps of the other net (2.7%).

The M7 pitch decides most of the rest. Each point feeds one M7 strap, and the current leaves it through the
M6 crossings, so closer M6 straps gain little once the M7 pitch is 5.4 um. We took M6 at 3.24 um and M7 at
5.4 um, which left about 12% of the limit at the worst pin in the scratch solve. With the clock tree counted
it leaves none on VSS (see the rerun). On full-03's global route this grid left
M3 at 40.5%, M5 at 24.4%, M6 at 22.7% and M7 at 10.0% usage, with no overflow (full-02: 36.8%, 18.8%, 19.3%
and 6.0%).

Stack width
-----------

pdngen's stacks were as wide as the M7 strap, seven cuts across, so each blocked about 14 M3 tracks on every
row, and the 5.4 um pitch doubled their columns. full-03's detailed routing on this grid met many more M3
shorts than full-02's on the old one:

.. code-block:: text

   full-02, third pass:  Short  M2 1261  M3 1084   (27,608 violations)
   full-03, third pass:  Short  M2 1786  M3 19573  (55,215 violations)

``add_pdn_connect -max_columns`` narrows the stacks. We solved the drop again with M6 at 3.24 um and M7 at
5.4 um, with the scratch solve and so without the clock tree:

==================================  ===============  ===============  ================
Stack, cuts across (M3 pad width)   VDD worst drop   VSS worst drop   M3 tracks a row
==================================  ===============  ===============  ================
7 (0.50 um), full-03                2.5%             2.6%             about 14
4 (0.27 um)                         2.6%             2.8%             about 8
3 (0.19 um), chosen                 2.6%             2.8%             about 6
2 (0.11 um)                         2.7%             2.9%             about 4
==================================  ===============  ===============  ================

Three cuts across bring the stacks' M3 blockage back to about full-02's, for 1.3 mV more at the worst pin.
Moving the second M7 pair off the stacks altogether (a pair every 10.8 um with stacks, another halfway
without) cost far more, 3.9% and 4.1%: the stacks along a fed strap also carry its current down into the
rails.

Rerun with make ir-estimate
---------------------------

``scripts/ir_estimate.tcl`` reads a database with placed cells (``IR_ODB``, by default the pass's
``5_1_grt.odb``), removes its supply wires and builds the grid again from ``flow/pdn_grid.tcl``, the file
that the pdn stage sources, at ``PDN_M6_PITCH_UM`` and ``PDN_M7_PITCH_UM``. The pdn stage wrote the same
``3_pdn.odb`` from full-02's floorplan before and after its grid commands moved into that file. The script
sets sign-off's workload power on each instance (``IR_POWER``, sign-off's ``power/instances.tsv``), feeds
each net at the points of ``signoff/power_sources.toml``, each moved onto the nearest M7 strap of its net,
and prints the worst and mean drop at the cells with signal pins, as sign-off judges them. The resistances
are the database's, which sign-off also takes, since the project gives its own technology LEF.

The rerun found that the scratch solves left the clock tree out. full-02's global-route database holds its
1,362 tree buffers as dont_touch, and ``global_connect`` leaves the supply pins of such cells alone, so
16.2 of the 79.1 mW drew no current. Sign-off's grid check on full-02 lists the same 2,724 supply pins, and
its ir check could not run for them. The script clears the flag before it builds the grid, and stops if an
instance with power still has a supply pin on no net. Before that change it gave 2.62% on VDD and 2.81% on
VSS at the chosen pitches, the chosen row of the stack table.

From ``make ir-estimate`` at commit 7c89a4c on full-02's ``5_1_grt.odb``, with ``IR_POWER`` set to full-02's
sign-off ``power/instances.tsv``, at the flow's pitches:

.. code-block:: text

   [INFO FLW-0132] power of 79.06 mW from a table of 79.06 mW, 134666 cells and macros judged
   [INFO FLW-0138] estimate VDD at M6 3.24 um, M7 5.4 um: worst 19.9 mV (2.84%) at _115672_ (201.7170, 94.7700), mean 10.04 mV at 134666 cells, 9.36 mV at the solver's nodes
   [INFO FLW-0138] estimate VSS at M6 3.24 um, M7 5.4 um: worst 21.4 mV (3.05%) at _115860_ (201.4470, 94.5000), mean 10.14 mV at 134666 cells, 9.46 mV at the solver's nodes

The same target at the flow's pitches and at three other rows of the pitch table, all with 0.288 um M6
straps and three-cut stacks, gave these estimates. The mean is taken at the cells, where the scratch table
gave the solver's mean over its nodes (0.7 to 1.2 mV lower).

============================  ================  ================  =============  =============
M6 pitch, M7 pitch            VDD worst drop    VSS worst drop    VDD mean drop  VSS mean drop
============================  ================  ================  =============  =============
3.24 um, 5.4 um (the flow's)  2.84% (19.9 mV)   3.05% (21.4 mV)   10.0 mV        10.1 mV
2.7 um, 5.4 um                2.76% (19.3 mV)   2.99% (20.9 mV)   9.5 mV         9.8 mV
5.4 um, 5.4 um                3.11% (21.7 mV)   3.39% (23.7 mV)   11.8 mV        12.3 mV
10.8 um, 10.8 um              5.66% (39.6 mV)   7.28% (50.9 mV)   17.9 mV        18.8 mV
============================  ================  ================  =============  =============

At the flow's pitches VSS is 0.05 points over the 3% limit and VDD 0.16 points under it. The worst cells of
both nets stand at about (201.5, 94.6), just west of staging bank 2. At 10.8 um the points of
``signoff/power_sources.toml`` moved by up to 5.4 um onto that grid's straps, and the worst cells moved into
the staging block's channel. The flow's pitches are unchanged.

Further rows, run the same way at commit 52b73e4 (two threads each):

============================  ================  ================  =============  =============
M6 pitch, M7 pitch            VDD worst drop    VSS worst drop    VDD mean drop  VSS mean drop
============================  ================  ================  =============  =============
2.16 um, 5.4 um               2.60% (18.2 mV)   2.78% (19.5 mV)   8.7 mV         8.7 mV
3.24 um, 4.32 um              2.69% (18.8 mV)   2.55% (17.9 mV)   9.5 mV         9.6 mV
============================  ================  ================  =============  =============

A denser M6 costs no rail stack, since the M6 straps join M7 by V6 alone, while each M7 pair adds a column of
stacks to every row. So the flow takes M6 at 2.16 um for the passes after full-04, on the strength of these estimates, since the one
at the old pitch is already over the limit. Sign-off's ``ir`` decides on the next routed layout. We
also tried wider M7 straps, with the grid file's M7 width edited to 0.8 um for that run alone (2.70% on VSS), but the technology LEF allows M7 widths only up to
0.544 um (``LEF58_WIDTHTABLE``), so they are not an option.

Not checked here: DRC of the new straps and vias, which sign-off's drc check covers on full-03 (wide stacks)
and the next pass (narrow stacks). The estimate uses full-02's cells and power on full-02's older placement,
the SRAMs' typical view (2.77 mW each), and no cell added after global routing. Sign-off's ir check has not
measured the flow's grid.
