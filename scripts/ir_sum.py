#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import sys


def fail(message):
    print(f"IR SUM FAIL: {message}")
    sys.exit(1)


def drop(path, top):
    """The worst static drop of one level, in percent of the supply, from its sign-off report."""
    report = pathlib.Path(path)
    if not report.is_file():
        fail(f"no report {path}")
    try:
        content = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is no JSON report: {error}")
    if content.get("top") != top:
        fail(f"{path} is the report of {content.get('top')}, not {top}")
    value = content.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
        fail(f"{path} has no ir_drop_pct figure")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default="build/signoff/dsc_lane/report.json")
    parser.add_argument("--top", default="build/signoff/dsc_core/report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="static drop of both levels together, in percent")
    options = parser.parse_args()

    # A lane's own drop adds to the drop that the top delivers at its pins.
    lane = drop(options.lane, "dsc_lane")
    top = drop(options.top, "dsc_core")
    total = lane + top
    print("| level    | static IR drop |")
    print("|----------|----------------|")
    print(f"| dsc_lane | {lane:13.3f}% |")
    print(f"| dsc_core | {top:13.3f}% |")
    print(f"| sum      | {total:13.3f}% |")
    print(f"FIGURE ir_drop_sum_pct {total:.3f}")
    failed = total > options.limit
    print(f"IR SUM {'FAIL' if failed else 'PASS'} (at most {options.limit:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
