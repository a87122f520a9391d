#!/usr/bin/env python3
"""Placement picture coloured by unit"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Units in drawing order, with the instance-name prefixes that belong to them
UNITS = [
    ("other logic", "#5a5a5a", ()),
    ("line-buffer control", "#e08a1e", ("u_line_buffer",)),
    ("depthwise lanes", "#3a78d8", ("g_lane",)),
    ("depthwise parameters", "#7fa8e8", ("u_dw_param",)),
    ("register file", "#e0342c", ("u_reg_file",)),
    ("pointwise array", "#3bb54a", ("u_pw_array", "u_pw_weight", "u_psum_store")),
    ("requantizers", "#a35bd6", ("u_out_requant", "u_out_param")),
    ("sequencer", "#f2e03a", ("u_sequencer",)),
    ("stream units", "#2ad1d1", ("u_stream_in", "u_stream_out")),
]
MACRO_COLOUR = "#c8c8c8"
PHYSICAL = re.compile(r"^(PHY_|TAP_|FILLER|decap|fill)", re.IGNORECASE)


def read_sizes(lefs):
    """Width and height in microns of every MACRO of the LEF files."""
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def read_def(path):
    """Database units, die polygon and placed components of a DEF file."""
    units, die, components = None, None, []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            die = [(int(x), int(y)) for x, y in points]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if units is None or die is None:
        sys.exit(f"unit-picture: no UNITS or DIEAREA in {path}")
    return units, die, components


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=640)
    options = parser.parse_args()

    # Read the placement
    sizes = read_sizes(options.lef)
    units, die, components = read_def(options.def_file)
    print(f"unit-picture: {len(components)} components, {len(sizes)} LEF sizes", flush=True)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placement")
    outline_layer = layout.layer(0, 0)
    macro_layer = layout.layer(1, 0)
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]

    # Draw the outline, the macros and the cells of each unit
    top.shapes(outline_layer).insert(db.Polygon([db.Point(x, y) for x, y in die]))
    counts = [0] * len(UNITS)
    missing = set()
    macros = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if width > 5.0 and height > 5.0:
            top.shapes(macro_layer).insert(box)
            macros += 1
        elif not PHYSICAL.match(name):
            unit = unit_of(name)
            top.shapes(unit_layers[unit]).insert(box)
            counts[unit] += 1
    if missing:
        sys.exit(f"unit-picture: no LEF size for {len(missing)} masters, for example {sorted(missing)[:3]}")

    # Render with one colour a unit
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "placement"
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    drawn = [(outline_layer, "#ffffff", False), (macro_layer, MACRO_COLOUR, True)]
    drawn += [(unit_layers[unit], UNITS[unit][1], True) for unit in range(len(UNITS))]
    for layer, colour, filled in drawn:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.frame_color = int(colour[1:], 16)
        properties.fill_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(options.out, options.pixels, options.pixels)

    for unit, (label, colour, _) in enumerate(UNITS):
        print(f"unit-picture: {label:22s} {colour}  {counts[unit]} cells", flush=True)
    print(f"unit-picture: {macros} macros; wrote {options.out}", flush=True)


if __name__ == "__main__":
    main()
