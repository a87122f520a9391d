#!/usr/bin/env python3
"""Simulation models for LVT and SLVT netlists"""

import argparse
import os
import re
import sys
from pathlib import Path

FLAVORS = ("L", "SL")


def platform_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def write_kit_models(out_dir, own_models=()):
    """Write the kit's RVT cell models once for each flavor, renamed.

    The kit ships behavioural models for RVT names only. The cells of the
    other flavors have the same pins and functions, so the RVT text is
    copied with the name suffix changed. The UDPs are kept in the first copy
    alone, and a cell that an own model replaces is left out.
    """
    stdcell = platform_dir() / "verilog" / "stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v")) + [stdcell / "empty.v"]
    if len(sources) < 6:
        raise SystemExit(f"cell models: kit models missing in {stdcell}")
    replaced = {Path(model).stem for model in own_models}
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for index, flavor in enumerate(FLAVORS):
        text = "\n".join(source.read_text() for source in sources)
        if index > 0:
            text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
        for name in replaced:
            text = re.sub(rf"\bmodule\s+{re.escape(name)}\b.*?\bendmodule\b", "", text, flags=re.S)
        path = out_dir / f"cells_{flavor}.v"
        path.write_text(text)
        written.append(path)
    return written


DIRECTION = re.compile(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)")
NET_TYPES = re.compile(r"\b(reg|wire|logic|bit|var|tri|integer|signed|unsigned)\b")


def module_ports(paths):
    """Return {module: (inputs, outputs)} from Verilog model files.

    Ports may be declared in the module's body or in an ANSI port list. A
    declaration runs to the next direction keyword, so that each port of an
    ANSI list takes its own direction, and an inout port counts as an input.
    """
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            # Drop ranges, which may hold parentheses, and the arguments of tasks and functions
            body = re.sub(r"\[[^\]]*\]", " ", match.group(2))
            body = re.sub(r"\b(task|function)\b.*?\bend(task|function)\b", " ", body, flags=re.S)
            inputs, outputs = set(), set()
            for direction, declaration in DIRECTION.findall(body):
                for item in NET_TYPES.sub(" ", declaration).split(","):
                    names = re.findall(r"\b([A-Za-z_]\w*)\b", item.split("=")[0])
                    if names:
                        (outputs if direction == "output" else inputs).add(names[-1])
            ports[match.group(1)] = (inputs, outputs)
    return ports


def write_macro_boxes(names, path):
    """Write a module with the LEF's pins and no function for each macro."""
    lines = []
    for name in sorted(names):
        lef = platform_dir() / "lef" / f"{name}.lef"
        if not lef.exists():
            raise SystemExit(f"cell models: no LEF for {name} at {lef}")
        buses = {}
        for pin, direction in re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", lef.read_text(), flags=re.M):
            base, _, bit = pin.partition("[")
            width = int(bit.rstrip("]")) + 1 if bit else 0
            previous = buses.get(base, (direction, 0))
            buses[base] = (direction, max(previous[1], width))
        lines.append(f"module {name} (")
        declarations = []
        for base, (direction, width) in sorted(buses.items()):
            kind = "output" if direction == "OUTPUT" else "input"
            declarations.append(f"  {kind} {'[' + str(width - 1) + ':0] ' if width else ''}{base}")
        lines.append(",\n".join(declarations))
        lines.append(");\nendmodule\n")
    Path(path).write_text("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--own", nargs="*", default=[], help="own models that replace kit cells")
    args = parser.parse_args()
    for path in write_kit_models(args.out, args.own):
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
