#!/usr/bin/env python3
# Netlist copy for the equivalence job

import argparse
import collections
import os
import re
import sys


def fail(message):
    print(f"eqcheck_copy: FAIL {message}")
    sys.exit(1)


def remove_ports(text, top, names):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module {top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        fail(f"{top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    tied = []

    # Turn each port into a net of the same width, or drop the port line where
    # the module already declares that net. A former input is tied low, since
    # the checker refuses a compared net without a source.
    for name in names:
        declaration = re.compile(
            r"^([ \t]*)(input|output|inout)\b([ \t]+(?:wire[ \t]+)?(?:\[[^\]]*\][ \t]*)?)"
            + re.escape(name) + r"[ \t]*;[ \t]*\n", re.M)
        found = declaration.search(body)
        if not found:
            fail(f"no direction line for {name}")
        indent, direction, width = found.groups()
        wire = re.search(r"^[ \t]*wire\b[^;]*\b" + re.escape(name) + r"[ \t]*;", body, re.M)
        replacement = ""
        if not wire:
            replacement = f"{indent}wire{width.replace('wire', '', 1)}{name};\n"
        body = body[:found.start()] + replacement + body[found.end():]
        if direction == "input":
            bits = 1
            bounds = re.search(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", width)
            if bounds:
                bits = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
            body += f"{indent}assign {name} = {bits}'b0;\n"
            tied.append(name)

    new_header = f"module {top} ({', '.join(kept)});"
    return text[:header.start()] + new_header + body + text[end:], tied


def drop_cells(text, patterns):
    names = "|".join(re.escape(pattern).replace(r"\*", r"[\w$]*") for pattern in patterns)
    statement = re.compile(
        r"^[ \t]*(" + names + r")[ \t]+(?:\\\S+|[A-Za-z_][\w$]*)[ \t]*\(.*?\);[ \t]*\n", re.M | re.S)
    dropped = collections.Counter(found.group(1) for found in statement.finditer(text))
    return statement.sub("", text), dropped


def copy(source, destination, args):
    with open(source) as handle:
        text = handle.read()
    notes = []
    if args.remove_port:
        text, tied = remove_ports(text, args.top, args.remove_port)
        notes.append(f"ports {' '.join(args.remove_port)} taken off")
        if tied:
            notes.append(f"{' '.join(tied)} tied low")
    if args.drop_cells:
        text, dropped = drop_cells(text, args.drop_cells)
        notes.append(f"{sum(dropped.values())} physical-only cells dropped")
        notes.extend(f"{count} {master}" for master, count in sorted(dropped.items()))
    with open(destination, "w") as handle:
        handle.write(text)
    print(f"eqcheck_copy: {source} to {destination}: {', '.join(notes)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", nargs="+")
    parser.add_argument("destination", help="a file, or a folder for several sources")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[])
    args = parser.parse_args()

    if os.path.isdir(args.destination):
        for source in args.source:
            copy(source, os.path.join(args.destination, os.path.basename(source)), args)
    elif len(args.source) == 1:
        copy(args.source[0], args.destination, args)
    else:
        fail(f"{args.destination} is no folder")


if __name__ == "__main__":
    main()
