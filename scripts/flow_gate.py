#!/usr/bin/env python3
"""Flow gate on the finished layout"""

# The gate was seen to fail once on bad input. build/gate/trial holds a copy
# of 6_final.def with the routing of net _0001_ taken out, and a copy of
# 5_route_drc.rpt with one marker added (its route metrics raised to match).
# The gate failed on routing and on router markers, and passed the rest.

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SESSIONS = ("layout", "func", "shift")
ALLOWED_ORIENTATIONS = {"R0": "N", "MY": "FN", "R180": "S", "MX": "FS"}
OTHER_ORIENTATIONS = {"R90": "W", "R270": "E", "MYR90": "FW", "MXR90": "FE"}
ALLOWED_STATUS = ("FIRM", "FIXED")
NUMBER = r"-?(?:\d+\.?\d*|[Ii]nf)"


class Results:
    """Each check's verdict, figure and whether it could be judged at all."""

    def __init__(self):
        self.items = []

    def add(self, key, passed, figure, judged=True):
        self.items.append({"key": key, "passed": passed, "figure": figure, "judged": judged})

    def cannot_run(self, key, figure):
        self.add(key, False, figure, judged=False)


def config_macros(config):
    text = config.read_text().replace("\\\n", " ")
    found = re.search(r"^MACRO_MASTERS\s*=\s*(.+)$", text, re.M)
    return found.group(1).split() if found else []


def slow_libraries(macros):
    libraries = []
    for flavor in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
            if not found:
                raise FileNotFoundError(f"no {group} {flavor} library at the slow corner in {PLATFORM}")
            libraries.append(found[0])
    return libraries + [PLATFORM / "lib" / "NLDM" / f"{macro}.lib" for macro in macros]


def layout_lefs(macros):
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "SL")]
    return lefs + [PLATFORM / "lef" / f"{macro}.lef" for macro in macros]


def run_sessions(args, macros):
    """Start the layout session and one session per mode side by side."""
    threads = max(1, args.threads // len(SESSIONS))
    common = {"GATE_DEF": str(args.layout.resolve()),
              "GATE_LEFS": " ".join(str(lef) for lef in layout_lefs(macros)),
              "GATE_LIBS": " ".join(str(library) for library in slow_libraries(macros))}
    jobs = {}
    start = time.time()
    for part in SESSIONS:
        outputs = {"GATE_OUT": args.out / f"{part}.txt", "GATE_SETUP": args.out / f"{part}_endpoints.txt",
                   "GATE_PLACEMENT": args.out / "placement.rpt", "GATE_GRID_VDD": args.out / "grid_VDD.rpt",
                   "GATE_GRID_VSS": args.out / "grid_VSS.rpt"}
        if part != "layout":
            outputs = {key: outputs[key] for key in ("GATE_OUT", "GATE_SETUP")}
        for path in outputs.values():
            path.unlink(missing_ok=True)
        sdc = "" if part == "layout" else str(args.sdc_dir.resolve() / f"{part}.sdc")
        environment = dict(os.environ, **common, **{key: str(path) for key, path in outputs.items()},
                           GATE_PART=part, GATE_SDC=sdc)
        command = ["openroad", "-exit", "-no_init", "-threads", str(threads), str(ROOT / "flow/scripts/gate.tcl")]
        log = args.out / f"{part}.log"
        print(f"flow-gate: {part}: {' '.join(command)} > {log}", flush=True)
        jobs[part] = (subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT,
                                       env=environment, cwd=ROOT), log)
    status = {}
    while len(status) < len(jobs):
        for part, (job, log) in jobs.items():
            if part not in status and job.poll() is not None:
                status[part] = job.returncode
                print(f"flow-gate: {part}: exit {status[part]} after {time.time() - start:.0f} s", flush=True)
        time.sleep(1)
    return status


def read_session(args, part, status):
    """Return the session's records, or the reason that it has none."""
    out = args.out / f"{part}.txt"
    log = args.out / f"{part}.log"
    if status != 0:
        return None, f"the {part} session exited with {status}, see {log}"
    if not out.exists():
        return None, f"the {part} session wrote no {out.name}, see {log}"
    records = [line.split("\t") for line in out.read_text().splitlines()]
    if not records or records[-1] != ["end"]:
        return None, f"the {part} session stopped before the end of {out.name}, see {log}"
    if records[0] != ["def", str(args.layout.resolve())]:
        return None, f"{out.name} is not of {args.layout}"
    return records[1:-1], None


def inside_outline(box, outline):
    """True if a rectangle lies inside a rectilinear outline, edges touching."""
    x_min, y_min, x_max, y_max = box
    edges = list(zip(outline, outline[1:] + outline[:1]))
    for (x1, y1), (x2, y2) in edges:
        if x1 == x2 and x_min < x1 < x_max and min(y1, y2) < y_max and max(y1, y2) > y_min:
            return False
        if y1 == y2 and y_min < y1 < y_max and min(x1, x2) < x_max and max(x1, x2) > x_min:
            return False
    x_center, y_center = (x_min + x_max) / 2, (y_min + y_max) / 2
    crossings = sum(1 for (x1, y1), (x2, y2) in edges
                    if x1 == x2 and x1 > x_center and min(y1, y2) <= y_center < max(y1, y2))
    return crossings % 2 == 1


def placement_markers(report):
    """Count the markers of each kind in check_placement's report."""
    try:
        kinds = json.loads(report.read_text())["DPL"]["category"]
        counts = [f"{len(kind['violations'])} {name}" for name, kind in kinds.items()]
    except (OSError, ValueError, KeyError, TypeError):
        return f"{report.name} unreadable"
    return f"{', '.join(counts)} in {report.name}"


def check_layout(results, records, missing, placement_report):
    keys = ("macros", "placement", "supply", "grid/VDD", "grid/VSS", "routing")
    if missing:
        for key in keys:
            results.cannot_run(key, missing)
        return
    outline, macros, supply_pins, grids, unrouted = None, [], [], {}, []
    placement = supply_count = net_count = None
    unparsed = []
    for record in records:
        kind = record[0]
        if kind == "die" and len(record) == 2:
            values = [int(value) for value in record[1].split()]
            outline = list(zip(values[0::2], values[1::2]))
            if len(outline) > 1 and outline[0] == outline[-1]:
                outline.pop()
        elif kind == "macro" and len(record) == 9:
            macros.append({"name": record[1], "master": record[2], "orient": record[3], "status": record[4],
                           "box": tuple(int(value) for value in record[5:9])})
        elif kind == "placement" and record[1:] == ["pass"]:
            placement = "pass"
        elif kind == "placement" and len(record) >= 2 and record[1] == "fail":
            placement = " ".join(record[2:]) or "failed"
        elif kind == "supply_pin" and len(record) == 4:
            supply_pins.append(record[1:])
        elif kind == "supply_pins" and len(record) == 3:
            supply_count = (int(record[1]), int(record[2]))
        elif kind == "grid" and len(record) >= 3:
            grids[record[1]] = record[2:]
        elif kind == "unrouted" and len(record) == 2:
            unrouted.append(record[1])
        elif kind == "nets" and len(record) == 3:
            net_count = (int(record[1]), int(record[2]))
        else:
            unparsed.append("\t".join(record))
    if unparsed:
        for key in keys:
            results.cannot_run(key, f"{len(unparsed)} unparsed lines in layout.txt, first: {unparsed[0][:80]}")
        return

    # Macros inside the die, apart, in N, FN, S or FS, and fixed
    if outline is None:
        results.cannot_run("macros", "no die outline in layout.txt")
    elif not macros:
        results.cannot_run("macros", "no macro in the layout, though the flow places some")
    else:
        problems = []
        for macro in macros:
            if not inside_outline(macro["box"], outline):
                problems.append(f"{macro['name']} outside the die")
            if macro["orient"] not in ALLOWED_ORIENTATIONS:
                problems.append(f"{macro['name']} turned {OTHER_ORIENTATIONS.get(macro['orient'], macro['orient'])}")
            if macro["status"] not in ALLOWED_STATUS:
                problems.append(f"{macro['name']} {macro['status']}")
        for index, first in enumerate(macros):
            for second in macros[index + 1:]:
                a, b = first["box"], second["box"]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    problems.append(f"{first['name']} overlaps {second['name']}")
        if problems:
            figure = f"{len(problems)} problems among {len(macros)} macros: {'; '.join(problems[:5])}"
        else:
            orientations = "/".join(sorted({ALLOWED_ORIENTATIONS[macro["orient"]] for macro in macros}))
            states = "/".join(sorted({macro["status"] for macro in macros}))
            figure = f"{len(macros)} macros inside the die, none overlapping, oriented {orientations}, {states}"
        results.add("macros", not problems, figure)

    # Placement of every instance
    if placement is None:
        results.cannot_run("placement", "no placement result in layout.txt")
    elif placement == "pass":
        results.add("placement", True, "every instance legal (check_placement)")
    else:
        results.add("placement", False, f"check_placement failed ({placement}): {placement_markers(placement_report)}")

    # Supply pins and grids
    if supply_count is None or supply_count[1] != len(supply_pins):
        results.cannot_run("supply", "the supply pin count in layout.txt is missing or disagrees with its list")
    else:
        first = ""
        if supply_pins:
            inst, pin, net = supply_pins[0]
            first = f", first: {inst}/{pin} on {'no net' if net == '-' else net}"
        results.add("supply", not supply_pins,
                    f"{supply_count[1]} of {supply_count[0]:,} supply pins off VDD/VSS{first}")
    for net in ("VDD", "VSS"):
        found = grids.get(net)
        if found is None:
            results.cannot_run(f"grid/{net}", f"no grid result for {net} in layout.txt")
        elif found == ["1"]:
            results.add(f"grid/{net}", True, f"every shape of {net} and every pin on it connected (check_power_grid)")
        elif found == ["0"] or found[0] == "fail":
            results.add(f"grid/{net}", False, f"check_power_grid failed on {net}: {' '.join(found[1:])}, "
                                              f"see grid_{net}.rpt")
        else:
            results.cannot_run(f"grid/{net}", f"unparsed grid result for {net}: {' '.join(found)}")

    # Routing of signal nets
    if net_count is None or net_count[1] != len(unrouted):
        results.cannot_run("routing", "the net count in layout.txt is missing or disagrees with its list")
    else:
        first = f", first: {unrouted[0]}" if unrouted else ""
        results.add("routing", not unrouted,
                    f"{net_count[1]} of {net_count[0]:,} signal nets of two or more pins unrouted{first}")


def check_mode(results, args, part, records, missing):
    sdc = args.sdc_dir / f"{part}.sdc"
    if missing:
        results.cannot_run(f"sdc/{part}", missing)
        results.cannot_run(f"unconstrained/{part}", missing)
        return

    # Constraints that match nothing
    # Everything the reader prints between the session's two markers is a
    # warning, and -quiet would hide the warning for an empty match.
    log = (args.out / f"{part}.log").read_text().splitlines()
    begin, end = f"gate: reading {sdc.resolve()}", f"gate: read {sdc.resolve()}"
    if begin not in log or end not in log:
        results.cannot_run(f"sdc/{part}", f"the markers around read_sdc are missing from {part}.log")
    else:
        warnings = [line.strip() for line in log[log.index(begin) + 1:log.index(end)] if line.strip()]
        quiet = [f"{sdc.name} line {number}" for number, line in enumerate(sdc.read_text().splitlines(), 1)
                 if "-quiet" in line.split("#")[0]]
        findings = warnings + [f"{place} reads objects with -quiet" for place in quiet]
        first = f", first: {findings[0]}" if findings else ""
        results.add(f"sdc/{part}", not findings, f"{len(warnings)} warnings reading {sdc.name}, "
                                                  f"{len(quiet)} lines with -quiet{first}")

    # Unconstrained endpoints
    endpoints = [int(record[1]) for record in records if record[0] == "endpoints" and len(record) == 2]
    unparsed = [record for record in records if record[0] not in ("endpoints", "sdc")]
    listing = args.out / f"{part}_endpoints.txt"
    if len(endpoints) != 1 or unparsed or not listing.exists():
        results.cannot_run(f"unconstrained/{part}", f"{part}.txt or {listing.name} is incomplete or unparsed")
        return
    lines = listing.read_text().splitlines()
    count, names = 0, []
    if lines:
        found = re.fullmatch(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", lines[0].strip())
        names = [line.strip() for line in lines[1:] if line.strip()]
        if not found or int(found.group(1)) != len(names) or any(" " in name for name in names):
            results.cannot_run(f"unconstrained/{part}", f"unparsed check_setup output in {listing.name}: "
                                                        f"{lines[0][:80]}")
            return
        count = int(found.group(1))
    first = f", first: {names[0]}" if names else ""
    results.add(f"unconstrained/{part}", count == 0,
                f"{count} of {endpoints[0]:,} endpoints unconstrained in {sdc.name}{first}")


def check_drc(results, args):
    report = args.drc_report
    if not report.exists():
        results.cannot_run("drc", f"no router report at {report}")
        return
    if args.route_db.exists() and report.stat().st_mtime < args.route_db.stat().st_mtime:
        results.cannot_run("drc", f"{report.name} is older than {args.route_db.name}, so the route is not its own")
        return
    if args.final_db.exists() and report.stat().st_mtime > args.final_db.stat().st_mtime:
        results.cannot_run("drc", f"{report.name} is newer than {args.final_db.name}, so it is of a later route")
        return

    # Markers in the router's report
    markers, unparsed = [], []
    patterns = (r"\s+srcs:.*", rf"\s+bbox = \( ?{NUMBER}, {NUMBER} ?\) - \( ?{NUMBER}, {NUMBER} ?\) on Layer \S+")
    for line in report.read_text().splitlines():
        found = re.fullmatch(r"violation type: (.+)", line)
        if found:
            markers.append([found.group(1).strip(), ""])
        elif markers and re.fullmatch(patterns[1], line):
            markers[-1][1] = line.split()[-1]
        elif not line.strip() or (markers and re.fullmatch(patterns[0], line)):
            continue
        else:
            unparsed.append(line)
    if unparsed:
        results.cannot_run("drc", f"{len(unparsed)} unparsed lines in {report.name}, first: {unparsed[0][:80]}")
        return

    # Marker counts in the route stage's metrics
    if not args.route_metrics.exists():
        results.cannot_run("drc", f"no route metrics at {args.route_metrics}")
        return
    metrics = json.loads(args.route_metrics.read_text())
    counted = metrics.get("detailedroute__route__drc_errors")
    if counted is None or counted != len(markers):
        results.cannot_run("drc", f"{report.name} has {len(markers)} markers, the route metrics {counted}")
        return
    uncounted = None
    if args.uncounted_metric:
        uncounted = metrics.get(args.uncounted_metric)
        if uncounted is None:
            results.cannot_run("drc", f"no {args.uncounted_metric} in {args.route_metrics.name}")
            return
    first = f" (first: {markers[0][0]} on {markers[0][1]})" if markers else ""
    left_out = ", uncounted markers not read" if uncounted is None else f", {uncounted} left out of the report"
    results.add("drc", not markers and not uncounted,
                f"{len(markers)} marker{'' if len(markers) == 1 else 's'} in {report.name}{first}{left_out}")


def check_timing(results, args, mode, corner):
    stage = "6_final"
    report = args.reports / f"{stage}_timing_{mode}_{corner}.rpt"
    keys = (f"setup/{mode}/{corner}", f"hold/{mode}/{corner}")
    if not report.exists():
        for key in keys:
            results.cannot_run(key, f"no timing report {report.name}; run route-timing")
        return
    if args.final_db.exists() and report.stat().st_mtime < args.final_db.stat().st_mtime:
        for key in keys:
            results.cannot_run(key, f"{report.name} is older than {args.final_db.name}; run route-timing")
        return
    lines = report.read_text().splitlines()
    header = f"Timing of {stage}, mode {mode}, corner {corner} (ps)"
    pattern = rf"setup WNS ({NUMBER}) TNS ({NUMBER}), hold WNS ({NUMBER}) TNS ({NUMBER})"
    found = None
    if lines.count(header) == 1 and lines.index(header) + 1 < len(lines):
        found = re.fullmatch(pattern, lines[lines.index(header) + 1].strip())
    if not found:
        for key in keys:
            results.cannot_run(key, f"no summary of {mode} at {corner} in {report.name}")
        return

    # Cross-check each summary against the paths listed above it
    # A slack that rounds to -0.0 is still negative, so the sign is read from the text.
    violated = {"max": 0, "min": 0}
    path_type = None
    for line in lines:
        kind = re.match(r"\s*Path Type: (max|min)", line)
        if kind:
            path_type = kind.group(1)
        elif path_type and re.search(r"slack \(VIOLATED\)", line):
            violated[path_type] += 1
    for key, path_type, wns, tns in ((keys[0], "max", found.group(1), found.group(2)),
                                     (keys[1], "min", found.group(3), found.group(4))):
        negative = wns.startswith("-")
        if negative != (violated[path_type] > 0):
            results.cannot_run(key, f"WNS {wns} ps disagrees with {violated[path_type]} violated paths "
                                    f"in {report.name}")
            continue
        results.add(key, not negative, f"WNS {wns} ps, TNS {tns} ps ({report.name})")


def read_pending(path, design):
    """Return the flow's rows {key: reason} and the problems with the file."""
    rows, problems = {}, []
    if not path.exists():
        return rows, problems
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, reason = (line.split(None, 1) + [""])[:2]
        reason = reason.strip(" \t\r|#")
        if key.startswith(f"{design}:flow:"):
            # Sign-off stops on a row whose check it does not know, so the
            # flow's rows carry no colon.
            problems.append(f"{key} stops sign-off; write it as {key.replace(':', '/')}")
        elif re.fullmatch(r"[^:/]+/flow/[^:]+", key) and pattern_matches(key.split("/")[0], design):
            if len(reason.split()) < 3:
                problems.append(f"{key} needs its reason, in three words or more")
            else:
                rows[key] = reason
    return rows, problems


def pattern_matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="finished layout")
    parser.add_argument("--final-db", required=True, type=Path, help="database the timing reports were taken from")
    parser.add_argument("--route-db", required=True, type=Path, help="global route the router report follows")
    parser.add_argument("--reports", required=True, type=Path, help="folder of the stage timing reports")
    parser.add_argument("--timing", nargs="+", required=True, help="MODE/CORNER of each report")
    parser.add_argument("--drc-report", required=True, type=Path)
    parser.add_argument("--route-metrics", required=True, type=Path)
    parser.add_argument("--uncounted-metric", help="metric of the markers that the router report leaves out")
    parser.add_argument("--sdc-dir", type=Path, default=ROOT / "flow/constraints")
    parser.add_argument("--config", type=Path, default=ROOT / "flow/config.mk")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff/pending")
    parser.add_argument("--design", default="puccoon_dsc")
    parser.add_argument("--threads", type=int, default=4, help="shared among the sessions")
    parser.add_argument("--out", type=Path, default=ROOT / "build/gate")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    results = Results()

    # Layout and constraint checks in the timer
    macros = config_macros(args.config)
    if not args.layout.exists():
        sessions = {part: (None, f"no layout at {args.layout}") for part in SESSIONS}
    elif args.final_db.exists() and args.layout.stat().st_mtime < args.final_db.stat().st_mtime:
        sessions = {part: (None, f"{args.layout.name} is older than {args.final_db.name}") for part in SESSIONS}
    else:
        status = run_sessions(args, macros)
        sessions = {part: read_session(args, part, status[part]) for part in SESSIONS}
    check_layout(results, *sessions["layout"], args.out / "placement.rpt")
    for mode in ("func", "shift"):
        check_mode(results, args, mode, *sessions[mode])

    # Router markers and slack
    check_drc(results, args)
    for pair in args.timing:
        mode, corner = pair.split("/")
        check_timing(results, args, mode, corner)

    # Verdict of each check against the open items
    rows, problems = read_pending(args.pending, args.design)
    used = set()
    lines = []
    for item in results.items:
        key = f"{args.design}/flow/{item['key']}"
        row = next((row for row in rows if pattern_matches(row, key)), None)
        if item["passed"]:
            verdict = "PASS"
        elif item["judged"] and row:
            verdict = "OPEN"
            used.add(row)
        else:
            verdict = "FAIL"
        note = f" [open: {rows[row]}]" if verdict == "OPEN" else ""
        note += "" if item["judged"] else " [not judged, so no row can cover it]"
        item["verdict"] = verdict
        lines.append(f"flow-gate: {verdict:<4} {item['key']:<20} {item['figure']}{note}")
    problems += [f"nothing fails under {row}: remove the row" for row in rows if row not in used]
    lines.append(f"flow-gate: {'FAIL' if problems else 'PASS':<4} {'pending':<20} "
                 f"{len(rows)} rows for the flow in {args.pending.name}"
                 + (f", {len(problems)} problems: {'; '.join(problems)}" if problems else ""))
    failed = sum(item["verdict"] == "FAIL" for item in results.items) + bool(problems)
    opened = sum(item["verdict"] == "OPEN" for item in results.items)
    verdict = "FAIL" if failed else "OPEN" if opened else "PASS"
    lines.append(f"flow-gate: {verdict}, {len(results.items) + 1} checks: {failed} failed, {opened} open")
    for line in lines:
        print(line)
    (args.out / "flow_gate.txt").write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
