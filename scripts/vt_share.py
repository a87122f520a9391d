#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF"""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
FLAVORS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}
# Cells with no logic, which the share leaves out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def flavor(master):
    for suffix, name in FLAVORS.items():
        if master.endswith(suffix):
            return name
    return None


def masters_from_def(path):
    masters = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    return masters


def masters_from_netlist(path):
    text = Path(path).read_text()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    return [master for master in pattern.findall(text) if master not in keywords]


def cell_areas():
    """Return {master: area in um2} from the LVT and SLVT LEFs."""
    areas = {}
    for flavor_name in ("L", "SL"):
        text = (PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor_name}_1x_220121a.lef").read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, flags=re.S):
            areas[name] = float(width) * float(height)
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share of cells in percent")
    args = parser.parse_args()

    if not args.layout.exists():
        print(f"vt-share: FAIL no file at {args.layout}")
        return 1
    is_def = args.layout.suffix == ".def"
    masters = masters_from_def(args.layout) if is_def else masters_from_netlist(args.layout)
    print(f"vt-share: read {args.layout} ({'DEF components' if is_def else 'netlist instances'}): "
          f"{len(masters)} instances")

    # Count standard cells by flavor
    # Tap, fill and decap cells are left out because they hold no logic and
    # their number follows the floorplan. Macros have no flavor suffix.
    counts = Counter()
    areas = Counter()
    area_of = cell_areas()
    physical = Counter()
    others = Counter()
    for master in masters:
        name = flavor(master)
        if name is None:
            others[master] += 1
        elif PHYSICAL.match(master):
            physical[name] += 1
        else:
            counts[name] += 1
            areas[name] += area_of.get(master, 0.0)
    cells = sum(counts.values())
    if cells == 0:
        print("vt-share: FAIL no standard cells found")
        return 1

    print(f"vt-share: left out {sum(physical.values())} tap, fill and decap cells and "
          f"{sum(others.values())} other instances ({', '.join(sorted(others)) or 'none'})")
    print(f"{'flavor':<6} {'cells':>7} {'share':>7} {'area um2':>10} {'share':>7}")
    total_area = sum(areas.values())
    for name in ("LVT", "SLVT", "RVT", "SRAM"):
        if counts[name]:
            print(f"{name:<6} {counts[name]:>7} {100.0 * counts[name] / cells:>6.2f}% "
                  f"{areas[name]:>10.1f} {100.0 * areas[name] / total_area if total_area else 0:>6.2f}%")
    print(f"{'total':<6} {cells:>7} {100.0:>6.2f}% {total_area:>10.1f}")

    # Verdict on the share of cells
    # Seen to fail on a copy of the placed netlist in which every LVT scan flop
    # and inverter was renamed to its SLVT twin: 49.70% against 32%.
    share = 100.0 * counts["SLVT"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt-share: {verdict}: SLVT share {share:.2f}% of {cells} standard cells (limit {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
