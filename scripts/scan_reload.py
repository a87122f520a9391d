#!/usr/bin/env python3
"""Scan shift, reset and reload of the layout netlist"""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import run_bench  # noqa: E402
import scan_shift  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MACRO = re.compile(r"^\s*(fakeram\w+|fakeregfile\w+)\s", re.M)
PASS_LINE = "SCAN-RELOAD PASS"


class Failure(Exception):
    pass


def say(message):
    print(f"scan-reload: {message}", flush=True)


def case_beats(path):
    """Count the beats of a case file, and return its title line."""
    if not path.exists():
        raise Failure(f"case file {path} is missing")
    lines = [line.strip() for line in path.read_text().splitlines()]
    beats = [line for line in lines if line and not line.startswith("//")]
    if not beats or not all(re.fullmatch(r"[0-9a-fA-F_]+", beat) for beat in beats):
        raise Failure(f"case file {path} holds no beats or a line that is not hex")
    return len(beats), next((line[2:].strip() for line in lines if line.startswith("//")), "")


def macro_models(netlist, out):
    """Return the macro models in compile order, with their shared packages and bound checks first."""
    masters = sorted(set(MACRO.findall(netlist.read_text())))
    if not masters:
        raise Failure(f"no macro in {netlist}")
    kit = cell_models.platform_dir() / "verilog"
    models = sorted((ROOT / "tb" / "macros").glob("*.sv"))
    for name in masters:
        own = ROOT / "tb" / "macros" / f"{name}.v"
        if own.exists():
            models.append(own)
            continue
        source = kit / f"{name}.v"
        if not source.exists():
            raise Failure(f"no model for {name}: neither {own} nor {source}")
        text = source.read_text()
        if run_bench.ORED_WRITE not in text:
            raise Failure(f"{source} does not have the expected write statement")
        copy = out / f"{name}.v"
        copy.write_text(text.replace(run_bench.ORED_WRITE, run_bench.PLAIN_WRITE))
        models.append(copy)
    say(f"{len(masters)} macro models: {' '.join(masters)}")
    return models


def simulate(command, log, timeout):
    """Run the simulator, echo the testbench's progress, and return its exit status and lines."""
    lines = []
    expired = threading.Event()

    def stop():
        expired.set()
        os.killpg(job.pid, signal.SIGKILL)

    with open(log, "w") as handle:
        job = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=ROOT, text=True,
                               start_new_session=True)
        timer = threading.Timer(timeout, stop)
        timer.start()
        try:
            for line in job.stdout:
                handle.write(line)
                line = line.rstrip("\n")
                lines.append(line)
                if line.startswith("SCAN-RELOAD"):
                    say(f"  {line[len('SCAN-RELOAD '):]}")
            status = job.wait()
        finally:
            timer.cancel()
    if expired.is_set():
        raise Failure(f"simulation timed out after {timeout} s, see {log}")
    return status, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="scan_chains.txt of the layout")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs a file list: CMD FILE_LIST TOP PLUSARGS...")
    parser.add_argument("--case", default="layer_32x8", help="case in tests/cases, NAME_in.hex and NAME_out.hex")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/scan_reload")
    parser.add_argument("--icg", type=Path, default=ROOT / "tb/macros/ICGx1_ASAP7_75t_L.v")
    parser.add_argument("--bench", type=Path, default=ROOT / "tb/scan_reload_tb.sv")
    parser.add_argument("--margin", type=int, default=128, help="shift cycles past the longest chain")
    parser.add_argument("--gap", type=int, default=4, help="functional cycles between shift and reset")
    parser.add_argument("--reset-edges", type=int, default=2, choices=range(0, 4),
                        help="rising edges with rst_n low, 2 as the specification's minimum")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    args = parser.parse_args()
    start = time.time()

    try:
        # Read the chain record and the case
        for path in (args.netlist, args.chains, args.bench, args.icg):
            if not path.exists():
                raise Failure(f"{path} is missing")
        chains = scan_shift.read_chains(args.chains)
        if not chains:
            raise Failure(f"no chain in {args.chains}")
        longest = max(chain["count"] for chain in chains)
        cycles = longest + args.margin
        say(f"read {args.chains}: {len(chains)} chains, the longest of {longest} flops")
        inputs = ROOT / "tests" / "cases" / f"{args.case}_in.hex"
        outputs = ROOT / "tests" / "cases" / f"{args.case}_out.hex"
        input_count, title = case_beats(inputs)
        output_count, _ = case_beats(outputs)
        say(f"case {args.case}: {input_count} input beats, {output_count} output beats ({title})")

        # Write the models and the file list
        args.out.mkdir(parents=True, exist_ok=True)
        models = args.out / "models"
        cells = cell_models.write_kit_models(models, [args.icg])
        paths = macro_models(args.netlist, models) + [args.icg] + cells + [args.netlist, args.bench]
        file_list = args.out / "files.f"
        file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in paths))

        # Shift, reset, reload and run the layer
        plusargs = [f"+inputs={inputs.resolve()}", f"+outputs={outputs.resolve()}",
                    f"+input_count={input_count}", f"+output_count={output_count}", f"+cycles={cycles}",
                    f"+chain_length={longest}", f"+gap={args.gap}", f"+reset_edges={args.reset_edges}",
                    f"+seed={args.seed}"]
        command = shlex.split(args.simulator) + [str(file_list), "scan_reload_tb"] + plusargs
        log = args.out / "run.log"
        say(f"{' '.join(command)} > {log}")
        simulated = time.time()
        status, lines = simulate(command, log, args.timeout)
        say(f"simulation exit {status} after {time.time() - simulated:.1f} s")

        # Judge the testbench's last line, the exit status and the errors of the simulator and bound checks
        errors = [line for line in lines if re.match(r"^(%?Error|ERROR|Fatal|FATAL)", line)]
        for line in errors[:5]:
            say(f"  {line}")
        endings = [line for line in lines if line.startswith(("SCAN-RELOAD PASS", "SCAN-RELOAD FAIL"))]
        ending = endings[-1] if endings else None
        if ending is not None and ending != PASS_LINE:
            more = f", and {len(errors)} error lines from the simulator" if errors else ""
            raise Failure(ending[len("SCAN-RELOAD FAIL: "):] + more)
        if status != 0:
            raise Failure(f"simulator exit {status}" + (f": {errors[0]}" if errors else f", see {log}"))
        if errors:
            raise Failure(f"{len(errors)} error lines from the simulator, first: {errors[0]}")
        if ending is None:
            raise Failure(f"the testbench did not finish, see {log}")
    except (Failure, OSError, SystemExit) as failure:
        say(f"FAIL: {failure}, after {time.time() - start:.0f} s")
        return 1
    say(f"PASS: {cycles} shift cycles, reset of {args.reset_edges} edges, case {args.case} reloaded and "
        f"{output_count} output beats matched, after {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
