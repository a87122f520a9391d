#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import filecmp
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
DESIGN = "puccoon_dsc"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
COPIES = {"gds": "6_final.gds", "v": "6_final.v", "spef": "6_final.spef"}


class Results:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"handoff-check: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        self.failures += not passed


def view_paths(directory):
    paths = {suffix: directory / f"{DESIGN}.{suffix}" for suffix in ("gds", "lef", "v", "spef")}
    paths.update({corner: directory / f"{DESIGN}_{corner}.lib" for corner in CORNERS})
    paths.update({mode: directory / f"{DESIGN}_{mode}.sdc" for mode in MODES})
    return paths


def read_def(path):
    """Die polygon in microns and the top ports with their directions."""
    units, die, ports = None, None, {}
    in_pins = False
    port = None
    with open(path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                die = [(int(x) / units, int(y) / units) for x, y in points]
            elif line.startswith("PINS"):
                in_pins = True
            elif in_pins and line.startswith("END PINS"):
                break
            elif in_pins:
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    port = found.group(1)
                    ports[port] = None
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                if direction and port:
                    ports[port] = direction.group(1).lower()
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return die, ports


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def notch_boxes(polygon):
    """Boxes of the die's bounding box that lie outside the die polygon."""
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    boxes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not inside(polygon, (x0 + x1) / 2, (y0 + y1) / 2):
                boxes.append((x0, y0, x1, y1))
    return boxes


def covered(box, rects):
    """True when the union of rects covers box entirely."""
    x0, y0, x1, y1 = box
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects
               if a < x1 and c > x0 and b < y1 and d > y0]
    xs = sorted({x0, x1} | {r[0] for r in clipped} | {r[2] for r in clipped})
    ys = sorted({y0, y1} | {r[1] for r in clipped} | {r[3] for r in clipped})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(a <= x <= c and b <= y <= d for a, b, c, d in clipped):
                return False
    return True


def read_lef(path):
    """Macro name, size, pin names and obstruction rectangles by layer."""
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
    obstructions = {}
    polygons = 0
    block = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
            elif words[:1] == ["POLYGON"]:
                polygons += 1
    return {"macro": macro.group(1) if macro else None,
            "size": (float(size.group(1)), float(size.group(2))) if size else None,
            "pins": pins, "obstructions": obstructions, "polygons": polygons}


def routing_layers(tech_lef):
    text = tech_lef.read_text()
    return [name for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
            if re.search(r"TYPE\s+ROUTING\s*;", body)]


def liberty_figure(path, timing_type):
    text = path.read_text()
    found = re.search(rf"timing_type\s*:\s*{timing_type};.*?cell_rise\(scalar\)\s*{{\s*values\(\"([\d.eE+-]+)\"\)",
                      text, re.S)
    return float(found.group(1)) if found else None


def liberty_header(path, key):
    found = re.search(rf"^\s*{key}\s*:\s*([\d.]+)\s*;", path.read_text(), re.M)
    return float(found.group(1)) if found else None


def create_clock_period(path):
    found = re.search(r"create_clock\s.*-period\s+([\d.]+)", path.read_text())
    return float(found.group(1)) if found else None


def flow_variables(names):
    """Values of the flow's variables for this design, as lists of words."""
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={ROOT / 'flow/config.mk'}"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    values = dict(line.split(":", 1) for line in output.splitlines() if ":" in line)
    return {name: values[name].split() for name in names}


def run_readback(label, environment, log):
    command = ["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "flow/scripts/handoff_readback.tcl")]
    with open(log, "w") as output:
        code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                              env={**os.environ, **environment}).returncode
    return label, code, Path(log).read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="hand-off folder")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF")
    parser.add_argument("--results", type=Path, required=True, help="flow results folder")
    parser.add_argument("--constraints", type=Path, required=True, help="folder of the committed mode SDCs")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    results = Results()
    paths = view_paths(arguments.dir)

    # Check that every view is there
    for key, path in paths.items():
        size = path.stat().st_size if path.exists() else 0
        results.check(f"exists/{path.name}", size > 0, f"{size} bytes" if path.exists() else "missing")
    if results.failures:
        sys.exit(1)

    # Compare the copies with the finished layout's files
    for suffix, source in COPIES.items():
        same = filecmp.cmp(paths[suffix], arguments.results / source, shallow=False)
        results.check(f"copy/{paths[suffix].name}", same, f"{'equals' if same else 'differs from'} {source}")

    # Read the die and ports from the final DEF
    die, ports = read_def(arguments.def_file)
    width = max(x for x, _ in die) - min(x for x, _ in die)
    height = max(y for _, y in die) - min(y for _, y in die)
    print(f"handoff-check: die of {len(die)} corners, {width:g} x {height:g} um, {len(ports)} ports", flush=True)

    # Check the abstract's size, pins and notch
    lef = read_lef(paths["lef"])
    results.check("lef/macro", lef["macro"] == DESIGN, f"MACRO {lef['macro']}")
    size = lef["size"]
    results.check("lef/size", size is not None and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                  f"SIZE {size[0]:g} BY {size[1]:g}, die box {width:g} x {height:g}" if size else "no SIZE")
    missing = sorted(set(ports) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(ports))
    results.check("lef/pins", not missing and not extra and len(lef["pins"]) == len(ports),
                  f"{len(lef['pins'])} pins for {len(ports)} ports, missing {missing[:5]}, extra {extra[:5]}")
    flow = flow_variables(("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "TC_NLDM_LIB_FILES", "ADDITIONAL_LIBS"))
    notch = notch_boxes(die)
    layers = routing_layers(Path(flow["TECH_LEF"][0]))
    open_layers = [layer for layer in layers
                   if not all(covered(box, lef["obstructions"].get(layer, [])) for box in notch)]
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in notch)
    results.check("lef/notch", bool(notch) and not open_layers,
                  f"{len(notch)} notch box(es) of {area:g} um2 obstructed on {len(layers) - len(open_layers)} "
                  f"of {len(layers)} routing layers, open on {open_layers}, {lef['polygons']} OBS polygons")

    # Read the models and the constraints back into openroad
    log_dir = arguments.dir / "work"
    log_dir.mkdir(exist_ok=True)
    sessions = {"liberty": {"READBACK_LIBERTY": " ".join(str(paths[corner]) for corner in CORNERS),
                            "READBACK_SDC": ""}}
    for mode in MODES:
        sessions[mode] = {"READBACK_LIBERTY": "", "READBACK_SDC": str(paths[mode]),
                          "READBACK_CELL_LIBERTY": " ".join(flow["TC_NLDM_LIB_FILES"] + flow["ADDITIONAL_LIBS"]),
                          "READBACK_NETLIST": str(paths["v"])}
        sessions[mode].update({name: " ".join(flow[name]) for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS")})
    print(f"handoff-check: reading back {', '.join(sessions)} in openroad", flush=True)
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        runs = list(pool.map(lambda item: run_readback(item[0], item[1], log_dir / f"readback_{item[0]}.log"),
                             sessions.items()))
    outputs = {}
    for label, code, text in runs:
        results.check(f"readback/{label}", code == 0, f"openroad exit {code}, log {log_dir}/readback_{label}.log")
        outputs[label] = text

    # Check each model's ports, corner and clock latency
    signal_ports = {name: direction for name, direction in ports.items() if name not in ("VDD", "VSS")}
    latencies = {}
    for corner in CORNERS:
        library = f"{DESIGN}_{corner}"
        listed = dict(re.findall(rf"^liberty {library} (\S+) (\w+)$", outputs["liberty"], re.M))
        missing = sorted(set(ports) - set(listed))
        wrong = sorted(name for name, direction in signal_ports.items()
                       if name in listed and listed[name] != direction)
        results.check(f"liberty/{corner}/ports", bool(listed) and not missing and not wrong,
                      f"{library} lists {len(listed)} ports, missing {missing[:5]}, direction differs on {wrong[:5]}")
        latencies[corner] = liberty_figure(paths[corner], "max_clock_tree_path")
        voltage = liberty_header(paths[corner], "nom_voltage")
        temperature = liberty_header(paths[corner], "nom_temperature")
        print(f"handoff-check: {library} at {voltage} V, {temperature} C, clk insertion (max, rise) "
              f"{latencies[corner]} ps", flush=True)
    ordered = all(latencies[corner] is not None for corner in CORNERS) and \
        latencies["SS"] > latencies["TT"] > latencies["FF"]
    results.check("liberty/corners", ordered, "clock insertion falls from SS to TT to FF: "
                  + ", ".join(f"{corner} {latencies[corner]}" for corner in CORNERS))

    # Check the netlist's ports and the constraints read on it
    for mode in MODES:
        text = outputs[mode]
        listed = dict(re.findall(r"^netlist (\S+) (\w+)$", text, re.M))
        missing = sorted(set(signal_ports) - set(listed))
        results.check(f"netlist/{mode}/ports", bool(listed) and not missing,
                      f"{len(listed)} ports linked, missing {missing[:5]}")
        reading = text.split("readback: reading", 1)[-1].split("readback: read\n", 1)[0]
        complaints = re.findall(r"^\[(?:WARNING|ERROR) [^\]]+\].*$", reading, re.M)
        results.check(f"sdc/{mode}/read", "readback: read\n" in text and not complaints,
                      f"{len(complaints)} warnings or errors while reading" +
                      (f", first: {complaints[0]}" if complaints else ""))
        sdc_text = paths[mode].read_text()
        expected = create_clock_period(arguments.constraints / f"{mode}.sdc")
        period = re.search(r"^clock clk (\S+)$", text, re.M)
        results.check(f"sdc/{mode}/clock", period is not None and expected is not None
                      and abs(float(period.group(1)) - expected) < 1e-3,
                      f"clk period {period.group(1) if period else 'missing'}, committed {expected}")
        sourced = re.findall(r"^\s*source\s", sdc_text, re.M)
        results.check(f"sdc/{mode}/standalone", not sourced, f"{len(sourced)} source commands")
    held = re.search(r"^set_case_analysis 0 \[get_ports \{?scan_en\}?\]", paths["func"].read_text(), re.M)
    results.check("sdc/func/scan_en", held is not None, "scan_en held at 0" if held else "scan_en not held")

    print(f"handoff-check: {'PASS' if not results.failures else 'FAIL'}, {results.failures} failure(s)", flush=True)
    sys.exit(1 if results.failures else 0)


if __name__ == "__main__":
    main()
