#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

import numpy


# CELL SIZES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# PLACED CELLS
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_cells(path):
    units = 1000
    die = None
    cells = []
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                pending += line.strip() + " "
                if pending.rstrip().endswith(";"):
                    match = COMPONENT.match(pending)
                    if match:
                        name, master, x, y, orient = match.groups()
                        cells.append((name, master, int(x) / units, int(y) / units, orient))
                    pending = ""
    if die is None or not cells:
        raise SystemExit(f"{path}: no die area or no placed cells")
    return die, cells


def main():
    parser = argparse.ArgumentParser(description="Placed cells of a DEF, with the named ones in colour.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--highlight", required=True, help="regular expression of the cells to colour")
    parser.add_argument("--resolution", type=float, default=0.1, help="um a pixel")
    parser.add_argument("--out", required=True, help="PNG file, written by ImageMagick's convert")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_cells(args.def_path)
    width = int((die[2] - die[0]) / args.resolution) + 1
    height = int((die[3] - die[1]) / args.resolution) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = (24, 24, 24)
    colours = {"cell": (96, 96, 96), "block": (190, 230, 140), "new": (240, 60, 40), "fill": (40, 40, 40)}
    highlight = re.compile(args.highlight)
    counted = 0
    for order in ("fill", "cell", "block", "new"):
        for name, master, x, y, orient in cells:
            if master not in sizes:
                raise SystemExit(f"no LEF size of {master}")
            kind = "new" if highlight.search(name) else "block" if sizes[master][1] > 5 else \
                "fill" if master.startswith(("FILLER", "TAPCELL", "DECAP")) else "cell"
            if kind != order:
                continue
            size_x, size_y = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            left = int((x - die[0]) / args.resolution)
            bottom = int((y - die[1]) / args.resolution)
            right = max(left + 1, int((x + size_x - die[0]) / args.resolution))
            top = max(bottom + 1, int((y + size_y - die[1]) / args.resolution))
            image[height - top:height - bottom, left:right] = colours[kind]
            counted += kind == "new"
    if not counted:
        raise SystemExit(f"no cell matches {args.highlight}")
    header = f"P6 {width} {height} 255\n".encode()
    subprocess.run(["convert", "ppm:-", args.out], input=header + image.tobytes(), check=True)
    print(f"{args.out}: {len(cells)} cells, {counted} coloured")
    return 0


if __name__ == "__main__":
    sys.exit(main())
