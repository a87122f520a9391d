#!/usr/bin/env python3
"""Build the Puccoon-DSC testbench with Verilator and run every entry of tb/runs.txt."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "bench"
MODELS = BUILD / "models"
BENCH_TOP = "puccoon_dsc_tb"
BENCH_FILE = ROOT / "tb" / "puccoon_dsc_tb.sv"
RUNS_FILE = ROOT / "tb" / "runs.txt"
LOCAL_MACROS = ROOT / "tb" / "macros"
DEFAULT_PERIOD_NS = 0.667
RUN_TIMEOUT_S = 300

# The kit's fakeram models OR each write into the old word, so the copies write the word as given.
ORED_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
PLAIN_WRITE = "mem[addr_in] <= wd_in;"


def design_files():
    design = ROOT / "design.json"
    if design.exists():
        data = json.loads(design.read_text())
        return [ROOT / name for name in data["files"]], data["clocks"][0]["period_ns"]
    return sorted((ROOT / "rtl").glob("*.sv")), DEFAULT_PERIOD_NS


def macro_models(rtl_files):
    """Return a model for every macro and cell that the RTL instantiates."""
    names = set()
    for path in rtl_files:
        text = path.read_text()
        names.update(re.findall(r"\b(fakeram\w+|fakeregfile\w+|ICGx1_ASAP7_75t_L)\b", text))
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog"
    MODELS.mkdir(parents=True, exist_ok=True)

    # Shared packages and the checks bound into the macros come first
    models = sorted(LOCAL_MACROS.glob("*.sv"))
    for name in sorted(names):
        local = LOCAL_MACROS / f"{name}.v"
        if local.exists():
            models.append(local)
            continue
        source = kit / f"{name}.v"
        if not source.exists():
            sys.exit(f"no model for {name}: neither {local} nor {source}")
        text = source.read_text()
        if ORED_WRITE not in text:
            sys.exit(f"{source} does not have the expected write statement")
        copy = MODELS / f"{name}.v"
        copy.write_text(text.replace(ORED_WRITE, PLAIN_WRITE))
        models.append(copy)
    return models


def build(rtl_files, models, jobs):
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(jobs), "--top-module", BENCH_TOP, "-Mdir", str(BUILD / "obj"), "-o", "bench",
               str(BENCH_FILE)] + [str(path) for path in rtl_files] + [str(path) for path in models]
    print("building the bench:", len(rtl_files), "RTL files,", len(models), "macro models", flush=True)
    start = time.time()
    log = BUILD / "build.log"
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:20]))
        sys.exit(f"build failed, see {log}")
    print(f"built in {time.time() - start:.0f} s", flush=True)


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def run_one(plusargs, period_ns):
    name = run_name(plusargs)
    log = BUILD / "logs" / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    command = [str(BUILD / "obj" / "bench")] + plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n"
        code = -1
    seconds = time.time() - start
    log.write_text(output)

    # judge the run as the sign-off does
    lines = [line for line in output.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    failed = (code != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in bench_lines
              or any(line.startswith("%Error") or "Assertion failed" in line for line in lines))
    figures = [line for line in lines if line.startswith("FIGURE ") and not line.startswith("FIGURE cycles")]
    reason = ""
    if failed:
        errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line]
        reason = errors[0] if errors else (lines[-1] if lines else "no output")
    return name, not failed, seconds, figures, reason, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-build", action="store_true", help="run the bench built before")
    parser.add_argument("--only", action="append", default=[], help="run the entries whose name contains this")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs (at most 4)")
    parser.add_argument("--period-ns", type=float, help="clock period of the runs, in place of the design's")
    options = parser.parse_args()

    rtl_files, period_ns = design_files()
    if options.period_ns:
        period_ns = options.period_ns
    print(f"bench: clock period {period_ns} ns", flush=True)
    if not options.no_build:
        build(rtl_files, macro_models(rtl_files), min(options.jobs, 4))

    entries = [line.strip() for line in RUNS_FILE.read_text().splitlines() if line.strip()]
    if options.only:
        entries = [entry for entry in entries if any(word in run_name(entry) for word in options.only)]

    passed = 0
    failed = 0
    total_seconds = 0.0
    for entry in entries:
        name, ok, seconds, figures, reason, log = run_one(entry, period_ns)
        total_seconds += seconds
        verdict = "PASS" if ok else "FAIL"
        print(f"{name:40s} {verdict}  {seconds:6.1f} s", flush=True)
        for figure in figures:
            print(f"    {figure}")
        if not ok:
            print(f"    {reason}")
            print(f"    log: {log.relative_to(ROOT)}")
            failed += 1
        else:
            passed += 1
    print(f"all runs took {total_seconds:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
