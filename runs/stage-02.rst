stage-02: staging writes from registers at the banks, aligner stage resets
===========================================================================

full-07's ECO route took four families of endpoints below zero that its repair had judged met (runs/full-08.rst).
This record covers the RTL change that followed, commits ebb5d45 to e308643 on release 1.0's RTL (a6f138f). No
flow has run on it yet.

=====================================================  ==========  ==========
Endpoint (full-07, SS, functional mode)                Judged      Routed
=====================================================  ==========  ==========
``u_stage_fifo.u_stage_bank3.u_macro/wd_in[110]``      +30.9 ps    -34.6 ps
``u_aligner.a7_control[60]_reg/D``                     +9.3 ps     -14.6 ps
``u_aligner.a7_control[63]_reg/D``                     +15.0 ps    -9.2 ps
``u_stage_fifo.arrival_side[49]_reg/D``                +1.8 ps     -5.1 ps
=====================================================  ==========  ==========

Cause
-----

``make stage-depth`` (new) synthesizes the aligner, the staging FIFO and the egress register as one unit with the
flow's settings and times it in OpenSTA without wires. On a6f138f it shows what drives each family.

- Write data reached each macro pin through the output queue's entry and store multiplexers, the bank select and
  the holding register's select (15 cells from ``u_aligner.queue_head[1]_reg``). The last two gates drive the
  long wires to the pins, which is where the route gave 99 and 116 ps of slew.
- ``a7_control`` bits 60 to 63 are ``sid`` bits 2 to 5. Their D pins take only ``a6_control`` and the core reset
  (3 cells from ``rst_n``). Since the flop-to-flop path is one gate, the routed miss is most likely the reset net
  spread over the block. full-07's database was not read to confirm it.
- ``arrival_side[49]_reg`` is the sideband read register ``fetch_side`` (Yosys names it after the net that it
  drives). Its D pin took the 256-to-1 sideband multiplexer and then the ``fetch_issue`` enable select, which starts
  at the egress valid flags.

Fix
---

Every bank write now loads a write register at its bank and commits from there in the next cycle without a read
of that bank. The register alone drives ``wd_in``. The address is one select between the read pointer and the
register's address, and the read select is two gates from flip-flops (the specification, Staging FIFO). The
sideband read register loads through a clock gate. Only the valid flags of the aligner's A5 to A7 control
registers are reset. The FIFO's and the aligner's ports are unchanged cycle for cycle.

Estimates
---------

``make stage-depth`` at e308643: release 1.0 (a6f138f) against the working tree, SS, ideal clocks, 1,000 ps, 30 ps
of uncertainty. Slack in ps, cells of the worst path in parentheses.

===========================================  =================  =================
Endpoints                                    a6f138f            e308643
===========================================  =================  =================
staging macros' write data                   345.6 (16)         826.1 (3)
write or holding registers from queue head   487.1 (14)         501.8 (14)
staging macros' address                      342.9 (15)         473.4 (11)
staging macros' enables                      394.9 (13)         485.4 (10)
``a7_control[60]`` to ``[63]``               827.9 (3)          894.9 (2)
sideband read register                       450.4 (14)         512.8 (13)
register head data                           369.0 (17)         362.8 (17)
===========================================  =================  =================

The same synthesis of one RTL moves figures by up to about 30 ps between runs (``a7_control`` read 827.9 and
800.9 ps with a6f138f's aligner in two runs). The estimate has no wires, no reset tree and no buffering of high
fanout, so it cannot show the routed losses themselves. full-07 lost 445 ps between this kind of estimate and its
route on the ``wd_in[110]`` path. That path now ends at a flip-flop's D pin in the channel instead of a macro
pin, so the loss should be smaller, but only a routed build can show how much margin is left.

Tests
-----

==============================================  ============================================================
Run (at e308643 unless named)                   Result
==============================================  ============================================================
``make unit``                                   0 of 12 benches failed
``make unit-stage_fifo``                        7 passed, 0 failed, 306,919 cycles against a6f138f's FIFO
``make unit-aligner``                           2 passed, 0 failed, 314,829 cycles against a6f138f's aligner
``make bench``                                  12 of 12 pass, workload 991 beats per 1,000 cycles, latency 13
``make check-four-state``                       pass in all three runs on the RTL
``signoff run ... --only lock,design,bench,``   SIGNOFF PARTIAL, 5 passed (lock, design, bench, coverage,
``coverage,mutants -j 4`` at e308643            mutants): lines 99.61%, branches 98.24%, mutants 28 of 30
                                                (93.3%, at least 85), control 19 of 20 (95%, at least 70)
==============================================  ============================================================

Each new unit test failed once on a scratch copy: the FIFO without the write-register forwarding (5 passed,
2 failed) and the aligner with its carry gate enabled without the valid flag (1 passed, 1 failed).

One of the mutant survivors is new: ``write_pending != 4'd0`` stuck at 1 in the FIFO's ``busy`` keeps the root
gate open, which changes only idle power. The term is implied by ``!fifo_empty`` (an assertion checks it), as the
holding registers' term was before.
