#!/usr/bin/env python3
# Scan flush through every chain of a gate-level netlist, in Icarus with the kit's cell models

import argparse
import json
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_cells
import netlist

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 64


class ChainError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_chains(path):
    """Chain index to flop names, scan_in first. Lines are 'INDEX FLOP FLOP ...'; '#' starts a comment."""
    chains = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if not words[0].isdigit() or len(words) < 2:
                raise ChainError(f"{path}:{number}: expected a chain index and at least one flop")
            index = int(words[0])
            if index in chains:
                raise ChainError(f"{path}:{number}: chain {index} is listed twice")
            chains[index] = [plain(word) for word in words[1:]]
    if not chains:
        raise ChainError(f"{path} lists no chain")
    return chains


class Connectivity:
    """Drivers of every net bit, with assign aliases merged."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(netlist.bit_names(module, left), netlist.bit_names(module, right)):
                self.join(a, b)
        self.instances = {}
        self.drivers = {}
        for instance in module.instances:
            self.instances[plain(instance.name)] = instance
            for pin, bits in instance.pins.items():
                if pin in OUTPUT_PINS:
                    for bit in netlist.bit_names(module, bits):
                        self.drivers.setdefault(self.root(bit), []).append((instance, pin))
        self.inputs = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in netlist.bit_names(module, [("net", port, None)]):
                    self.inputs[self.root(bit)] = bit

    def root(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            # Constants and ports stay roots so that a trace ends on them
            if b.startswith("1'b") or b in self.module.ports or b.split("[")[0] in self.module.ports:
                a, b = b, a
            self.parent[b] = a

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            raise ChainError(f"{plain(instance.name)} has no connection on {pin}")
        names = netlist.bit_names(self.module, bits)
        if len(names) != 1:
            raise ChainError(f"{plain(instance.name)}.{pin} is not one bit")
        return self.root(names[0])

    def trace(self, net):
        """Back from a net through buffers, inverters and lockup latches: (source, inversions)."""
        inversions = 0
        for _ in range(1000):
            if net.startswith("1'b"):
                return ("constant", net), inversions
            drivers = self.drivers.get(net, [])
            if net in self.inputs and not drivers:
                return ("port", self.inputs[net]), inversions
            if len(drivers) != 1:
                return ("undriven" if not drivers else "multiple", net), inversions
            instance, pin = drivers[0]
            base = instance.cell.split("_ASAP7_75t_")[0]
            if base.startswith(("BUF", "HB")):
                net = self.pin_net(instance, "A")
            elif base.startswith(("INV", "CKINV")):
                net = self.pin_net(instance, "A")
                inversions += 1
            elif base.startswith(("DLL", "DHL")):
                net = self.pin_net(instance, "D")
            else:
                return ("cell", instance, pin), inversions
        raise ChainError(f"trace from {net} does not end")


def check_structure(connect, chains, scan_enable):
    """Chain lengths and inversion parity from scan_in to scan_out; misses as text."""
    misses = []
    parities = {}
    chained = set()
    listed = {name for flops in chains.values() for name in flops}
    for index, flops in sorted(chains.items()):
        inversions = 0
        previous = ("port", f"scan_in[{index}]")
        for position, name in enumerate(flops):
            instance = connect.instances.get(name)
            if instance is None:
                misses.append(f"chain {index}: {name} is not in the netlist")
                break
            if not instance.cell.startswith("SDF"):
                misses.append(f"chain {index}: {name} is a {instance.cell}, not a scan flop")
                break
            if name in chained:
                misses.append(f"chain {index}: {name} stands in more than one place")
            chained.add(name)
            source, count = connect.trace(connect.pin_net(instance, "SI"))
            if not same_source(source, previous):
                misses.append(f"chain {index}: SI of {name} (position {position}) comes from {describe(source)},"
                              f" not {describe(previous)}")
                break
            enable, enable_inversions = connect.trace(connect.pin_net(instance, "SE"))
            if enable != ("port", scan_enable) or enable_inversions % 2:
                misses.append(f"chain {index}: SE of {name} comes from {describe(enable)}, not {scan_enable}")
            inversions += count + (1 if "QN" in instance.pins else 0)
            previous = ("cell", instance, "QN" if "QN" in instance.pins else "Q")
        else:
            output = connect.root(f"scan_out[{index}]")
            source, count = connect.trace(output)
            if not same_source(source, previous):
                misses.append(f"chain {index}: scan_out[{index}] comes from {describe(source)}, not {describe(previous)}")
            else:
                parities[index] = (inversions + count) % 2
    unchained = sorted(plain(instance.name) for instance in connect.module.instances
                       if instance.cell.startswith("SDF") and plain(instance.name) not in listed)
    if unchained:
        misses.append(f"{len(unchained)} scan flops on no chain, first {', '.join(unchained[:5])}")
    return parities, misses


def same_source(source, expected):
    if source[0] != expected[0]:
        return False
    if source[0] == "cell":
        return source[1] is expected[1]
    return source[1] == expected[1]


def describe(source):
    if source[0] == "cell":
        return f"{plain(source[1].name)}.{source[2]} ({source[1].cell})"
    return f"{source[0]} {source[1]}"


def prbs(seed, length):
    generator = random.Random(seed)
    return [generator.randint(0, 1) for _ in range(length)]


def write_bench(path, top, clocks, resets, cycles):
    """Shift bench: every clock in phase at the shift period, scan_en and test_mode high, resets released."""
    connections = []
    declarations = []
    for port in top.ports:
        direction = top.directions.get(port)
        msb, lsb = top.widths.get(port, (0, 0))
        width = abs(msb - lsb) + 1
        if direction == "output":
            declarations.append(f"  wire [{width - 1}:0] {port};")
        elif port in clocks:
            declarations.append(f"  wire {port} = shift_clock;")
        elif port in ("scan_en", "test_mode"):
            declarations.append(f"  wire {port} = 1'b1;")
        elif port in resets:
            declarations.append(f"  wire {port} = 1'b{resets[port]};")
        elif port == "scan_in":
            declarations.append(f"  wire [{width - 1}:0] {port} = shift_in;")
        else:
            declarations.append(f"  wire [{width - 1}:0] {port} = '0;")
        connections.append(f"    .{port}({port})")
    half = SHIFT_PERIOD_NS / 2
    text = f"""`timescale 1ns/1ps
module scan_flush_tb;
  reg shift_clock = 1'b0;
  reg [7:0] shift_in = 8'h00;
  reg [7:0] pattern [0:{cycles - 1}];
  integer cycle;
{chr(10).join(declarations)}

  {top.name} dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("pattern.mem", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      shift_in = pattern[cycle];
      #{half - 1};
      $display("SHIFT %0d %b", cycle, scan_out);
      #1 shift_clock = 1'b1;
      #{half} shift_clock = 1'b0;
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
"""
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Scan flush through every chain")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="one line a chain: index, then the flops from scan_in to scan_out")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    with open(arguments.design, encoding="utf-8") as handle:
        design = json.load(handle)
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = {}
    for reset in [design["reset"]] + design.get("more_resets", []):
        resets[reset["port"]] = 0 if reset["active"] == "high" else 1

    modules = netlist.parse(arguments.netlist)
    top = netlist.top_module(modules)
    if len(modules) != 1:
        raise ChainError("the netlist is hierarchical; the scan flush reads a flat netlist")
    chains = read_chains(arguments.chains)
    scan_outputs = top.widths.get("scan_out")
    if not scan_outputs or top.directions.get("scan_out") != "output":
        raise ChainError(f"{top.name} has no scan_out vector")
    width = abs(scan_outputs[0] - scan_outputs[1]) + 1
    missing = sorted(set(range(width)) - set(chains))
    extra = sorted(set(chains) - set(range(width)))
    if missing or extra:
        raise ChainError(f"the chain file covers {sorted(chains)}, the netlist has scan_out[{width - 1}:0]")

    connect = Connectivity(top)
    parities, misses = check_structure(connect, chains, "scan_en")
    lengths = {index: len(flops) for index, flops in chains.items()}
    for index in sorted(chains):
        parity = parities.get(index)
        state = "not traced" if parity is None else ("inverting" if parity else "non-inverting")
        print(f"scan_flush: chain {index}: {lengths[index]} flops, {state}")
    if misses:
        for miss in misses:
            print(f"scan_flush: {miss}")
        print(f"SCAN FLUSH FAIL: {len(misses)} stitching faults in {arguments.netlist}")
        return 1

    # Shift
    os.makedirs(arguments.work, exist_ok=True)
    cycles = max(lengths.values()) + EXTRA_CYCLES
    patterns = {index: prbs(1000 + index, cycles) for index in chains}
    with open(os.path.join(arguments.work, "pattern.mem"), "w", encoding="utf-8") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in range(width - 1, -1, -1)) + "\n")
    write_bench(os.path.join(arguments.work, "scan_flush_tb.v"), top, clocks, resets, cycles)
    cells = os.path.join(arguments.work, "cells.v")
    asap7_cells.write_models(cells, asap7_cells.physical_cells(modules))
    binary = os.path.join(arguments.work, "scan_flush.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb",
                       os.path.join(arguments.work, "scan_flush_tb.v"), cells, arguments.netlist] + arguments.models
    log_path = os.path.join(arguments.work, "scan_flush.log")
    with open(log_path, "w", encoding="utf-8") as log:
        result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        if result.returncode != 0:
            print(f"SCAN FLUSH ERROR: iverilog stopped with {result.returncode}, see {log_path}")
            return 2
    run = subprocess.run(["vvp", "-n", "scan_flush.vvp"], cwd=arguments.work, capture_output=True, text=True,
                         timeout=arguments.timeout)
    with open(log_path, "a", encoding="utf-8") as log:
        log.write(run.stdout + run.stderr)
    observed = {}
    ended = False
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] == ["SHIFT"] and len(words) == 3 and len(words[2]) == width:
            observed[int(words[1])] = words[2]
        elif words == ["SHIFT", "END"]:
            ended = True
    if run.returncode != 0 or not ended or len(observed) != cycles:
        print(f"SCAN FLUSH ERROR: the simulation ended early ({len(observed)} of {cycles} cycles), see {log_path}")
        return 2

    # Compare: scan_out in cycle k is scan_in of cycle k - length, inverted by the chain's parity
    failed = 0
    for index in sorted(chains):
        length = lengths[index]
        errors = []
        for cycle in range(length, cycles):
            value = observed[cycle][width - 1 - index]
            expected = str(patterns[index][cycle - length] ^ parities[index])
            if value != expected:
                errors.append((cycle, value, expected))
        if errors:
            failed += 1
            cycle, value, expected = errors[0]
            print(f"scan_flush: chain {index}: {len(errors)} of {cycles - length} bits wrong,"
                  f" first in cycle {cycle}: {value} for {expected}")
        else:
            print(f"scan_flush: chain {index}: {cycles - length} bits arrived after {length} cycles")
    if failed:
        print(f"SCAN FLUSH FAIL: {failed} of {len(chains)} chains lose the pattern in {arguments.netlist}")
        return 1
    print(f"SCAN FLUSH PASS: {len(chains)} chains, longest {max(lengths.values())} flops, in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except subprocess.TimeoutExpired as error:
        print(f"SCAN FLUSH ERROR: time-out after {error.timeout} s")
        sys.exit(2)
    except (OSError, KeyError, ValueError, ChainError, netlist.NetlistError) as error:
        print(f"SCAN FLUSH ERROR: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"SCAN FLUSH ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
