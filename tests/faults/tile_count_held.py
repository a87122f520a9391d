#!/usr/bin/env python3
"""Tile count bit held through reset, a deliberate test bug

The functional input of tiles_in_flight[1] in the layout netlist takes the
flop's own value back through an inverter, so the flop keeps whatever the
last scan shift left in it. Its scan input is unchanged.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
FLOP = r"\u_stream_in.tiles_in_flight[1]$_SDFF_PP0_"
HELD = "tile_count_held"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, default=Path("build/checks/netlist/puccoon_dsc.v"))
    args = parser.parse_args()
    netlist = args.netlist if args.netlist.is_absolute() else ROOT / args.netlist

    # Write the netlist first where the copy has none
    if not netlist.exists():
        print(f"tile-count-held: writing {netlist}", flush=True)
        subprocess.run(["make", "--no-print-directory", str(netlist.resolve())], cwd=ROOT, check=True)
    text = netlist.read_text()
    if HELD in text:
        sys.exit(f"tile-count-held: {netlist} is damaged already")

    # Find the flop and its pins
    instance = re.search(re.escape(FLOP) + r"\s*\((.*?)\);", text, re.S)
    if not instance:
        sys.exit(f"tile-count-held: no instance {FLOP} in {netlist}")
    output = re.search(r"\.QN\((.*?)\)", instance.group(1), re.S).group(1)
    pins = re.sub(r"\.D\((.*?)\)", f".D({HELD})", instance.group(1), count=1, flags=re.S)

    # Feed the inverted output back into D
    text = text[:instance.start(1)] + pins + text[instance.end(1):]
    first_wire = re.search(r"^ wire ", text, re.M).start()
    text = text[:first_wire] + f" wire {HELD};\n" + text[first_wire:]
    last = text.rindex("endmodule")
    text = text[:last] + f" INVx1_ASAP7_75t_L {HELD}_inverter (.A({output}),\n    .Y({HELD}));\n" + text[last:]
    netlist.write_text(text)
    print(f"tile-count-held: {FLOP} now holds its value through {HELD}_inverter in {netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
