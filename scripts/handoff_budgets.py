#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]


def fail(message):
    print(f"port budgets: {message}")
    sys.exit(1)


def group_of(port):
    if port == "rst_n":
        return "rst_n"
    return port.split("_")[0] + "_*"


def read_facts(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no timing facts {path}")
    period = None
    directions = {}
    outside = {}
    slacks = collections.defaultdict(dict)
    for line in path.open():
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "clock" and fields[1] == "clk":
            period = float(fields[2]) * 1000
        elif kind == "port":
            directions[fields[1]] = fields[2]
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
            port = fields[-1].split(":", 1)[1]
            outside[port] = float(fields[2]) * 1000

        # slack SIDE CHECK AT_PORT NS ENDPOINT STARTPOINT: an input path starts at a port, an output path
        # ends at one. Each endpoint is listed with its worst path.
        elif kind == "slack":
            side, _, at_port, value, endpoint, startpoint = fields[1:7]
            port = endpoint if at_port == "1" else startpoint
            if "/" in port:
                continue
            key = (port, side)
            slacks[key] = min(slacks.get(key, float("inf")), float(value) * 1000)
    if period is None or not directions or not outside:
        fail(f"{path} gives no clk period, ports or port delays")
    return period, directions, outside, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the lane's sign-off run folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    facts = {corner: read_facts(Path(args.run) / "timing" / "func" / corner / "sta.tsv") for corner in CORNERS}
    period, directions, outside, _ = facts["SS"]

    # PORT GROUPS
    groups = collections.defaultdict(list)
    for port, direction in directions.items():
        if port in outside:
            groups[(group_of(port), direction)].append(port)
    if not groups:
        fail("no port carries a budget")

    header = ["group", "direction", "ports", "outside_ps", "inside_ps"]
    header += [f"setup_{corner}_ps" for corner in CORNERS] + [f"hold_{corner}_ps" for corner in CORNERS]
    rows = []
    for (group, direction), ports in sorted(groups.items()):
        shares = {outside[port] for port in ports}
        if len(shares) != 1:
            fail(f"{group} {direction} ports have several budgets: {sorted(shares)}")
        share = shares.pop()
        row = [group, direction, str(len(ports)), f"{share:.0f}", f"{period - share:.0f}"]
        for side in ("max", "min"):
            for corner in CORNERS:
                measured = [facts[corner][3][(port, side)] for port in ports if (port, side) in facts[corner][3]]
                if not measured:
                    fail(f"sign-off at {corner} timed no {side} path through {group} {direction}")
                row.append(f"{min(measured):.1f}")
        rows.append(row)

    with open(args.out, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"clk period {period:.0f} ps; worst slack of each lane port group, functional mode")
    print("  ".join(f"{name:>12}" for name in header))
    for row in rows:
        print("  ".join(f"{value:>12}" for value in row))


if __name__ == "__main__":
    main()
