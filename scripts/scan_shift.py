#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import shlex
import subprocess
import sys

import netlist

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# CELL MODELS
# The kit ships models of the RVT cells only, and the LVT and SLVT cells have
# the same function. Each model file is copied with the Vt suffix changed. The
# UDPs take the suffix too, or the two copies would define them twice.
def cell_models(source, folder, suffixes):
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for path in sorted(source.glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for suffix in suffixes:
            copy = folder / path.name.replace("RVT", suffix)
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}").replace("altos_", f"altos_{suffix}_"))
            files.append(copy)
    if not files:
        fail(f"no cell models in {source}")
    return files


# CHAIN TRACE
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.inputs = {}
        self.assigns = {}
        for module in modules.values():
            drivers = {}
            for instance in module.instances:
                directions = self.directions(instance.cell)
                for pin, bits in instance.pins.items():
                    if directions.get(pin) != "output":
                        continue
                    for position, bit in enumerate(bits):
                        if bit is not None:
                            drivers.setdefault(bit, []).append((instance, pin, position))
            self.drivers[module.name] = drivers
            self.assigns[module.name] = {left: right for left, right in module.assigns if left is not None}
            self.inputs[module.name] = {}
            for port in module.ports:
                if module.directions.get(port) == "input":
                    for position, bit in enumerate(netlist.bits_of(port, module.ranges)):
                        self.inputs[module.name][bit] = (port, position)

    def directions(self, cell):
        if cell in self.modules:
            return self.modules[cell].directions
        if cell not in self.cells:
            fail(f"cell {cell} has neither a model nor a netlist")
        return self.cells[cell]

    def scan_flops(self, module_name):
        count = 0
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                count += self.scan_flops(instance.cell)
            elif is_scan_flop(self.directions(instance.cell)):
                count += 1
        return count

    def trace(self, top, chain):
        """Walks back from scan_out[chain] to its scan input: flops, inversions and the port reached."""
        frames = [(self.modules[top], None, "")]
        net = f"scan_out[{chain}]"
        flops = []
        seen = set()
        inversions = 0
        for _ in range(10_000_000):
            module, parent_instance, path = frames[-1]
            if net is None:
                return flops, inversions, f"a constant in {module.name}"
            if net in self.assigns[module.name]:
                net = self.assigns[module.name][net]
                continue
            if net in self.inputs[module.name]:
                if len(frames) == 1:
                    return flops, inversions, net
                port, position = self.inputs[module.name][net]
                frames.pop()
                bits = parent_instance.pins.get(port, [])
                net = bits[position] if position < len(bits) else None
                continue
            drivers = self.drivers[module.name].get(net, [])
            if len(drivers) != 1:
                where = f"{path}{net}"
                return flops, inversions, f"{len(drivers)} drivers on net {where}"
            instance, pin, position = drivers[0]
            if instance.cell in self.modules:
                inner = self.modules[instance.cell]
                net = netlist.bits_of(pin, inner.ranges)[position]
                frames.append((inner, instance, f"{path}{instance.name.lstrip(chr(92))}/"))
                continue
            directions = self.directions(instance.cell)
            name = instance.cell.upper()
            if is_scan_flop(directions):
                if path + instance.name in seen:
                    return flops, inversions, "a loop"
                seen.add(path + instance.name)
                flops.append(path + instance.name)
                inversions += pin == "QN"
                net = (instance.pins.get("SI") or [None])[0]
            elif name.startswith(("INV", "CKINV")):
                inversions += 1
                net = (instance.pins.get("A") or [None])[0]
            elif name.startswith(("BUF", "HB")):
                net = (instance.pins.get("A") or [None])[0]
            else:
                return flops, inversions, f"cell {instance.name} ({instance.cell})"
        return flops, inversions, "no end"


def is_scan_flop(directions):
    return "SI" in directions and "SE" in directions and ("QN" in directions or "Q" in directions)


# TESTBENCH
def testbench(module, chains, cycles, pattern_file):
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction != "input":
            continue
        elif port in ("clk", "clk_ring"):
            connections.append(f".{port}(clock)")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{port}('0)")
    joined = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [{chains - 1}:0] pattern [{cycles}];
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;

  {module.name} u_dut (
    {joined}
  );

  always #5 clock = ~clock;

  initial begin
    $readmemb("{pattern_file}", pattern);
    #1;
    for (int cycle = 0; cycle <= {cycles}; cycle++) begin
      $display("SHIFT %0d %b", cycle, scan_out);
      if (cycle < {cycles}) scan_in = pattern[cycle];
      #10;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


# MEASURE
# The first sample after which the output follows the input, and the
# polarity it follows it with, give the length and the inversions.
def measure(samples, bits):
    for length in range(len(bits)):
        for polarity in (0, 1):
            if all(samples[cycle] == str(bits[cycle - length] ^ polarity) for cycle in range(length, len(samples))):
                return length, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="structural netlists; the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of macros")
    parser.add_argument("--cell-models", default=str(FLOW_HOME / "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--simulate", required=True, help="simulator command; {files} and {top} are filled in")
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--margin", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    build = (ROOT / options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    for path in options.netlists + options.models:
        if not pathlib.Path(path).is_file():
            fail(f"no file {path}")

    # NETLIST
    models = cell_models(pathlib.Path(options.cell_models), build / "cells", ("L", "SL"))
    try:
        modules = netlist.read_modules(options.netlists)
        cells = netlist.cell_pins(models + [pathlib.Path(path) for path in options.models])
    except (netlist.NetlistError, ValueError) as error:
        fail(str(error))
    if options.top not in modules:
        fail(f"no module {options.top} in {' '.join(options.netlists)}")
    top = modules[options.top]
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        width = len(netlist.bits_of(port, top.ranges))
        if top.directions.get(port) != direction or width != options.chains:
            fail(f"{options.top} has no {direction} {port} of {options.chains} bits")
    design = Design(modules, cells)

    expected = {}
    traced = 0
    failed = False
    for chain in range(options.chains):
        flops, inversions, end = design.trace(options.top, chain)
        traced += len(flops)
        expected[chain] = (len(flops), inversions % 2)
        if end != f"scan_in[{chain}]":
            print(f"chain {chain}: ends at {end} after {len(flops)} flops")
            failed = True
    total = design.scan_flops(options.top)
    print(f"netlist: {total} scan flops, {traced} on the {options.chains} chains")
    if traced != total:
        print(f"{total - traced} scan flops are on no chain")
        failed = True

    # SIMULATION
    cycles = (max(length for length, _ in expected.values()) if not failed else total) + options.margin
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(options.chains)]
    pattern_file = build / "pattern.mem"
    pattern_file.write_text("".join(
        "".join(str(pattern[chain][cycle]) for chain in reversed(range(options.chains))) + "\n"
        for cycle in range(cycles)))
    (build / "scan_shift_tb.sv").write_text(testbench(top, options.chains, cycles, pattern_file))
    sources = models + [pathlib.Path(path).resolve() for path in options.models + options.netlists]
    sources.append(build / "scan_shift_tb.sv")
    file_list = build / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))

    command = options.simulate.format(files=file_list, top="scan_shift_tb")
    log = build / "simulation.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command), cwd=build, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {options.timeout} s ({log})")
    lines = log.read_text().splitlines()
    samples = {}
    for line in lines:
        match = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]+)", line.strip())
        if match:
            if len(match.group(2)) != options.chains:
                fail(f"unreadable sample '{line.strip()}'")
            samples[int(match.group(1))] = match.group(2)[::-1].lower()
    if result.returncode != 0 or "SHIFT DONE" not in (line.strip() for line in lines) or len(samples) != cycles + 1:
        sys.stdout.write("\n".join(lines[-20:]) + "\n")
        fail(f"the simulation did not run to its end (exit {result.returncode}, {len(samples)} of {cycles + 1} samples, {log})")

    # JUDGE
    for chain in range(options.chains):
        stream = [samples[cycle][chain] for cycle in range(cycles + 1)]
        length, polarity = measure(stream, pattern[chain])
        want_length, want_polarity = expected[chain]
        known = next((cycle for cycle, value in enumerate(stream) if value in "01"), None)
        if length is None:
            print(f"chain {chain}: the pattern does not come out (first known bit at cycle {known}, "
                  f"netlist {want_length} flops)")
            failed = True
            continue
        mode = "inverted" if polarity else "true"
        verdict = "ok" if (length, polarity) == (want_length, want_polarity) else "MISMATCH"
        print(f"chain {chain}: {length} flops, pattern out {mode} (netlist {want_length} flops, "
              f"{'inverted' if want_polarity else 'true'}) {verdict}")
        if verdict != "ok" or length == 0:
            failed = True

    print(f"FIGURE scan_chain_longest {max(length for length, _ in expected.values())}")
    print(f"SCAN SHIFT {'FAIL' if failed else 'PASS'} ({options.top}, {options.chains} chains, {cycles} cycles)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
