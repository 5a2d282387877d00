#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MONITOR = ROOT / "scripts" / "latency" / "dsc_latency_top.sv"
MODELS = sorted((ROOT / "rtl" / "macros").glob("*.sv"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/dsc_core.json")
    parser.add_argument("--runs", nargs="+", default=["+test=bursts"])
    parser.add_argument("--limit", type=int, default=5, help="largest latency allowed, in cycles")
    parser.add_argument("--build", default="build/latency")
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    design = json.loads((ROOT / options.design).read_text())
    bench = design["bench"]
    files = [path for name in design["files"] for path in sorted(ROOT.glob(name))] + MODELS
    files += [path for name in bench["files"] for path in sorted(ROOT.glob(name))] + [MONITOR]
    files.append(ROOT / "tests" / "cells" / "ICGx1_ASAP7_75t_L.v")
    build = ROOT / options.build
    build.mkdir(parents=True, exist_ok=True)

    # BUILD
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "dsc_latency_top",
               "-j", str(options.threads), "--Mdir", str(build / "obj"), "-o", "latency_sim"]
    command += [f"-I{ROOT / name}" for name in bench.get("inc", [])]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    command += [str(path) for path in files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        print("FABRIC LATENCY FAIL: the simulation did not build")
        return 1

    # RUN AND JUDGE
    period = design["clocks"][0]["period_ns"]
    failed = False
    worst_overall = 0
    for run in options.runs:
        result = subprocess.run([str(build / "obj" / "latency_sim"), *run.split(), f"+period_ns={period}"],
                                cwd=ROOT, capture_output=True, text=True, timeout=600)
        lines = result.stdout.splitlines()
        summary = [re.match(r"LATENCY beats (\d+) worst (\d+) mismatches (\d+)", line) for line in lines]
        summary = [match for match in summary if match]
        passed = any(line.strip() == "BENCH PASS" for line in lines)
        if not summary or not passed or result.returncode != 0:
            print(f"{run}: the run did not pass or printed no summary (exit {result.returncode})")
            sys.stderr.write("\n".join(lines[-20:]) + "\n")
            failed = True
            continue
        beats, worst, mismatches = (int(value) for value in summary[-1].groups())
        print(f"{run}: {beats} beats, worst latency {worst} cycles, {mismatches} mismatches")
        worst_overall = max(worst_overall, worst)
        if beats == 0 or mismatches or worst > options.limit:
            failed = True

    print(f"FIGURE fabric_latency_cycles {worst_overall}")
    print("FABRIC LATENCY " + ("FAIL" if failed else "PASS") + f" (limit {options.limit} cycles)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
