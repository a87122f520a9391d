#!/usr/bin/env python3
"""Setup endpoints of a stage by unit and path class, with the wire share of the failing paths."""

import argparse
import json
import re
import sys
from collections import defaultdict

# Path classes, tried in order on the start and end pins
LANE_END = re.compile(r"u_dw_lane\.(product|level_one|level_two|level_three|frame_sum|frame_total|"
                      r"scaled_low|scaled_high|scaled|quotient|round_up|result|operand_data|operand_tap)")
ARRAY_END = re.compile(r"u_pw_array\.(product|acc|g_macro|word_data|operand_late)")
OPERAND_END = re.compile(r"u_pw_array\.operand\[")
SRAM_CELL = re.compile(r"^fake")
CONTROL_UNITS = ("u_sequencer", "u_stream_in", "u_stream_out", "u_line_buffer", "u_pw_weight",
                 "u_psum_store", "u_out_param", "u_dw_param")

CLASSES = [
    "port",
    "sram read to register",
    "register to sram",
    "register file write",
    "register file read to operand",
    "lane multiply and adder tree",
    "lane scale product",
    "lane shift and round",
    "requantizer",
    "array product and accumulator",
    "sequencer and control",
    "other datapath",
]
BINS = [-100, -50, -20, 0, 20, 50]


def unit_of(pin):
    """Return the unit of a pin, the first u_ level of its name."""
    match = re.search(r"(?:^|[./])(u_[a-z_]+)", pin)
    if match:
        return match.group(1)
    match = re.search(r"g_lane\[\d+\]\.(u_dw_lane)", pin)
    if match:
        return match.group(1)
    return "top"


def classify(start, end, start_cell, end_cell):
    """Return the class of a path from its start and end pins and cells."""
    if "/" not in start or "/" not in end:
        return "port"
    if SRAM_CELL.match(start_cell or ""):
        return "sram read to register"
    if SRAM_CELL.match(end_cell or ""):
        return "register to sram"
    if "u_reg_file" in end:
        return "register file write"
    if OPERAND_END.search(end) or "u_reg_file" in start:
        return "register file read to operand"
    match = LANE_END.search(end)
    if match:
        name = match.group(1)
        if name in ("scaled_low", "scaled_high", "scaled"):
            return "lane scale product"
        if name in ("quotient", "round_up", "result"):
            return "lane shift and round"
        return "lane multiply and adder tree"
    if "u_out_requant" in end:
        return "requantizer"
    if ARRAY_END.search(end):
        return "array product and accumulator"
    if unit_of(end) in CONTROL_UNITS or unit_of(end) in ("u_pw_array", "u_dw_lane", "u_reg_file", "top"):
        return "sequencer and control"
    return "other datapath"


def read_signoff_slacks(path, check="setup"):
    """Read sign-off's slack of every endpoint for a check, with its startpoint, from its timing table, in ps."""
    rows = []
    kinds = {"setup": ("max", "setup"), "hold": ("min", "hold")}[check]
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 7 and tuple(fields[1:3]) == kinds and fields[0] == "slack":
            start, end = fields[6], fields[5]
            if re.search(r"/(SI|SE)$", end):
                continue
            macro = "fake" if "u_macro/" in start else ""
            end_macro = "fake" if "u_macro/" in end else ""
            rows.append({"start": start, "end": end, "slack": float(fields[4]) * 1e3,
                         "class": classify(start, end, macro, end_macro),
                         "unit": unit_of(end if "/" in end else start)})
    return rows


def signoff_summary(path, check, worst):
    """Return the worst sign-off slack of each class, and the worst ends with their units."""
    rows = read_signoff_slacks(path, check)
    if not rows:
        sys.exit(f"timing classes: no {check} slack read from {path}")
    lines = [f"sign-off {check} slack by class ({len(rows)} endpoints of {path})"]
    lines.append(f"{'class':32} {'ends':>6} {'<0':>6} {'<20':>6} {'worst':>7}")
    for name in CLASSES:
        group = [row for row in rows if row["class"] == name]
        if group:
            lines.append(f"{name:32} {len(group):6} {sum(1 for r in group if r['slack'] < 0):6} "
                         f"{sum(1 for r in group if r['slack'] < 20):6} {min(r['slack'] for r in group):7.1f}")
    lines.append("")
    lines.append(f"worst {worst} ends (slack in ps, unit, class)")
    for row in sorted(rows, key=lambda r: r["slack"])[:worst]:
        lines.append(f"  {row['slack']:7.1f} {row['unit']:14} {row['class']:30} {row['start']} -> {row['end']}")
    return lines


def read_endpoints(path):
    """Read the slack of every endpoint from a report in the end format, in ns."""
    slacks = {}
    row = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
    for line in open(path):
        match = row.match(line.strip())
        if match and not re.search(r"/(SI|SE)$", match.group(1)):
            slacks[match.group(1)] = float(match.group(5)) / 1e3
    return slacks


def wire_delay(points):
    """Return the wire delay of a path: the arrival step into every input pin after the start."""
    total = 0.0
    for previous, point in zip(points, points[1:]):
        if "capacitance" not in point:
            total += point["arrival"] - previous["arrival"]
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints")
    parser.add_argument("--paths")
    parser.add_argument("--worst", type=int, default=25)
    parser.add_argument("--bound", type=float, default=100.0, help="slack bound of the listed paths, ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff-table", help="sign-off's timing table of a mode and corner (sta.tsv)")
    parser.add_argument("--check", choices=("setup", "hold"), default="setup", help="check read from that table")
    args = parser.parse_args()

    if args.signoff_table:
        text = "\n".join(signoff_summary(args.signoff_table, args.check, args.worst))
        open(args.out, "w").write(text + "\n")
        print(text)
        return

    if not args.endpoints or not args.paths:
        sys.exit("timing classes: give --endpoints and --paths, or --signoff-table")
    print(f"timing classes: reading {args.endpoints} and {args.paths}")
    slacks = read_endpoints(args.endpoints)
    if not slacks:
        sys.exit("timing classes: no endpoint slack read")
    checks = json.load(open(args.paths))["checks"]
    if not checks:
        sys.exit("timing classes: no path read")

    rows = []
    for check in checks:
        points = check["source_path"]
        start_cell = points[0].get("cell", "")
        end_cell = points[-1].get("cell", "")
        start, end = check["startpoint"], check["endpoint"]
        data = check["data_arrival_time"] - points[0]["arrival"]
        launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
        wire = wire_delay(points)
        rows.append({
            "start": start, "end": end, "slack": check["slack"] * 1e12,
            "class": classify(start, end, start_cell, end_cell),
            "unit": unit_of(end if "/" in end else start),
            "path": (check["data_arrival_time"] - launch) * 1e12,
            "data": data * 1e12, "wire": wire * 1e12,
        })

    lines = []
    lines.append(f"endpoints: {len(slacks)}, worst {min(slacks.values()) * 1e3:.1f} ps")
    for bound in (0, -20, -50):
        lines.append(f"below {bound} ps: {sum(1 for s in slacks.values() if s * 1e3 < bound)}")

    # Histogram of every endpoint
    lines.append("")
    lines.append("endpoint slack histogram (ps)")
    edges = [float("-inf")] + BINS + [float("inf")]
    for low, high in zip(edges, edges[1:]):
        count = sum(1 for s in slacks.values() if low <= s * 1e3 < high)
        lines.append(f"  {low:>6} to {high:>6}: {count}")

    # Classes of the reported paths
    lines.append("")
    lines.append(f"paths listed: the worst path to each endpoint below {args.bound} ps")
    lines.append(f"{'class':32} {'paths':>6} {'<0':>6} {'<-20':>6} {'<-50':>6} {'worst':>7} {'wire %':>7} {'fail %':>7}")
    for name in CLASSES:
        group = [row for row in rows if row["class"] == name]
        if not group:
            continue
        failing = [row for row in group if row["slack"] < 0]
        share = 100.0 * sum(r["wire"] for r in group) / sum(r["data"] for r in group)
        fail_share = "-"
        if failing:
            fail_share = f"{100.0 * sum(r['wire'] for r in failing) / sum(r['data'] for r in failing):.1f}"
        lines.append(f"{name:32} {len(group):6} {len(failing):6} "
                     f"{sum(1 for r in group if r['slack'] < -20):6} {sum(1 for r in group if r['slack'] < -50):6} "
                     f"{min(r['slack'] for r in group):7.1f} {share:7.1f} {fail_share:>7}")

    # Units of the reported paths
    lines.append("")
    lines.append(f"{'unit':16} {'paths':>6} {'<0':>6} {'<-20':>6} {'<-50':>6} {'worst':>7}")
    units = defaultdict(list)
    for row in rows:
        units[row["unit"]].append(row)
    for unit in sorted(units, key=lambda u: min(r["slack"] for r in units[u])):
        group = units[unit]
        lines.append(f"{unit:16} {len(group):6} {sum(1 for r in group if r['slack'] < 0):6} "
                     f"{sum(1 for r in group if r['slack'] < -20):6} {sum(1 for r in group if r['slack'] < -50):6} "
                     f"{min(r['slack'] for r in group):7.1f}")

    # Worst ends of each class
    lines.append("")
    lines.append("worst ends by class (slack, data path and wire in ps)")
    for name in CLASSES:
        group = sorted((row for row in rows if row["class"] == name), key=lambda r: r["slack"])
        for row in group[:3]:
            lines.append(f"  {name:30} {row['slack']:7.1f} {row['data']:6.1f} {row['wire']:6.1f}  "
                         f"{row['start']} -> {row['end']}")

    lines.append("")
    lines.append(f"worst {args.worst} ends")
    for row in sorted(rows, key=lambda r: r["slack"])[:args.worst]:
        lines.append(f"  {row['slack']:7.1f} {row['class']:30} {row['start']} -> {row['end']}")

    text = "\n".join(lines)
    open(args.out, "w").write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
