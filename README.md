# Catamarca-RAE

Catamarca-RAE is the transmit-side NVMe/TCP record alignment engine of one 200 GbE port of a storage NIC. It takes
PDUs from the TCP transmit engine on a 256-bit stream, inserts their header and data digests (CRC32C), and packs
them into TLS 1.3 records for the encrypt engine, one 32-byte beat per cycle. A 64-bit descriptor per record goes
to the DMA. The block is hardened flat as `catamarca_rae` on ASAP7 at 1.0 GHz with metal layers M1 to M7 only,
with nine SRAM macros.

![full-04 at global route: cell area per bin, the nine SRAMs by role, the supply straps](runs/full-04-grt-layout.png)

The block is **not signed off**. The RTL is frozen at commit d358711 and passes its testbench. The last sign-off
verdict is full-02's (commit 5e97ee1, SIGNOFF FAIL). Since then the ingress logic was restructured and proven equal
to the frozen RTL, the power grid was rebuilt, the constraints are read again once parasitics exist, and the clock
tree trims the port registers and sizes the gate copies for their spread. The fourth full pass (run full-04, commit
391482d with the global-route stage of dea9fc1) takes all of that: at global route it reads -86.6 ps of setup
(full-03: -140.2 ps), met hold with its 10 ps margin, no overflow, and a worst clock-pin slew at TT of 53.4 ps
against 60. It was in detailed routing when this was written, with most of its violations in the staging channel
(runs/full-04.rst, runs/stage-01.rst). Each figure below names the run and commit it comes from, all at or before
4b3bd39.

## Targets and measured results

Figures come from the run and commit named in each row. A target that no run has measured yet says so. The SRAM
views are typical only, so every timing figure through them is an estimate.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained egress, `test=workload` | at least 990 beats per 1,000 cycles | 991 | `make bench`, d358711 |
| Sustained egress, back-to-back one-beat PDUs of coalescing streams at granule 32 | at least 990 beats per 1,000 cycles | 500 (1,000 at granules 1 and 16). At granule 32 a trailer can take two beats and the pacing allows one for every first beat, so the ingress takes a first beat only every second cycle. Listed in signoff/pending | `make depth-study`, `test=rates`, 4a3df0c |
| Throughput against window depth, one-bank contexts | unchanged over `FWD_DEPTH` 4 to 16 | 654 beats per 1,000 cycles at `FWD_DEPTH` 4, 900 at 8, 998 at 16 (one-beat PDUs of 16 coalescing streams, every context in bank 0); 991 on the workload at every depth. Every context read and write-back falls in one single-port bank, and the window drains only when that bank is idle | `make depth-study DEPTH_STUDY="4 8 16"`, `test=banks`, 6e5fac7 |
| Ingress to egress without backpressure | at most 14 cycles | 13 (worst byte of the workload) | `make bench`, d358711 |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | sign-off -121 ps on full-02's routed layout, 48 endpoints in the ingress. The flow at global route: -86.6 ps, TNS -0.70 ns, 40 endpoints (ingress 8, staging FIFO 31) in full-04, against -140.2 ps in full-03. About 40 ps of full-04's worst path is its capture register clocked early | runs/full-02.rst, 5e97ee1; runs/full-04.rst, 391482d |
| Hold at SS and FF | slack at least 0 | sign-off -43 ps at SS from `in_data` to the ingress port registers (full-02, since fixed by 871bb1c); the flow's 10 ps margin met at global route in full-03 and full-04 | runs/full-02.rst; runs/full-04.rst |
| Instances | about 50,000 (sign-off size check: 150,000) | 119,615 synthesized cells, 20,840 flip-flops (full-04); 138,184 cells at global route | runs/full-04.rst, 391482d |
| Floorplan | 1.6:1 at 50% starting utilization; die at most 67,892 um2 | core 323.946 x 202.5 um, die 328.266 x 206.82 um (67,892 um2, core 65,599 um2); 50% after global routing in full-04 | runs/place-01.rst, runs/full-04.rst |
| Stack | M1 to M7, nothing above M7 | GDS of full-01: 56,410,065 shapes on 39 layers, none above M7 | `make own-checks`, runs/full-01.rst, 8848b15 |
| Detailed routing | no violation, no open | 817 violations after nine passes, 91 LVS shorts (full-02). full-04: 2,150 after thirteen passes (3 to 6% a pass from the fifth to the ninth, then 14 to 37%), 5,600 of the fourth pass's 6,640 in the staging channel, where hold buffers for the SRAMs' write pins took the cell density from 38% to 59% | runs/full-02.rst, 5e97ee1; runs/full-04.rst, runs/stage-01.rst |
| Clock tree | 60 ps clock-pin slew at TT; port registers within 5% of the period of the mean | sign-off on full-02: port registers up to 64.9 ps from the mean, 113.7 ps clock-pin slew at 666 pins. full-04 at global route: port registers 34 ps early to 57 ps late, worst clock-pin slew at TT 53.4 ps (an own reading on global-route parasitics) | runs/full-02.rst, 5e97ee1; runs/full-04.rst |
| SLVT share | at most 35% of cells | 1.99% (2,679 of 134,657 cells) on full-02's final netlist | `make own-checks`, runs/full-02.rst, 5e97ee1 |
| Idle-to-full standard-cell power | at most 15% | 9.45% on full-01's final netlist with its SPEF (5.543 of 58.659 mW) | `make own-checks`, runs/full-01.rst, 8848b15 |
| Static IR drop | 3% per rail | 49.8% on VDD and 49.6% on VSS on full-01's grid (sign-off). Estimates outside sign-off on full-02's cells and power with the clock tree connected: 2.84% and 3.05% with M6 every 3.24 um (full-04's grid), 2.60% and 2.78% with M6 every 2.16 um (the flow's grid since d4cff22). Sign-off has not measured either | runs/full-01.rst, 8848b15; `make ir-estimate`, runs/pdn-02.rst, 7c89a4c and 52b73e4 |
| Power | (no limit) | 106 mW on the workload at TT (full-02), with typical-only SRAM views, so an estimate | runs/full-02.rst, 5e97ee1 |
| Coverage | 90% of lines and branches | 99.61% of lines, 98.25% of branches, no exclusions | `signoff --only coverage`, 76e60ab |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30 and 20 of 20 at sign-off's default draw. A second draw (seed 1) gives 21 of 30 and 20 of 20: seven of its nine survivors are equivalent (four proved), and two change the ports only within what the interface allows | `signoff --only mutants`, runs/verification_coverage.rst, 49bd995 |
| Scan flush | every chain shifts | pass, 8 chains, longest 2,976 flip-flops, on full-01's final netlist | `make own-checks`, runs/full-01.rst, 8848b15 |
| Four-state reset | no unknown control output | pass on the RTL and on full-01's final netlist, three runs each | `make own-checks`, runs/full-01.rst, 8848b15 |
| Hand-off views | pins, layers and port timing equal to the final database | on full-02's database: abstract and pin order equal to the final pins, no layer above M7, setup and hold arcs exact; clock-to-output arcs off STA by up to 25 ps late and 190 ps early, against 5 ps | `make handoff-check`, doc/own_checks.rst, a4fe07f |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on full-02: 19 checks pass; grid, ir, drc, lvs, clocks, electrical and sdc fail; routing and slack are open | runs/full-02.rst, 5e97ee1 |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: units, pipeline, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | everything seen at the ports, registers, packets, descriptors, resets |
| [doc/integration.rst](doc/integration.rst) | integration notes and hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/models.rst](doc/models.rst) | the Murphi models of the context pipeline and the record framing |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own checks of what sign-off does not measure |
| [doc/flow.rst](doc/flow.rst) | the implementation flow by stage: scan stitching, clock tree, repair, routing, views |
| [runs/index.rst](runs/index.rst) | the table of flow and verification runs, with a record of each |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs the block off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's
`rumur`. The flow makes run-time copies of the kit's files under `build/kit/`. Nothing of the kit is committed.

## Use

The test command, which `.ci/run` calls on every landing:

    make ci

It runs `signoff run signoff/catamarca_rae.toml --only lock,design,bench,coverage,mutants`, the ingress equivalence
proof against the frozen RTL (`make equiv-ingress`), the flow through placement
(which fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and `make check-floorplan`.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make depth-study` | workload and one-bank throughput at each `FWD_DEPTH` of `DEPTH_STUDY`, and `test=rates` at each granule (fails at granule 32, listed in signoff/pending) |
| `make unit` | unit tests of single modules |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `pdn`, `place`, `stitch`, `tree`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow by stage, each rerun when its inputs' content changes (doc/flow.rst) |
| `make signoff` | the flow to the GDS, then `signoff run signoff/catamarca_rae.toml` (every check, both modes) and the own checks |
| `make handoff`, `handoff-check` | the hand-off views in `build/handoff/` (doc/integration.rst), and their checks against the final database (doc/own_checks.rst) |
| `make power-sources` | regenerates signoff/power_sources.toml from the power grid |
| `make equiv-ingress`, `ingress-depth` | the ingress unit proven equal to the frozen RTL, and its setup estimate before and after (runs/ingress-depth-01.rst) |
| `make check-floorplan` | floorplan, pin, macro, layer and scan-swap targets on the placed database |
| `make own-checks`, `own-checks-selftest` | Vt mix, metal stack, four-state reset, idle power, scan flush, the hand-off checks, and their self-tests |
| `make picture` | the layout picture (cell area per bin, SRAMs by role, straps) and the staging block's global-route usage of a pass |
| `make ir-estimate` | static drop on the grid rebuilt at given strap pitches, outside sign-off (runs/pdn-02.rst) |
| `make estimate-compare` | setup on the tree database on placement estimates and on global routes (runs/repair-01.rst) |

## Open items

Closed: the specification and interface, the reference model and the twelve-run bench (all pass), the two Murphi
models, the full RTL of every unit, coverage and mutants above their bars at sign-off's default draw, constraints
for both modes, and the flow from a clean checkout to the GDS and a full sign-off run: scan stitching in eight
chains that end on reset flip-flops, a clock tree with the local gates regrouped and copied to its leaves, and
repair at both corners. Synthesis keeps every register's name, so sign-off's proof against the RTL pairs them all,
and the netlist checks (equiv, gatesim, structure, crossings) pass on the routed layout (runs/full-02.rst).

**RTL freeze.** The RTL is frozen at commit d358711. Changes after it need a failing test, a review finding or a
report line as their reason, and a new full pass. One change has followed: commits e02c433 to 804dcc2 restructure
the ingress's in_ready and first-beat checks so that the port's late signals select among precomputed results
in the last levels, for full-02's setup miss of 121 ps at `u_ingress.ready_light_q_reg/D` (runs/ingress-depth-01.rst).
The unit is proven equal to the frozen one at every register and output (`make equiv-ingress`, in CI). full-04 is
the first pass on it and gains 54 ps at global route.

Open, with the figures above. Every miss stands in signoff/pending with its figure.

- **Sign-off of a current layout.** No pass since full-02 has reached sign-off. full-04 was in its fourteenth routing
  pass when this was written, and full-05 (a clean clone of d4cff22, brought to 66c6b6f before its tree stage, with the ECO stage on) was in
  its cts stage. The grid's
  drop, DRC and LVS, the routed clock and the electrical figures of a current layout are unmeasured. Sign-off's
  grid check passed on full-04's global-route database once its late cells were connected; its ir check cannot run
  without routed wires.
- **Routing in the staging channel.** full-04's router met most of its violations in the channel between the
  staging banks, not over the banks, and its count fell only 3 to 5% a pass after the fourth. The channel's cells
  rose from 6,210 at placement to 10,918 at global route, 4,073 of them hold buffers for the SRAMs' write-data
  pins, whose clock arrives 89 ps after the holding registers' at the fast corner. Since d663476 hold repair may use
  the kit's HB delay cells, which on full-04's tree database needed 4,169 cells where BUFx2 needed 9,438
  (runs/stage-01.rst). In full-05, the first pass with them, the channel held 1,196 hold cells after the cts stage
  against full-04's 3,291. Moving the SRAM clock earlier traded hold for setup on the same pins and was not taken.
- **Setup.** full-04's flow reads -86.6 ps at global route, worst from `in_keep[1]` to
  `u_ingress.i0_first_at_most[2]_reg/D`, whose clock arrives 40 ps before the mean. The ECO stage (below) trims the
  port registers again on the extracted wires. Routing usually gains 20 to 45 ps over global route.
- **ECO stage.** `make eco` (flow/eco.tcl) now reads the extracted parasitics into both corners, trims the port
  registers against the mean, repairs, and legalizes only new and resized cells. It was tried on full-02's routed
  database, and has not yet run in a full pass.
- **Global-route balance.** Adding a trunk buffer at the global-route stage stops it (EST-0104 by odb, a crash in
  `insert_buffer`'s legalizer), so since dea9fc1 the stage only measures the two branches' gap (19 ps in full-04).
- **IR drop.** The estimate at full-04's pitches is 3.05% on VSS, just over the limit, at cells near (201.5,
  94.6) um beside staging bank 2 (runs/pdn-02.rst). The flow's M6 straps are every 2.16 um since d4cff22, estimated
  at 2.78%, with no rail stack added. The technology LEF allows M7 no wider than 0.544 um. Sign-off's `ir` decides.
- **Port registers and clock slew.** full-02's sign-off read 64.9 ps of port-register skew and 113.7 ps of
  clock-pin slew at TT. full-04's global route reads 57 ps late at worst and 53.4 ps of slew, not yet on a routed
  clock.
- **Electrical.** full-02 had 652 pins over the 320 ps slew limit, most of them the test-enable pins of the staging
  FIFO's gate copies, which the tree adds after `scan_en` is buffered. The global-route repair keeps a 30% slew
  margin since e7eb5ac (1,108 slew violations repaired there in full-04). Since 66c6b6f the tree stage
  replaces `scan_en`'s repair buffers by a planned tree once the gate copies exist (23,752 loads, 1,170 buffers,
  worst SE slew 168 ps on placement estimates of full-04's tree database). `test_mode` has four loads and keeps its
  buffers. Neither is yet through a pass.
- **Hand-off timing models.** The clock-to-output arcs differ from STA by up to 25 ps late and 190 ps early on
  full-02's database, against a 5 ps bar, because the model holds one arc per output, built from the driver's table
  at a lumped load (signoff/pending, `handoff-timing`).
- **Rate limits.** One-bank traffic at `FWD_DEPTH` 4 (654) and one-beat coalescing PDUs at granule 32 (500), in
  the targets above and the specification's Latency and throughput section.
- **Mutants.** At seed 1 the check reaches 21 of 30 against its bar of 26. Of the nine survivors, seven are
  equivalent (four proved, three argued for traffic within the interface with run-time checks), and two change
  the ports only within what the interface allows, so no check written from the specification can catch them
  (runs/verification_coverage.rst).
- **Size.** 119,615 cells against the plan's 50,000 (runs/synth-02.rst). `FWD_DEPTH` is 4, the nearest.
- **Clock gates.** The tree copies each local gate to every leaf that clocks its flip-flops: 2,911 copies of 1,308
  gates in full-04. Splitting the gates and leaving them to the tree builder gave 498 ps of skew (runs/cts-03.rst).
