full-10: the stack script that only removes, and the grid's V1 end caps
========================================================================

full-10 took fc3b1a5's RTL (the stream-table words and the staging rework) through the flow to the GDS at
9ad5692, the first commit whose stack script only removes layers and whose grid gives the stacks' V1 via an M2
end of 6 nm (doc/flow.rst, Routing and views). It ran at six threads beside the RTL work, with ``ECO=0``, so its
final database is the routed one. It is a trial of the flow's changes: the RTL mends of runs/mend-01.rst are not in
it.

=============  ==========  ===========  ==========  ==========================================
Stage          WNS (ps)    TNS (ns)     Hold (ps)   Worst unit
=============  ==========  ===========  ==========  ==========================================
placement      -380.2      -183.1       13.0        u_ingress (584 endpoints)
clock tree     -52.7       -3.29        8.2         u_ingress (120 endpoints)
global route   -29.1       -0.61        10.0        u_ingress (40 endpoints)
final          -53.2       -0.28        1.7         u_stage_fifo (14 endpoints), u_ingress -12.3
=============  ==========  ===========  ==========  ==========================================

The figures are the flow's STA at SS in the functional mode (hold at the repair's corners), on global-route
parasitics at global route and on the extracted wires at the final stage. Synthesis gave 122,466 cells. Detailed
routing took 1 h 22 min and ended with one M2 spacing violation at a pin of staging bank 2
(``u_stage_fifo.u_stage_bank2.u_macro``, at 215.0 um, 95.4 um). The grid stage printed
``stack V1 vias with a 6 nm M2 end: 1`` (one generated via definition, used by every stack), and ``make stack``
passed its check that the six run-time copies only remove from the kit's files.

At global route the ingress was worst, as in full-09b, and once routed the staging FIFO was (-53.2 ps). Hold at the
final stage is +1.7 ps against full-07n's -17.4 ps, with the 38 ps margin at the input-capturing registers during
global-route hold repair (7e78c89).

Sign-off's DRC and routing checks on the final database (``signoff run signoff/catamarca_rae.toml --only
drc,routing -j 4`` at 9ad5692's checkout):

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1312 s
           fail rules/Metal_Spacing/M2: 1 ... _021937_ and inst:u_stage_fifo.u_stage_bank2.u_macro at 215.022 95.391 um
   PASS  drc          3 of 3 items passed, 1966 s
           note: the deck ran on 139 of the die's 693 windows; --seed draws others

So the kit's deck finds no V1.S.3 marker in its windows with the stacks' end caps and the kit's own pin via
(full-05 had 169 there with neither), and the router's one M2 spacing is the routing miss.

Not done
--------

- No other sign-off check ran; the timing figures above are the flow's own.
- The M2 spacing at staging bank 2's pin was not mended; the ECO stage's route would route that net again.
