# Catamarca-RAE

Catamarca-RAE is the transmit-side NVMe/TCP record alignment engine of one 200 GbE port of a storage NIC. It takes
PDUs from the TCP transmit engine on a 256-bit stream, inserts their header and data digests (CRC32C), and packs
them into TLS 1.3 records for the encrypt engine, one 32-byte beat per cycle. A 64-bit descriptor per record goes
to the DMA. The block is hardened flat as `catamarca_rae` on ASAP7 at 1.0 GHz with metal layers M1 to M7 only,
with nine SRAM macros.

![full-05 routed: cell area per bin, the nine SRAMs by role, the supply straps](runs/full-05-layout.png)

The block is **not signed off**. The RTL is frozen at commit d358711 and passes its testbench. The fifth full
pass, full-05 (commits d4cff22 to 54a7956), is the last layout through sign-off: routed without the ECO stage it
gives SIGNOFF FAIL with 19 checks passing, LVS clean, the grid and constraint checks passing, and six checks open
against listed misses: one routing violation, two DRC rules (M6 strap ends beside the SRAMs, V1 corner spacing), a
static drop of 3.016% on VSS against 3%, setup -57.4 ps and hold -17.5 ps in the ingress, port-register skew of
61.4 ps against 50 with 32 clock pins over the 60 ps slew limit, and one pin over the 320 ps signal slew limit
(runs/full-05.rst). The flow has changed since, at the cause of each of these (grid, pin via, tree, chain ends,
ECO rounds, hand-off models; see Open items). The sixth pass, full-06, routed clean on those changes, and its
ECO round was in its detailed route when this was written (runs/full-06.rst). The seventh, full-07, is a clean
build for the release at 5307c00, byte for byte equal to full-06 up to the
routed database (no violation after 22 passes), whose ECO stage starts next (runs/full-07.rst). Neither has been through
sign-off. Each figure below names the run and commit it comes from, all at or before 0e26102.

## Targets and measured results

Figures come from the run and commit named in each row. A target that no run has measured yet says so. The SRAM
views are typical only, so every timing figure through them is an estimate.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained egress, `test=workload` | at least 990 beats per 1,000 cycles | 991 | `make bench`, d358711 |
| Sustained egress, back-to-back one-beat PDUs of coalescing streams at granule 32 | at least 990 beats per 1,000 cycles | 500 (1,000 at granules 1 and 16). At granule 32 a trailer can take two beats and the pacing allows one for every first beat, so the ingress takes a first beat only every second cycle. Listed in signoff/pending | `make depth-study`, `test=rates`, 4a3df0c |
| Throughput against window depth, one-bank contexts | unchanged over `FWD_DEPTH` 4 to 16 | 654 beats per 1,000 cycles at `FWD_DEPTH` 4, 900 at 8, 998 at 16 (one-beat PDUs of 16 coalescing streams, every context in bank 0); 991 on the workload at every depth. Every context read and write-back falls in one single-port bank, and the window drains only when that bank is idle | `make depth-study DEPTH_STUDY="4 8 16"`, `test=banks`, 6e5fac7 |
| Ingress to egress without backpressure | at most 14 cycles | 13 (worst byte of the workload) | `make bench`, d358711 |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | sign-off -57.4 ps on full-05's routed layout without the ECO stage, 111 endpoints, worst `u_ingress.i0_sid_lane[29]_reg/QN` to `u_ingress.ready_heavy_q_reg/D` (full-02: -121 ps; full-04 at global route: -86.6 ps) | runs/full-05.rst, 54a7956 |
| Hold at SS and FF | slack at least 0 | sign-off -17.5 ps at SS, -11.5 ps at FF, from `in_data[12]` to `u_ingress.skid_data[12]_reg/D` (5 and 12 endpoints) on full-05 without the ECO stage | runs/full-05.rst, 54a7956 |
| Instances | about 50,000 (sign-off size check: 150,000) | 119,606 synthesized cells (sign-off's count), 132,776 cells in full-05's final netlist without fillers | runs/full-05.rst, 54a7956 |
| Floorplan | 1.6:1 at 50% starting utilization; die at most 67,892 um2 | core 323.946 x 202.5 um, die 328.266 x 206.82 um (67,892 um2, core 65,599 um2); 49% after global routing in full-05 | runs/place-01.rst, runs/full-05.rst |
| Stack | M1 to M7, nothing above M7 | GDS of full-05: 56,236,517 shapes on 39 layers, none above M7 | `make own-checks`, runs/full-05.rst, 54a7956 |
| Detailed routing | no violation, no open | LVS clean and 1 routing violation (M2 spacing beside staging bank 2) after 60 passes in full-05; DRC beyond the stock blocks' rules: M6.AUX.3 (15 markers where core M6 straps overlap the SRAM grids' straps) and V1.S.3 (169 at the router's V1 vias) in the windows run. full-02: 817 violations, 91 shorts | runs/full-05.rst, 54a7956 |
| Clock tree | 60 ps clock-pin slew at TT; port registers within 5% of the period of the mean | full-05: port registers up to 61.4 ps from the mean at SS (73 of 1,395 over 50 ps; the egress groups the tree stage delayed), clock-pin slew at TT 87.7 ps at 32 of 20,840 pins (full-02: 64.9 ps, 113.7 ps at 666 pins) | runs/full-05.rst, 54a7956 |
| SLVT share | at most 35% of cells | 1.73% (2,300 of 132,776 cells) on full-05's final netlist | `make own-checks`, runs/full-05.rst, 54a7956 |
| Idle-to-full standard-cell power | at most 15% | 8.83% on full-05's final netlist (without the ECO stage) with its SPEF (4.720 of 53.447 mW) | `make own-checks`, runs/full-05.rst, 54a7956 |
| Static IR drop | 3% per rail | sign-off on full-05: VSS 3.016%, VDD 2.90%, both in the staging channel at (272, 67) um among the clock buffers of the banks' holding registers (full-01: 49.8%). The estimate outside sign-off on full-02's power had read 2.78% and 2.60% | runs/full-05.rst, 54a7956; runs/pdn-02.rst |
| Power | (no limit) | 105.5 mW on the workload at TT (full-05, sign-off), with typical-only SRAM views, so an estimate | runs/full-05.rst, 54a7956 |
| Coverage | 90% of lines and branches | 99.61% of lines, 98.25% of branches, no exclusions | `signoff --only coverage`, 76e60ab |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30 and 20 of 20 at sign-off's default draw. A second draw (seed 1) gives 21 of 30 and 20 of 20: seven of its nine survivors are equivalent (four proved), and two change the ports only within what the interface allows | `signoff --only mutants`, runs/verification_coverage.rst, 49bd995 |
| Scan flush | every chain shifts | pass, 8 chains, longest 2,976 flip-flops, on full-05's final netlist (without the ECO stage) | `make own-checks`, runs/full-05.rst, 54a7956 |
| Four-state reset | no unknown control output | RTL: pass in all three runs since 9cb8b02, which rewrites one loop of the ingress that Icarus Verilog could not compile (proven equal, `make equiv-ingress`). full-05's netlist: `scan_out[2]` and `scan_out[4]` stay unknown for 1,194 cycles in all three runs, listed in signoff/pending | `make own-checks`, runs/full-05.rst, 9cb8b02 |
| Hand-off views | pins, layers and port timing equal to the final database | on full-05's database without the ECO stage: abstract (691 signal pins, VDD and VSS on 120 M7 straps) and pin order equal to the final pins, no layer above M7 in the GDS or the abstract. The Liberty models' setup and hold arcs equal STA at SS and FF in both modes; the clock-to-output arcs miss the 5 ps bar (late up to 28.4 ps at SS, early up to 166.2 ps), listed in signoff/pending | `make handoff-check`, runs/full-05.rst, 54a7956; doc/own_checks.rst |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on full-05 without the ECO stage: 19 checks pass; grid, lvs and sdc failed only on their pending rows, now removed; routing, ir, drc, slack, clocks and electrical open against listed misses | runs/full-05.rst, 54a7956; runs/signoff.csv |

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
the first pass on it and gains 54 ps at global route. A second change, 9cb8b02, builds the first-beat length terms in a
plain vector so that Icarus Verilog, which the four-state reset check runs, can compile the unit; it is proven
equal the same way and has not yet been through a pass.

Open, with the figures above. Every miss stands in signoff/pending with its figure.

- **full-06 and full-07.** full-06 is a clean clone of d825ca2 synthesized; from the floorplan on, the pass runs
  at ab1aad1 with the fixes below (runs/full-06.rst). Global route: WNS -78.6 ps, TNS -0.39 ns, hold +10 ps, no
  overflow. Detailed routing ended with no violation after 22 passes (2 h 05 min). Its ECO round repaired setup
  from -51.2 to -34.1 ps (6 endpoints) and met hold with 470 buffers before routing; the route with unchanged
  wires kept stopped three times with DRT-1231, and the route of every wire had 89 violations after 13 passes when
  this was written. full-07 (runs/full-07.rst) is the release candidate: a clean clone, equal to full-06 byte for
  byte through the routed database, that takes the ECO stage below. Nothing of either has been through sign-off yet.
- **ECO stage.** Each round extracts its input's wires in a session of its own, repairs, writes a global-route
  database, and routes in a session of its own (`flow/eco.sh`, `flow/eco_route.tcl`). With the unchanged wires
  kept, the route stopped with DRT-1231 at pins far from any change in every ECO route of this block (full-02,
  full-05, full-05b, full-06), and each retry with the named pins' nets taken up stopped again at new pins. Since
  5fe8a9c the route takes up every signal wire and routes the round's global routes again; full-06's round is the
  first such route. The round on full-05b's ECO database that routed clean with only the test-enable leaf nets
  taken up read WNS -90.1 ps and hold +8.2 ps, with every electrical limit met at sign-off (runs/eco-02.rst).
  Since e4934ff the stage runs one round by default, as each round is a whole detailed route,
  and a stopped stage starts again at the round and step where it stopped. Since then too, its setup repair only
  sizes cells and swaps threshold voltages and pins, since a whole route judged clones on old wires (-12.5 ps as
  judged, -126.7 ps once routed on full-05b, runs/eco-01.rst). The same route moved hold by 11.5 ps there, so
  the ECO's hold margin is a setting of its own; at 20 ps full-07's routed database had 15,777 endpoints to repair
  against 418 at 10 ps, and it stays at 10 ps, so a whole route may leave hold misses of a few ps. On full-07 the
  setup repair without clones reached -34.1 ps at 6 endpoints, as full-06's with them did. None of this has run
  on a full pass yet. A third round on full-05b stopped in
  repair with RSZ-0074; a later round that stops in repair leaves the last routed round as the result.
- **Setup and hold.** full-05 misses setup by 57.4 ps in the ingress (111 endpoints) and hold by 17.5 ps at the
  ingress port registers, on sign-off's reading without the ECO stage. The first ECO round on full-05b left
  -126.7 ps at 10 endpoints and -1.5 ps of hold, judged on its clones' new wires; the second round repairs on them.
- **Port registers and clock slew.** 61.4 ps from the mean at SS against 50 in full-05, at the egress groups that
  the tree stage delayed on placement estimates; the ECO stage gives their buffers back. 32 clock pins over the
  60 ps slew limit at TT: the one register on a trunk net (87.7 ps) and 31 flip-flops behind three ICGx4 gate
  copies for 26 flip-flops over 33 to 48 um (up to 66.1 ps). Since 9b473c7 the tree stage moves such registers to a
  leaf and splits such groups (full-06: one register moved, 83 groups split).
- **IR drop.** 3.016% on VSS and 2.90% on VDD in full-05, at clock buffers at row ends beside staging bank 3, up to
  3.6 um of M1 rail from their net's last stack. Since ab1aad1 short M7 straps serve such row ends; a trial with
  sign-off's ir on full-05's layout with only the grid rebuilt read 2.69% and 2.70%.
- **DRC.** In full-05, M6.AUX.3 (15 markers, core M6 straps running into offset SRAM-grid straps of their own net)
  and V1.S.3 (169, pin vias beside the rail stacks' outer V1 cuts, both without an M2 end cap). ab1aad1 cuts the
  straps clear (no bending pair on full-06's grid, `scripts/m6_bends.tcl`) and 5a141df gives the pin via a 6 nm
  M2 end in the run-time technology LEF (no marker on two rerouted crops of full-05). Neither yet through drc.
- **Routing.** One M2 spacing violation against staging bank 2 after 60 passes in full-05. The staging channel,
  which stalled full-04, held 37 of full-05's 1,101 violations after the fourth pass, since the HB hold cells left a
  third of the channel's hold buffers (runs/full-05.rst, runs/stage-01.rst).
- **Electrical.** One pin over the slew limit in full-05 (324.4 ps against 320). The planned `scan_en` tree
  removed full-02's 652.
- **Four-state reset.** full-05's netlist left `scan_out[2]` and `scan_out[4]` unknown after reset: their chains
  ended on pipeline registers that reset clears and that reload unreset contents one edge after release. Since
  5a141df a chain ends only on a flip-flop that stays known in the four-state runs of the RTL and of the
  synthesized netlist; on full-06's tree database the check passes all three runs.
- **Global-route balance.** Adding a trunk buffer at the global-route stage stops it (EST-0104 by odb, a crash in
  `insert_buffer`'s legalizer), so since dea9fc1 the stage only measures the two branches' gap (14 ps in full-05).
- **Hand-off timing models.** On full-05's database the clock-to-output arcs differed from STA by up to 28.4 ps
  late and 166.2 ps early, against a 5 ps bar. Since 1c81aa2 each mode and corner gets a max and a min model whose
  output tables pass through STA's late and early arrival at the SDC's loads; on full-05's database all eight pass
  (within 0.03 ps), not yet on a new pass (doc/own_checks.rst).
- **Rate limits.** One-bank traffic at `FWD_DEPTH` 4 (654) and one-beat coalescing PDUs at granule 32 (500), in
  the targets above and the specification's Latency and throughput section.
- **Mutants.** At seed 1 the check reaches 21 of 30 against its bar of 26. Of the nine survivors, seven are
  equivalent (four proved, three argued for traffic within the interface with run-time checks), and two change
  the ports only within what the interface allows, so no check written from the specification can catch them
  (runs/verification_coverage.rst).
- **Size.** 119,615 cells against the plan's 50,000 (runs/synth-02.rst). `FWD_DEPTH` is 4, the nearest.
- **Clock gates.** The tree copies each local gate to every leaf that clocks its flip-flops: 2,911 copies of 1,308
  gates in full-04. Splitting the gates and leaving them to the tree builder gave 498 ps of skew (runs/cts-03.rst).
