# Catamarca-RAE

Catamarca-RAE is the transmit-side NVMe/TCP record alignment engine of one 200 GbE port of a storage NIC. It takes
PDUs from the TCP transmit engine on a 256-bit stream, inserts their header and data digests (CRC32C), and packs
them into TLS 1.3 records for the encrypt engine, one 32-byte beat per cycle. A 64-bit descriptor per record goes
to the DMA. The block is hardened flat as `catamarca_rae` on ASAP7 at 1.0 GHz with metal layers M1 to M7 only,
with nine SRAM macros.

![placement density after global routing, run full-01](runs/full-01-density.png)

The block is **not signed off**. The RTL is frozen at commit d358711 and passes its testbench. The first full pass
from a clean checkout (run full-01, commit 8848b15) runs the flow through scan stitching, the clock tree, repair
at both corners and global routing, with setup 226 ps short in the ingress. Detailed routing converges too slowly
in one crowded area of the staging FIFO to finish 20 passes, so it runs again with six; its GDS and the full
sign-off run are not done yet (runs/full-01.rst).

## Targets and measured results

Figures come from the commit named in each row. A target that no run has measured yet says so. The SRAM views
are typical only, so every timing figure through them is an estimate.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained egress, `test=workload` | at least 990 beats per 1,000 cycles | 991 | `make bench`, d358711 |
| Ingress to egress without backpressure | at most 14 cycles | 13 (worst byte of the workload) | `make bench`, d358711 |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | WNS -226 ps, TNS -1.4 ns at global route with the built tree; the worst paths in the ingress | runs/full-01.rst, 8848b15 |
| Hold at SS and FF | slack at least 0 | +10 ps (the repair margin) at global route, both corners; 15,522 hold buffers | runs/full-01.rst, 8848b15 |
| Instances | about 50,000 (sign-off size check: 150,000) | 118,493 synthesized cells, 20,840 flip-flops; 144,067 cells after global routing | runs/full-01.rst, 8848b15 |
| Floorplan | 1.6:1 at 50% starting utilization | core 323.946 x 202.5 um, die 328.266 x 206.82 um (67,892 um2, core 65,599 um2); 50.4% at the first synthesis, 46.0% at the frozen RTL's floorplan, 51% after global routing | runs/place-01.rst, runs/full-01.rst |
| Stack | M1 to M7, nothing above M7 | stack copy without M8, M9, V7, V8, V9 and Pad; routing on M2 to M7; no GDS yet | `make check-floorplan`, 2f277d1 |
| Detailed routing | no violation, no open | 3,823 router violations after 14 passes, most in one crowded 60 um square, the last pass taking 44 minutes; stopped, running again with six passes | runs/full-01.rst, runs/route-03.rst, 8848b15 |
| Clock tree | 60 ps clock-pin slew at TT; port registers within 5% or 30 ps of the mean | built; 20,500 of 20,776 register clock pins within 100 ps at SS on the older netlist; not yet judged by sign-off | runs/cts-02.rst |
| SLVT share | at most 35% of cells | 1.70% (2,445 of 144,068 cells) on the global-route netlist | `make check-vt`, runs/full-01.rst, 8848b15 |
| Idle-to-full standard-cell power | at most 15% | 13.5%, an estimate without parasitics or clock tree on an earlier placed netlist | `make check-idle-power-estimate`, b690cf8 |
| Static IR drop | 3% per rail | not run; feed points on the M7 straps on a 50 um grid are configured | signoff/power_sources.toml |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.2% of branches, no exclusions | `signoff --only coverage`, 78f15d8 |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | `signoff --only mutants`, 78f15d8 |
| Scan flush | every chain shifts | pass, 8 chains, longest 2,976 flip-flops, on the global-route netlist | `make check-scan`, runs/full-01.rst, 8848b15 |
| Four-state reset | no unknown control output | pass on the RTL and on the global-route netlist, three runs each | `make check-four-state`, 8848b15; runs/full-01.rst |
| Sign-off | SIGNOFF PASS | not run in full. lock, design, bench, coverage, mutants pass; `--early` passes on the placed database; size, structure, equiv, crossings, gatesim, placement and macros pass on the global-route database, and rtl's only miss there was a stale pending row, since removed | `make ci`, 7b5a194; runs/full-01.rst, 8848b15 |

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

It runs `signoff run signoff/catamarca_rae.toml --only lock,design,bench,coverage,mutants`, the flow through placement
(which fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and `make check-floorplan`.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make depth-study` | workload throughput at `FWD_DEPTH` 4 and 16 |
| `make unit` | unit tests of single modules |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `pdn`, `place`, `stitch`, `tree`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow by stage, each rerun when its inputs' content changes (doc/flow.rst) |
| `make signoff` | the flow to the GDS, then `signoff run signoff/catamarca_rae.toml` (every check, both modes) and the own checks |
| `make power-sources` | regenerates signoff/power_sources.toml from the power grid |
| `make check-floorplan` | floorplan, pin, macro, layer and scan-swap targets on the placed database |
| `make own-checks`, `own-checks-selftest` | Vt mix, metal stack, four-state reset, idle power, scan flush, and their self-tests |

## Open items

Closed: the specification and interface, the reference model and the twelve-run bench (all pass), the two Murphi
models, the full RTL of every unit, coverage and mutants above their bars, constraints for both modes, and the flow
through global routing: scan stitching in eight chains that end on reset flip-flops, a clock tree with the local
gates copied to its leaves, and repair at both corners. Synthesis keeps every register's name, so sign-off's
proof against the RTL pairs them all (runs/full-01.rst).

**RTL freeze.** The RTL is frozen at commit d358711. Changes after it need a failing test, a review finding or a
report line as their reason, and a new full pass.

Open, with the figures above:

- **Full pass.** full-01 runs `make signoff` from a clean checkout of 8848b15. Its twenty routing passes would not
  end in time, so it runs again with six. Its GDS, extraction, the full `signoff run` with its record
  (runs/signoff.csv) and the own checks on the final views are not done yet, so timing on extracted parasitics,
  clock checks, IR drop, power, DRC, LVS and the idle-power ratio with parasitics are not judged yet.
- **Detailed routing.** The router converges but slowly after its eighth pass, and its passes then grow to 44
  minutes (runs/full-01.rst, runs/route-03.rst): 96% of the violations lie in one 60 um square where the staging
  FIFO's flip-flops, 2,661 gate copies and 1,673 hold buffers fill 91% of the area. Regrouping the flip-flops by
  gate among the leaves, with the chains ordered by leaf, halved the gate copies and took the hold buffers after
  the tree from 14,506 to 9,099 in a trial, 134,824 cells at global route against 144,067, with WNS -245 ps
  (runs/cts-04.rst, runs/cts-06.rst); it is not in the flow.
- **Timing.** Setup misses by 226 ps at global route. The worst paths start at the ingress port's 400 ps budget:
  `in_data` through the header decode on the way into I0 to the two `in_ready` candidate registers, and the
  first-beat length compares from `in_keep`. They need the decode to move behind the port register.
- **Clock tree.** The free branch is balanced to the gated tree in its mean, and since commit 6cb9086 repair may no
  longer resize or swap the tree's cells (it had swapped the free branch's trunk to SLVT in route-02). Whether
  the registers at the ports lie within sign-off's bar is not judged yet.
- **Size.** 118,493 cells against the plan's 50,000 (runs/synth-02.rst). `FWD_DEPTH` is 4, the nearest.
- **Clock gates.** The tree copies each local gate to every leaf that clocks its flip-flops: 6,407 copies of
  1,308 gates. Hold repair takes 15,522 buffers in full-01, most of them at the SRAM inputs and on scan links.
  Splitting the gates and leaving them to the tree builder gave 498 ps of skew (runs/cts-03.rst). Since commit
  192f7de the tree stage orders each scan chain by clock leaf, which took the tree stage's scan-link hold misses
  from 1,152 to 210 (runs/cts-05.rst); full-01 predates it.
- **ECO.** The ECO stage (`make eco`, flow/eco.tcl) has never run; full-01 uses ECO=0.
- **Rate limit.** Back-to-back one-beat PDUs of coalescing streams at granule 32 run at 500 beats per 1,000
  cycles, because the ingress must assume a rule-2 trailer ahead of every unknown first beat. The mixed workload
  meets 990.
- **Power grid.** The M6 straps are minimum width between the M1 rails (runs/pdn-01.rst); IR drop will decide
  whether they suffice.
- **Mutants.** Two survivors stay, with their reasons in runs/verification_coverage.rst.
