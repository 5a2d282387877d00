#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "reset" / "dsc_reset_tb.sv"
CLOCK_GATE = ROOT / "tests" / "cells" / "ICGx1_ASAP7_75t_L.v"


def fail(message):
    print(f"RESET X FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/dsc_core.json")
    parser.add_argument("--simulate", required=True, help="simulator command; {files} and {top} are filled in")
    parser.add_argument("--replace", nargs="*", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--build", default="build/checks/reset_x")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    build = (ROOT / options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # SOURCES
    design = json.loads((ROOT / options.design).read_text())
    files = []
    for pattern in design["files"]:
        matched = sorted(ROOT.glob(pattern))
        if not matched:
            fail(f"{pattern} matches no file")
        files += matched
    files += sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    for replacement in options.replace:
        original, _, copy = replacement.partition("=")
        original = (ROOT / original).resolve()
        if original not in files or not pathlib.Path(copy).is_file():
            fail(f"cannot put {copy} in place of {original}")
        files[files.index(original)] = pathlib.Path(copy).resolve()
    files += [CLOCK_GATE, BENCH]
    file_list = build / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    # SIMULATION
    log = build / "simulation.log"
    command = options.simulate.format(files=file_list, top=BENCH.stem)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command), cwd=build, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {options.timeout} s ({log})")

    # JUDGE
    lines = [line.strip() for line in log.read_text().splitlines()]
    unknown = [line for line in lines if line.startswith("RESET UNKNOWN")]
    summary = [re.fullmatch(r"RESET CHECK DONE samples (\d+) unknown (\d+)", line) for line in lines]
    summary = [match for match in summary if match]
    if len(summary) != 1:
        print("\n".join(lines[-20:]))
        fail(f"the simulation did not run to its end (exit {result.returncode}, {log})")
    samples, count = (int(value) for value in summary[0].groups())
    if count != len(unknown) or samples == 0:
        fail(f"the summary does not match the samples ({log})")
    signals = sorted({line.split()[-1] for line in unknown})
    for signal in signals:
        first = next(line for line in unknown if line.endswith(" " + signal))
        print(f"{signal}: unknown, first at {first.split()[2]} ps")
    print(f"{samples} clk cycles checked after reset, {count} unknown control samples")

    # An assertion that fires while the reset is still unknown ends the run
    # with an error too, and counts as a failure.
    if result.returncode != 0:
        reports = [line for line in lines if line and not line.startswith("RESET")]
        print("\n".join(reports[:6]))
        print(f"the simulator reported {len(reports)} lines of errors and exited {result.returncode} ({log})")
    failed = count or result.returncode != 0
    print(f"RESET X {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
