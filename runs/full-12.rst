full-12: the mended RTL with a timing-driven placement
======================================================

full-12 is full-11's synthesis (a clean clone of 01e1826, 126,436 cells) taken on from the placement stage with
e7e8874's placement, in which the placer weights nets by timing at its default overflows of 64% and 20%
(runs/full-11.rst gives the cause). Every stage's inputs equal those of a clean clone of e7e8874, which the
content stamps confirmed: only the placement and the stages after it ran again. The commands were ``make cts THREADS=4``,
``make grt THREADS=8`` and ``make gds THREADS=8``, and the final stage and sign-off ran on a copy of the routed
build folder with ``make -k signoff THREADS=12 ECO=0``.

=============  ==========  ===========  ==========  ==========================================
Stage          WNS (ps)    TNS (ns)     Hold (ps)   Failing endpoints by unit
=============  ==========  ===========  ==========  ==========================================
placement      -127.8      -4.05        12.3        ingress 113, context pipeline 3
clock tree     -28.9       -0.36        7.4         ingress 29, context pipeline 3, staging 3
global route   -36.6       -0.62        10.0        ingress 27, egress 4, context pipeline 1
final          -6.4        -0.007       -8.2        egress 1, ingress 1
=============  ==========  ===========  ==========  ==========================================

The figures are the flow's STA at SS in the functional mode, hold at the repair's corners. The placer's two
timing-driven passes rebuffered the netlist as they went: the first removed 11,509 cells and added 5,779 (ABC's
buffer trees, mostly), and the second added 2,653. Global routing had no overflow, used 22.2% of the resources
(full-11: 29.4%) and 1,325,127 um of wire (full-11: 1,686,348 um). The worst paths left at global route run from
the ingress's data inputs (400 ps of input delay) to its first-beat checks, as in full-07.

Detailed routing took 1 h 03 min at eight threads (81,248 violations after the first pass, none after the ninth),
and check_antennas found no net in violation. The ECO stage did not run: its whole route took 1 h 37 min on
full-07, and with the sign-off run after it the stop would have ended first. The final database is therefore the
routed one, and the final stage's STA on its extracted wires reads:

.. code-block:: text

   u_egress.out_data[146]_reg/D          setup at SS   -6.38 ps   (u_aligner.queue_head[0]_reg through a hold buffer)
   u_ingress.i0_hx_header_ok_reg/D       setup at SS   -0.7 ps    (from in_data[63])
   u_stage_fifo.head_word[62]_reg/D      hold at FF    -8.24 ps
   _143185_/A2                           max slew      400.86 ps against 320 ps

The worst setup path carries an ``HB4xp67`` delay cell (91 ps) that global route's hold repair put there, and the
routed wires took the rest of its margin. Each of the three misses is what the ECO stage repairs on the extracted
wires.
