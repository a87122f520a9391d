#!/usr/bin/env python3
"""Scan shift simulation of the layout netlist"""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")


def plain(name):
    """Net or instance name without Verilog or DEF escapes."""
    return name.strip().lstrip("\\").replace("\\", "").strip()


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)", line)
        if header:
            chains.append({"index": int(header.group(1)), "scan_in": header.group(2),
                           "scan_out": header.group(3), "count": int(header.group(4)), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(plain(line))
    return chains


def read_netlist(path):
    """Return the instances of a flat netlist as {name: (master, {pin: net})}."""
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module ")) + 1:]
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + identifier + r")\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|" + identifier + r"|[^)]*?)\s*\)", re.S)
    instances = {}
    for match in instance.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {name: plain(net) for name, net in pin.findall(match.group(3))}
        instances[plain(match.group(2))] = (master, pins)
    return instances


def trace_chains(chains, instances, directions):
    """Follow each chain back from its scan output, through SI and QN."""
    drivers = {}
    for name, (master, pins) in instances.items():
        outputs = directions.get(master, (set(), set()))[1]
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, pin)
    traced = []
    for chain in chains:
        net = chain["scan_out"]
        flops, inverters, problem, seen = [], 0, "", set()
        while net != chain["scan_in"]:
            if re.fullmatch(r"\d*'b[01xz]", net):
                problem = f"tied to {net}"
                break
            if net in seen or net not in drivers:
                problem = f"net {net} has no driver" if net not in drivers else f"loop at {net}"
                break
            seen.add(net)
            name, pin = drivers[net]
            master, pins = instances[name]
            if master.startswith("SDF") and pin == "QN":
                flops.append(name)
                net = pins.get("SI", "")
            elif REPEATERS.match(master) and pin == "Y":
                inverters += 1 if INVERTERS.match(master) else 0
                net = pins.get("A", "")
            else:
                problem = f"net {net} comes from {master} {name} pin {pin}"
                break
        traced.append({"flops": flops[::-1], "inverters": inverters, "problem": problem})
    return traced


def write_bench_files(args, instances, out):
    """Write the cell and macro models and the file list for the simulator."""
    models = cell_models.write_kit_models(out / "models", [args.icg])
    known = cell_models.module_ports(models + [args.icg])
    masters = {master for master, _ in instances.values()}
    macros = sorted(master for master in masters if master not in known)
    print(f"scan-shift: {len(masters)} masters, {len(macros)} macros as empty boxes: {' '.join(macros)}")
    boxes = cell_models.write_macro_boxes(macros, out / "models" / "macros.v")
    file_list = out / "files.f"
    paths = models + [args.icg, boxes, args.netlist, args.bench]
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in paths))
    return file_list, known


def measure(log_lines, chains):
    """Return sent and seen bit strings per chain from the testbench log."""
    sent = [[] for _ in chains]
    seen = [[] for _ in chains]
    width = len(chains)
    for line in log_lines:
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", line.strip())
        if not match:
            continue
        for index in range(width):
            sent[index].append(match.group(2)[width - 1 - index].lower())
            seen[index].append(match.group(3)[width - 1 - index].lower())
    return ["".join(bits) for bits in sent], ["".join(bits) for bits in seen]


def find_delay(sent, seen, window):
    """Return (delay, inverted) that maps sent onto seen, or None."""
    flipped = sent.translate(str.maketrans("01", "10"))
    for delay in range(0, len(seen) - window + 1):
        tail = seen[delay:]
        if tail == sent[:len(tail)]:
            return delay, False
        if tail == flipped[:len(tail)]:
            return delay, True
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="scan_chains.txt of the layout")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs a file list: CMD FILE_LIST TOP PLUSARGS...")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--icg", type=Path, default=ROOT / "tb/macros/ICGx1_ASAP7_75t_L.v")
    parser.add_argument("--bench", type=Path, default=ROOT / "tb/scan_shift_tb.sv")
    parser.add_argument("--margin", type=int, default=128, help="cycles past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []

    # Read the chain record and the netlist
    chains = read_chains(args.chains)
    print(f"scan-shift: read {args.chains}: {len(chains)} chains of "
          f"{min(c['count'] for c in chains)} to {max(c['count'] for c in chains)} flops")
    instances = read_netlist(args.netlist)
    print(f"scan-shift: read {args.netlist}: {len(instances)} instances")
    for chain in chains:
        if chain["count"] != len(chain["flops"]):
            failures.append(f"chain {chain['index']}: header says {chain['count']} flops, "
                            f"{len(chain['flops'])} listed")

    # Trace every chain in the netlist
    file_list, directions = write_bench_files(args, instances, args.out)
    traced = trace_chains(chains, instances, directions)
    in_chains = {flop for chain in chains for flop in chain["flops"]}
    registers = [name for name, (master, _) in instances.items()
                 if re.match(r"^(S?DFF|SDF|DHL|DLL|ASYNC)", master)]
    outside = [name for name in registers if name not in in_chains]
    print(f"scan-shift: {len(registers)} registers in the netlist, {len(in_chains)} in the chain record, "
          f"{len(outside)} in no chain")
    if outside:
        failures.append(f"{len(outside)} registers in no chain, such as {outside[0]}")

    # Shift a random pattern through all chains at once
    cycles = max(chain["count"] for chain in chains) + args.margin
    command = shlex.split(args.simulator) + [str(file_list), "scan_shift_tb",
                                             f"+cycles={cycles}", f"+seed={args.seed}"]
    log = args.out / "shift.log"
    print(f"scan-shift: {' '.join(command)} > {log}")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    lines = log.read_text().splitlines()
    print(f"scan-shift: simulated {cycles} shift cycles in {time.time() - start:.1f} s, exit {status}")
    if status != 0 or "SHIFT END" not in lines:
        failures.append(f"simulation did not finish (exit {status}), see {log}")
    sent, seen = measure(lines, chains)

    # Compare each chain with its record
    print(f"{'chain':>5} {'record':>7} {'traced':>7} {'order':>6} {'length':>7} {'inverts':>8} {'expected':>9}  verdict")
    for chain, trace, sent_bits, seen_bits in zip(chains, traced, sent, seen):
        index = chain["index"]
        problems = []
        if trace["problem"]:
            problems.append(f"trace stops: {trace['problem']}")
        order_ok = trace["flops"] == chain["flops"]
        if not order_ok and not trace["problem"]:
            first = next((n for n, (a, b) in enumerate(zip(trace["flops"], chain["flops"])) if a != b),
                         min(len(trace["flops"]), len(chain["flops"])))
            problems.append(f"order differs from the record at flop {first}")
        expected_inversion = chain["count"] % 2 == 1
        found = find_delay(sent_bits, seen_bits, args.margin // 2) if sent_bits else None
        if found is None:
            problems.append("no shifted copy of the pattern at scan_out")
            length, inverted = "-", "-"
        else:
            length, inverted = found
            if length != chain["count"]:
                problems.append(f"shifts through {length} flops, record has {chain['count']}")
            if inverted != expected_inversion:
                problems.append("inversion differs from the flop count")
        verdict = "PASS" if not problems else "FAIL"
        print(f"{index:>5} {chain['count']:>7} {len(trace['flops']):>7} {'same' if order_ok else 'diff':>6} "
              f"{length:>7} {str(inverted if found is None else ('yes' if inverted else 'no')):>8} "
              f"{'yes' if expected_inversion else 'no':>9}  {verdict}")
        failures.extend(f"chain {index}: {problem}" for problem in problems)

    # Verdict
    # Seen to fail on a copy of the placed netlist with chain 5 cut, the SI
    # pin of its 600th flop tied low: the trace stopped at the tie after 577
    # flops and no copy of the pattern came out of scan_out[5].
    for failure in failures:
        print(f"scan-shift: FAIL {failure}")
    print(f"scan-shift: {'PASS' if not failures else 'FAIL'}: {len(chains)} chains, "
          f"{sum(c['count'] for c in chains)} flops, {len(failures)} problems")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
