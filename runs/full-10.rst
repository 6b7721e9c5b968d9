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

Not done
--------

- Sign-off's DRC and routing checks on the final database were started and had not ended when this was written,
  so whether the end caps remove the V1.S.3 markers is not yet known.
- No other sign-off check ran; the figures above are the flow's own.
