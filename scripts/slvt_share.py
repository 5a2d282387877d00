#!/usr/bin/env python3
import argparse
import collections
import gzip
import pathlib
import re
import sys

import netlist

# Cells with no logic function, which no Liberty view lists.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"SLVT SHARE FAIL: {message}")
    sys.exit(1)


def liberty_cells(paths):
    """Vt of every standard cell, taken from the name of the Liberty file that lists it."""
    flavours = {}
    for path in paths:
        match = re.search(r"_(SLVT|LVT|RVT)_", pathlib.Path(path).name)
        if not match:
            fail(f"no Vt in the name of {path}")
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                names = re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", handle.read(), re.MULTILINE)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not names:
            fail(f"no cells in {path}")
        for name in names:
            flavours[name] = match.group(1)
    return flavours


def masters_from_def(path):
    text = pathlib.Path(path).read_text()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"no COMPONENTS section in {path}")
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    masters = []
    for entry in entries:
        fields = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not fields:
            fail(f"unreadable component '{entry[:60]}' in {path}")
        masters.append(fields.group(2))
    if len(masters) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} components and lists {len(masters)}")
    return masters


def masters_from_verilog(path, top):
    try:
        modules = netlist.read_modules([path])
    except (netlist.NetlistError, ValueError) as error:
        fail(str(error))
    if top not in modules:
        fail(f"no module {top} in {path}")

    def expand(name):
        for instance in modules[name].instances:
            if instance.cell in modules:
                yield from expand(instance.cell)
            else:
                yield instance.cell
    return list(expand(top))


def count(path, top, flavours, macros):
    masters = masters_from_def(path) if str(path).endswith(".def") else masters_from_verilog(path, top)
    counts = collections.Counter()
    for master in masters:
        if master in flavours:
            counts[flavours[master]] += 1
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        elif any(re.fullmatch(pattern, master) for pattern in macros):
            counts["macro"] += 1
        else:
            fail(f"{master} in {path} is in no Liberty view and is no macro")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="lane netlist or DEF")
    parser.add_argument("--top", required=True, help="top netlist or DEF, lanes left out")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=["fakeram.*", "dsc_lane"])
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share of the core, in percent")
    options = parser.parse_args()

    for path in (options.lane, options.top, *options.liberty):
        if not pathlib.Path(path).is_file():
            fail(f"no file {path}")
    flavours = liberty_cells(options.liberty)

    # LEVELS
    levels = {
        "dsc_lane": (count(options.lane, "dsc_lane", flavours, options.macros), options.lanes),
        "dsc_core": (count(options.top, "dsc_core", flavours, options.macros), 1),
    }
    print(f"{'level':10} {'copies':>6} {'cells':>8} {'SLVT':>7} {'share':>7}")
    total_cells = 0
    total_slvt = 0
    for name, (counts, copies) in levels.items():
        cells = sum(counts[flavour] for flavour in ("SLVT", "LVT", "RVT"))
        if cells == 0:
            fail(f"no standard cells at {name}")
        share = 100.0 * counts["SLVT"] / cells
        print(f"{name:10} {copies:6d} {cells:8d} {counts['SLVT']:7d} {share:6.2f}%")
        total_cells += copies * cells
        total_slvt += copies * counts["SLVT"]
    share = 100.0 * total_slvt / total_cells
    print(f"{'core':10} {'':6} {total_cells:8d} {total_slvt:7d} {share:6.2f}%")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    failed = share > options.limit
    print(f"SLVT SHARE {'FAIL' if failed else 'PASS'} (at most {options.limit:g}% of cells)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
