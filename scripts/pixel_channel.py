#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
# Layers that the lanes use up to: a pin on one of them cannot reach the
# channel over a lane.
LANE_LAYERS = ("M1", "M2", "M3", "M4", "M5")


def fail(message):
    print(f"PIXEL CHANNEL FAIL: {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"no {name} section in {path}")
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} {name} and lists {len(entries)}")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lane_lef")
    parser.add_argument("--channel", type=float, default=12.0, help="widest plain channel, in um")
    options = parser.parse_args()
    for path in (options.def_file, options.lane_lef):
        if not pathlib.Path(path).is_file():
            fail(f"no file {path}")

    text = pathlib.Path(options.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", pathlib.Path(options.lane_lef).read_text(), re.MULTILINE)
    if not units or not die or not size:
        fail("no UNITS or DIEAREA in the DEF, or no SIZE in the lane LEF")
    dbu = int(units.group(1))
    die_llx, die_lly, die_urx, die_ury = (int(value) for value in die.groups())
    width, height = (round(float(value) * dbu) for value in size.groups())

    # LANES
    boxes = {}
    for entry in section(text, "COMPONENTS", options.def_file):
        match = re.match(r"-\s+(\S+)\s+dsc_lane\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.DOTALL)
        if match and match.group(1) in LANES:
            x, y = int(match.group(2)), int(match.group(3))
            turned = match.group(4) in ("E", "W", "FE", "FW")
            boxes[match.group(1)] = (x, y, x + (height if turned else width), y + (width if turned else height))
    if sorted(boxes) != list(LANES):
        fail(f"placed lanes are {sorted(boxes)}, not {list(LANES)}")

    # CHANNELS
    # The gap between the two rows of lanes on either side of the spine is a
    # plain channel. The gap between the west and east lanes holds the spine.
    failed = False
    bands = {}
    for side, north, south in (("west", "u_lane0", "u_lane1"), ("east", "u_lane2", "u_lane3")):
        low, high = boxes[south][3], boxes[north][1]
        bands[side] = (low, high)
        channel = (high - low) / dbu
        verdict = "ok" if 0 < channel <= options.channel else "too wide" if channel > 0 else "lanes overlap"
        print(f"{side} channel ({south} to {north}): {channel:.3f} um {verdict}")
        failed |= verdict != "ok"
    spine = (boxes["u_lane2"][0] - boxes["u_lane0"][2]) / dbu
    print(f"spine between the west and east lanes: {spine:.3f} um (not a plain channel)")

    # PIXEL PINS
    pins = {}
    for entry in section(text, "PINS", options.def_file):
        name = re.match(r"-\s+(\S+)", entry).group(1).replace("\\", "")
        if not name.startswith("pix_"):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not layer or not place:
            fail(f"pin {name} has no placed shape")
        y = int(place.group(2))
        offsets = (int(layer.group(3)), int(layer.group(5)))
        if place.group(3) in ("S", "FS"):
            offsets = (-offsets[1], -offsets[0])
        elif place.group(3) in ("E", "W", "FE", "FW"):
            offsets = (int(layer.group(2)), int(layer.group(4)))
            if place.group(3) in ("E", "FW"):
                offsets = (-offsets[1], -offsets[0])
        pins[name] = (layer.group(1), int(place.group(1)), y + offsets[0], y + offsets[1])

    order = {}
    for side, prefix, edge in (("west", "pix_in_", die_llx), ("east", "pix_out_", die_urx)):
        side_pins = {name: pin for name, pin in pins.items() if name.startswith(prefix)}
        if not side_pins:
            fail(f"no {prefix}* pins")
        low, high = bands[side]
        for name, (layer, x, bottom, top) in side_pins.items():
            if abs(x - edge) > dbu:
                print(f"{name} is not on the {side} edge")
                failed = True
            if layer in LANE_LAYERS and (bottom < low or top > high):
                print(f"{name} on {layer} lies outside the {side} channel band")
                failed = True
        centres = [(bottom + top) / 2 for _, _, bottom, top in side_pins.values()]
        middle = (min(centres) + max(centres)) / 2
        print(f"{side} pixel pins: {len(side_pins)}, from {min(centres) / dbu:.3f} to {max(centres) / dbu:.3f} um, "
              f"centred {(middle - (low + high) / 2) / dbu:+.3f} um from the channel centre")
        if not low <= middle <= high:
            print(f"the {side} pixel pins are not centred on the channel")
            failed = True
        ranked = sorted(side_pins, key=lambda name: (side_pins[name][2] + side_pins[name][3], name))
        order[side] = [name[len(prefix):] for name in ranked]

    # The two edges must carry the bus in the same bit order.
    if order["west"] != order["east"]:
        first = next((index for index, (west, east) in enumerate(zip(order["west"], order["east"])) if west != east),
                     min(len(order["west"]), len(order["east"])))
        print(f"bit order differs from position {first} up: west {order['west'][first:first + 3]}, "
              f"east {order['east'][first:first + 3]}")
        failed = True
    else:
        print(f"west and east edges carry the {len(order['west'])} pixel signals in the same order")

    print(f"PIXEL CHANNEL {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
