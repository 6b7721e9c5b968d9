full-09: the pacing and staging rework through global route
============================================================

full-09 took the ingress's stream-table words (a5bc880), the staging FIFO's write registers (b78e04c, 1230b0c)
and the aligner's stage resets (7a647d0) through the flow as far as global route, to judge them against full-07
(global route -78.6 ps). Four clones ran on one machine, each beside another, so their run times mean little.
None reached detailed routing, and no sign-off check ran on any of them. The databases died with the machine.

========  ===========================================  ================  ==========  ==========  ===========
Clone     RTL and flow                                 Last stage        WNS (ps)    TNS (ns)    Hold (ps)
========  ===========================================  ================  ==========  ==========  ===========
full-09a  a08384d: a5bc880 and remove_buffers          placement         -981.8      -2,510.6    none
full-09b  a5bc880, release 1.0 staging FIFO            global route      -28.5       -1.22       -4.9
full-09c  a5bc880, the staging rework, then 7e78c89    clock tree        -26.3       -0.21       -23.9
full-09d  fc3b1a5                                      synthesis         none        none        none
========  ===========================================  ================  ==========  ==========  ===========

Placement figures are the flow's estimate with ideal clocks; the rest are the flow's STA at the slow corner in
the functional mode, on global-route parasitics where the stage is global route.

full-09a: buffers removed before placement
------------------------------------------

a08384d removed synthesis's buffer chains ahead of global placement (``remove_buffers`` in ``flow/place.tcl``).
Electrical repair then buffered the wide selects for slew alone, and placed timing fell from full-09b's -354.3 ps
(TNS -671.5 ns) to -981.8 ps (TNS -2,510.6 ns). The worst units were the aligner (-981.8 ps), the staging FIFO
(-765.4 ps) and the ingress (-479.9 ps). The run was stopped after placement, and 41c0da4 reverts the change.

full-09b: the stream-table words
--------------------------------

With the release 1.0 staging FIFO, synthesis gave 120,564 cells. At global route the worst setup paths were:

.. code-block:: text

   unit         failing endpoints  worst (ps)
   ingress      42                 -28.5  (u_ingress.coalesce_word[14], from in_sid[9])
   stage_fifo   44                 -28.3
   egress       21                 -23.5

The ingress's word registers load from ``in_sid`` through the group decode, so the first form of the words moved
the ingress's worst path from the port registers' outputs to the port itself. fc3b1a5 decodes the group in the
port unit and registers it with the skid, which the unit estimate puts at +169 ps for the words
(runs/ingress-depth-02.rst). full-09b's global route was 50 ps better than full-07's (-78.6 ps).

Hold repair at global route ended with "Unable to repair all hold checks within margin" (700 endpoints, 35
buffers), worst -4.9 ps at a staging write-data pin. The port registers' clock arrivals (FLW-0079) ranged from 28
ps early to 60 ps late, 192 of them more than 30 ps late.

full-09c: staging rework, and the port hold margin
--------------------------------------------------

With the staging rework added, the tree stage read -26.3 ps (TNS -209.1 ps) and hold -23.9 ps. Its global route
was started at 7e78c89 and did not finish before the machine was lost.

7e78c89 came from full-05 to full-07, whose hold slack at the input-capturing registers fell from +10.0 ps at
global route to -16.7 to -17.5 ps once routed and extracted (SS; -9.4 ps at TT and FF). On full-09b's tree
database the choice of the clock-latency reference register moved the worst such path (``in_sid[9]`` into
``skid_sid[9]``) by at most 1.1 ps (24.0, 22.9 and 18.1 ps for two corners, SS alone and FF alone), so that
choice is not the cause. The global-route hold repair therefore gives the 1,398 registers that capture ingress
and egress inputs a hold uncertainty of 38 ps (the clock's 8 ps and ``PORT_HOLD_MARGIN_PS`` of 30 ps), which read
-7.1 ps on a path at +22.9 ps. The cause of the fall from global route to the routed wires has not been read on a
routed database.

Not done
--------

- No clone reached detailed routing, so nothing here is a routed or sign-off figure.
- The staging window's usage was not read on any clone (``make picture``).
- full-09d (fc3b1a5) was stopped during synthesis.
