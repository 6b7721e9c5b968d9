#!/usr/bin/env python3
# Idle-to-full ratio of standard-cell power from the testbench's idle and workload runs on a netlist

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_cells
import netlist

RATIO_LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
RUNS = ("idle", "workload")
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
GROUPS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
          ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SCOPE = "power_replay_tb/dut"

# The kit's Liberty has no function for the clock gate, so Yosys leaves it out of the models.
ICG_MODEL = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class PowerError(Exception):
    pass


def run(command, log_path, timeout, cwd=None):
    with open(log_path, "w", encoding="utf-8") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    return result.returncode


def liberty_files(flavours):
    files = []
    for flavour in sorted(flavours):
        for group, suffix in GROUPS:
            path = os.path.join(LIBRARY, f"asap7sc7p5t_{group}_{FLAVOUR_NAMES[flavour]}_TT_nldm_{suffix}")
            if not os.path.exists(path):
                raise PowerError(f"no Liberty at {path}")
            files.append(path)
    return files


def write_cell_models(work, libraries, gates, physical, timeout):
    """Cell models from Liberty for Verilator, the clock gates' own, and empty tap, filler and decap cells."""
    path = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    script += f" write_verilog -noattr {path}"
    if run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"), timeout) != 0:
        raise PowerError(f"yosys could not write the cell models, see {work}/cells.log")
    with open(path, "a", encoding="utf-8") as handle:
        for gate in sorted(gates):
            handle.write(ICG_MODEL.format(name=gate))
        for cell, pins in physical:
            handle.write(f"module {cell}({', '.join(pins)});\n" + "".join(f"  input {pin};\n" for pin in pins) +
                         "endmodule\n")
    return path


def simulate(arguments, work, cells, design):
    """Runs the bench on the netlist, recording the design's inputs, then replays each record with tracing.
    Returns each run's bench verdict."""
    common = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
              "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", str(arguments.threads)]
    design_files = [arguments.netlist, cells] + arguments.models
    record_dir = os.path.join(work, "record")
    command = common + ["-Itb", "--Mdir", record_dir, "-o", "bench", "--top-module", "power_record_tb"] + \
        design_files + arguments.bench + ["tests/power/power_record_tb.sv"]
    if run(command, os.path.join(work, "record_build.log"), arguments.timeout) != 0:
        raise PowerError(f"verilator could not build the bench on the netlist, see {work}/record_build.log")
    replay_dir = os.path.join(work, "replay")
    command = common + ["--trace-vcd", "--trace-underscore", "--Mdir", replay_dir, "-o", "replay", "--top-module",
                        "power_replay_tb"] + design_files + ["tests/power/power_replay_tb.sv"]
    if run(command, os.path.join(work, "replay_build.log"), arguments.timeout) != 0:
        raise PowerError(f"verilator could not build the replay of the netlist, see {work}/replay_build.log")

    verdicts = {}
    period = design["clocks"][0]["period_ns"]
    for test in RUNS:
        record = os.path.join(work, f"{test}.record")
        dump = os.path.join(work, f"{test}.vcd")
        for path in (record, dump):
            if os.path.exists(path):
                os.remove(path)
        log_path = os.path.join(work, f"{test}.log")
        code = run([os.path.join(record_dir, "bench"), f"+test={test}", f"+record={record}", f"+period_ns={period}"],
                   log_path, arguments.timeout)
        with open(log_path, encoding="utf-8", errors="replace") as handle:
            lines = [line.rstrip() for line in handle if line.strip() and not line.startswith(("- ", "FIGURE "))]
        passed = code == 0 and lines and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
        verdicts[test] = "BENCH PASS" if passed else (lines[-1] if lines else f"no output, exit {code}")
        replay_log = os.path.join(work, f"{test}.replay.log")
        run([os.path.join(replay_dir, "replay"), f"+record={record}", f"+dump={dump}"], replay_log, arguments.timeout)
        with open(replay_log, encoding="utf-8", errors="replace") as handle:
            replayed = re.search(r"^POWER REPLAY END (\d+) egress beats, (\d+) descriptors", handle.read(), re.M)
        if not replayed or not os.path.exists(dump) or os.path.getsize(dump) == 0:
            raise PowerError(f"the replay of run {test} failed or wrote no activity, see {replay_log}")
        with open(record, encoding="utf-8") as handle:
            lines = handle.readlines()
        span_ns = int(lines[-1].split()[0]) / 1000
        print(f"idle_power: {test}: replayed {len(lines) - 1} input changes over {span_ns:.0f} ns,"
              f" {replayed.group(1)} egress beats and {replayed.group(2)} descriptors as in the run")
    return verdicts


def cell_power(arguments, work, test, activity, libraries):
    """Instance power of one run from OpenSTA: {instance: watts}, and the annotated share of pins."""
    report = os.path.join(work, f"{test}.power.json")
    if os.path.exists(report):
        os.remove(report)
    lines = [f"read_liberty {library}" for library in libraries]
    lines += [f"read_verilog {arguments.netlist}", f"link_design {arguments.top}", f"read_sdc {arguments.sdc}"]
    if arguments.spef:
        lines.append(f"read_spef {arguments.spef}")
    reader = "read_saif" if activity.endswith(".saif") else "read_vcd"
    lines += [f"{reader} -scope {arguments.scope} {activity}",
              "report_activity_annotation",
              "report_power",
              f"report_power -instances [get_cells *] -format json > {report}"]
    script = os.path.join(work, f"{test}.tcl")
    with open(script, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    log_path = os.path.join(work, f"{test}.sta.log")
    code = run(["sta", "-no_init", "-exit", "-threads", str(arguments.threads), script], log_path, arguments.timeout)
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        log = handle.read()
    if code != 0 or re.search(r"^Error", log, re.M) or not os.path.exists(report):
        raise PowerError(f"OpenSTA failed on run {test}, see {log_path}")
    annotated = re.search(r"^(?:saif|vcd)\s+(\d+)", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", log, re.M)
    if not annotated or not unannotated:
        raise PowerError(f"no activity annotation summary in {log_path}")
    share = 100.0 * int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
    # Instance names keep the netlist's escapes (u_x.data\[3\]_reg), which are no JSON escapes
    with open(report, encoding="utf-8") as handle:
        entries = json.loads(re.sub(r'\\(?!["\\/bfnrtu])', r"\\\\", handle.read()))
    powers = {}
    for entry in entries:
        if not {"name", "total"} <= set(entry):
            raise PowerError(f"unreadable entry in {report}: {entry}")
        powers[entry["name"].replace("\\", "")] = float(entry["total"])
    return powers, share


def main():
    parser = argparse.ArgumentParser(description="Idle-to-full ratio of standard-cell power")
    parser.add_argument("netlist")
    parser.add_argument("--spef", help="extracted parasitics of the netlist")
    parser.add_argument("--no-spef", action="store_true", help="estimate without parasitics; never signed off")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--top", default="catamarca_rae")
    parser.add_argument("--models", nargs="*", default=["tb/models/fakeram_256x128.sv",
                                                      "tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x64.sv"])
    parser.add_argument("--bench", nargs="*", default=["model/rae_model.sv", "tb/rae_stimulus.sv",
                                                       "tb/rae_scoreboard.sv", "tb/rae_bench.sv",
                                                       "tb/catamarca_rae_tb.sv"], help="bench sources, in order")
    parser.add_argument("--activity", nargs=2, metavar=("IDLE", "WORKLOAD"), help="VCD or SAIF already simulated")
    parser.add_argument("--keep-dumps", action="store_true", help="keep the VCD of each run")
    parser.add_argument("--scope", default=SCOPE)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    if arguments.spef and arguments.no_spef:
        raise PowerError("give either --spef or --no-spef")
    if not arguments.no_spef and not (arguments.spef and os.path.isfile(arguments.spef)):
        raise PowerError(f"no SPEF at {arguments.spef}; --no-spef gives an estimate that is not signed off")
    for path in (arguments.netlist, arguments.sdc, arguments.design) + tuple(arguments.models) + tuple(arguments.bench):
        if not os.path.isfile(path):
            raise PowerError(f"{path} does not exist")
    os.makedirs(arguments.work, exist_ok=True)
    with open(arguments.design, encoding="utf-8") as handle:
        design = json.load(handle)

    modules = netlist.parse(arguments.netlist)
    counts = netlist.flatten_counts(modules, netlist.top_module(modules, arguments.top))
    flavours = set()
    gates = set()
    for cell in counts:
        match = netlist.ASAP7_CELL.match(cell)
        if match:
            flavours.add(match.group("flavour"))
            if match.group("base").startswith("ICG"):
                gates.add(cell)
    macros = sorted({cell for cell in counts if cell in design["macros"]})
    libraries = liberty_files(flavours) + [os.path.join(LIBRARY, f"{macro}.lib") for macro in macros]

    instance_cells = {instance.name: instance.cell for instance in modules[arguments.top].instances}
    verdicts = {}
    if arguments.activity:
        activities = dict(zip(RUNS, arguments.activity))
    else:
        cells = write_cell_models(arguments.work, liberty_files(flavours), gates,
                                  asap7_cells.physical_cells(modules), arguments.timeout)
        verdicts = simulate(arguments, arguments.work, cells, design)
        activities = {test: os.path.join(arguments.work, f"{test}.vcd") for test in RUNS}

    totals = {}
    for test in RUNS:
        powers, share = cell_power(arguments, arguments.work, test, activities[test], libraries)
        # A workload dump runs to gigabytes, so one that this script wrote goes once it is read
        if not arguments.activity and not arguments.keep_dumps:
            os.remove(activities[test])
        cell_watts = sum(watts for name, watts in powers.items() if instance_cells.get(name) not in macros)
        macro_watts = sum(powers.values()) - cell_watts
        totals[test] = cell_watts
        bench = f", bench: {verdicts[test]}" if verdicts else ""
        print(f"idle_power: {test}: standard cells {cell_watts * 1e3:.3f} mW, macros {macro_watts * 1e3:.3f} mW,"
              f" {share:.1f}% of pins annotated{bench}")
        if share < MIN_ANNOTATED_PCT:
            raise PowerError(f"run {test} annotates {share:.1f}% of pins, below {MIN_ANNOTATED_PCT:.0f}%")
    if totals["workload"] <= 0:
        raise PowerError("the workload shows no standard-cell power")

    ratio = 100.0 * totals["idle"] / totals["workload"]
    failed_runs = [test for test, verdict in verdicts.items() if verdict != "BENCH PASS"]
    within = ratio <= RATIO_LIMIT_PCT and not failed_runs
    kind = "estimate without parasitics" if arguments.no_spef else f"with {arguments.spef}"
    note = f", bench runs failing: {', '.join(failed_runs)}" if failed_runs else ""
    summary = f"idle {ratio:.2f}% of full load against {RATIO_LIMIT_PCT:.0f}% ({kind}{note})"
    if arguments.no_spef:
        print(f"IDLE POWER ESTIMATE {'WITHIN' if within else 'FAIL'}, not signed off: {summary}")
        return 3 if within else 1
    print(f"IDLE POWER {'PASS' if within else 'FAIL'}: {summary}")
    return 0 if within else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except subprocess.TimeoutExpired as error:
        print(f"IDLE POWER ERROR: time-out after {error.timeout} s")
        sys.exit(2)
    except (OSError, KeyError, ValueError, PowerError, netlist.NetlistError) as error:
        print(f"IDLE POWER ERROR: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"IDLE POWER ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
