# Catamarca-RAE

Catamarca-RAE is the transmit-side NVMe/TCP record alignment engine of one 200 GbE port of a storage NIC. It takes
PDUs from the TCP transmit engine on a 256-bit stream, inserts their header and data digests (CRC32C), and packs
them into TLS 1.3 records for the encrypt engine, one 32-byte beat per cycle. A 64-bit descriptor per record goes
to the DMA. The block is hardened flat as `catamarca_rae` on ASAP7 at 1.0 GHz with metal layers M1 to M7 only,
with nine SRAM macros.

![placement density, run place-03](runs/place-03-density.png)

The block is **not signed off**. The RTL passes its testbench, and the flow reaches detailed placement with
timing still far from closed. Routing, the clock tree, scan stitching and the full sign-off run are not done yet.

## Targets and measured results

Figures come from the commit named in each row. A target that no run has measured yet says so. The SRAM views
are typical only, so every timing figure through them is an estimate.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained egress, `test=workload` | at least 990 beats per 1,000 cycles | 991 | `make bench`, 8230a35 |
| Ingress to egress without backpressure | at most 14 cycles | 12 (worst byte of the workload) | `make bench`, 8230a35 |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 (placement target: WNS no worse than -50 ps) | placed WNS -933 ps, TNS -3,337 ns, ideal clocks | runs/place-03.rst, 8230a35 |
| Hold at SS | slack at least 0 | placed +34 ps, ideal clocks; FF corner not run | runs/place-03.rst, 8230a35 |
| Instances | about 50,000 (sign-off size check: 150,000) | 121,148 synthesized cells, 20,758 flip-flops; sign-off size passes (logic_cells 110,040) | runs/synth-02.rst, 8230a35 |
| Floorplan | 1.6:1 at 50% starting utilization | 323.946 x 202.5 um core, 50.4% at the first synthesis, 46.4% now | runs/place-01.rst, runs/place-03.rst |
| Stack | M1 to M7, nothing above M7 | flow and stack copy limited to M7; no GDS yet | `make check-floorplan`, 8230a35 |
| SLVT share | at most 35% of cells | 0.14% of placed cells (no timing repair yet) | runs/place-02.rst |
| Idle-to-full standard-cell power | at most 15% | 13.5%, an estimate without parasitics or clock tree on an earlier placed netlist | `make check-idle-power-estimate`, b690cf8 |
| Static IR drop | 3% per rail | not run | none |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.4% of branches, no exclusions | `signoff --only coverage`, 8230a35 |
| Mutants | 26 of 30, 14 of 20 in control logic | 24 of 30 (bar not met), 19 of 20 in control logic | `signoff --only mutants`, RTL of 8230a35, bench of ef5df3f; tb/pending |
| Four-state reset | no unknown control output | pass on the RTL, three runs | `make check-four-state`, c6f2b8f |
| Sign-off | SIGNOFF PASS | not run in full; lock, design, bench pass; `--early` passes on the placed database | `make ci` |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: units, pipeline, memories, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | everything seen at the ports, registers, packets, descriptors, resets |
| [doc/integration.rst](doc/integration.rst) | integration notes and hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/models.rst](doc/models.rst) | the Murphi models of the context pipeline and the record framing |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own checks of what sign-off does not measure |
| [runs/index.rst](runs/index.rst) | the table of flow and verification runs, with a record of each |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs the block off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's
`rumur`. The flow makes run-time copies of the kit's files under `build/kit/`. Nothing of the kit is committed.

## Use

The test command, which `.ci/run` calls on every landing:

    make ci

It runs `signoff run signoff/catamarca_rae.toml --only lock,design,bench,mutants`, the flow through placement
(which fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and `make check-floorplan`.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make depth-study` | workload throughput at `FWD_DEPTH` 4 and 16 |
| `make unit` | unit tests of single modules |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `pdn`, `place` | the flow by stage, each rerun when its inputs' content changes |
| `make check-floorplan` | floorplan, pin, macro, layer and scan-swap targets on the placed database |
| `make own-checks`, `own-checks-selftest` | Vt mix, metal stack, four-state reset, idle power, scan flush, and their self-tests |

## Open items

Closed: the specification and interface, the reference model and the twelve-run bench (all pass), the two Murphi
models, the full RTL of every unit, constraints for both modes, and the flow through detailed placement with its
floorplan check, all in `make ci`.

Open, with the figures above:

- **Timing.** Placed WNS is -933 ps at SS with ideal clocks (runs/place-03.rst). The worst path carries the egress
  backlog count across the core into the two `in_ready` candidates and then through the ingress's owed-count
  arithmetic. It needs a register stage at each end and the pacing estimate split over the pipeline items. The
  staging FIFO's write enables (-582 ps) and the idle flush's gate enables (-385 ps) follow.
- **Size.** 121,148 cells against the plan's 50,000 (runs/synth-02.rst). `FWD_DEPTH` is 4, the nearest.
- **Mutants.** Below the bar over all modules; tb/pending lists the figure and the survivors.
- **Rate limit.** Back-to-back one-beat PDUs of coalescing streams at granule 32 run at 500 beats per 1,000
  cycles, because the ingress must assume a rule-2 trailer ahead of every unknown first beat. The mixed workload
  meets 990.
- **Full pass not started.** Scan stitching, clock tree, hold repair at FF, routing, antennas, fill, GDS, IR drop,
  the hand-off views and the full `signoff run` are still to come, as are the scan flush, the netlist four-state
  check, the idle-power ratio with parasitics and the Vt mix on a final netlist.
- **Power grid.** The M6 straps are minimum width between the M1 rails (runs/pdn-01.rst); IR drop will decide
  whether they suffice.
- **Stack copy.** The technology LEF copy removes M8, M9, V7 and V8 and keeps the kit's Pad layer and V9, which no
  via rule reaches; `make check-floorplan` holds the routing layers to M2 to M7.
