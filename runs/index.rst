Runs
====

One line per run that decided something, each with its record in this folder under its id. Timing is at the
slow corner in the functional mode, with ideal clocks before the clock tree. Overflow is the global route
estimate. The SRAMs have a typical view only, so timing through them is an estimate.

===============================  ================  ============  =========  =========  =========  ========  =====  ===========
Run                              Id                Stage         WNS (ps)   TNS (ns)   Hold (ps)  Overflow  DRC    Area (um2)
===============================  ================  ============  =========  =========  =========  ========  =====  ===========
Memory inference stall           synth-01          synthesis     none       none       none       none      none   none
M6 straps over the rails         pdn-01            power grid    none       none       none       none      none   none
First placement, whole block     place-01          placement     -909       -3,735     38         0         none   33,593
Flow end to end from make        place-02          placement     -1,243     -3,399     36         0         none   32,742
Window depth 4, 8 and 16         synth-02          synthesis     none       none       none       none      none   28,377
Depth 4, ingress rework          place-03          placement     -933       -3,337     34         0         none   30,754
Stock tree and its hold buffers  cts-01            clock tree    none       none       -89        none      none   none
Local gates at the leaves        cts-02            clock tree    none       none       10         none      none   none
First detailed routing           route-01          routing       none       none       10         0         none   none
Frozen RTL to detailed routing   route-02          routing       -281       -4.5       10         0         none   33,813
Netlist checks, global route     logic-01          netlist       none       none       none       none      none   none
Routing passes, route-02 DB      route-03          routing       none       none       none       none      4,093  none
Gates split for the tree         cts-03            clock tree    none       none       none       none      none   none
Flip-flops regrouped by gate     cts-04            clock tree    none       none       none       none      none   none
Scan chains ordered by leaf      cts-05            clock tree    none       none       none       none      none   none
Regrouped tree through repair    cts-06            clock tree    -231       -12.8      7.6        none      none   none
First full pass, clean clone     full-01           sign-off      -178       -15.0      -11.7      0         6,431  33,527
Regrouped tree, port trim        full-02           sign-off      -121       -12.9      -43        0         817    32,206
Wide M6 straps, strap pitches    pdn-02            power grid    none       none       none       none      none   none
New grid, SDC on parasitics      full-03           routing       -140       -0.93      10         0         2,495  32,722
Ingress checks, port selects     ingress-depth-01  synthesis     none       none       none       none      none   none
Setup repair start, estimate     repair-01         clock tree    -548       -1,012     none       none      none   none
Ingress change, narrow stacks    full-04           routing       -86.6      -0.70      10         0         5,302  32,805
What loads the staging channel   stage-01          routing       none       none       none       none      5,600  none
HB hold cells, scan_en tree      full-05           sign-off      -57.4      -1.49      -17.5      0         1      32,437
ECO stage, extraction apart      eco-01            ECO           -67.9      none       10         none      none   none
ECO round, route apart           eco-02            ECO           -17.1      none       10         none      none   none
Row-end straps, known ends       full-06           routing       -78.6      -0.39      10         0         0      32,353
Clean build for the release      full-07           sign-off      -34.6      -0.16      2.1        0         0      32,177
full-07 routed, no ECO stage     full-07n          sign-off      -51.2      -0.79      -17.4      0         0      32,120
ECO keeps near-critical wires    full-08           ECO route     none       none       none       none      25     none
Release 1.0 (full-07 build)      release-1.0       sign-off      -34.6      -0.16      2.1        0         0      32,177
Staging writes, stage resets     stage-02          synthesis     none       none       none       none      none   none
Pacing and staging rework        full-09           global route  -28.5      -1.22      -4.9       none      none   none
Split, flush and pacing mends    mend-01           bench         none       none       none       none      none   none
Stack removes only, V1 end caps  full-10           routing       -53.2      -0.28      1.7        none      1      none
Mended RTL, clean clone          full-11           global route  -127.1     -6.59      none       none      none   none
Timing-driven place, no ECO      full-12n          sign-off      -6.4       -0.007     -8.2       0         0      32,792
ECO: SRAM buffers, scan ports    full-12           sign-off      -22.2      -0.065     -13.0      0         0      32,822
Aging per tick, in-flight bit    mend-02           bench         none       none       none       none      none   none
ECO delay cells at loads, trim   full-12m          ECO           -12.0      -0.043     -10.7      none      1      none
Layout of mend-02's RTL          full-13           sign-off      +0.5       0.0        +2.8       0         0      33,666
Leaf split at slow clock pins    full-13-leaf      trim          +0.4       0.0        -20.1      none      0      none
Tree split to clock-pin slew     full-14           routing       -43.3      -0.60      10.0       0         1      33,840
===============================  ================  ============  =========  =========  =========  ========  =====  ===========

cts-01 and cts-02 ran on the place-03 netlist with hold repair only. route-01 and route-02 stopped in detailed
routing, so their figures are from global routing, with the built tree. logic-01 holds sign-off's netlist checks
and the own netlist checks on the route-02 database. route-03 routed the route-02 database for ten passes and
was stopped; its DRC figure is the router's count after the tenth pass. cts-03 to cts-05 are trials of the tree
stage alone on the full-01 stitched database, and cts-06 takes the cts-04 tree through the cts stage. full-01's
figures are sign-off's on the routed layout after seven routing passes: setup without the scan ports (with them,
-1.77 ns), its TNS with them, hold at FF, sign-off's routing violations, and cell area plus macro area. full-02's
figures are sign-off's alike, after nine routing passes. full-03 was still routing when it was recorded: its
timing and area are the flow's at global route, and its DRC figure is the router's count after the eleventh pass.
repair-01's figures are the placement estimate on full-04's tree database before any setup repair. full-04 was still in detailed routing when recorded: its timing and area are the flow's at global route, and its DRC figure is the router's count after the seventh pass. stage-01's DRC figure is the part of full-04's fourth-pass count that lies in the staging channel. full-05's figures are sign-off's on its routed layout without the ECO stage (full-05n in runs/full-05.rst): setup and hold at SS, TNS from the final stage, sign-off's one routing violation, and the cell area at global route. eco-01's figures are the ECO stage's own readings after its repair on full-02's routed database, before routing, and eco-02's the same on full-05b's ECO database. full-06 had finished detailed routing when recorded: its timing and area are the flow's at global route, and its DRC figure is the router's count after the last of 22 passes. full-07n's figures are sign-off's on full-07's routed layout without the ECO stage: setup and hold at SS, TNS from the final stage, the router's and the DRC deck's count (none), and the cell and macro area that sign-off's placement check gives (19,575 and 12,545 um2). full-07's figures are sign-off's on its final database after the ECO stage at 74300d0: setup and hold at SS and FF, TNS from the final stage, the router's and the DRC deck's count (none), and the cell and macro area (19,632 and 12,545 um2). full-08 ran full-07's ECO again with the routed wires of near-critical nets kept; its figure is the router's count after its 32nd pass, when it was stopped for memory, and it has no timing. release-1.0 is full-07's build, signed off again at 9c4864c (runs/release-1.0.rst). full-09's figures are the flow's at global route on full-09b (a5bc880 with the release 1.0 staging FIFO); no clone of full-09 reached detailed routing (runs/full-09.rst). full-10's figures are the flow's final STA on its routed database without the ECO stage, and its DRC figure the router's count; full-11's are the flow's after global route's setup repair, before its hold repair. full-12n's figures are sign-off's on full-12's routed layout without the ECO stage (runs/full-12.rst, at f35d12c): setup at SS, hold at FF, TNS from the final stage, the router's and the DRC deck's count (none), and the cell and macro area that sign-off's placement check gives (20,247 and 12,545 um2). full-12's are sign-off's (make record, SIGNOFF OPEN) on the same layout after its ECO stage at b40f9ac: setup at SS, hold at FF, TNS from the final stage, no routing or DRC violation, cell and macro area 20,277 and 12,545 um2. full-12m's figures are the flow's final STA on full-12's layout after the ECO of 97e20f4 (before the trim stage), and its DRC figure the router's count after its last pass. full-13's are sign-off's (make record) on its final database after the ECO and trim stages of 3055ffc: setup at SS, hold at FF, TNS from the final stage, no routing or DRC violation, cell and macro area 21,121 and 12,545 um2. full-13-leaf's are the flow's trim stage on full-13's ECO database after the leaf stage of e4e4afe (setup and hold at the repair corners), and its DRC figure the leaf route's count after its last pass; it has no sign-off (runs/full-13.rst). full-14's timing figures are the flow's after global route's repair on the tree of 711eda5, its DRC figure the router's count after its last pass, and its area the flow's design area with the macros; its ECO stage was running when recorded (runs/full-14.rst).
``signoff.csv`` holds the figures that the last committed ``signoff run --record`` wrote (generated by that
command, through ``make record``), on full-13's final database after its ECO and trim stages (the commit that adds this sentence).

Verification runs have their own record: verification_coverage.rst (coverage and mutants).
