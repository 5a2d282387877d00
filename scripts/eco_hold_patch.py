#!/usr/bin/env python3
import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from eco_patch import (PORT, Cell, Design, PatchError, Simulator, compile_function, database_name,  # noqa: E402
                       endpoint_text, endpoints, point_names, prove, read_functions, read_layout, read_lef,
                       read_registers, read_synthesized, write_netlist)

SEEDS = ("find", "check", "verify")


# NETLISTS WITH KEPT BORDERS
# Synthesis keeps the named modules with their ports; the netlist is read flat, and the net at
# each port bit of a kept instance is noted as that instance's border.
def read_bordered(path, top, pins, blocks):
    modules = netlist.read_modules([path])
    if top not in modules:
        raise PatchError(f"{path}: no module {top}")
    module = modules[top]
    alias = {database_name(left): database_name(right) for left, right in module.assigns if left and right}

    def resolve(net):
        net = database_name(net)
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    design = Design(path)
    design.header = (list(module.ports), dict(module.directions), dict(module.ranges))
    for port in module.ports:
        for bit in netlist.bits_of(port, module.ranges):
            design.ports[bit] = (module.directions[port].upper(), resolve(bit))
    borders = {}

    def add_cell(name, master, connections, net_of):
        if master not in pins:
            raise PatchError(f"{path}: no LEF view of {master}")
        cell = Cell(name, master, blocks)
        for pin, bits in connections.items():
            names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            for pin_name, bit in zip(names, bits):
                if pin_name not in pins[master]:
                    raise PatchError(f"{path}: {master} has no pin {pin_name}")
                cell.directions[pin_name] = pins[master][pin_name]
                cell.pins[pin_name] = net_of(bit) if bit is not None else None
        for pin_name, way in pins[master].items():
            cell.directions.setdefault(pin_name, way)
        design.cells[cell.name] = cell

    for instance in module.instances:
        if instance.cell not in modules:
            add_cell(database_name(instance.name), instance.cell, instance.pins, resolve)
            continue
        sub = modules[instance.cell]
        prefix = database_name(instance.name)
        mapping = {}
        for port, bits in instance.pins.items():
            for local, bit in zip(netlist.bits_of(port, sub.ranges), bits):
                mapping[database_name(local)] = resolve(bit) if bit is not None else None
                borders[(prefix, local)] = mapping[database_name(local)]
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net
        for left, right in sub.assigns:
            if left is None or right is None:
                raise PatchError(f"{path}: constant assigned inside {instance.cell}")
            first, second = find(database_name(left)), find(database_name(right))
            if first != second:
                parent[first] = second
        groups = collections.defaultdict(list)
        for net in list(parent) + list(mapping):
            groups[find(net)].append(net)
        outer = {}
        for root, members in groups.items():
            mapped = {mapping[member] for member in members if member in mapping}
            if len(mapped) > 1:
                raise PatchError(f"{path}: ports of {prefix} joined inside it")
            if mapped:
                outer[root] = mapped.pop()

        def local_net(bit, prefix=prefix, find=find, outer=outer, mapping=mapping):
            net = database_name(bit)
            if net in mapping:
                return mapping[net]
            root = find(net)
            return outer.get(root, f"{prefix}.{root}")
        for cell in sub.instances:
            add_cell(f"{prefix}.{database_name(cell.name)}", cell.cell, cell.pins, local_net)
    design.index()
    return design, borders


def border(borders, instance, port):
    if (instance, port) not in borders or borders[(instance, port)] is None:
        raise PatchError(f"no net at the border {instance}/{port}")
    return borders[(instance, port)]


# VALUES
# Random register states in which pending commits often target the rows that the streams and
# the drain read next, so that every compare of the late change comes out both ways.
def collision_values(width, seed):
    source = random.Random(f"collide:{seed}")
    values = collections.defaultdict(int)

    def put(name, position, bit):
        if bit:
            values[name] |= 1 << position

    for position in range(width):
        read_word = [source.getrandbits(8) for _ in range(4)]
        pending = [[source.getrandbits(8) for _ in range(3)] for _ in range(4)]
        drain_stream, drain_line, drain_step = source.getrandbits(2), source.getrandbits(5), source.getrandbits(2)
        for stream in range(4):
            for bit in range(8):
                put(f"g_stream[{stream}].u_stream.read_word[{bit}]", position, read_word[stream] >> bit & 1)
            for word in range(3):
                for bit in range(8):
                    put(f"g_stream[{stream}].u_stream.pending_word[{word * 8 + bit}]", position, pending[stream][word] >> bit & 1)
        for bit in range(5):
            put(f"u_fabric.drain_line[{bit}]", position, drain_line >> bit & 1)
        for bit in range(2):
            put(f"u_fabric.drain_step[{bit}]", position, drain_step >> bit & 1)
            put(f"u_fabric.drain_stream[{bit}]", position, drain_stream >> bit & 1)
        for entry in range(8):
            choice = source.random()
            buffer = source.getrandbits(2)
            word = source.getrandbits(8)
            if choice < 0.6:
                buffer = source.getrandbits(2)
                rows = [read_word[buffer] >> 1, ((read_word[buffer] >> 1) + 1) & 127] + [word >> 1 for word in pending[buffer]]
                word = (source.choice(rows) << 1) | source.getrandbits(1)
            elif choice < 0.75:
                buffer = drain_stream
                word = (((drain_line << 2) | drain_step) << 1) | source.getrandbits(1)
            for bit in range(8):
                put(f"u_commit.pend_word[{entry * 8 + bit}]", position, word >> bit & 1)
            for bit in range(2):
                put(f"u_commit.pend_buffer[{entry * 2 + bit}]", position, buffer >> bit & 1)
            put(f"u_commit.pend_valid[{entry}]", position, source.random() < 0.7)
    return values


class CollisionSimulator(Simulator):
    def __init__(self, design, registers, functions, seed, width, values, forced=None):
        super().__init__(design, registers, functions, seed, width)
        self.values = values
        self.forced = forced or {}

    def leaf(self, key):
        if key[0] == "register" and key[1] in self.values:
            return self.values[key[1]]
        return super().leaf(key)

    def depends(self, net):
        return [] if net in self.forced else super().depends(net)

    def compute(self, net):
        return self.forced[net] if net in self.forced else super().compute(net)


def fan_in(design, nets):
    cone = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = design.driver.get(net)
        if driver and driver[0] != PORT and design.cells[driver[0]].kind in ("buf", "inv", "comb"):
            cell = design.cells[driver[0]]
            stack += [cell.pins[pin] for pin in cell.inputs() if cell.pins[pin]]
    return cone


def fan_out(design, nets):
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        for name, _ in design.loads.get(net, ()):
            if name != PORT and design.cells[name].kind in ("buf", "inv", "comb"):
                cell = design.cells[name]
                stack += [cell.pins[pin] for pin in cell.outputs() if cell.pins.get(pin)]
    return found


# PATCH
class Patch:
    def __init__(self, layout, pins, blocks):
        self.layout = layout
        self.pins = pins
        self.blocks = blocks
        self.cells = []          # dicts: name, master, pins {pin: net}, group
        self.rewires = {}        # (cell, pin) -> net
        self.count = 0

    def gate(self, master, inputs, group, outputs=None):
        self.count += 1
        name = f"eco_{group}_{self.count}"
        record = {"name": name, "master": master, "group": group, "pins": dict(inputs), "outputs": []}
        for pin, way in self.pins[master].items():
            if way == "OUTPUT":
                net = (outputs or {}).get(pin, f"{name}_{pin.lower()}")
                record["pins"][pin] = net
                record["outputs"].append(pin)
        self.cells.append(record)
        return record

    def output(self, record):
        return record["pins"][record["outputs"][0]]

    def edited(self):
        design = Design("patched layout")
        design.ports = dict(self.layout.ports)
        for name, cell in self.layout.cells.items():
            copy = Cell(name, cell.master, self.blocks)
            copy.pins = dict(cell.pins)
            copy.directions = dict(cell.directions)
            design.cells[name] = copy
        for record in self.cells:
            cell = Cell(record["name"], record["master"], self.blocks)
            cell.directions = dict(self.pins[record["master"]])
            cell.pins = dict(record["pins"])
            design.cells[cell.name] = cell
        for (name, pin), net in self.rewires.items():
            design.cells[name].pins[pin] = net
        design.index()
        return design


def signatures(simulators, net):
    return tuple(simulator.net(net) for simulator in simulators)


def main():
    parser = argparse.ArgumentParser(description="Late change as a patch at the read grant of the signed-off lane.")
    parser.add_argument("--top", default="dsc_lane")
    parser.add_argument("--layout", required=True, help="cells, pins and places dumped from the signed-off database")
    parser.add_argument("--layout-registers", required=True, help="register record of the signed-off lane's synthesis")
    parser.add_argument("--grant", required=True, help="frozen RTL synthesized with the read grant's ports kept")
    parser.add_argument("--grant-registers", required=True)
    parser.add_argument("--hold", required=True, help="patched RTL synthesized with the commit unit's ports kept")
    parser.add_argument("--hold-registers", required=True)
    parser.add_argument("--group", help="the compare group synthesized alone, with the commit unit's port names")
    parser.add_argument("--patched", required=True, help="patched RTL synthesized, the reference of the proof")
    parser.add_argument("--patched-registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prove", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--netlist", required=True, help="the patched layout netlist that the proof takes")
    parser.add_argument("--report", required=True)
    parser.add_argument("--skip-ports", default=r"^scan_out")
    parser.add_argument("--spares", default=r"^spare_\d+_\d+$")
    parser.add_argument("--spare-reach", type=float, default=12.0)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--address-per-pin", action="store_true",
                        help="choose the drain's row at each address pin rather than at the pair's row choice")
    parser.add_argument("--late-select", default="",
                        help="registers (by RTL name) that take the hold at their D pin rather than behind the grant")
    args = parser.parse_args()

    for path in [args.layout, args.layout_registers, args.grant, args.grant_registers, args.hold, args.hold_registers,
                 args.patched, args.patched_registers] + args.lef + args.liberty:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise PatchError(f"no file {path}")
    pins, blocks = read_lef(args.lef)
    functions = read_functions(args.liberty)
    layout = read_layout(args.layout, blocks)
    grant, grant_borders = read_bordered(args.grant, args.top, pins, blocks)
    hold, hold_borders = read_bordered(args.hold, args.top, pins, blocks)
    patched = read_synthesized(args.patched, args.top, pins, blocks)
    # Register names of kept modules part the module's path with a slash: compare with dots.
    def registers_of(path, design):
        return {source.replace("/", "."): place for source, place in read_registers(path, design).items()}
    layout_registers = registers_of(args.layout_registers, layout)
    grant_registers = registers_of(args.grant_registers, grant)
    hold_registers = registers_of(args.hold_registers, hold)
    patched_registers = registers_of(args.patched_registers, patched)
    for name, registers in (("frozen RTL", grant_registers), ("patched RTL", hold_registers), ("patched netlist", patched_registers)):
        if set(registers) != set(layout_registers):
            raise PatchError(f"the registers of the {name} differ from the signed-off lane's")

    values = {seed: collision_values(args.width, seed) for seed in SEEDS}

    def simulators(design, registers, forced=None):
        return [CollisionSimulator(design, registers, functions, seed, args.width, values[seed], forced) for seed in SEEDS]
    layout_sims = simulators(layout, layout_registers)
    grant_sims = simulators(grant, grant_registers)
    hold_sims = simulators(hold, hold_registers)
    patched_sims = simulators(patched, patched_registers)
    layout_ends = endpoints(layout, layout_registers, args.skip_ports)
    grant_ends = endpoints(grant, grant_registers, args.skip_ports)
    patched_ends = endpoints(patched, patched_registers, args.skip_ports)
    mask = (1 << args.width) - 1

    def end_values(sims, design, ends, key):
        net = design.net_at(ends[key])
        return tuple(sim.net(net) for sim in sims) if net else None

    # The layout must do what the frozen RTL does before the patch.
    drift = [key for key in grant_ends if end_values(grant_sims, grant, grant_ends, key) != end_values(layout_sims, layout, layout_ends, key)]
    if drift:
        raise PatchError(f"{len(drift)} endpoints of the layout differ from the frozen RTL, such as {endpoint_text(drift[0])}")
    changed = [key for key in patched_ends if end_values(patched_sims, patched, patched_ends, key) != end_values(layout_sims, layout, layout_ends, key)]

    by_value = collections.defaultdict(list)
    for net in sorted(layout.driver):
        by_value[signatures(layout_sims, net)].append(net)

    def invert(value):
        return tuple(~word & mask for word in value)

    # GRANT POINTS
    # The layout nets that carry each read select and its complement. Their readers move to the
    # grant, select and not hold, except the gates that update the read grant's own registers,
    # since the alternation of the pairs follows the select (interface specification, Read after write).
    grant_unit = [layout_registers[source][0] for source in layout_registers if source.startswith("u_read_grant.")]
    own_cone = fan_in(layout, [layout.cells[name].pins["D"] for name in grant_unit])
    select_nets = {}
    for stream in range(5):
        value = signatures(grant_sims, border(grant_borders, "u_read_grant", f"read_grant[{stream}]"))
        positive = by_value.get(value, [])
        negative = by_value.get(invert(value), [])
        if len(positive) != 1:
            raise PatchError(f"{len(positive)} layout nets carry read select {stream}, not one")
        select_nets[stream] = (positive[0], negative)

    patch = Patch(layout, pins, blocks)
    hold_nets = {}
    points = []
    rewired_cells = set()
    for stream, (positive, negative) in select_nets.items():
        for reader in layout.loads[positive]:
            cell = layout.cells[reader[0]] if reader[0] != PORT else None
            if cell is None or any(cell.pins.get(pin) in own_cone for pin in cell.outputs()):
                continue
            rewired_cells.add(reader[0])
    tainted = fan_out(layout, [net for name in rewired_cells for net in
                               (layout.cells[name].pins.get(pin) for pin in layout.cells[name].outputs()) if net])
    for stream, (positive, negative) in select_nets.items():
        tainted |= fan_out(layout, negative)

    # COMPARE GROUP
    # The hold of each read, built from the patched commit unit's logic behind its read_hold
    # port. A net of the layout with the same values serves instead of a copy, unless it lies
    # behind a grant point.
    made = {}
    source, source_sims, source_outputs = hold, hold_sims, {}
    for stream in range(5):
        source_outputs[stream] = border(hold_borders, "u_commit", f"read_hold[{stream}]")
    if args.group:
        # The group's inputs carry the commit unit's port names, or the names of its registers.
        source = read_synthesized(args.group, "dsc_lane_read_hold", pins, blocks)
        forced = [dict() for _ in SEEDS]
        for bit, (direction, net) in source.ports.items():
            if direction != "INPUT":
                continue
            for index, sim in enumerate(hold_sims):
                if bit.startswith("pend_"):
                    register = "u_commit." + bit
                    if register not in hold_registers:
                        raise PatchError(f"the compare group reads {bit}, which is no register of the commit unit")
                    forced[index][net] = sim.leaf(("register", register))
                else:
                    forced[index][net] = sim.net(border(hold_borders, "u_commit", bit))
        source_sims = [CollisionSimulator(source, {}, functions, seed, args.width, values[seed], forced[index])
                       for index, seed in enumerate(SEEDS)]
        source_outputs = {stream: source.ports[f"read_hold[{stream}]"][1] for stream in range(5)}
        for stream in range(5):
            if signatures(source_sims, source_outputs[stream]) != signatures(hold_sims, border(hold_borders, "u_commit", f"read_hold[{stream}]")):
                raise PatchError(f"the compare group's read_hold[{stream}] differs from the patched commit unit's")

    def rare(value):
        return any(min(bin(word).count("1"), args.width - bin(word).count("1")) < 64 for word in value)

    group_ports = {net: bit for bit, (direction, net) in source.ports.items() if direction == "INPUT"} if args.group else {}
    taps = {}

    def build(net, design=None, sims=None):
        design = design or source
        sims = sims or source_sims
        key = (design.tag, net)
        if key in made:
            return made[key]
        value = signatures(sims, net)
        driver = design.driver.get(net)
        kind = None if driver is None or driver[0] == PORT else design.cells[driver[0]].kind
        # The group reads a layout net through a tap of its own beside the net's driver, so that
        # its wires and loads stay off the signed-off net: a buffer, or an inverter straight on a
        # register's output rather than through the inverters that the layout already has there.
        usable = [candidate for candidate in by_value.get(value, []) if candidate not in tainted]
        registered = [candidate for candidate in usable if layout.driver[candidate][0] != PORT
                      and layout.cells[layout.driver[candidate][0]].kind == "seq"]
        inverted = [candidate for candidate in by_value.get(invert(value), []) if candidate not in tainted
                    and layout.driver[candidate][0] != PORT and layout.cells[layout.driver[candidate][0]].kind == "seq"]
        # Inside the group, only a register's output serves: the layout computes some of the
        # group's inner values too (the row after a stream's next word, for the SRAM addresses),
        # but a net of the pair logic arrives some 200 ps after the registers that the group
        # reads, and the hold then reached the grant too late (run lane-eco-3).
        outer = design is not source or net in group_ports
        if registered or inverted or (usable and not rare(value) and outer):
            chosen, master = (registered[0], "BUFx2_ASAP7_75t_L") if registered else \
                (inverted[0], "INVx2_ASAP7_75t_L") if inverted else (usable[0], "BUFx2_ASAP7_75t_L")
            other = "INVx2_ASAP7_75t_L" if master == "BUFx2_ASAP7_75t_L" else "BUFx2_ASAP7_75t_L"
            if (chosen, master) not in taps and (chosen, other) in taps and registered + inverted:
                # A register that the group reads in both polarities gets one tap, and the group
                # inverts its output: with two taps, each drawn to the group by its wire, a weak
                # register drove 20 um of wire twice over, and its signed-off paths into the SRAMs'
                # write data lost up to 40 ps (95 registers, run lane-eco-4).
                taps[(chosen, master)] = patch.output(patch.gate("INVx2_ASAP7_75t_L", {"A": taps[(chosen, other)]}, "hold"))
            if (chosen, master) not in taps:
                taps[(chosen, master)] = patch.output(patch.gate(master, {"A": chosen}, "tap"))
            made[key] = taps[(chosen, master)]
            return made[key]
        if design is source and net in group_ports and not group_ports[net].startswith("pend_"):
            # A port of the group that no layout net carries is built from the patched lane's logic.
            made[key] = build(border(hold_borders, "u_commit", group_ports[net]), hold, hold_sims)
            return made[key]
        if driver is None or kind in (None, "seq", "macro"):
            raise PatchError(f"no layout net carries {net}, a leaf of the compare logic")
        cell = design.cells[driver[0]]
        if kind == "buf":
            made[key] = build(cell.pins[cell.inputs()[0]], design, sims)
            return made[key]
        inputs = {pin: build(cell.pins[pin], design, sims) for pin in cell.inputs()}
        record = patch.gate(cell.master, inputs, "hold")
        for pin in cell.outputs():
            if cell.pins.get(pin):
                made[(design.tag, cell.pins[pin])] = record["pins"][pin]
        return made[key]

    for stream in range(5):
        hold_nets[stream] = build(source_outputs[stream])

    grant_of = {}
    for stream, (positive, negative) in select_nets.items():
        # The grant drives every reader of the select, 9 to 23 of them across the pair logic: an x4
        # gate, whose x2 took some 60 ps there (run lane-eco-4), unless a spare of its function
        # stands beside the point.
        released = patch.output(patch.gate("INVx2_ASAP7_75t_L", {"A": hold_nets[stream]}, "grant"))
        granted = patch.output(patch.gate("AND2x4_ASAP7_75t_L", {"A": positive, "B": released}, "grant"))
        moved = 0
        for reader in layout.loads[positive]:
            if reader[0] in rewired_cells:
                patch.rewires[reader] = granted
                moved += 1
        refused = None
        for net in negative:
            if layout.driver[net][0] in rewired_cells:
                continue
            for reader in layout.loads[net]:
                cell = layout.cells[reader[0]] if reader[0] != PORT else None
                if cell is None or any(cell.pins.get(pin) in own_cone for pin in cell.outputs()):
                    continue
                if refused is None:
                    refused = patch.output(patch.gate("NAND2x2_ASAP7_75t_L", {"A": positive, "B": released}, "grant"))
                patch.rewires[reader] = refused
                moved += 1
        grant_of[stream] = (granted, refused, released)
        points.append(f"read select {stream}: {positive} and {' '.join(negative) or 'no complement'}, {moved} readers to the grant")

    # SRAM ADDRESSES
    # A held refill leaves its pair's address to the drain's row, as the pair's default. Where the
    # layout chose the drain's row by the requests alone, a choice by the lost grant goes ahead of
    # the address's hold buffers, so that the wiring at the SRAM pins stays as it is.
    def lost_value(pair):
        words = []
        for index, sim in enumerate(hold_sims):
            word = 0
            for stream in (pair, pair + 2):
                select = signatures(grant_sims, border(grant_borders, "u_read_grant", f"read_grant[{stream}]"))[index]
                word |= select & signatures(hold_sims, border(hold_borders, "u_commit", f"read_hold[{stream}]"))[index]
            words.append(word)
        return tuple(words)
    lost_nets = {}
    addresses = []

    def lost_gates(pair):
        if pair not in lost_nets:
            terms = {"A1": select_nets[pair][0], "A2": hold_nets[pair],
                     "B1": select_nets[pair + 2][0], "B2": hold_nets[pair + 2]}
            lost_net = patch.output(patch.gate("AO22x1_ASAP7_75t_L", terms, "address"))
            kept_net = patch.output(patch.gate("INVx2_ASAP7_75t_L", {"A": lost_net}, "address"))
            lost_nets[pair] = (lost_net, kept_net)
        return lost_nets[pair]

    # ADDRESS SELECTS
    # First a net that chooses the drain's row for a whole pair: where forcing it on while the
    # pair's refill is held gives every address pin of the pair its patched value and changes no
    # other endpoint, one gate there serves all of the pair's address bits.
    edited = patch.edited()
    edited_sims = simulators(edited, layout_registers)
    wrong = [key for key in patched_ends
             if end_values(patched_sims, patched, patched_ends, key) != end_values(edited_sims, edited, layout_ends, key)]
    for pair in (0, 1) if not args.address_per_pin else ():
        lost = lost_value(pair)
        behind_selects = fan_out(edited, [select_nets[pair][0], select_nets[pair + 2][0]])
        keys = [key for key in wrong if key[0] == "I" and edited.cells[key[1]].kind == "macro"
                and fan_in(edited, [edited.cells[key[1]].pins[key[2]]]) & behind_selects]
        if not keys:
            continue
        cone = set()
        for key in keys:
            cone |= fan_in(edited, [edited.cells[key[1]].pins[key[2]]])
        candidates = sorted(net for net in cone if not net.startswith("eco_") and net in edited.driver
                            and edited.driver[net][0] != PORT and edited.cells[edited.driver[net][0]].kind in ("comb", "inv"))
        chosen = None
        for net in candidates:
            reach = fan_out(edited, [net])
            if not all(edited.cells[key[1]].pins[key[2]] in reach for key in keys):
                continue
            base = signatures(edited_sims, net)
            for operation in ("or", "and"):
                forced_value = tuple((base[i] | lost[i]) if operation == "or" else (base[i] & ~lost[i] & mask) for i in range(3))
                forced = [CollisionSimulator(edited, layout_registers, functions, seed, args.width, values[seed],
                                             {net: forced_value[index]}) for index, seed in enumerate(SEEDS)]
                affected = [key for key in patched_ends if layout_ends[key][0] != PORT
                            and edited.net_at(layout_ends[key]) in reach]
                if all(end_values(forced, edited, layout_ends, key) == end_values(patched_sims, patched, patched_ends, key)
                       for key in affected):
                    chosen = (net, operation, len(affected))
                    break
            if chosen:
                break
        if chosen is None:
            continue
        net, operation, count = chosen
        lost_net, kept_net = lost_gates(pair)
        # The choice drives the pair's whole address logic (19 readers): x4, like the grants.
        if operation == "or":
            record = patch.gate("OR2x4_ASAP7_75t_L", {"A": net, "B": lost_net}, "address")
        else:
            record = patch.gate("AND2x4_ASAP7_75t_L", {"A": net, "B": kept_net}, "address")
        for reader in list(edited.loads[net]):
            if reader[0] != PORT and not reader[0].startswith("eco_"):
                patch.rewires[reader] = patch.output(record)
        addresses.append(f"pair {pair}: {net} {operation} the lost grant, {len(keys)} address pins, {count} endpoints behind it")
    for round_number in range(3):
        edited = patch.edited()
        edited_sims = simulators(edited, layout_registers)
        wrong = [key for key in patched_ends
                 if end_values(patched_sims, patched, patched_ends, key) != end_values(edited_sims, edited, layout_ends, key)]
        if not wrong:
            break
        fixed = 0
        for key in wrong:
            if key[0] != "I" or edited.cells[key[1]].kind != "macro":
                continue
            target = end_values(patched_sims, patched, patched_ends, key)
            pin_net = edited.cells[key[1]].pins[key[2]]
            for pair in (0, 1):
                lost = lost_value(pair)
                point = None
                order = []
                queue = [(pin_net, False)]
                seen = set()
                while queue and len(order) < 40:
                    net, behind = queue.pop(0)
                    if net in seen:
                        continue
                    seen.add(net)
                    driver = edited.driver.get(net)
                    if driver is None or driver[0] == PORT:
                        continue
                    cell = edited.cells[driver[0]]
                    if cell.kind not in ("buf", "inv", "comb"):
                        continue
                    order.append((net, behind))
                    buffered = cell.kind == "buf" and cell.name.startswith("hold")
                    queue += [(cell.pins[pin], behind or buffered) for pin in cell.inputs() if cell.pins[pin]]
                order.sort(key=lambda item: not item[1])
                current = end_values(edited_sims, edited, layout_ends, key)
                if any(~lost[i] & (current[i] ^ target[i]) & mask for i in range(3)):
                    continue
                for net, behind in order:
                    if net.startswith("eco_"):
                        continue
                    outcomes = []
                    for level in (0, mask):
                        forced = simulators(edited, layout_registers, {net: level})
                        outcomes.append(end_values(forced, edited, layout_ends, key))
                    if any(lost[i] & (outcomes[0][i] ^ target[i]) & (outcomes[1][i] ^ target[i]) for i in range(3)):
                        continue
                    decided = tuple(lost[i] & (outcomes[0][i] ^ outcomes[1][i]) for i in range(3))
                    wanted = tuple(decided[i] & ~(outcomes[1][i] ^ target[i]) & mask for i in range(3))
                    source = None
                    for value, nets in by_value.items():
                        good = [candidate for candidate in nets if candidate not in tainted
                                and layout.driver[candidate][0] != PORT
                                and layout.cells[layout.driver[candidate][0]].kind == "seq"]
                        if not good:
                            continue
                        if all(value[i] & decided[i] == wanted[i] for i in range(3)):
                            source = (good[0], False)
                        elif all(~value[i] & decided[i] & mask == wanted[i] for i in range(3)):
                            source = (good[0], True)
                        if source:
                            break
                    if source is None:
                        continue
                    point = (net, source)
                    break
                if point is None:
                    continue
                net, (source_net, inverted) = point
                lost_net, kept_net = lost_gates(pair)
                if inverted:
                    source_net = patch.output(patch.gate("INVx1_ASAP7_75t_L", {"A": source_net}, "address"))
                chosen = patch.output(patch.gate("AO22x1_ASAP7_75t_L",
                                                 {"A1": lost_net, "A2": source_net, "B1": kept_net, "B2": net}, "address"))
                path_nets = fan_in(edited, [pin_net])
                for reader in list(edited.loads[net]):
                    if reader[0] == PORT:
                        continue
                    reader_cell = edited.cells[reader[0]]
                    outputs = [reader_cell.pins.get(pin) for pin in reader_cell.outputs()]
                    if any(output in path_nets for output in outputs) or reader == (key[1], key[2]):
                        patch.rewires[reader] = chosen
                addresses.append(f"{endpoint_text(key)}: {net} behind {'hold buffers' if any(n == net and b for n, b in order) else 'the pin'}, drain row from {source_net}")
                fixed += 1
                break
        if not fixed:
            break
    edited = patch.edited()
    edited_sims = simulators(edited, layout_registers)
    wrong = [key for key in patched_ends
             if end_values(patched_sims, patched, patched_ends, key) != end_values(edited_sims, edited, layout_ends, key)]
    if wrong:
        raise PatchError(f"{len(wrong)} endpoints differ from the patched RTL after the patch, such as {endpoint_text(wrong[0])}")

    # LATE SELECT
    # An endpoint whose value passes a long chain behind the grant, such as a fill count's adders
    # or an SRAM address behind the pair's row choice, takes the hold close to itself instead
    # (Shannon expansion): its cone runs once as signed off, where the grant equals the read
    # select, and once with the read held, where the grant's readers see constants, and a gate
    # ahead of the endpoint picks by the hold. A register's pick drives its D pin; an SRAM pin's
    # drives the head of the buffers and inverters in front of the pin, whose wiring stays. The
    # variable is the stream's hold, or for an endpoint behind both streams of a pair, the pair's
    # lost grant (select and hold of either stream; a pair selects one stream at a time, which
    # the proof confirms). The cone's layout cells whose every endpoint is picked so read the
    # signed-off nets again in place; the others are copied, and each copy keeps only the
    # cells that the constants leave.
    late_points = []
    if args.late_select:
        pattern = re.compile(args.late_select)
        for pair in (0, 1):
            lost_gates(pair)
        edited = patch.edited()
        records = {record["name"]: record for record in patch.cells}
        root_of = {}
        for stream, (granted, refused, released) in grant_of.items():
            root_of[granted] = ("grant", stream)
            if refused:
                root_of[refused] = ("refused", stream)
        for pair, (lost_net, kept_net) in lost_nets.items():
            root_of[lost_net] = ("lost", pair)
            root_of[kept_net] = ("kept", pair)

        # The picked endpoints and the nets that their picks replace.
        heads = []
        for key in sorted(layout_ends, key=endpoint_text):
            text = endpoint_text(key) if key[0] != "D" else key[1]
            if key[0] == "O" or not pattern.search(text):
                continue
            reader = layout_ends[key]
            net = edited.cells[reader[0]].pins[reader[1]]
            if key[0] == "I":
                while True:
                    driver = edited.driver.get(net)
                    if driver is None or driver[0] == PORT or driver[0].startswith("eco_") \
                            or edited.cells[driver[0]].kind not in ("buf", "inv") or len(edited.loads[net]) != 1:
                        break
                    reader = (driver[0], edited.cells[driver[0]].inputs()[0])
                    net = edited.cells[reader[0]].pins[reader[1]]
            heads.append((text, reader, net))

        def cone_of(nets):
            cells, roots = set(), set()
            stack, seen = list(nets), set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in root_of:
                    roots.add(net)
                    continue
                driver = edited.driver.get(net)
                if driver is None or driver[0] == PORT or edited.cells[driver[0]].kind not in ("buf", "inv", "comb"):
                    continue
                cells.add(driver[0])
                cell = edited.cells[driver[0]]
                stack += [cell.pins[pin] for pin in cell.inputs() if cell.pins[pin]]
            return cells, roots

        # Each head's variable, from the roots behind it.
        by_variable = collections.defaultdict(list)
        for text, reader, net in heads:
            _, roots = cone_of([net])
            kinds = {root_of[root] for root in roots}
            streams = {number for kind, number in kinds if kind in ("grant", "refused")}
            pairs = {number for kind, number in kinds if kind in ("lost", "kept")}
            if not roots:
                continue
            if len(streams) == 1 and not pairs:
                by_variable[("hold", next(iter(streams)))].append((text, reader, net))
            elif len(pairs | {stream % 2 for stream in streams}) == 1 and streams <= {0, 1, 2, 3} \
                    and next(iter(pairs | {stream % 2 for stream in streams})) in lost_nets:
                by_variable[("lost", next(iter(pairs | {stream % 2 for stream in streams})))].append((text, reader, net))
            else:
                late_points.append(f"{text}: behind streams {sorted(streams)} and pairs {sorted(pairs)}, left as it is")

        compiled = {}

        def evaluate(cell, pin, values):
            if cell.kind == "buf":
                return values[cell.inputs()[0]]
            if cell.kind == "inv":
                return 1 - values[cell.inputs()[0]]
            text = functions[cell.master][pin]
            if text not in compiled:
                compiled[text] = compile_function(text)
            return eval(compiled[text], {"__builtins__": {}}, dict(values, MASK=1)) & 1

        def simplify(cell, inputs):
            # Each output as a constant, as one of the inputs, or None where a gate is needed.
            free = [pin for pin, value in inputs.items() if not isinstance(value, int)]
            outcome = {}
            for pin in cell.outputs():
                if not cell.pins.get(pin):
                    continue
                results = []
                for combination in range(1 << len(free)):
                    values = {input_pin: value if isinstance(value, int) else combination >> free.index(input_pin) & 1
                              for input_pin, value in inputs.items()}
                    results.append(evaluate(cell, pin, values))
                follows = [input_pin for index, input_pin in enumerate(free)
                           if all(result == combination >> index & 1 for combination, result in enumerate(results))]
                outcome[pin] = results[0] if len(set(results)) == 1 else inputs[follows[0]] if follows else None
            return outcome
        ties = {}

        def tie(level):
            if level not in ties:
                ties[level] = patch.output(patch.gate("TIEHIx1_ASAP7_75t_L" if level else "TIELOx1_ASAP7_75t_L", {}, "late"))
            return ties[level]

        def tied(inputs):
            return {pin: tie(value) if isinstance(value, int) else value for pin, value in inputs.items()}
        dropped = set()
        for (kind, number), group in sorted(by_variable.items()):
            if kind == "hold":
                variable, complement = hold_nets[number], grant_of[number][2]
                streams = {number}
            else:
                variable, complement = lost_nets[number]
                streams = {number, number + 2}
            cone, _ = cone_of([net for _, _, net in group])
            ends = {reader for _, reader, _ in group}

            def exclusive(name):
                stack = [edited.cells[name].pins[pin] for pin in edited.cells[name].outputs() if edited.cells[name].pins.get(pin)]
                seen = set()
                while stack:
                    net = stack.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    for load in edited.loads.get(net, ()):
                        if load in ends:
                            continue
                        if load[0] == PORT or load[0] not in cone:
                            return False
                        cell = edited.cells[load[0]]
                        stack += [cell.pins[pin] for pin in cell.outputs() if cell.pins.get(pin)]
                return True
            own = {name for name in cone if exclusive(name)}
            order, placed = [], set()

            def visit(name):
                if name in placed:
                    return
                placed.add(name)
                cell = edited.cells[name]
                for pin in cell.inputs():
                    driver = edited.driver.get(cell.pins[pin])
                    if driver and driver[0] in cone:
                        visit(driver[0])
                order.append(name)
            for name in sorted(cone):
                visit(name)

            def root_value(net, held):
                kind_of_root, root_number = root_of[net]
                if kind_of_root in ("lost", "kept"):
                    return int(held) if kind_of_root == "lost" else int(not held)
                if root_number not in streams:
                    raise PatchError(f"the late select of {kind} {number} reads the grant of stream {root_number}")
                return None

            counts = collections.Counter()
            versions = {}
            for held in (False, True):
                value_of = {}
                for name in order:
                    cell = edited.cells[name]
                    inputs = {}
                    for pin in cell.inputs():
                        net = cell.pins[pin]
                        if net in root_of:
                            constant = root_value(net, held)
                            if constant is not None:
                                inputs[pin] = constant
                            elif held:
                                inputs[pin] = 0 if root_of[net][0] == "grant" else 1
                            elif name in layout.cells:
                                inputs[pin] = layout.cells[name].pins[pin]
                            else:
                                raise PatchError(f"new gate {name} reads the grant inside a late select")
                        else:
                            inputs[pin] = value_of.get(net, net)
                    if not held and name in own and name in layout.cells and all(not isinstance(v, int) for v in inputs.values()):
                        # Back on the signed-off nets, in place.
                        for pin, net in inputs.items():
                            if net == layout.cells[name].pins[pin]:
                                patch.rewires.pop((name, pin), None)
                            else:
                                patch.rewires[(name, pin)] = net
                        counts["in place"] += 1
                        continue
                    outcome = simplify(cell, inputs)
                    needed = [pin for pin, value in outcome.items() if value is None]
                    if not held and name in own and name in records:
                        # A new gate of the patch that only the picked endpoints read.
                        if needed:
                            records[name]["pins"].update(tied(inputs))
                            counts["in place"] += 1
                        else:
                            dropped.add(name)
                            for pin, value in outcome.items():
                                value_of[cell.pins[pin]] = value
                        continue
                    if not held and name in own:
                        for pin, net in tied(inputs).items():
                            if net == layout.cells[name].pins[pin]:
                                patch.rewires.pop((name, pin), None)
                            else:
                                patch.rewires[(name, pin)] = net
                        counts["in place"] += 1
                        continue
                    if needed:
                        record = patch.gate(cell.master, tied(inputs), "late")
                        counts["held copies" if held else "copies"] += 1
                        for pin in needed:
                            outcome[pin] = record["pins"][pin]
                    for pin, value in outcome.items():
                        value_of[cell.pins[pin]] = value
                versions[held] = value_of

            for text, reader, net in group:
                selected, held_value = versions[False].get(net, net), versions[True].get(net, net)
                if isinstance(selected, int) and isinstance(held_value, int):
                    raise PatchError(f"{text}: both sides of its late select are constant")
                if held_value == 0:
                    record = patch.gate("AND2x2_ASAP7_75t_L", {"A": complement, "B": selected}, "late")
                elif held_value == 1:
                    record = patch.gate("OR2x2_ASAP7_75t_L", {"A": variable, "B": selected}, "late")
                elif selected == 0:
                    record = patch.gate("AND2x2_ASAP7_75t_L", {"A": variable, "B": held_value}, "late")
                elif selected == 1:
                    record = patch.gate("OR2x2_ASAP7_75t_L", {"A": complement, "B": held_value}, "late")
                else:
                    record = patch.gate("AO22x1_ASAP7_75t_L", {"A1": variable, "A2": held_value, "B1": complement, "B2": selected}, "late")
                patch.rewires[reader] = patch.output(record)
            late_points.append(f"{kind} {number}: {len(group)} endpoints, a cone of {len(cone)} cells "
                               f"({counts['in place']} on the select in place, {counts['copies']} copied, "
                               f"{counts['held copies']} kept for the held read)")
        patch.cells = [record for record in patch.cells if record["name"] not in dropped]
        # Gates of the patch that nothing reads any more go too.
        while True:
            read = set(patch.rewires.values())
            for record in patch.cells:
                read.update(net for pin, net in record["pins"].items() if pin not in record["outputs"])
            unread = [record for record in patch.cells if record["group"] in ("grant", "address", "late")
                      and not any(record["pins"][pin] in read for pin in record["outputs"])]
            if not unread:
                break
            names = {record["name"] for record in unread}
            patch.cells = [record for record in patch.cells if record["name"] not in names]
        # A copied cell with two outputs, such as a full adder, may have one that nothing reads:
        # that pin stays open.
        for record in patch.cells:
            for pin in list(record["outputs"]):
                if len(record["outputs"]) > 1 and record["pins"][pin] not in read:
                    del record["pins"][pin]
                    record["outputs"].remove(pin)
        edited = patch.edited()
        edited_sims = simulators(edited, layout_registers)
        wrong = [key for key in patched_ends
                 if end_values(patched_sims, patched, patched_ends, key) != end_values(edited_sims, edited, layout_ends, key)]
        if wrong:
            raise PatchError(f"{len(wrong)} endpoints differ from the patched RTL after the late select, such as {endpoint_text(wrong[0])}")

    # TAP DRIVE
    # Every gate of the group that reads a register's value reads its one tap, up to 17 of them,
    # and an x2 tap or inverter then took about 90 ps (run lane-eco-4): where 8 gates or more
    # read it, it drives them at x4.
    fanout = collections.Counter(patch.rewires.values())
    for record in patch.cells:
        fanout.update(net for pin, net in record["pins"].items() if pin not in record["outputs"])
    stronger = {"INVx2_ASAP7_75t_L": "INVx4_ASAP7_75t_L", "BUFx2_ASAP7_75t_L": "BUFx4_ASAP7_75t_L"}
    sized = 0
    for record in patch.cells:
        if record["group"] in ("tap", "hold") and record["master"] in stronger and fanout[record["pins"]["Y"]] >= 8:
            record["master"] = stronger[record["master"]]
            sized += 1
    # The gate that gives each hold drives a wire of some 20 um to the grant and address gates
    # (about 10 fF), which took an x1 output gate 50 ps, with a slow edge into a spare: it is
    # taken at x2 where the library has one.
    hold_outputs = set(hold_nets.values())
    for record in patch.cells:
        if record["group"] == "hold" and any(record["pins"][pin] in hold_outputs for pin in record["outputs"]):
            master = re.sub(r"x1(_ASAP7)", r"x2\1", record["master"])
            if master != record["master"] and master in patch.pins and master in functions:
                record["master"] = master
                sized += 1
    edited = patch.edited()

    # PROOF
    write_netlist(edited, patched.header, args.netlist, args.top, args.skip_ports)
    names = point_names(patched_ends, patched_registers)
    os.makedirs(args.work, exist_ok=True)
    failed = prove(args.prove, os.path.join(args.work, "proof"), args.patched, args.netlist, names)
    if failed:
        raise PatchError(f"the equivalence check finds {len(failed)} points different, such as {endpoint_text(min(failed))}")

    # PLACES
    # Every new gate starts at the mean place of the pins that it reads and drives, found by
    # rounds of averaging; the compare group is then drawn into the free rows beside the commit
    # unit. A free spare of the same function within reach takes a gate in its place.
    new_driver = {}
    new_loads = collections.defaultdict(list)
    for index, record in enumerate(patch.cells):
        for pin, net in record["pins"].items():
            if pin in record["outputs"]:
                new_driver[net] = index
            else:
                new_loads[net].append(index)
    for reader, net in patch.rewires.items():
        new_loads[net].append(reader)
    commit = [layout.cells[layout_registers[source][0]].centre() for source in layout_registers if source.startswith("u_commit.pend_")]
    centre = (sum(x for x, _ in commit) / len(commit), sum(y for _, y in commit) / len(commit))
    spots = [centre] * len(patch.cells)
    for _ in range(40):
        moved = []
        for index, record in enumerate(patch.cells):
            points_seen = []
            for pin, net in record["pins"].items():
                if pin in record["outputs"]:
                    points_seen += [spots[load] if isinstance(load, int) else layout.cells[load[0]].centre()
                                    for load in new_loads.get(net, ())]
                elif net in new_driver:
                    points_seen.append(spots[new_driver[net]])
                elif net in layout.driver and layout.driver[net][0] != PORT:
                    points_seen.append(layout.cells[layout.driver[net][0]].centre())
            moved.append((sum(x for x, _ in points_seen) / len(points_seen), sum(y for _, y in points_seen) / len(points_seen))
                         if points_seen else spots[index])
        spots = moved
    for index, record in enumerate(patch.cells):
        if record["group"] == "tap":
            spots[index] = layout.cells[layout.driver[record["pins"]["A"]][0]].centre()
    free = [cell for cell in layout.cells.values() if re.match(args.spares, cell.name) and cell.kind in ("comb", "inv")]
    # Only the gates at the patch points may take spares: the compare group stands together, and the
    # late selects' gates sit on paths too short of time for a spare's weak drive.
    options = []
    for index, record in enumerate(patch.cells):
        if record["group"] in ("hold", "late"):
            continue
        function = Cell("", record["master"], blocks).function
        for spare in free:
            if spare.function == function:
                x, y = spare.centre()
                distance = abs(x - spots[index][0]) + abs(y - spots[index][1])
                if distance <= args.spare_reach:
                    options.append((distance, index, spare.name))
    taken = {}
    used = set()
    for distance, index, spare in sorted(options):
        if index not in taken and spare not in used:
            taken[index] = spare
            used.add(spare)

    # EDITS
    with open(args.edits, "w") as handle:
        for record in patch.cells:
            for pin in record["outputs"]:
                handle.write(f"net\t{record['pins'][pin]}\n")
        for index, record in enumerate(patch.cells):
            if index in taken:
                handle.write(f"spare\t{taken[index]}\n")
                target = taken[index]
            else:
                x, y = spots[index]
                handle.write(f"cell\t{record['name']}\t{record['master']}\t{x:.3f}\t{y:.3f}\n")
                target = record["name"]
            for pin, net in sorted(record["pins"].items()):
                handle.write(f"pin\t{target}\t{pin}\t{net}\n")
        for (name, pin), net in sorted(patch.rewires.items()):
            handle.write(f"rewire\t{name}\t{pin}\t{net}\n")

    # REPORT
    groups = collections.Counter(record["group"] for record in patch.cells)
    masters = collections.Counter(Cell("", record["master"], blocks).function for record in patch.cells)
    reused = sum(1 for net in made.values() if not net.startswith("eco_"))
    lines = [
        f"layout: {len(layout.cells)} instances, the frozen RTL's logic at all {len(grant_ends)} endpoints",
        f"endpoints that the late change moves: {len(changed)}",
        f"grant points: {len(select_nets)} read selects, {len(patch.rewires)} readers moved in all",
        *[f"  {line}" for line in points],
        f"address points: {len(addresses)}",
        *[f"  {line}" for line in addresses],
        f"late selects: {len(late_points)}",
        *[f"  {line}" for line in late_points],
        f"new gates: {len(patch.cells)} ({groups['hold']} compare, {groups['tap']} taps, {groups['grant']} grant, {groups['address']} address, {groups['late']} late select), "
        f"{len(taken)} of them on spares",
        f"taps and inverters at x4 for 8 readers or more, and hold outputs at x2: {sized}",
        "new gates by function: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())),
        f"layout nets read by the compare group: {reused}",
        f"commit unit centre (um): {centre[0]:.2f} {centre[1]:.2f}",
        "proof: the patched layout netlist equals the patched RTL's synthesis at every endpoint",
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"ECO PATCH written: {len(patch.cells)} gates, {len(taken)} on spares, {len(patch.rewires)} pins reconnected")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PatchError, netlist.NetlistError, OSError) as error:
        print(f"ECO PATCH FAIL: {error}")
        sys.exit(1)
