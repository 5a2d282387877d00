#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"pixel pin table: {message}")
    sys.exit(1)


def read_pins(def_path):
    units = None
    pins = {}
    entry = None
    inside = False
    try:
        stream = open(def_path)
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    with stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if not inside:
                inside = re.match(r"PINS \d+ ;", line) is not None
                continue
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                entry = {"name": match.group(1).replace("\\", "")}
                pins[entry["name"]] = entry
            if entry is None:
                continue
            match = re.search(r"\+ LAYER (\S+) ", line)
            if match:
                entry["layer"] = match.group(1)
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                entry["x"], entry["y"] = int(match.group(1)), int(match.group(2))
    if units is None or not pins:
        fail(f"no UNITS or no PINS section in {def_path}")
    return units, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("order_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, pins = read_pins(args.def_file)
    try:
        pairs = [line.split() for line in open(args.order_file) if line.strip()]
    except OSError as error:
        fail(f"cannot read {args.order_file}: {error}")
    if not pairs or any(len(pair) != 2 for pair in pairs):
        fail(f"{args.order_file} is not a list of port pairs")

    # ONE ROW A PAIR
    # From south to north, as the order file lists them.
    rows = []
    for index, (west, east) in enumerate(pairs):
        for port in (west, east):
            if not {"layer", "x", "y"} <= pins.get(port, {}).keys():
                fail(f"{port} has no placed pin in {args.def_file}")
        rows.append([str(index), west, east, pins[west]["layer"], f"{pins[west]['y'] / units:.3f}",
                     f"{pins[west]['x'] / units:.3f}", f"{pins[east]['x'] / units:.3f}"])
    with open(args.out, "w") as out:
        out.write("\t".join(["pair", "west_port", "east_port", "layer", "y_um", "west_x_um", "east_x_um"]) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    layers = sorted({row[3] for row in rows})
    print(f"pixel pin table: {len(rows)} pairs on {', '.join(layers)}, y {rows[0][4]} to {rows[-1][4]} um")


if __name__ == "__main__":
    main()
