#!/usr/bin/env python3
"""Hand-off check on bad copies of the views"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NOTCH_LAYER = "M5"
MOVED_PIN = "s_axis_tdata[0]"
SHIFTED_ARC = ("s_axis_tvalid", "setup_rising", "rise_constraint")
LOADED_OUTPUT = ("status_busy", 15.0503)
LOADED_INPUT = "m_axis_tready"


def move_pin(text):
    """Move one input stream pin 2 um into the upper arm, off the notch edge."""
    block = re.search(rf"^  PIN {re.escape(MOVED_PIN)}\n.*?^  END {re.escape(MOVED_PIN)}\n", text, re.M | re.S)
    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                   lambda found: "RECT  {:g} {} {:g} {} ;".format(float(found.group(1)) - 2, found.group(2),
                                                                   float(found.group(3)) - 2, found.group(4)),
                   block.group(0))
    return text.replace(block.group(0), moved)


def add_obstruction(text, rect):
    """Add one obstruction on the notch layer."""
    start = text.index("\n  OBS\n") + len("\n  OBS\n")
    line = f"    LAYER {NOTCH_LAYER} ;\n     RECT  {' '.join(f'{value:g}' for value in rect)} ;\n"
    return text[:start] + line + text[start:]


def close_notch(text):
    """Obstruct the notch on one layer, as an abstract of the bounding square would."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M)
    half = float(size.group(1)) / 2
    return add_obstruction(text, (half, half, 2 * half, 2 * half))


def wire_in_band(text):
    """Put a short wire of another net in the band, 0.5 um inside the notch's horizontal edge."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M)
    half = float(size.group(1)) / 2
    return add_obstruction(text, (half + 1, half - 0.524, half + 3, half - 0.5))


def square_overlap(text):
    """Draw the bounding square on the overlap layer in place of the L."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M)
    width, height = size.group(1), size.group(2)
    return re.sub(r"(LAYER OVERLAP ;\s*POLYGON)\s[^;]*;",
                  lambda found: f"{found.group(1)}  0 0 0 {height} {width} {height} {width} 0 ;", text, count=1)


def loose_cut(text):
    """Move the first cut found in a pin's port 1 um away from its pin."""
    block = re.search(r"^  PIN \S+\n(?:(?!^  END ).)*?^      LAYER V\d ;\n        (RECT\s+(\S+) (\S+) (\S+) (\S+) ;)",
                      text, re.M | re.S)
    x0, y0, x1, y1 = (float(block.group(index)) for index in range(2, 6))
    moved = f"RECT  {x0 - 1:g} {y0 - 1:g} {x1 - 1:g} {y1 - 1:g} ;"
    return text[:block.start(1)] + moved + text[block.end(1):]


def shift_arc(text):
    """Make one setup constraint of the slow model 5 ps later than the layout's."""
    pin, kind, table = SHIFTED_ARC
    block = re.search(rf'pin\("{re.escape(pin)}"\).*?timing_type : {kind};.*?{table}\(scalar\) {{\s*values\("([-\d.]+)"\)',
                      text, re.S)
    value = float(block.group(1))
    return text[:block.start(1)] + f"{value + 5:.5f}" + text[block.end(1):]


def load_input(text):
    """Count the constraints' 5 fF load into one input's capacitance in the slow model."""
    block = re.search(rf'pin\("{re.escape(LOADED_INPUT)}"\) {{\s*direction : input;\s*capacitance : ([\d.]+);', text)
    value = float(block.group(1))
    return text[:block.start(1)] + f"{value + 5:.4f}" + text[block.end(1):]


def late_as_early(text):
    """Rename the fast late model as the fast early one, so that hold reads late clock-to-output."""
    return re.sub(r"^library \(puccoon_dsc_FF\)", "library (puccoon_dsc_FF_early)", text, count=1, flags=re.M)


def load_output(text):
    """Give one output of the fast early model back the wire capacitance that its tables already hold."""
    pin, capacitance = LOADED_OUTPUT
    block = re.search(rf'pin\("{re.escape(pin)}"\) {{\s*direction : output;\s*capacitance : ([\d.]+);', text)
    return text[:block.start(1)] + f"{capacitance:.4f}" + text[block.end(1):]


CASES = [
    ("pin_off_edge", "puccoon_dsc.lef", None, move_pin,
     ["lef/pin_edges", "fit/kit/notch_pins", "fit/overlap/notch_pins"], []),
    ("notch_closed", "puccoon_dsc.lef", None, close_notch, ["lef/notch"], []),
    ("band_wire", "puccoon_dsc.lef", None, wire_in_band, ["lef/notch_band"], []),
    ("overlap_square", "puccoon_dsc.lef", None, square_overlap, ["lef/overlap"], []),
    ("loose_cut", "puccoon_dsc.lef", None, loose_cut, ["lef/pin_cuts"], []),
    ("missing_corner", "puccoon_dsc_TT.lib", None, None, ["exists/puccoon_dsc_TT.lib"], []),
    ("model_arc_off", "puccoon_dsc_SS.lib", None, shift_arc, ["model/SS/arcs"], ["SS"]),
    ("missing_early", "puccoon_dsc_FF_early.lib", None, None, ["exists/puccoon_dsc_FF_early.lib"], []),
    ("early_is_late", "puccoon_dsc_FF_early.lib", "puccoon_dsc_FF.lib", late_as_early, ["model/FF_early/arcs"], ["FF"]),
    ("input_loaded", "puccoon_dsc_SS.lib", None, load_input, ["model/SS/capacitance"], ["SS"]),
    ("early_output_loaded", "puccoon_dsc_FF_early.lib", None, load_output, ["minmax/FF"], ["FF"]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="built hand-off folder")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF")
    parser.add_argument("--results", type=Path, required=True, help="flow results folder")
    parser.add_argument("--constraints", type=Path, required=True, help="folder of the committed mode SDCs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cases", nargs="+", choices=[case[0] for case in CASES],
                        default=[case[0] for case in CASES], help="bad copies to run, all by default")
    arguments = parser.parse_args()
    cases = [case for case in CASES if case[0] in arguments.cases]
    views = sorted(path for path in arguments.dir.iterdir() if path.is_file() and path.name.startswith("puccoon_dsc"))
    caught = 0
    for name, view, source, damage, expected, corners in cases:
        copy = arguments.dir / "bad" / name
        shutil.rmtree(copy, ignore_errors=True)
        copy.mkdir(parents=True)

        # Link the good views, then write the bad one
        for path in views:
            if path.name != view:
                (copy / path.name).symlink_to(path.resolve())
        if damage:
            (copy / view).write_text(damage((arguments.dir / (source or view)).read_text()))
        action = f"written from {source}" if source else "damaged" if damage else "left out"
        print(f"handoff-bad: {name}: {view} {action}, expecting FAIL {', '.join(expected)}", flush=True)

        # Run the check on the copy
        command = [sys.executable, str(ROOT / "scripts/check_handoff.py"), "--dir", str(copy),
                   "--def", str(arguments.def_file), "--results", str(arguments.results),
                   "--constraints", str(arguments.constraints), "--threads", str(arguments.threads),
                   "--flat-corners", *corners]
        run = subprocess.run(command, capture_output=True, text=True)
        (copy / "check.log").write_text(run.stdout + run.stderr)
        failures = [line for line in run.stdout.splitlines() if " FAIL " in line or line.endswith(" failure(s)")]
        for line in failures:
            print(f"handoff-bad: {name}: {line}", flush=True)
        found = run.returncode != 0 and all(any(f"FAIL {key}:" in line for line in failures) for key in expected)
        caught += found
        print(f"handoff-bad: {name}: {'caught' if found else 'MISSED'} (check exit {run.returncode})", flush=True)

    print(f"handoff-bad: {caught} passed, {len(cases) - caught} failed")
    sys.exit(0 if caught == len(cases) else 1)


if __name__ == "__main__":
    main()
