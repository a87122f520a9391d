#!/usr/bin/env python3
"""Clock skew and insertion delay of a layout with a clock tree"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIB_DIR = PLATFORM / "lib" / "NLDM"
CORNERS = {"slow": "SS", "fast": "FF"}
# A clock port net with more loads than this has no tree above its sinks
TREE_ROOT_LOADS = 64


def corner_libraries(corner, macros):
    """Liberty files of one corner: LVT and SLVT cells, then the macros' only view."""
    libraries = []
    for flavor in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{flavor}_{CORNERS[corner]}_nldm_*.lib*"))
            if not found:
                raise SystemExit(f"clock-report: no {group} {flavor} library for {corner} in {LIB_DIR}")
            libraries.append(found[0])
    libraries += [LIB_DIR / f"{macro}.lib" for macro in macros]
    return libraries


def read_table(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    for line in lines[1:]:
        pin, master, early, late, port = line.split("\t")
        rows.append({"pin": pin, "master": master, "early": float(early), "late": float(late),
                     "arrival": (float(early) + float(late)) / 2, "port": port})
    return rows


def read_paths(path, uncertainty):
    paths = []
    if not Path(path).exists():
        return paths
    for line in Path(path).read_text().splitlines()[1:]:
        launch, capture, slack, skew, split = line.split("\t")
        paths.append({"launch": launch, "capture": capture, "slack": float(slack),
                      "skew": float(skew) - uncertainty, "split": split.rsplit("/", 1)[0] or "-"})
    return paths


def kind(master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "sram"
    if master.startswith("ICG"):
        return "gate"
    return "flop"


def unit(pin):
    return pin.split(".", 1)[0] if "." in pin else pin.rsplit("/", 1)[0]


def statistics(values):
    return min(values), max(values), sum(values) / len(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="DEF with a built clock tree")
    parser.add_argument("--spef", type=Path, help="parasitics of the routed layout; else estimated")
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow/constraints/func.sdc")
    parser.add_argument("--clock-wire-layers", default="M4 M5",
                        help="layers that estimated clock wires are priced on, as in the flow")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters, for LEF and Liberty")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--skip-ports", default="clk scan_en scan_in* scan_out*",
                        help="ports that are no functional port paths")
    parser.add_argument("--port-limit-ps", type=float, default=30.0,
                        help="largest distance of a port register from the mean arrival")
    parser.add_argument("--skew-target-ps", type=float, default=30.0)
    parser.add_argument("--paths", type=int, default=2000, help="worst setup endpoints whose skew is reported")
    parser.add_argument("--threads", type=int, default=4, help="shared among the corners")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/clock_report")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []

    if not args.layout.exists():
        print(f"clock-report: FAIL no layout at {args.layout}")
        return 1

    # Time each corner in its own session, side by side
    lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "SL")]
    lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in args.macros]
    threads = max(1, args.threads // len(args.corners))
    jobs = {}
    start = time.time()
    for corner in args.corners:
        environment = dict(os.environ,
                           CLOCK_CORNER=corner,
                           CLOCK_DEF=str(args.layout.resolve()),
                           CLOCK_SPEF=str(args.spef.resolve()) if args.spef else "",
                           CLOCK_SDC=str(args.sdc.resolve()),
                           CLOCK_WIRE_LAYERS=args.clock_wire_layers,
                           CLOCK_LEFS=" ".join(str(lef) for lef in lefs),
                           CLOCK_LIBS=" ".join(str(lib) for lib in corner_libraries(corner, args.macros)),
                           CLOCK_SKIP_PORTS=args.skip_ports,
                           CLOCK_OUT=str((args.out / f"arrival_{corner}.tsv").resolve()),
                           CLOCK_PATHS=str(args.paths),
                           CLOCK_GATES_OUT=str((args.out / f"gates_{corner}.tsv").resolve()),
                           CLOCK_PATHS_OUT=str((args.out / f"paths_{corner}.tsv").resolve()))
        command = ["openroad", "-exit", "-no_init", "-threads", str(threads),
                   str(ROOT / "scripts/clock_report.tcl")]
        log = args.out / f"clock_{corner}.log"
        print(f"clock-report: {corner}: {' '.join(command)} > {log}")
        jobs[corner] = (subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT,
                                         env=environment, cwd=ROOT), log)
    for corner, (job, log) in jobs.items():
        status = job.wait()
        print(f"clock-report: {corner}: exit {status} after {time.time() - start:.0f} s")
        if status != 0 or not (args.out / f"arrival_{corner}.tsv").exists():
            failures.append(f"{corner}: the timing session failed, see {log}")

    # Take the setup uncertainty from the constraints
    found = re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)", args.sdc.read_text())
    uncertainty = float(found.group(1)) if found else 0.0

    # Summarize each corner
    print(f"clock-report: layout {args.layout}, parasitics {'from ' + str(args.spef) if args.spef else 'estimated'}")
    print("Arrival is the rise arrival at the clock pin, midway between early and late (ps).")
    print(f"{'corner':<6} {'sinks':<6} {'count':>6} {'min':>8} {'max':>8} {'mean':>8} {'skew':>8}")
    for corner, (job, log) in jobs.items():
        table = args.out / f"arrival_{corner}.tsv"
        if not table.exists():
            continue
        rows = read_table(table)
        text = log.read_text()
        for sinks in ("flop", "sram", "gate"):
            values = [row["arrival"] for row in rows if kind(row["master"]) == sinks]
            if values:
                low, high, mean, skew = statistics(values)
                print(f"{corner:<6} {sinks:<6} {len(values):>6} {low:>8.1f} {high:>8.1f} {mean:>8.1f} {skew:>8.1f}")
            elif sinks != "gate":
                failures.append(f"{corner}: no {sinks} clock pins found")

        # Check that a tree was built
        loads = re.search(r"clock port net \S+ has\s+(\d+) loads", text)
        if not loads or int(loads.group(1)) > TREE_ROOT_LOADS:
            failures.append(f"{corner}: clock port drives {loads.group(1) if loads else 'an unknown number of'} "
                            "pins directly, so the layout has no clock tree")

        # Report the skew of the worst flop-to-flop setup paths against the target
        # The timer's path skew holds the setup uncertainty, which is taken
        # out again, so what is left is the derated skew of the unshared
        # branches after the common-path credit.
        paths = read_paths(args.out / f"paths_{corner}.tsv", uncertainty)
        kinds = {row["pin"]: kind(row["master"]) for row in rows}
        flop_paths = [path for path in paths if kinds.get(path["launch"]) == "flop"
                      and kinds.get(path["capture"].rsplit("/", 1)[0] + "/CLK") == "flop"]
        if flop_paths:
            worst = max(flop_paths, key=lambda path: abs(path["skew"]))
            above = sum(1 for path in flop_paths if abs(path["skew"]) > args.skew_target_ps)
            print(f"{corner:<6} skew of {len(flop_paths)} flop-to-flop paths among the {args.paths} worst setup "
                  f"endpoints: largest {worst['skew']:+.1f} ps, {above} above the {args.skew_target_ps:.0f} ps target")
            print(f"         {worst['launch']} -> {worst['capture']}, slack {worst['slack']:.1f} ps")

            # Split the skew of the paths over the target by where their clock paths part
            # The difference of the midway arrivals at the two clock pins is the
            # skew that the tree builds. The rest is the early and late derate
            # on the two unshared branches below the split.
            arrivals = {row["pin"]: row["arrival"] for row in rows}
            groups = {}
            for path in flop_paths:
                if abs(path["skew"]) <= args.skew_target_ps:
                    continue
                capture_clock = path["capture"].rsplit("/", 1)[0] + "/CLK"
                built = arrivals[path["launch"]] - arrivals[capture_clock]
                key = (path["split"], unit(path["launch"]), unit(path["capture"]))
                groups.setdefault(key, []).append((path["skew"], built))
            for (split, launch_unit, capture_unit), members in sorted(groups.items(), key=lambda item: -len(item[1])):
                skew = sum(member[0] for member in members) / len(members)
                built = sum(member[1] for member in members) / len(members)
                print(f"         {len(members):>4} split at {split}, {launch_unit} -> {capture_unit}: "
                      f"skew {skew:.1f} ps, of which arrival {built:+.1f} and derate {skew - built:.1f}")
        else:
            print(f"{corner:<6} no flop-to-flop paths among the {args.paths} worst setup endpoints")

        # Report each SRAM clock pin against the registers of its unit, with its gate
        gates_table = args.out / f"gates_{corner}.tsv"
        if not gates_table.exists():
            failures.append(f"{corner}: no clock gate table at {gates_table}")
        else:
            gates = {}
            for line in gates_table.read_text().splitlines()[1:]:
                gate, net, driver, driver_master, depth = line.split("\t")
                gates[gate] = {"net": net, "driver": driver, "master": driver_master, "depth": int(depth)}
            unit_flops = {}
            for row in rows:
                if kind(row["master"]) == "flop":
                    unit_flops.setdefault(unit(row["pin"]), []).append(row["arrival"])
            print(f"{corner:<6} SRAM clock pins against the mean of their unit's registers (ps), "
                  "with the gate, the cells above it and its driver")
            for row in rows:
                if kind(row["master"]) != "sram":
                    continue
                wrapper = row["pin"].rsplit(".u_macro/", 1)[0]
                port = row["pin"].rsplit("/", 1)[1]
                gate_name = {"rclk": "u_read_gate", "wclk": "u_write_gate"}.get(port, "u_clock_gate")
                gate = gates.get(f"{wrapper}.{gate_name}.u_cell")
                registers = unit_flops.get(unit(row["pin"]))
                if gate is None or not registers:
                    failures.append(f"{corner}: {row['pin']} has no clock gate or no registers in its unit")
                    continue
                mean_unit = sum(registers) / len(registers)
                print(f"         {row['pin']:<56} {row['arrival']:>7.1f} {row['arrival'] - mean_unit:>+7.1f}  "
                      f"depth {gate['depth']}, {gate['driver']} ({gate['master']})")

        # Check the registers on port paths against the mean of all flops
        flops = [row["arrival"] for row in rows if kind(row["master"]) == "flop"]
        if not flops:
            continue
        mean = sum(flops) / len(flops)
        ported = [row for row in rows if row["port"] != "-"]
        outliers = sorted((row for row in ported if abs(row["arrival"] - mean) > args.port_limit_ps),
                          key=lambda row: -abs(row["arrival"] - mean))
        spread = max((abs(row["arrival"] - mean) for row in ported), default=0.0)
        print(f"{corner:<6} {len(ported)} port registers, furthest {spread:.1f} ps from the flop mean "
              f"{mean:.1f} ps (limit {args.port_limit_ps:.0f} ps), {len(outliers)} outside")
        for row in outliers[:10]:
            print(f"         {row['pin']} ({row['port']}) at {row['arrival']:.1f} ps, "
                  f"{row['arrival'] - mean:+.1f} ps from the mean")
        if not ported:
            failures.append(f"{corner}: no registers on port paths found")
        if outliers:
            failures.append(f"{corner}: {len(outliers)} port registers more than "
                            f"{args.port_limit_ps:.0f} ps from the mean arrival")

    # Verdict
    # Seen to fail on a copy of the trial routed layout with four buffers put
    # in front of the clock pin of u_stream_in.ready, a register on input and
    # output paths: it arrived 104.3 ps after the flop mean at the slow corner,
    # where the unchanged layout had no port register beyond 27.7 ps.
    for failure in failures:
        print(f"clock-report: FAIL {failure}")
    print(f"clock-report: {'PASS' if not failures else 'FAIL'}: {len(args.corners)} corners, "
          f"{len(failures)} problems")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
