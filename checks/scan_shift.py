import argparse
import glob
import os
import re

import netlist
from outcome import CheckError, flag, need, run_check, tool

HERE = os.path.dirname(os.path.abspath(__file__))
CLOCKS = ("clk", "hclk")
RESETS = ("rst_n", "hresetn")
HELD_HIGH = ("scan_en", "test_mode")

# A run of 0011 carries both values and both transitions through every flop. The lone 1 after it
# fixes the delay, so a chain one flop short or long cannot match.
PREFIX = [0, 0, 1, 1] * 4 + [0, 0, 0, 0, 1, 0, 0, 0, 0, 0]
WINDOW = 64


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--report", required=True, help="the flow's scan report of this level")
    parser.add_argument("--block-report", action="append", default=[], help="MODULE=PATH of a block's scan report")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


# CELL MODELS
# Yosys derives every L, SL and R cell from the kit's typical Liberty. It drops the clock gate, whose
# Liberty has only a state table, so that model is our own. Taps get empty modules.
def cell_models(work, used):
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the kit cannot be found")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for flavor in ("L", "SL", "R"):
        libraries += sorted(glob.glob(f"{folder}/asap7sc7p5t_*_{flavor}VT_TT_nldm_2*.lib*"))
    if len(libraries) != 15:
        raise CheckError(f"expected 15 typical Liberty files in {folder}, found {len(libraries)}")
    models = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    tool(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], os.path.join(work, "cells.log"), 600)

    pins = netlist.cell_pins(models)
    own = os.path.join(HERE, "models", "ICGx1_ASAP7_75t_R.v")
    pins.update(netlist.cell_pins(own))
    stubs = sorted(master for master, connected in used.items() if master not in pins and not connected)
    stub_file = os.path.join(work, "physical.v")
    with open(stub_file, "w") as stream:
        for master in stubs:
            stream.write(f"module {master}();\nendmodule\n")
    return [models, own, stub_file], pins


# CHAIN TRACING
class Chain:
    def __init__(self):
        self.flops = 0
        self.own_flops = 0
        self.inversions = 0
        self.members = []
        self.segments = []


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.nets = {}
        self.chains = {}

    def connectivity(self, name):
        if name not in self.nets:
            self.nets[name] = netlist.Connectivity(self.modules[name], self.directions)
        return self.nets[name]

    def chain(self, name, index):
        key = (name, index)
        if key not in self.chains:
            self.chains[key] = self.walk(name, index)
        return self.chains[key]

    def walk(self, name, index):
        nets = self.connectivity(name)
        where = f"{name} chain {index}"
        found = Chain()
        net = nets.find(f"scan_out[{index}]")
        seen = set()

        def source(instance, pin, bit=0):
            bits = instance.pins.get(pin) or []
            if len(bits) <= bit:
                raise CheckError(f"{where}: {instance.name} has no net on {pin}[{bit}]")
            return nets.find(bits[len(bits) - 1 - bit])

        while True:
            if net in nets.inputs:
                start = nets.inputs[net]
                if start != f"scan_in[{index}]":
                    raise CheckError(f"{where} starts at {start}, not at scan_in[{index}]")
                return found
            if net.startswith("1'b"):
                raise CheckError(f"{where} is tied to {net} after {found.flops} flops")
            drivers = nets.drivers.get(net, [])
            if len(drivers) != 1:
                raise CheckError(f"{where}: net {net} has {len(drivers)} drivers after {found.flops} flops")
            instance, pin, bit = drivers[0]
            if instance.name in seen:
                raise CheckError(f"{where} loops at {instance.name}")
            seen.add(instance.name)
            master = instance.master
            pins = self.directions.get(master, {})
            if pin == "QN" and {"SI", "SE", "QN"} <= pins.keys():
                found.flops += 1
                found.own_flops += 1
                found.inversions += 1
                found.members.append(instance.name)
                net = source(instance, "SI")
            elif pin == "Y" and master.startswith(("BUF", "HB")):
                net = source(instance, "A")
            elif pin == "Y" and master.startswith("INV"):
                found.inversions += 1
                net = source(instance, "A")
            elif pin == "scan_out" and master in self.modules:
                inner = self.chain(master, bit)
                found.flops += inner.flops
                found.inversions += inner.inversions
                found.segments.append((instance.name, master, bit, inner))
                net = source(instance, "scan_in", bit)
            else:
                raise CheckError(f"{where} passes through {master} {instance.name} at {pin} after {found.flops} flops")

    def scan_flops(self, name):
        return [instance.name for instance in self.modules[name].instances
                if {"SI", "SE", "QN"} <= self.directions.get(instance.master, {}).keys()]


def read_report(path):
    lengths = {}
    total = None
    with open(need(path)) as stream:
        for line in stream:
            chain = re.fullmatch(r"chain (\d+) \((\w+)\): (\d+) flops\s*", line)
            summary = re.fullmatch(r"(\d+) scan flops in (\d+) chains\s*", line)
            if chain:
                lengths[int(chain.group(1))] = int(chain.group(3))
            elif summary:
                total = int(summary.group(1))
            elif line.strip():
                raise CheckError(f"{path}: cannot read the line {line.strip()!r}")
    if total is None or not lengths:
        raise CheckError(f"{path} has no chains or no total")
    return lengths, total


def trace_level(options, modules, directions):
    top = modules[options.level]
    tracer = Tracer(modules, directions)
    chains = len(top.bits("scan_out"))
    if chains != options.chains or len(top.bits("scan_in")) != options.chains:
        raise CheckError(f"{options.level} has {chains} scan outputs and {len(top.bits('scan_in'))} scan inputs, "
                         f"not {options.chains}")
    traced = [tracer.chain(options.level, index) for index in range(chains)]

    # Every scan flop of every module sits on exactly one chain, and every block instance is
    # crossed on each of its chains.
    crossed = {}
    for chain in traced:
        for instance, master, index, _ in chain.segments:
            crossed.setdefault((instance, master), []).append(index)
    for (instance, master), indices in crossed.items():
        wanted = list(range(len(modules[master].bits("scan_out"))))
        if sorted(indices) != wanted:
            raise CheckError(f"{instance} ({master}) is crossed on chains {sorted(indices)}, not on each of {wanted}")
    for name in [options.level] + sorted({master for _, master in crossed}):
        count = len(modules[name].bits("scan_out"))
        members = [flop for index in range(count) for flop in tracer.chain(name, index).members]
        missing = set(tracer.scan_flops(name)) - set(members)
        if missing or len(members) != len(set(members)):
            raise CheckError(f"{name}: {len(missing)} scan flops on no chain, {len(members) - len(set(members))} on two")
        print(f"{name}: {len(members)} scan flops on {count} chains")

    # Lengths against the flow's reports
    reports = {options.level: read_report(options.report)}
    for entry in options.block_report:
        master, path = entry.split("=", 1)
        reports[master] = read_report(path)
    for name in {options.level} | {master for _, master in crossed}:
        if name not in reports:
            raise CheckError(f"no scan report given for {name}")
        lengths, total = reports[name]
        count = len(modules[name].bits("scan_out"))
        own = [tracer.chain(name, index).own_flops for index in range(count)]
        if total != sum(own):
            raise CheckError(f"{name}: the report counts {total} scan flops, the netlist {sum(own)}")
        for index in range(count):
            if own[index] != lengths.get(index, 0):
                raise CheckError(f"{name} chain {index}: {own[index]} flops in the netlist, "
                                 f"{lengths.get(index, 0)} in the report")
    return traced


# SHIFT SIMULATION
def stream(cycles):
    bits = list(PREFIX)
    while len(bits) < cycles:
        bits += [0, 0, 1, 1]
    return bits[:cycles]


def bench(path, top, chains, cycles, bits):
    lines = [
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam bit [0:CYCLES-1] STREAM = {cycles}'b{''.join(map(str, bits))};",
        "",
        "  logic clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  integer trace;",
        "",
        f"  {top.name} dut (",
    ]
    connections = []
    for port in top.ports:
        if top.direction.get(port) != "input":
            value = "scan_out" if port == "scan_out" else ""
        elif port in CLOCKS:
            value = "clock"
        elif port in RESETS or port in HELD_HIGH:
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = f"{len(top.bits(port))}'d0"
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // Sample just after the falling edge, then present the next bit for the rising edge",
        "  initial begin",
        '    trace = $fopen("scan_out.txt", "w");',
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      clock = 1'b0;",
        "      #1;",
        '      $fwrite(trace, "%b\\n", scan_out);',
        "      scan_in = {CHAINS{STREAM[cycle]}};",
        "      #4;",
        "      clock = 1'b1;",
        "      #5;",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as stream_file:
        stream_file.write("\n".join(lines) + "\n")


def simulate(options, files, top, blocks, cycles, bits):
    work = options.work
    tb = os.path.join(work, "scan_shift_tb.sv")
    bench(tb, top, options.chains, cycles, bits)
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--threads", "1",
               "-j", str(options.threads), "--build-jobs", str(options.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-CFLAGS", "-O1",
               "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift_sim"]

    # Each hardened block is verilated once for all its copies, which takes the top from about 15 minutes
    # to 4.
    if blocks:
        config = os.path.join(work, "blocks.vlt")
        with open(config, "w") as stream_file:
            stream_file.write("`verilator_config\n")
            for name in blocks:
                stream_file.write(f'hier_block -module "{name}"\n')
        command += ["--hierarchical", config]
    command += [*files, tb]
    tool(command, os.path.join(work, "verilator.log"), options.timeout)
    trace = os.path.join(work, "scan_out.txt")
    if os.path.exists(trace):
        os.remove(trace)
    tool([os.path.join(build, "scan_shift_sim")], os.path.join(work, "simulation.log"), 600, cwd=work)
    with open(need(trace)) as stream_file:
        rows = [line.strip() for line in stream_file if line.strip()]
    if len(rows) != cycles or any(not re.fullmatch(r"[01]{%d}" % options.chains, row) for row in rows):
        raise CheckError(f"{trace} does not hold {cycles} rows of {options.chains} known bits")
    return [[int(row[options.chains - 1 - index]) for row in rows] for index in range(options.chains)]


def delays(seen, bits, cycles):
    """Every (delay, inversion) under which the output repeats the input stream."""
    found = []
    for delay in range(1, cycles - len(PREFIX) - 6):
        for inverted in (0, 1):
            if all(seen[cycle] == bits[cycle - delay] ^ inverted for cycle in range(delay, cycles)):
                found.append((delay, inverted))
    return found


def main():
    options = arguments()
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    modules = netlist.read(need(options.netlist))
    if options.level not in modules:
        raise CheckError(f"{options.netlist} has no module {options.level}")
    for path in options.block:
        modules.update(netlist.read(need(path)))
    macro_models = [need(path) for path in options.macro_model]

    used = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in modules:
                used[instance.master] = used.get(instance.master, False) or any(instance.pins.values())
    models, directions = cell_models(options.work, used)
    for path in macro_models:
        directions.update(netlist.cell_pins(path))
    missing = sorted(master for master in used if master not in directions and used[master])
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    for name, module in modules.items():
        directions[name] = dict(module.direction)

    traced = trace_level(options, modules, directions)
    longest = max(chain.flops for chain in traced)
    cycles = longest + WINDOW
    bits = stream(cycles)
    blocks = sorted({instance.master for instance in modules[options.level].instances if instance.master in modules})
    outputs = simulate(options, models + macro_models + options.block + [options.netlist],
                       modules[options.level], blocks, cycles, bits)

    passed = 0
    for index, chain in enumerate(traced):
        inverted = chain.inversions % 2
        found = delays(outputs[index], bits, cycles)
        ok = found == [(chain.flops, inverted)]
        passed += ok
        seen = ", ".join(f"{delay}{' inverted' if flip else ''}" for delay, flip in found) or "no delay"
        print(f"chain {index:2d}: {chain.flops:5d} flops, {chain.inversions:5d} inverting stages, "
              f"shift seen after {seen}: {'ok' if ok else 'WRONG'}")
    return passed == options.chains, passed


if __name__ == "__main__":
    run_check(f"scan_shift/{flag('--level')}", flag("--chains", "-"), main)
