#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import sys

# Targets of the specification
TARGET_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0

# Side fixed at the first RTL freeze, where the netlist filled 62.1% of the core.
# Later RTL is built in the same outline, so its starting utilization may only rise above the target.
FROZEN_SIDE_UM = 259.20
SCAN_CHAINS = 16
CHAIN_SPREAD = 0.02
TOP_SIGNAL_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"
MACRO_ORIENTATIONS = {"N", "FN", "S", "FS"}
MACRO_COUNTS = {
    "fakeram_256x64": 12,
    "fakeram7_256x256": 1,
    "fakeram_256x128": 4,
    "fakeregfile_128x64": 2,
    "fakeram7_128x64": 1,
}
PIN_SIDES = [
    ("notch_side", ["s_axis_*"]),
    ("notch_top", ["m_axis_*", "status_*"]),
    ("bottom", ["clk", "rst_n", "scan_en", "scan_in*", "scan_out*"]),
]
CLOCK_OFFSET_UM = 5.0


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_config(path):
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lefs(folder):
    sizes = {}
    site = None
    pitches = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        name = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "SITE" and len(words) == 2 and not name:
                site = words[1]
            elif words[0] == "SIZE" and site and site not in sizes:
                sizes[site] = (float(words[1]), float(words[3]))
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "PITCH" and layer and layer not in pitches:
                pitches[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    return sizes, pitches


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "routed_layers": set(), "tracks": {}}
    section = None
    section_lines = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "ROW":
                layout["rows"].append(words)
            elif words[0] == "TRACKS":
                start, step = int(words[2]), int(words[6])
                for layer in words[8:-1]:
                    layout["tracks"].setdefault((layer, words[1]), (start, step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                section_lines = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(layout, section, section_lines)
            section = None
            continue
        section_lines.append(line)
    return layout


def parse_section(layout, section, lines):
    for statement in statements(lines):
        if not statement.startswith("- "):
            continue
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if match:
                name, master, status, x, y, orientation = match.groups()
                layout["components"][name.replace("\\", "")] = (master, status, int(x), int(y), orientation)
        elif section == "PINS":
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            layout["pins"][name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "shape": tuple(int(value) for value in layer.groups()[1:]) if layer else None,
                "place": (int(place.group(1)), int(place.group(2))) if place else None,
            }
        elif section == "NETS":
            name = statement.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
            layout["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
                layout["routed_layers"].add((name, layer))


def layer_number(name):
    return int(name[1:])


def component_box(component, sizes, dbu):
    master, _, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside_l(box, side, half):
    lower = box[0] >= 0 and box[2] <= side and box[1] >= 0 and box[3] <= half
    upper = box[0] >= 0 and box[2] <= half and box[1] >= 0 and box[3] <= side
    return lower or upper


def inside_core(box, side, half, margin):
    lower = margin <= box[0] and box[2] <= side - margin and margin <= box[1] and box[3] <= half - margin
    upper = margin <= box[0] and box[2] <= half - margin and margin <= box[1] and box[3] <= side - margin
    return lower or upper


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def check_outline(results, layout):
    die = layout["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    side = xs[-1]
    half = side // 2
    expected = {(0, 0), (side, 0), (side, half), (half, half), (half, side), (0, side)}
    ok = len(die) == 6 and set(die) == expected and ys[-1] == side
    results.check("outline", ok, f"{len(die)}-point die, side {side / layout['dbu']:.2f} um, "
                  f"notch corner at ({half / layout['dbu']:.2f}, {half / layout['dbu']:.2f})")
    return side, half


def check_utilization(results, layout, settings, sizes, netlist, side, half):
    dbu = layout["dbu"]
    margin = float(settings["FLOORPLAN_MARGIN"])
    side_um = side / dbu
    core_area = (side_um - 2 * margin) ** 2 - (side_um / 2) ** 2
    results.check("utilization setting", float(settings["FLOORPLAN_UTILIZATION"]) == TARGET_UTILIZATION,
                  f"FLOORPLAN_UTILIZATION = {settings['FLOORPLAN_UTILIZATION']}, "
                  f"specification {TARGET_UTILIZATION:.0f}%")

    # Compare the netlist's area with the outline
    start_area = 0.0
    counted = 0
    for line in open(netlist):
        match = re.match(r"\s+(\w+)\s+\S+\s*\(\s*$", line)
        if match and match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            start_area += width * height
            counted += 1
    start = 100.0 * start_area / core_area
    results.check("frozen outline", abs(side_um - FROZEN_SIDE_UM) < 1e-6
                  and abs(float(settings["FLOORPLAN_SIDE"]) - FROZEN_SIDE_UM) < 1e-6,
                  f"side {side_um:.2f} um, FLOORPLAN_SIDE = {settings['FLOORPLAN_SIDE']}, "
                  f"fixed at {FROZEN_SIDE_UM:.2f} um at the first RTL freeze")
    results.check("start utilization", counted > 0 and start >= TARGET_UTILIZATION - UTILIZATION_TOLERANCE,
                  f"{counted} netlist cells, {start_area:.0f} um2 over the L-shaped core of {core_area:.0f} um2 "
                  f"is {start:.1f}%, at least {TARGET_UTILIZATION - UTILIZATION_TOLERANCE:.0f}% in the frozen outline")

    placed_area = sum((lambda box: (box[2] - box[0]) * (box[3] - box[1]))(component_box(c, sizes, dbu))
                      for c in layout["components"].values()) / dbu ** 2
    print(f"check_floorplan: placed utilization {100.0 * placed_area / core_area:.1f}% "
          f"({len(layout['components'])} instances with taps and macros, {placed_area:.0f} um2)")


def check_keepouts(results, layout, sizes, side, half):
    dbu = layout["dbu"]
    notch = (half, half, side, side)
    outside = [name for name, component in layout["components"].items()
               if not inside_l(component_box(component, sizes, dbu), side, half)]
    results.check("keep-out", not outside,
                  f"{len(outside)} of {len(layout['components'])} instances in the notch or off the die"
                  + (f", such as {outside[0]}" if outside else ""))
    bad_rows = []
    for row in layout["rows"]:
        site_width, site_height = sizes[row[2]]
        x, y, count, step = int(row[3]), int(row[4]), int(row[7]), int(row[11])
        box = (x, y, x + count * step, y + round(site_height * dbu))
        if overlaps(box, notch) or not inside_l(box, side, half):
            bad_rows.append(row[1])
    results.check("rows", layout["rows"] and not bad_rows,
                  f"{len(layout['rows'])} rows, {len(bad_rows)} reach into the notch")


def check_pins(results, layout, settings, side, half):
    dbu = layout["dbu"]
    setback = round(float(settings.get("NOTCH_PIN_SETBACK", 0)) * dbu)
    misplaced = []
    off_track = []
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unassigned = [name for name in signal_pins if not any(matches(name, patterns) for _, patterns in PIN_SIDES)]
    for edge, patterns in PIN_SIDES:
        names = [name for name in signal_pins if matches(name, patterns)]
        for name in names:
            pin = signal_pins[name]
            if not pin["place"] or not pin["shape"]:
                misplaced.append(name)
                continue
            x, y = pin["place"]
            x1, y1, x2, y2 = x + pin["shape"][0], y + pin["shape"][1], x + pin["shape"][2], y + pin["shape"][3]
            if edge == "bottom":
                ok = y1 == 0 and 0 <= x1 and x2 <= side
            elif edge == "notch_top":
                ok = half - setback <= y2 <= half and half < x1 and x2 < side
            else:
                ok = half - setback <= x2 <= half and half < y1 and y2 < side
            if not ok:
                misplaced.append(name)
            axis, centre = ("Y", y) if edge == "notch_side" else ("X", x)
            start, step = layout["tracks"].get((pin["layer"], axis), (centre, 1))
            if (centre - start) % step:
                off_track.append(name)
        print(f"check_floorplan: {len(names)} ports on the {edge.replace('_', ' ')} edge")
    results.check("pin sides", not misplaced and not unassigned,
                  f"{len(signal_pins)} signal ports, {len(misplaced)} off their edge, {len(unassigned)} with no side"
                  + (f", such as {(misplaced + unassigned)[0]}" if misplaced or unassigned else ""))
    results.check("pin tracks", not off_track and layout["tracks"],
                  f"{len(off_track)} ports off their layer's tracks"
                  + (f", such as {off_track[0]}" if off_track else ""))
    clock = signal_pins.get("clk")
    offset = abs(clock["place"][0] - half) / dbu if clock and clock["place"] else float("inf")
    results.check("clock pin", offset <= CLOCK_OFFSET_UM, f"clk {offset:.2f} um from below the inside corner")


def check_macros(results, layout, settings, sizes, pitches, side, half):
    dbu = layout["dbu"]
    margin = round(float(settings["FLOORPLAN_MARGIN"]) * dbu)
    channel = round(float(settings["MACRO_CHANNEL_MIN"]) * dbu)
    macros = {name: c for name, c in layout["components"].items() if c[0] in MACRO_COUNTS}
    counts = {master: sum(1 for c in macros.values() if c[0] == master) for master in MACRO_COUNTS}
    results.check("macro count", counts == MACRO_COUNTS,
                  ", ".join(f"{master} {count}" for master, count in counts.items()))

    rotated = [f"{name} {c[4]}" for name, c in macros.items() if c[4] not in MACRO_ORIENTATIONS]
    loose = [name for name, c in macros.items() if c[1] not in ("FIXED", "FIRM")]
    results.check("macro orientation", not rotated and not loose,
                  f"{len(macros)} macros, {len(rotated)} not N, FN, S or FS, {len(loose)} not fixed"
                  + (f", such as {(rotated + loose)[0]}" if rotated or loose else ""))

    # Check the grid and the channel in front of each pin edge
    site = sizes.get("asap7sc7p5t", (0.054, 0.27))
    x_step = round(site[0] * dbu)
    y_step = round(site[1] * dbu)
    track = round(pitches.get("M4", 0.048) * dbu)
    off_grid = [name for name, c in macros.items()
                if c[2] % x_step or c[3] % y_step or c[3] % track]
    results.check("macro grid", not off_grid,
                  f"{len(off_grid)} macros off the site, row or M4 track grid"
                  + (f", such as {off_grid[0]}" if off_grid else ""))
    boxes = {name: component_box(c, sizes, dbu) for name, c in macros.items()}
    blocked = []
    for name, c in macros.items():
        box = boxes[name]
        if c[4] in ("N", "FS"):
            front = (box[0] - channel, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + channel, box[3])
        core = inside_core(front, side, half, margin)
        if not core or any(overlaps(front, boxes[other]) for other in boxes if other != name):
            blocked.append(name)
    results.check("macro channels", not blocked,
                  f"{len(blocked)} pin edges with less than {channel / dbu:.1f} um of core in front"
                  + (f", such as {blocked[0]}" if blocked else ""))


def downstream(net, net_of, loads, components, depth=100):
    """Scan inputs and ports that a net reaches directly or through buffers and inverters."""
    inputs, ports = [], []
    pending = [(net, depth)]
    while pending:
        net, left = pending.pop()
        if net is None:
            continue
        for inst, pin in loads[net]:
            if inst == "PIN":
                ports.append(pin)
            elif pin == "SI":
                inputs.append(inst)
            elif pin == "A" and left > 0 and re.match(r"(BUF|INV|HB)", components.get(inst, ("",))[0]):
                pending.append((net_of.get((inst, "Y")), left - 1))
    return inputs, ports


def check_scan(results, layout, settings):
    results.check("chain setting", int(settings["SCAN_CHAINS"]) == SCAN_CHAINS,
                  f"SCAN_CHAINS = {settings['SCAN_CHAINS']}, specification {SCAN_CHAINS}")
    components = layout["components"]
    net_of = {}
    loads = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))

    # Trace each chain from its scan input
    lengths = {}
    seen = set()
    broken = []
    for port in sorted((name for name in layout["pins"] if name.startswith("scan_in")),
                       key=lambda name: int(re.search(r"\d+", name).group())):
        index = port[port.index("[") + 1:-1]
        net = net_of.get(("PIN", port))
        length = 0
        ended = False
        for _ in range(len(components) + 1):
            if net is None:
                break
            inputs, ports = downstream(net, net_of, loads, components)
            if not inputs and f"scan_out[{index}]" in ports:
                ended = True
                break
            if len(inputs) != 1 or inputs[0] in seen:
                break
            seen.add(inputs[0])
            length += 1
            net = net_of.get((inputs[0], "QN"))
        lengths[port] = length
        if not ended:
            broken.append(port)
    scan_flops = [name for name, c in components.items() if c[0].startswith("SDF")]
    plain_flops = [name for name, c in components.items() if re.match(r"(DFF|DHL|DLL)", c[0])]
    counts = sorted(lengths.values())
    spread = (counts[-1] - counts[0]) / (sum(counts) / len(counts)) if counts and counts[0] else float("inf")
    results.check("chain count", len(lengths) == SCAN_CHAINS and not broken,
                  f"{len(lengths)} chains, {len(broken)} not ending at their scan output"
                  + (f", such as {broken[0]}" if broken else ""))
    results.check("chain balance", spread <= CHAIN_SPREAD,
                  f"{counts[0] if counts else 0} to {counts[-1] if counts else 0} flops a chain, "
                  f"spread {100 * spread:.1f}%")
    results.check("full scan", len(seen) == len(scan_flops) and not plain_flops,
                  f"{len(seen)} of {len(scan_flops)} scan flops in chains, {len(plain_flops)} flops without scan")

    # Trace the scan-enable tree
    tree_loads = 0
    fanouts = []
    pending = [net_of.get(("PIN", "scan_en"))]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        readers = [(inst, pin) for inst, pin in loads[net] if inst != "PIN" and pin not in ("Y", "QN", "GCLK")]
        fanouts.append(len(readers))
        for inst, pin in readers:
            if pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", components.get(inst, ("",))[0]):
                pending.append(net_of.get((inst, "Y")))
            else:
                tree_loads += 1
    enables = sum(1 for name in scan_flops if (name, "SE") in net_of)
    limit = int(settings["SCAN_ENABLE_FANOUT"])
    results.check("scan enable tree", tree_loads >= enables > 0 and max(fanouts) <= limit,
                  f"{tree_loads} loads, {enables} scan flops among them, {len(fanouts) - 1} buffers and inverters, "
                  f"largest fanout {max(fanouts)} (limit {limit})")


def check_layers(results, layout, settings):
    top = layer_number(TOP_SIGNAL_LAYER)
    results.check("routing layer setting", settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
                  f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}, specification {TOP_SIGNAL_LAYER}")
    high_pins = [name for name, pin in layout["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and layer_number(pin["layer"]) > top]
    high_wires = sorted({net for net, layer in layout["routed_layers"] if layer_number(layer) > top})
    results.check("signal layers", not high_pins and not high_wires,
                  f"{len(high_pins)} signal ports and {len(high_wires)} routed signal nets above {TOP_SIGNAL_LAYER}")
    supplies = [pin for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    results.check("supply pins", supplies and all(pin["layer"] == TOP_SUPPLY_LAYER for pin in supplies),
                  f"{len(supplies)} supply ports on {sorted({pin['layer'] for pin in supplies})}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    results = Results()
    try:
        print(f"check_floorplan: reading {arguments.def_file}")
        settings = read_config(arguments.config)
        sizes, pitches = read_lefs(arguments.lef_dir)
        layout = read_def(arguments.def_file)
        side, half = check_outline(results, layout)
        check_utilization(results, layout, settings, sizes, arguments.netlist, side, half)
        check_keepouts(results, layout, sizes, side, half)
        check_pins(results, layout, settings, side, half)
        check_macros(results, layout, settings, sizes, pitches, side, half)
        check_scan(results, layout, settings)
        check_layers(results, layout, settings)
    except (OSError, KeyError, ValueError, IndexError) as error:
        results.check("inputs", False, f"could not be read: {error!r}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
