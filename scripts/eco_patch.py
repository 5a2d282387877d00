#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


class PatchError(Exception):
    pass


# CELL LIBRARY
# Pin directions and macro classes from the LEF views. A cell's function is its name without
# the drive strength and the Vt suffix (NAND2xp5_ASAP7_75t_SL is a NAND2).
def read_lef(paths):
    pins = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins, blocks


FUNCTION = re.compile(r"^(.*?)(?:x\d+(?:p\d+)?f?|xp\d+)_ASAP7_75t_(?:L|SL|R)$")
SYMMETRIC = re.compile(r"^(?:N?AND\d|N?OR\d|XN?OR\d|MAJI?|FA|HA)$")
AND_OR = re.compile(r"^(?:AO|OA|AOI|OAI)\d+$")


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def kind_of(master, blocks):
    if master in blocks:
        return "macro"
    function = function_of(master)
    if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return "buf"
    if function in ("INV", "CKINVDC"):
        return "inv"
    if function.startswith(("DFF", "SDF", "DHL", "DLL")) or function == "ICG":
        return "seq"
    if function == "TIELO":
        return "tie0"
    if function == "TIEHI":
        return "tie1"
    if function.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "phys"
    return "comb"


class Cell:
    def __init__(self, name, master, blocks):
        self.name = name
        self.master = master
        self.function = function_of(master)
        self.kind = kind_of(master, blocks)
        self.pins = {}
        self.directions = {}
        self.box = None
        self.fixed = False

    def inputs(self):
        return sorted(pin for pin, way in self.directions.items() if way == "INPUT" and pin in self.pins)

    def outputs(self):
        return sorted(pin for pin, way in self.directions.items() if way == "OUTPUT")

    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


PORT = "<port>"


class Design:
    def __init__(self, tag):
        self.tag = tag
        self.cells = {}
        self.ports = {}
        self.port_places = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.core = None

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "INPUT":
                self.driver[net] = (PORT, name)
            else:
                self.loads[net].append((PORT, name))
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if net is None:
                    continue
                way = cell.directions.get(pin)
                if way == "OUTPUT":
                    if net in self.driver:
                        raise PatchError(f"{self.tag}: net {net} has two drivers")
                    self.driver[net] = (cell.name, pin)
                elif way == "INPUT":
                    self.loads[net].append((cell.name, pin))

    def root(self, net):
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            name, pin = self.driver[net]
            if name == PORT or self.cells[name].kind != "buf":
                break
            cell = self.cells[name]
            net = cell.pins[cell.inputs()[0]]
        return net

    def sinks(self, net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, ()):
                if name == PORT:
                    found.append((PORT, pin))
                elif self.cells[name].kind == "buf":
                    stack += [self.cells[name].pins[out] for out in self.cells[name].outputs() if self.cells[name].pins.get(out)]
                else:
                    found.append((name, pin))
        return found

    def buffered(self, net):
        """The net and every net that buffers drive from it."""
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            found.append(current)
            for name, pin in self.loads.get(current, ()):
                if name != PORT and self.cells[name].kind == "buf":
                    stack += [self.cells[name].pins[out] for out in self.cells[name].outputs() if self.cells[name].pins.get(out)]
        return found

    def net_at(self, reader):
        name, pin = reader
        if name == PORT:
            return self.ports[pin][1]
        return self.cells[name].pins.get(pin)


# NETLISTS
# Synthesized netlists are read with the project's Verilog reader; names take the database's
# form, in which brackets inside an escaped name are escaped.
def database_name(token):
    if token is None:
        return None
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_synthesized(path, top, pins, blocks):
    modules = netlist.read_modules([path])
    if top not in modules:
        raise PatchError(f"{path}: no module {top}")
    module = modules[top]
    if any(name.startswith("\\") for name in module.ranges):
        raise PatchError(f"{path}: escaped bus names are not read")
    alias = {database_name(left): database_name(right) for left, right in module.assigns if left}

    def resolve(net):
        net = database_name(net)
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    design = Design(path)
    design.header = (list(module.ports), {name: way for name, way in module.directions.items()}, dict(module.ranges))
    for port in module.ports:
        for bit in netlist.bits_of(port, module.ranges):
            direction = module.directions[port].upper()
            design.ports[bit] = (direction, resolve(bit) if direction == "INPUT" else resolve(bit))
    for left, right in module.assigns:
        if right is None and left is not None:
            raise PatchError(f"{path}: constant assigned to {left}")
    for instance in module.instances:
        if instance.cell not in pins:
            raise PatchError(f"{path}: no LEF view of {instance.cell}")
        cell = Cell(database_name(instance.name), instance.cell, blocks)
        for pin, bits in instance.pins.items():
            names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            for name, bit in zip(names, bits):
                if name not in pins[instance.cell]:
                    raise PatchError(f"{path}: {instance.cell} has no pin {name}")
                cell.directions[name] = pins[instance.cell][name]
                cell.pins[name] = resolve(bit) if bit is not None else None
        for name, way in pins[instance.cell].items():
            cell.directions.setdefault(name, way)
        design.cells[cell.name] = cell
    design.index()
    return design


def read_layout(path, blocks):
    design = Design(path)
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "I":
                _, name, master, status, box = words[0], words[1], words[2], words[3], words[4:8]
                cell = Cell(name, master, blocks)
                cell.box = tuple(float(value) for value in box)
                cell.fixed = status in ("FIRM", "LOCKED", "COVER")
                design.cells[name] = cell
            elif words[0] == "P":
                cell = design.cells[words[1]]
                cell.directions[words[2]] = words[3]
                cell.pins[words[2]] = words[4] or None
            elif words[0] == "B":
                design.ports[words[1]] = (words[2], words[3] or None)
                design.port_places[words[1]] = (float(words[4]), float(words[5]))
            elif words[0] == "C":
                design.core = tuple(float(value) for value in words[1:5])
    if not design.cells:
        raise PatchError(f"{path}: no cells")
    design.index()
    return design


def read_registers(path, design):
    """RTL register name to (instance, pin, polarity) for every kept register."""
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            source, fate, instance, pin, polarity = line.rstrip("\n").split("\t")[:5]
            if fate != "kept":
                continue
            name = instance.replace("/", ".").replace("[", "\\[").replace("]", "\\]")
            if name not in design.cells:
                raise PatchError(f"{path}: register {source} ({name}) is not in {design.tag}")
            registers[source] = (name, pin, polarity)
    if not registers:
        raise PatchError(f"{path}: no registers")
    return registers


# STRUCTURAL HASHES
# Every net gets the number of its cone's structure: leaves are ports, register states,
# macro outputs and constants; buffers pass through, double inverters cancel, and the inputs
# of symmetric cells are sorted. Equal numbers in two netlists mean equal logic.
class Table:
    def __init__(self):
        self.numbers = {}
        self.nodes = []

    def number(self, node):
        if node not in self.numbers:
            self.numbers[node] = len(self.nodes)
            self.nodes.append(node)
        return self.numbers[node]

    def negate(self, number):
        node = self.nodes[number]
        if node[0] == "N":
            return node[1]
        return self.number(("N", number))


def canonical(function, inputs):
    if SYMMETRIC.match(function):
        return tuple(sorted(number for _, number in inputs))
    if AND_OR.match(function):
        groups = collections.defaultdict(list)
        for pin, number in inputs:
            groups[pin[0]].append(number)
        return tuple(sorted((len(group), tuple(sorted(group))) for group in groups.values()))
    return tuple(number for _, number in sorted(inputs))


class Hasher:
    def __init__(self, table, design, registers, reference=None):
        self.table = table
        self.design = design
        self.state = {instance: (source, pin, polarity) for source, (instance, pin, polarity) in registers.items()}
        self.reference = reference      # (design, hasher) whose gates pair with this one's by name
        self.memo = {}

    def paired(self, cell, pin):
        if self.reference is None or cell.kind not in ("comb", "inv"):
            return None
        design, hasher = self.reference
        other = design.cells.get(cell.name)
        if other is None or other.function != cell.function or other.pins.get(pin) is None:
            return None
        return hasher, other.pins[pin]

    def depends(self, net):
        driver = self.design.driver.get(net)
        if driver is None or driver[0] == PORT:
            return []
        cell = self.design.cells[driver[0]]
        if cell.kind not in ("buf", "inv", "comb"):
            return []
        if self.paired(cell, driver[1]):
            return []
        return [cell.pins[pin] for pin in cell.inputs() if cell.pins[pin] is not None]

    def compute(self, net):
        table = self.table
        driver = self.design.driver.get(net)
        if driver is None:
            return table.number(("U", self.design.tag, net))
        name, pin = driver
        if name == PORT:
            return table.number(("P", pin))
        cell = self.design.cells[name]
        if cell.kind == "buf":
            return self.memo[cell.pins[cell.inputs()[0]]]
        if cell.kind == "inv":
            paired = self.paired(cell, pin)
            if paired:
                return paired[0].net(paired[1])
            return table.negate(self.memo[cell.pins[cell.inputs()[0]]])
        if cell.kind == "tie0":
            return table.number(("C", 0))
        if cell.kind == "tie1":
            return table.number(("C", 1))
        if cell.kind == "seq":
            if name in self.state and self.state[name][1] == pin:
                source, _, polarity = self.state[name]
                state = table.number(("R", source))
                return table.negate(state) if polarity == "inverted" else state
            return table.number(("S", name, pin))
        if cell.kind == "macro":
            return table.number(("M", name, pin))
        if cell.kind == "comb":
            paired = self.paired(cell, pin)
            if paired:
                return paired[0].net(paired[1])
            inputs = []
            for input_pin in cell.inputs():
                child = cell.pins[input_pin]
                inputs.append((input_pin, self.memo[child] if child is not None else table.number(("open",))))
            return table.number((cell.function, pin, canonical(cell.function, inputs)))
        return table.number(("X", self.design.tag, name, pin))

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            missing = [child for child in self.depends(current) if child not in self.memo]
            if missing and not expanded:
                active.add(current)
                stack.append((current, True))
                for child in missing:
                    if child in active:
                        raise PatchError(f"{self.design.tag}: combinational loop through {child}")
                    stack.append((child, False))
                continue
            active.discard(current)
            self.memo[current] = self.compute(current)
        return self.memo[net]


# LOGIC VALUES
# Every net is also simulated on a few thousand random values of the leaves, with the cells'
# Liberty functions, so that logic that synthesis built another way still compares equal.
# Two seeds: one to find the change and the logic to use again, one to verify the patch.
def read_functions(paths):
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        raise PatchError("no cell functions in the Liberty files")
    return functions


def compile_function(text):
    python = []
    for token in re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", text):
        python.append({"!": "~", "*": "&", "+": "|", "1": "MASK"}.get(token, token))
    return compile(" ".join(python), text, "eval")


class Simulator:
    def __init__(self, design, registers, functions, seed, width):
        self.design = design
        self.state = {instance: (source, pin, polarity) for source, (instance, pin, polarity) in registers.items()}
        self.functions = functions
        self.compiled = {}
        self.seed = seed
        self.mask = (1 << width) - 1
        self.width = width
        self.memo = {}

    def leaf(self, key):
        # Half the values are even coin flips; the other half come in blocks where every leaf
        # leans the same way (1 in 16, 1 in 4, 3 in 4, 15 in 16), so that wide comparisons
        # and long carries come out both ways too.
        source = random.Random(f"{self.seed}:{key}")
        block = self.width // 8
        value = source.getrandbits(self.width // 2)
        for shift, (operation, count) in enumerate((("and", 4), ("and", 2), ("or", 2), ("or", 4))):
            word = source.getrandbits(block)
            for _ in range(count - 1):
                other = source.getrandbits(block)
                word = word & other if operation == "and" else word | other
            value |= word << (self.width // 2 + shift * block)
        return value

    def depends(self, net):
        driver = self.design.driver.get(net)
        if driver is None or driver[0] == PORT:
            return []
        cell = self.design.cells[driver[0]]
        if cell.kind not in ("buf", "inv", "comb"):
            return []
        return [cell.pins[pin] for pin in cell.inputs() if cell.pins[pin] is not None]

    def compute(self, net):
        driver = self.design.driver.get(net)
        if driver is None:
            return self.leaf(("undriven", self.design.tag, net))
        name, pin = driver
        if name == PORT:
            return self.leaf(("port", pin))
        cell = self.design.cells[name]
        if cell.kind == "buf":
            return self.memo[cell.pins[cell.inputs()[0]]]
        if cell.kind == "inv":
            return ~self.memo[cell.pins[cell.inputs()[0]]] & self.mask
        if cell.kind == "tie0":
            return 0
        if cell.kind == "tie1":
            return self.mask
        if cell.kind == "seq":
            if name in self.state and self.state[name][1] == pin:
                source, _, polarity = self.state[name]
                value = self.leaf(("register", source))
                return ~value & self.mask if polarity == "inverted" else value
            return self.leaf(("sequential", name, pin))
        if cell.kind == "macro":
            return self.leaf(("macro", name, pin))
        values = {input_pin: self.memo[cell.pins[input_pin]] if cell.pins[input_pin] is not None
                  else self.leaf(("open", self.design.tag, name, input_pin)) for input_pin in cell.inputs()}
        return self.evaluate(cell, pin, values)

    def evaluate(self, cell, pin, values):
        if cell.kind == "buf":
            return values[cell.inputs()[0]]
        if cell.kind == "inv":
            return ~values[cell.inputs()[0]] & self.mask
        text = self.functions.get(cell.master, {}).get(pin)
        if text is None:
            raise PatchError(f"no Liberty function of {cell.master}/{pin}")
        if text not in self.compiled:
            self.compiled[text] = compile_function(text)
        return eval(self.compiled[text], {"__builtins__": {}}, dict(values, MASK=self.mask)) & self.mask

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            missing = [child for child in self.depends(current) if child not in self.memo]
            if missing and not expanded:
                active.add(current)
                stack.append((current, True))
                for child in missing:
                    if child in active:
                        raise PatchError(f"{self.design.tag}: combinational loop through {child}")
                    stack.append((child, False))
                continue
            active.discard(current)
            self.memo[current] = self.compute(current)
        return self.memo[net]

    def rare(self, value):
        ones = bin(value).count("1")
        return min(ones, self.width - ones) < RARE


RARE = 64


# ENDPOINTS
# The register inputs (by RTL name), the other inputs of clock gates and macros (by instance
# and pin), and the output ports. Clock pins and scan pins are left out, and so are the scan
# outputs, which the RTL ties low.
CLOCK_PINS = ("CLK", "clk")


def endpoints(design, registers, skip_ports):
    found = {}
    register_cells = {}
    for source, (instance, _, _) in registers.items():
        register_cells[instance] = source
        found[("D", source)] = (instance, "D")
    for cell in design.cells.values():
        if cell.name in register_cells:
            continue
        if cell.kind == "macro" or (cell.kind == "seq" and cell.function == "ICG"):
            for pin in cell.inputs():
                if pin not in CLOCK_PINS:
                    found[("I", cell.name, pin)] = (cell.name, pin)
        elif cell.kind == "seq":
            raise PatchError(f"{design.tag}: sequential cell {cell.name} is not a listed register")
    for name, (direction, net) in design.ports.items():
        if direction == "OUTPUT" and not re.match(skip_ports, name):
            found[("O", name)] = (PORT, name)
    return found


def endpoint_text(key):
    return key[1] if key[0] in ("D", "O") else f"{key[1]}/{key[2]}"


# PATCH
# Every changed endpoint takes its cone from the patched netlist, built from logic that the
# layout already holds where it can. Outside the change, a net of the layout serves where it
# holds the same values on two seeds (a rare value, such as a wide comparison, only where the
# structure matches too). Inside the change (every net that lies behind patched logic which
# the layout lacks), values may differ in cases too rare to sample, so only logic of the same
# structure serves there; so too in cones that the proof found wrong.
class Patch:
    def __init__(self, layout, layout_sim, layout_check, layout_hash, patched, patched_sim, patched_check, patched_hash):
        self.layout = layout
        self.sim_layout = layout_sim
        self.check_layout = layout_check
        self.hash_layout = layout_hash
        self.patched = patched
        self.sim_patched = patched_sim
        self.check_patched = patched_check
        self.hash_patched = patched_hash
        self.rewires = {}
        self.cells = []
        self.copies = {}
        self.nets = []
        self.built = {}
        self.reused = 0
        self.counter = 0

    def key(self, simulator, check, hasher, net):
        value = simulator.net(net)
        if simulator.rare(value):
            return value, check.net(net), hasher.net(net)
        return value, check.net(net)

    def reuse_table(self):
        table = {}
        for net, driver in self.layout.driver.items():
            if driver[0] == PORT:
                score = 50
            else:
                cell = self.layout.cells[driver[0]]
                if cell.name.startswith("spare") or cell.kind == "phys":
                    continue
                score = 0
                while cell.kind == "buf":
                    score += 1
                    up = self.layout.driver.get(cell.pins[cell.inputs()[0]])
                    if up is None or up[0] == PORT:
                        break
                    cell = self.layout.cells[up[0]]
            sinks = self.layout.sinks(net)
            if any(pin in CLOCK_PINS for name, pin in sinks if name != PORT):
                continue
            if driver[0] != PORT and any(name == PORT for name, pin in sinks):
                continue
            for key in (self.key(self.sim_layout, self.check_layout, self.hash_layout, net),
                        ("structure", self.hash_layout.net(net))):
                if key not in table or score < table[key][0]:
                    table[key] = (score, net)
        self.reuse = {key: net for key, (score, net) in table.items()}

    def taint(self, nets):
        """Patched nets behind logic that the layout lacks."""
        fresh = set()
        seen = set()
        stack = [self.patched.root(net) for net in nets if net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.key(self.sim_patched, self.check_patched, self.hash_patched, net) not in self.reuse:
                fresh.add(net)
            driver = self.patched.driver.get(net)
            if driver and driver[0] != PORT and self.patched.cells[driver[0]].kind in ("comb", "inv"):
                cell = self.patched.cells[driver[0]]
                stack += [self.patched.root(cell.pins[pin]) for pin in cell.inputs() if cell.pins[pin]]
        tainted = set()
        stack = list(fresh)
        while stack:
            net = stack.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for name, pin in self.patched.sinks(net):
                if name != PORT and self.patched.cells[name].kind in ("comb", "inv"):
                    cell = self.patched.cells[name]
                    stack += [cell.pins[out] for out in cell.outputs() if cell.pins.get(out)]
        self.fresh = fresh
        self.tainted = tainted

    def apply(self, changed, layout_ends, patched_ends, strict=()):
        self.reuse_table()
        self.taint([self.patched.net_at(patched_ends[key]) for key in changed])
        for key in changed:
            reader = layout_ends[key]
            self.rewires[reader] = self.build(self.patched.net_at(patched_ends[key]), reader in strict)

    def new_net(self, prefix):
        self.counter += 1
        name = f"{prefix}eco_net_{self.counter}"
        self.nets.append(name)
        return name

    def build(self, net, strict=False):
        root = self.patched.root(net)
        value = self.sim_patched.net(root)
        exact = strict or root in self.tainted
        if exact:
            key = ("structure", self.hash_patched.net(root))
        else:
            key = self.key(self.sim_patched, self.check_patched, self.hash_patched, root)
        if key in self.built:
            return self.built[key]
        if key in self.reuse:
            self.reused += 1
            self.built[key] = self.reuse[key]
            return self.reuse[key]
        driver = self.patched.driver.get(root)
        cell = None if driver is None or driver[0] == PORT else self.patched.cells[driver[0]]
        if cell is None or cell.kind not in ("comb", "inv"):
            raise PatchError(f"no logic in the layout for {root} of the patched netlist")
        prefix = cell.name.rsplit(".", 1)[0] + "." if "." in cell.name else ""
        record = self.copies.get((cell.name, exact))
        if record is None:
            connections = {pin: self.build(cell.pins[pin], strict) for pin in cell.inputs()}
            self.counter += 1
            name = f"{prefix}eco_{self.counter}"
            if name in self.layout.cells:
                raise PatchError(f"cell name {name} is taken")
            record = {"name": name, "master": cell.master, "function": cell.function,
                      "outputs": set(), "pins": connections}
            self.copies[(cell.name, exact)] = record
            self.cells.append(record)
        output = self.new_net(prefix)
        record["pins"][driver[1]] = output
        record["outputs"].add(driver[1])
        self.built[key] = output
        return output


def port_buffer(layout, port):
    net = layout.ports[port][1]
    driver = layout.driver.get(net)
    if driver is None or driver[0] == PORT or layout.cells[driver[0]].kind != "buf":
        raise PatchError(f"output {port} has no port buffer to take the patched logic")
    return driver[0]


# PLACES
# Each new cell goes to the mean place of the pins that it drives and is driven by, found by
# rounds of averaging, then into the nearest part of the reserved area. A free spare of the
# same function within reach of the mean place takes the cell instead.
def reserve_boxes(layout, below):
    srams = sorted((cell.box for cell in layout.cells.values() if cell.kind == "macro"), key=lambda box: box[0])
    if len(srams) != 4:
        raise PatchError(f"found {len(srams)} SRAMs in the layout, not 4")
    return [(west[2], west[1] - below, east[0], west[3]) for west, east in zip(srams[0::2], srams[1::2])]


def nearest_in(boxes, point):
    best = None
    for box in boxes:
        x = min(max(point[0], box[0]), box[2])
        y = min(max(point[1], box[1]), box[3])
        distance = abs(x - point[0]) + abs(y - point[1])
        if best is None or distance < best[0]:
            best = (distance, (x, y))
    return best


def place(patch, layout, boxes, spare_reach, spare_pattern, reserve_reach):
    new_driver = {}
    new_loads = collections.defaultdict(list)
    for index, cell in enumerate(patch.cells):
        for pin, net in cell["pins"].items():
            if pin in cell["outputs"]:
                new_driver[net] = index
            else:
                new_loads[net].append(index)
    for reader, net in patch.rewires.items():
        new_loads[net].append(reader)

    def fixed_place(reader):
        name, pin = reader
        return layout.port_places[pin] if name == PORT else layout.cells[name].centre()

    centre = ((boxes[0][0] + boxes[-1][2]) / 2, (boxes[0][1] + boxes[0][3]) / 2)
    spots = [centre] * len(patch.cells)
    for _ in range(40):
        moved = []
        for index, cell in enumerate(patch.cells):
            points = []
            for pin, net in cell["pins"].items():
                if pin in cell["outputs"]:
                    points += [spots[load] if isinstance(load, int) else fixed_place(load) for load in new_loads.get(net, ())]
                elif net in new_driver:
                    points.append(spots[new_driver[net]])
                elif net in layout.driver:
                    points.append(fixed_place(layout.driver[net]))
            if points:
                moved.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
            else:
                moved.append(spots[index])
        spots = moved

    free = []
    for cell in layout.cells.values():
        if re.match(spare_pattern, cell.name) and cell.kind in ("comb", "inv"):
            out = cell.pins.get(cell.outputs()[0])
            if out is None or not layout.loads.get(out):
                free.append(cell)
    options = []
    for index, cell in enumerate(patch.cells):
        for spare in free:
            if spare.function == cell["function"]:
                x, y = spare.centre()
                distance = abs(x - spots[index][0]) + abs(y - spots[index][1])
                if distance <= spare_reach:
                    options.append((distance, index, spare.name))
    taken = {}
    used = set()
    for distance, index, spare in sorted(options):
        if index not in taken and spare not in used:
            taken[index] = spare
            used.add(spare)
    # Cells whose pins lie far from the reserve, such as the copied cones of a stream's
    # registers, stay near those pins: all of them in the channels would crowd the routing.
    places = []
    reserved = 0
    for index in range(len(patch.cells)):
        if index in taken:
            places.append(layout.cells[taken[index]].centre())
            continue
        distance, point = nearest_in(boxes, spots[index])
        if distance <= reserve_reach:
            places.append(point)
            reserved += 1
        else:
            places.append(spots[index])
    patch.reserved = reserved
    return places, taken


# VERIFICATION
# The layout with the patch applied, simulated on the second seed, must give every endpoint
# the value of the patched netlist.
def patched_layout(layout, patch, taken, pins, blocks):
    edited = Design("patched layout")
    edited.ports = dict(layout.ports)
    for name, cell in layout.cells.items():
        copy = Cell(name, cell.master, blocks)
        copy.pins = dict(cell.pins)
        copy.directions = dict(cell.directions)
        edited.cells[name] = copy
    for index, record in enumerate(patch.cells):
        if index in taken:
            cell = edited.cells[taken[index]]
            for pin in cell.inputs():
                cell.pins[pin] = None
        else:
            cell = Cell(record["name"], record["master"], blocks)
            cell.directions = dict(pins[record["master"]])
            edited.cells[cell.name] = cell
        for pin, net in record["pins"].items():
            cell.pins[pin] = net
    for (name, pin), net in patch.rewires.items():
        if name == PORT:
            edited.cells[port_buffer(layout, pin)].pins["A"] = net
        else:
            edited.cells[name].pins[pin] = net
    edited.index()
    return edited


# PROOF
# The patched layout is written as a netlist, with the scan outputs tied low as in the RTL,
# and proved against the patched netlist by the equivalence checker, which the make file
# hands over as a command.
def verilog(name):
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def write_netlist(design, header, path, top, tied):
    ports, directions, ranges = header
    lines = [f"module {top}({', '.join(ports)});"]
    for port in ports:
        width = f"[{ranges[port][0]}:{ranges[port][1]}] " if port in ranges else ""
        lines.append(f"  {directions[port]} {width}{port};")
    # A net that carries its port's name is the port itself.
    own = {net: bit for bit, (direction, net) in design.ports.items()
           if net == bit and not (direction == "OUTPUT" and re.match(tied, bit))}

    def name(net):
        return own.get(net) or verilog(net)

    nets = set()
    for cell in design.cells.values():
        nets |= {net for net in cell.pins.values() if net}
    nets |= {net for _, net in design.ports.values() if net}
    lines += [f"  wire {verilog(net)};" for net in sorted(nets) if net not in own]
    for bit, (direction, net) in sorted(design.ports.items()):
        if direction == "OUTPUT" and re.match(tied, bit):
            lines.append(f"  assign {bit} = 1'b0;")
        elif net is None or net in own:
            continue
        elif direction == "INPUT":
            lines.append(f"  assign {verilog(net)} = {bit};")
        else:
            lines.append(f"  assign {bit} = {verilog(net)};")
    for cell in design.cells.values():
        buses = collections.defaultdict(dict)
        single = []
        for pin in sorted(cell.directions):
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = pin
            elif cell.directions[pin] in ("INPUT", "OUTPUT"):
                single.append(pin)
        connections = []
        for pin in single:
            net = cell.pins.get(pin)
            connections.append(f".{pin}({name(net) if net else ''})")
        for bus, bits in sorted(buses.items()):
            parts = []
            for index in range(max(bits), -1, -1):
                net = cell.pins.get(bits.get(index))
                if net:
                    parts.append(name(net))
                elif cell.directions.get(bits.get(index)) == "OUTPUT":
                    dangling = f"{cell.name}/{bus}_{index}_open"
                    lines.insert(len(ports) + 1, f"  wire {verilog(dangling)};")
                    parts.append(verilog(dangling))
                else:
                    parts.append("1'b0")
            connections.append(f".{bus}({{{', '.join(parts)}}})")
        lines.append(f"  {cell.master} {verilog(cell.name)}({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(template, folder, golden, candidate, names):
    points = os.path.join(folder, "points.txt")
    command = template.format(folder=os.path.join(folder, "run"), golden=golden, candidate=candidate, points=points)
    status = subprocess.run(command, shell=True, stdout=subprocess.DEVNULL).returncode
    if status == 0:
        return set()
    if status != 1:
        raise PatchError(f"the equivalence check gave no answer ({command})")
    found = set()
    with open(points) as handle:
        for line in handle:
            point = line.strip()
            if point not in names:
                raise PatchError(f"the equivalence check names a point that the patch does not know: {point}")
            found.add(names[point])
    return found


def point_names(keys, registers):
    names = {}
    for key in keys:
        if key[0] == "D":
            names[registers[key[1]][0].replace("\\[", "[").replace("\\]", "]")] = key
        elif key[0] == "I":
            names[f"{key[1]}.{key[2]}".replace("\\[", "[").replace("\\]", "]")] = key
        else:
            names[key[1]] = key
    return names


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Functional ECO from a patched synthesized netlist.")
    parser.add_argument("--top", default="dsc_lane")
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--frozen-registers", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--patched-registers", required=True)
    parser.add_argument("--layout", required=True, help="connectivity and places dumped from the database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--skip-ports", default=r"^scan_out", help="outputs that the RTL ties low")
    parser.add_argument("--spares", default=r"^spare_\d+_\d+$")
    parser.add_argument("--spare-reach", type=float, default=15.0, help="um from a cell's mean place")
    parser.add_argument("--reserve-below", type=float, default=8.0, help="um of reserve below the SRAM row")
    parser.add_argument("--reserve-reach", type=float, default=20.0,
                        help="um from the reserve within which a new cell goes into it")
    parser.add_argument("--width", type=int, default=16384, help="random values a net")
    parser.add_argument("--prove", required=True,
                        help="command with {folder}, {golden}, {candidate} and {points}: exit 0 if equal, 1 with points")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    args = parser.parse_args()

    for path in [args.frozen, args.frozen_registers, args.patched, args.patched_registers, args.layout] \
            + args.lef + args.liberty:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise PatchError(f"no file {path}")
    pins, blocks = read_lef(args.lef)
    functions = read_functions(args.liberty)
    frozen = read_synthesized(args.frozen, args.top, pins, blocks)
    patched = read_synthesized(args.patched, args.top, pins, blocks)
    layout = read_layout(args.layout, blocks)
    frozen_registers = read_registers(args.frozen_registers, frozen)
    patched_registers = read_registers(args.patched_registers, patched)
    layout_registers = read_registers(args.frozen_registers, layout)

    # Registers and their polarity: the layout holds scan flops with QN only.
    added = sorted(set(patched_registers) - set(frozen_registers))
    if added:
        raise PatchError(f"the patch adds {len(added)} registers, such as {added[0]}; the ECO adds no flops")
    for source, (instance, pin, polarity) in patched_registers.items():
        frozen_pin, frozen_polarity = frozen_registers[source][1:]
        layout_cell = layout.cells[layout_registers[source][0]]
        if (pin, polarity) != (frozen_pin, frozen_polarity) or pin not in layout_cell.pins:
            raise PatchError(f"register {source}: {pin} {polarity} in the patched netlist, {frozen_pin} {frozen_polarity} "
                             f"in the frozen one, {layout_cell.master} in the layout")
    dropped = sorted(set(frozen_registers) - set(patched_registers))

    sim_frozen = Simulator(frozen, frozen_registers, functions, "find", args.width)
    sim_patched = Simulator(patched, patched_registers, functions, "find", args.width)
    sim_layout = Simulator(layout, layout_registers, functions, "find", args.width)
    table = Table()
    hash_frozen = Hasher(table, frozen, frozen_registers)
    hash_patched = Hasher(table, patched, patched_registers)
    hash_layout = Hasher(table, layout, layout_registers, (frozen, hash_frozen))

    frozen_ends = endpoints(frozen, frozen_registers, args.skip_ports)
    patched_ends = endpoints(patched, patched_registers, args.skip_ports)
    layout_ends = endpoints(layout, layout_registers, args.skip_ports)
    missing = sorted(key for key in patched_ends if key not in layout_ends)
    if missing:
        raise PatchError(f"{len(missing)} endpoints of the patched netlist are not in the layout, "
                         f"such as {endpoint_text(missing[0])}")

    def value_at(simulator, reader):
        net = simulator.design.net_at(reader)
        return None if net is None else simulator.net(net)

    # The layout must compute what the frozen netlist does before anything is changed.
    drift = sorted(key for key, reader in frozen_ends.items()
                   if value_at(sim_frozen, reader) != value_at(sim_layout, layout_ends[key]))
    if drift:
        raise PatchError(f"{len(drift)} endpoints of the layout differ from the frozen netlist, "
                         f"such as {endpoint_text(drift[0])}")
    changed = set()
    for each_seed in ("find", "check", "verify"):
        if each_seed == "find":
            frozen_sim, patched_sim = sim_frozen, sim_patched
        else:
            frozen_sim = Simulator(frozen, frozen_registers, functions, each_seed, args.width)
            patched_sim = Simulator(patched, patched_registers, functions, each_seed, args.width)
        changed |= {key for key, reader in patched_ends.items()
                    if key not in frozen_ends or value_at(patched_sim, reader) != value_at(frozen_sim, frozen_ends[key])}
    names = point_names(patched_ends, patched_registers)
    os.makedirs(args.work, exist_ok=True)
    changed |= prove(args.prove, os.path.join(args.work, "change"), args.patched, args.frozen, names)
    changed = sorted(changed)
    structural = sum(1 for key, reader in patched_ends.items() if key in frozen_ends
                     and hash_patched.net(patched.net_at(reader)) != hash_frozen.net(frozen.net_at(frozen_ends[key])))

    # Endpoints found wrong, by simulation or by the proof, are built strictly in the next
    # attempt.
    check_layout = Simulator(layout, layout_registers, functions, "check", args.width)
    check_patched = Simulator(patched, patched_registers, functions, "check", args.width)
    boxes = reserve_boxes(layout, args.reserve_below)
    strict = set()
    proved = 0
    for attempt in range(1, 6):
        patch = Patch(layout, sim_layout, check_layout, hash_layout, patched, sim_patched, check_patched, hash_patched)
        patch.apply(changed, layout_ends, patched_ends, strict)
        places, taken = place(patch, layout, boxes, args.spare_reach, args.spares, args.reserve_reach)
        edited = patched_layout(layout, patch, taken, pins, blocks)
        wrong = set()
        for each_seed in ("find", "check", "verify"):
            sim_edited = Simulator(edited, layout_registers, functions, each_seed, args.width)
            sim_reference = Simulator(patched, patched_registers, functions, each_seed, args.width)
            for key, reader in patched_ends.items():
                if value_at(sim_edited, layout_ends[key]) != value_at(sim_reference, reader):
                    wrong.add(key)
        how = "simulation"
        if not wrong:
            candidate = os.path.join(args.work, "patched_layout.v")
            write_netlist(edited, patched.header, candidate, args.top, args.skip_ports)
            wrong = prove(args.prove, os.path.join(args.work, "patch"), args.patched, candidate, names)
            how = "proof"
            if not wrong:
                proved = attempt
                break
        print(f"attempt {attempt}: {len(wrong)} endpoints wrong by {how}, such as {endpoint_text(min(wrong))}")
        strict |= {layout_ends[key] for key in wrong}
        changed = sorted(set(changed) | wrong)
    if not proved:
        raise PatchError("no attempt gave a patch that the equivalence check proves")

    # EDITS
    with open(args.edits, "w") as handle:
        for net in patch.nets:
            handle.write(f"net\t{net}\n")
        for index, record in enumerate(patch.cells):
            if index in taken:
                handle.write(f"spare\t{taken[index]}\n")
                target = taken[index]
            else:
                x, y = places[index]
                handle.write(f"cell\t{record['name']}\t{record['master']}\t{x:.3f}\t{y:.3f}\n")
                target = record["name"]
            for pin, net in sorted(record["pins"].items()):
                handle.write(f"pin\t{target}\t{pin}\t{net}\n")
        for (name, pin), net in sorted(patch.rewires.items()):
            if name == PORT:
                handle.write(f"rewire\t{port_buffer(layout, pin)}\tA\t{net}\n")
            else:
                handle.write(f"rewire\t{name}\t{pin}\t{net}\n")

    # REPORT
    groups = collections.Counter()
    for key in changed:
        groups[re.sub(r"\\?\[\d+\\?\]", "[*]", endpoint_text(key).split("$")[0])] += 1
    functions_new = collections.Counter(record["function"] for index, record in enumerate(patch.cells) if index not in taken)
    functions_spare = collections.Counter(patch.cells[index]["function"] for index in taken)
    lines = [
        f"frozen netlist: {len(frozen.cells)} cells, {len(frozen_registers)} registers",
        f"patched netlist: {len(patched.cells)} cells, {len(patched_registers)} registers"
        + (f", {len(dropped)} registers dropped (kept in the layout)" if dropped else ""),
        f"layout: {len(layout.cells)} instances, the same logic as the frozen netlist at all {len(frozen_ends)} endpoints",
        f"endpoints: {len(patched_ends)}, {len(changed)} changed in logic, {structural} in structure",
        f"patched nets that the layout lacks: {len(patch.fresh)}, with {len(patch.tainted)} nets behind them",
        f"pins reconnected: {len(patch.rewires)}",
        f"nets of the layout used again: {patch.reused}",
        f"new gates: {len(patch.cells)}, {len(taken)} of them on spares, {patch.reserved} placed in the reserve",
        "new cells by function: " + ", ".join(f"{name} {count}" for name, count in sorted(functions_new.items())),
        "spares by function: " + (", ".join(f"{name} {count}" for name, count in sorted(functions_spare.items())) or "none"),
        "reserve boxes (um): " + "; ".join(" ".join(f"{value:.2f}" for value in box) for box in boxes),
        f"proof: the patched layout equals the patched netlist at every endpoint (attempt {proved}; "
        f"{len(strict)} cones built strictly)",
        "changed endpoints by group:",
    ]
    lines += [f"  {count:5d}  {name}" for name, count in sorted(groups.items())]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not changed:
        print("ECO PATCH FAIL: no endpoint differs between the frozen and the patched netlist")
        return 1
    print(f"ECO PATCH written: {len(patch.cells)} gates, {len(taken)} on spares, {len(patch.rewires)} pins reconnected")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PatchError, netlist.NetlistError, OSError) as error:
        print(f"ECO PATCH FAIL: {error}")
        sys.exit(1)
