#!/usr/bin/env python3
"""Pin table of a placed DEF, by interface and edge"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INTERFACES = [
    ("input stream", re.compile(r"^s_axis_")),
    ("output stream", re.compile(r"^m_axis_")),
    ("status", re.compile(r"^status_")),
    ("clock", re.compile(r"^clk$")),
    ("reset", re.compile(r"^rst_n$")),
    ("scan", re.compile(r"^scan_")),
]

# Pin shapes are turned by the pin's orientation about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class ParseError(Exception):
    pass


def statements(lines):
    """Yield the token lists of the ;-terminated statements of a section."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise ParseError(f"unterminated statement: {' '.join(tokens[:8])}")


def point(tokens, index):
    """Return ((x, y), next index) for '( x y )' at index."""
    try:
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise ParseError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except (IndexError, ValueError):
        raise ParseError(f"bad point at '{' '.join(tokens[index:index + 4])}'") from None


def parse_pin(tokens):
    """Return a pin as a dict with its absolute shapes in database units."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"pin statement without a name: {' '.join(tokens[:6])}")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"pin {pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            value = tokens[index]
            index += 1
            if keyword == "DIRECTION":
                pin["direction"] = value
            elif keyword == "USE":
                pin["use"] = value
        elif keyword == "SPECIAL":
            pass
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = point(tokens, index)
            high, index = point(tokens, index)
            ports[-1]["shapes"].append((layer, low, high))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            origin, index = point(tokens, index)
            orientation = tokens[index]
            index += 1
            if orientation not in ORIENTATIONS:
                raise ParseError(f"pin {pin['name']}: unknown orientation {orientation}")
            ports[-1]["place"] = (origin, orientation)
        else:
            raise ParseError(f"pin {pin['name']}: cannot read '+ {keyword}'")

    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise ParseError(f"pin {pin['name']} has shapes but no placement")
        (origin_x, origin_y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, low, high in port["shapes"]:
            corners = [turn(*low), turn(*high)]
            xs = sorted(origin_x + x for x, _ in corners)
            ys = sorted(origin_y + y for _, y in corners)
            pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
    if not pin["shapes"]:
        raise ParseError(f"pin {pin['name']} has no placed shape")
    if pin["direction"] is None:
        raise ParseError(f"pin {pin['name']} has no direction")
    return pin


def read_def(path):
    """Return units, die polygon, rows and pins of a DEF."""
    units = None
    die = None
    rows = []
    pins = []
    declared = None
    in_pins = False
    section = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if in_pins:
                if line.startswith("END PINS"):
                    for tokens in statements(section):
                        pins.append(parse_pin(tokens))
                    break
                section.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise ParseError(f"line {number}: cannot read units '{line.strip()}'")
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise ParseError(f"line {number}: cannot read the die area")
                die = list(zip(numbers[0::2], numbers[1::2]))
                if len(die) == 2:
                    (x0, y0), (x1, y1) = die
                    die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            elif words[0] == "ROW":
                match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", line)
                if not match:
                    raise ParseError(f"line {number}: cannot read row '{line.strip()}'")
                x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
                rows.append((x, y, x + count_x * step_x, y + count_y * step_y))
            elif words[0] == "PINS":
                declared = int(words[1])
                in_pins = True
    if units is None:
        raise ParseError("no UNITS DISTANCE MICRONS line")
    if die is None:
        raise ParseError("no DIEAREA")
    if declared is None:
        raise ParseError("no PINS section")
    if not in_pins or len(pins) != declared:
        raise ParseError(f"PINS declares {declared} pins, {len(pins)} read")

    # Give the rows their height
    # A DEF row has no height, so it is taken as the pitch of the row origins.
    levels = sorted({row[1] for row in rows})
    if len(levels) > 1:
        height = min(b - a for a, b in zip(levels, levels[1:]))
        rows = [(x0, y0, x1, max(y1, y0 + height)) for x0, y0, x1, y1 in rows]
    return units, die, rows, pins


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def cut_away(die):
    """Return the boxes of the die's bounding box that lie outside the die."""
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    boxes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not inside(die, (x0 + x1) / 2, (y0 + y1) / 2):
                boxes.append((x0, y0, x1, y1))
    return boxes


def rectangle_gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return max(dx, dy)


def outline_edges(die):
    """Return the die's edges as (name, axis, coordinate, low, high)."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    edges = []
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if y0 == y1:
            name = "bottom" if y0 == min(ys) else "top" if y0 == max(ys) else "notch, horizontal"
            edges.append((name, "y", y0, min(x0, x1), max(x0, x1)))
        elif x0 == x1:
            name = "left" if x0 == min(xs) else "right" if x0 == max(xs) else "notch, vertical"
            edges.append((name, "x", x0, min(y0, y1), max(y0, y1)))
        else:
            raise ParseError("the die area has an edge that is not horizontal or vertical")
    return edges


def nearest_edge(shape, edges):
    """Return (edge, gap) of the outline edge that a pin shape faces."""
    _, x0, y0, x1, y1 = shape
    best = None
    for edge in edges:
        name, axis, coordinate, low, high = edge
        if axis == "y" and low <= x0 and x1 <= high:
            gap = min(abs(coordinate - y0), abs(coordinate - y1))
        elif axis == "x" and low <= y0 and y1 <= high:
            gap = min(abs(coordinate - x0), abs(coordinate - x1))
        else:
            continue
        if best is None or gap < best[1]:
            best = (edge, gap)
    return best


def interface_of(name):
    for interface, pattern in INTERFACES:
        if pattern.search(name):
            return interface
    return "other"


def bus_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def microns(value, units):
    return f"{value / units:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="placed or routed DEF")
    parser.add_argument("--each", nargs="*", default=[], help="buses whose bits are listed one by one")
    args = parser.parse_args()

    # Read the layout
    try:
        units, die, rows, pins = read_def(args.layout)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"pin-table: FAIL cannot read {args.layout}: {error}")
        return 1
    print(f"pin-table: read {args.layout}: {len(pins)} pins, {len(rows)} rows, {units} units per um")

    # Print the outline, the notch and the rows' extent
    print("die polygon (um): " + " ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in die))
    notch = cut_away(die)
    for x0, y0, x1, y1 in notch:
        print(f"cut away from the bounding box: x {microns(x0, units)} to {microns(x1, units)}, "
              f"y {microns(y0, units)} to {microns(y1, units)}")
    if rows:
        print(f"rows: x {microns(min(row[0] for row in rows), units)} to "
              f"{microns(max(row[2] for row in rows), units)}, y {microns(min(row[1] for row in rows), units)} "
              f"to {microns(max(row[3] for row in rows), units)}")
        if notch:
            gap = min(rectangle_gap(row, box) for row in rows for box in notch)
            print(f"rows: nearest row to the cut-away part {microns(gap, units)} um")
    edges = outline_edges(die)

    # Group signal pins by interface, bus, edge and layer
    groups = defaultdict(list)
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if len(pin["shapes"]) != 1:
            print(f"pin-table: FAIL signal pin {pin['name']} has {len(pin['shapes'])} shapes")
            return 1
        shape = pin["shapes"][0]
        found = nearest_edge(shape, edges)
        if found is None:
            print(f"pin-table: FAIL pin {pin['name']} faces no edge of the outline")
            return 1
        (edge_name, axis, _, _, _), gap = found
        base, bit = bus_name(pin["name"])
        along = (shape[1] + shape[3]) / 2 if axis == "y" else (shape[2] + shape[4]) / 2
        size = (shape[3] - shape[1], shape[4] - shape[2])
        key = (interface_of(pin["name"]), base, pin["direction"], edge_name, shape[0])
        groups[key].append({"bit": bit, "along": along, "gap": gap, "size": size, "name": pin["name"]})

    # Print the signal table
    order = [interface for interface, _ in INTERFACES] + ["other"]
    header = f"{'interface':<14} {'port':<20} {'dir':<6} {'edge':<18} {'layer':<5} " \
             f"{'from (um)':>10} {'to (um)':>10} {'pins':>5} {'gap':>6} {'shape (um)':>12}"
    print(header)
    print("-" * len(header))
    for key in sorted(groups, key=lambda key: (order.index(key[0]), key[1])):
        interface, base, direction, edge_name, layer = key
        members = groups[key]
        bits = [member["bit"] for member in members if member["bit"] is not None]
        port = f"{base}[{max(bits)}:{min(bits)}]" if bits and len(members) > 1 else members[0]["name"]
        along = [member["along"] for member in members]
        gap = max(member["gap"] for member in members)
        width, height = members[0]["size"]
        print(f"{interface:<14} {port:<20} {direction.lower():<6} {edge_name:<18} {layer:<5} "
              f"{microns(min(along), units):>10} {microns(max(along), units):>10} {len(members):>5} "
              f"{microns(gap, units):>6} {microns(width, units) + ' x ' + microns(height, units):>12}")
    print("Positions are pin centres along the edge (x on a horizontal edge, y on a vertical one). "
          "The gap is the largest distance from a pin to its edge.")

    # List single bits where asked
    for wanted in args.each:
        if not any(key[1] == wanted for key in groups):
            print(f"pin-table: FAIL no port {wanted}")
            return 1
        for key, members in groups.items():
            if key[1] != wanted:
                continue
            for member in sorted(members, key=lambda member: (member["bit"] is None, member["bit"])):
                print(f"  {member['name']:<20} {key[3]:<18} {key[4]:<5} {microns(member['along'], units):>10}")

    # Print the supply pins
    for pin in supplies:
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in shapes)
            across, along = ((1, 3), (2, 4)) if vertical else ((2, 4), (1, 3))
            widths = sorted({shape[across[1]] - shape[across[0]] for shape in shapes})
            centres = sorted((shape[across[0]] + shape[across[1]]) / 2 for shape in shapes)
            steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
            ends = sorted({shape[along[1]] for shape in shapes})
            print(f"supply {pin['name']} ({pin['use'].lower()}): {len(shapes)} {'vertical' if vertical else 'horizontal'} "
                  f"shapes on {layer}, width {', '.join(microns(width, units) for width in widths)}, "
                  f"centres {'x' if vertical else 'y'} {microns(centres[0], units)} to {microns(centres[-1], units)} "
                  f"at steps of {', '.join(microns(step, units) for step in steps)}, "
                  f"{'y' if vertical else 'x'} from {microns(min(shape[along[0]] for shape in shapes), units)} "
                  f"to {', '.join(microns(end, units) for end in ends)}")
    if not supplies:
        print("pin-table: FAIL no supply pins")
        return 1
    print(f"pin-table: PASS {len(pins) - len(supplies)} signal pins in {len(groups)} groups, "
          f"{len(supplies)} supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
