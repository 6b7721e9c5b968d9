stage-01: what loads the staging block's channel
================================================

The staging banks stand in a 2 x 2 block with their pins facing a central channel (x 252.3 to 272.3 um inside the
pin halos, y 2.2 to 99.7 um). We asked whether the routing load there sits in the channel or in the wires that
cross the banks on M5 to M7, and what fills the channel.

Where the router's violations are
---------------------------------

``scripts/drt_violations.py`` sorts the router's violation report by type, layer and place, with the macro
outlines that ``make picture`` writes. full-02's report after its ninth and last pass, and full-04's after its
fourth pass (``drt_violations.rpt-4.rpt``):

==========================  ===================  ===================
Place                       full-02, pass 9      full-04, pass 4
==========================  ===================  ===================
Staging channel             22                   5,600
North of the staging block  735                  830
Over an SRAM                0                    1
Elsewhere                   85                   209
All                         842                  6,640
==========================  ===================  ===================

In full-04, 4,273 of them lie in one 20 um square (x 260 to 280, y 60 to 80), between banks 2 and 3, and the
largest classes are M3 shorts (1,477) and end-of-line keep-outs on M2 to M5. No violation lies over a bank except
one, so the wires that cross the banks are not the problem. The congestion picture of full-04's global route
(``runs/full-04-grt-staging.png``, ``make picture``) shows the same: the channel averages 86% of its capacity,
against 67% over the whole die. The count fell slowly after that pass (5,907, 5,587 and 5,302 in passes 5 to 7),
where full-02's, whose load lay north of the block, fell by half a pass.

What fills the channel
----------------------

Cell area in the channel, read from the databases of full-04:

=======================  ==========  ===========  =========
Database                 Cells       Cell area    Density
=======================  ==========  ===========  =========
4_place_gp (global)      5,875       705.7 um2    36.2%
4_place                  6,210       741.8 um2    38.0%
5_1_grt                  10,918      1,151.5 um2  59.0%
=======================  ==========  ===========  =========

Of the 10,918 cells at global route, 4,073 are hold buffers, 530 are repair's wire buffers and 5,457 are the
logic of the holding registers and bank multiplexers. The hold buffers serve the SRAMs' write-data pins. The
kit's SRAM views ask for 50 ps of hold, and the SRAM clock came late. On the tree database at the fast corner,
bank 0's clock pin was reached at 355.7 ps and its holding registers at 266.5 ps, 89 ps apart, of which 54.6 ps
is the wire from the SRAM's clock buffer, placed beside a leaf buffer, to the 25 fF pin:

.. code-block:: text

   31.0  301.1 ^ clkbuf_sram_u_stage_fifo_u_stage_bank0_u_macro/Y (BUFx12_ASAP7_75t_L)
   54.6  355.7 ^ u_stage_fifo.u_stage_bank0.u_macro/clk (fakeram7_64x256)
   50.0  393.6   library hold time
         -73.3   slack (VIOLATED)

Three trials
------------

All three start from full-04's databases, in folders of their own, with the flow's scripts otherwise as they were.

1. SRAM clock two buffers higher, with its buffer at the clock pin (the tree stage alone, four threads). Before any
   repair, on placement estimates, the staging SRAMs' inputs went from -73.3 ps of hold at 1,023 pins to -10.8 ps
   at 79, but their setup went from -196.5 ps at 726 pins to -250.3 ps at 1,038, and the paths out of them gained
   71 ps. The same pins take both the short paths from the holding registers and the long ones through the write
   multiplexers, so moving the clock trades one against the other. Not taken.
2. A partial placement blockage over the channel (``create_blockage -max_density 60``) in the place stage. Global
   placement took the channel from 36.2% to 23.8%, but detailed placement then failed (DPL-0036), and the hold
   buffers that come later are legalized without regard to it. Not taken.
3. Hold repair with the kit's HB delay cells allowed, on the tree database, hold alone at both corners with the
   flow's 10 ps margin. The flow's list of barred cells (``*xp*``) bars them along with the weak drives.

   ========================  ====================  ==================
   Hold repair               HB cells barred       HB cells allowed
   ========================  ====================  ==================
   Cells inserted            9,438 BUFx2           4,169 HB4xp67
   Area added                2.2%                  1.3%
   Worst hold after repair   +10.0 ps              +9.4 ps
   ========================  ====================  ==================

   Taken: the cts, grt and ECO stages allow the HB cells for hold repair from this commit on. full-05 is the first
   pass with it. After its cts stage the channel held 7,523 cells, 1,196 of them hold cells, at 45.3% of its area,
   where full-04 had 9,608, 3,291 and 51.7% after the same stage. Its cts stage also ended with hold met (+5.4 ps
   with the 10 ps margin missed, against -44.0 ps in full-04) and setup at -59.6 ps (full-04: -63.6 ps). Its effect
   on routing is not measured yet.

Not run: a full pass with the HB cells, setup repair ahead of the hold repair in trial 3 (the stages repair setup
first), and a placement of the channel's logic itself elsewhere. The outline and the bank arrangement are kept.
