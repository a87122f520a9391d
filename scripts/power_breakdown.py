#!/usr/bin/env python3
"""Power of a layout at the workload and in idle, by unit and kind"""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import run_bench  # noqa: E402
import scan_shift  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = cell_models.platform_dir()
LIB_DIR = PLATFORM / "lib" / "NLDM"
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
KINDS = ("sram_clock", "sram_access", "clock_tree", "registers", "combinational", "leakage")
KIND_TITLES = {"sram_clock": "SRAM clock pins", "sram_access": "SRAM accesses", "clock_tree": "clock tree",
               "registers": "registers", "combinational": "combinational", "leakage": "leakage"}
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
MACRO_CLOCKS = ("clk", "rclk", "wclk")
MACRO_ENABLES = ("ce_in", "we_in", "ren_in", "wen_in")
# Top-level names that synthesis gives, as against the cells that the flow adds
SYNTHESIZED = re.compile(r"\$|^_\d+_$")
CLOCK_UNIT = "clock tree"
TOP_UNIT = "top level"
OTHER_UNIT = "other"
# A clock port net with more loads than this has no tree above its sinks
TREE_ROOT_LOADS = 64
# Least share of pins, in percent, whose activity must come from the simulation
MIN_ANNOTATED = 95.0


class Failure(Exception):
    pass


def say(message):
    print(f"power-breakdown: {message}", flush=True)


def unit_of(name):
    """Return the top-level RTL instance that holds a cell, or "" at top level."""
    parts = name.split(".")
    if len(parts) == 1:
        return ""
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return parts[0]


def cell_flavors(masters):
    found = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
        if match:
            found.add(match.group(1))
    return sorted(found, key=list(FLAVORS).index)


def typical_libraries(flavors):
    libraries = []
    for flavor in flavors:
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{FLAVORS[flavor]}_TT_nldm_2*.lib*"))
            if not found:
                raise Failure(f"no typical {group} library of {FLAVORS[flavor]} in {LIB_DIR}")
            libraries.append(found[0])
    return libraries


def group_end(text, opening):
    """Return the index after the brace that closes the one at opening."""
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Failure("unbalanced braces in a Liberty group")


def groups(text, kind):
    """Yield (name, start, body_start, end) of each group of a kind, such as pin or bus."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*([^)]*?)\s*\)\s*\{{", text):
        end = group_end(text, match.end() - 1)
        yield match.group(1).strip('"'), match.start(), match.end(), end


def own_attributes(body):
    """Return the body of a group with its subgroups cut out."""
    kept, index = [], 0
    for match in re.finditer(r"\b\w+\s*\([^)]*\)\s*\{", body):
        if match.start() < index:
            continue
        kept.append(body[index:match.start()])
        index = group_end(body, match.end() - 1)
    kept.append(body[index:])
    return "".join(kept)


def macro_view_copy(source, target):
    """Write a copy of a macro view without the timing groups of its outputs.

    The timer seeds activity only at pins without timing arcs into them and
    does not pass it through a clock-to-output arc of a cell that has no
    sequential group, so the read data pins of the kit's memories keep no
    activity, however it is annotated. Without the arcs those pins start the
    propagation with their SAIF activity. Power groups are left as they are.
    """
    text = source.read_text()
    cuts = []
    for kind in ("pin", "bus"):
        for _, _, body_start, end in groups(text, kind):
            body = text[body_start:end - 1]
            if not re.search(r"direction\s*:\s*output\s*;", own_attributes(body)):
                continue
            for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
                start = body_start + match.start()
                cuts.append((start, group_end(text, body_start + match.end() - 1)))
    for start, end in sorted(cuts, reverse=True):
        text = text[:start] + text[end:]
    target.write_text(text)
    return len(cuts)


def clock_pin_energy(view):
    """Return {clock pin: (rise pJ, fall pJ)} from the internal power of a macro view."""
    text = re.sub(r"/\*.*?\*/", "", view.read_text(), flags=re.S).replace("\\\n", " ")
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volts = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(m?V)"?', text)
    if not unit or not volts:
        raise Failure(f"{view}: no capacitive load or voltage unit")
    farads = float(unit.group(1)) * {"pf": 1e-12, "ff": 1e-15}[unit.group(2).lower()]
    volt = float(volts.group(1)) * (1e-3 if volts.group(2) == "mV" else 1.0)
    scale = farads * volt * volt / 1e-12
    energies = {}
    for name, _, body_start, end in groups(text, "pin"):
        body = text[body_start:end - 1]
        if not re.search(r"clock\s*:\s*true\s*;", own_attributes(body)):
            continue
        edges = {}
        for _, _, power_start, power_end in groups(body, "internal_power"):
            power = body[power_start:power_end - 1]
            if re.search(r"\b(when|related_pin)\s*:", own_attributes(power)):
                raise Failure(f"{view}: pin {name} has conditional clock power, which the script does not take")
            for edge in ("rise_power", "fall_power"):
                for _, _, table_start, table_end in groups(power, edge):
                    values = [float(value) for value in
                              re.findall(r"[-\d.eE+]+", re.search(r"values\s*\(([^)]*)\)",
                                                                   power[table_start:table_end]).group(1))]
                    if max(values) - min(values) > 1e-9:
                        raise Failure(f"{view}: pin {name} {edge} depends on the input transition, "
                                      "which the script does not take")
                    edges[edge] = edges.get(edge, 0.0) + values[0] * scale
        if set(edges) != {"rise_power", "fall_power"}:
            raise Failure(f"{view}: clock pin {name} has no rise and fall power")
        energies[name] = (edges["rise_power"], edges["fall_power"])
    if not energies:
        raise Failure(f"{view}: no clock pin with internal power")
    return energies


def port_directions(paths):
    """Return {module: (inputs, outputs)} from model files, with ANSI or separate port declarations."""
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)")
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            inputs, outputs = set(), set()
            for direction, names in declaration.findall(match.group(2)):
                names = re.sub(r"\b(reg|wire|logic|signed)\b|\[[^\]]*\]", " ", names)
                found = set(re.findall(r"\b([A-Za-z_]\w*)\b", names))
                (outputs if direction == "output" else inputs).update(found)
            ports[match.group(1)] = (inputs, outputs)
    return ports


def bench_packages(out):
    """Return the shared packages and bound checks of the macro models, as the testbench expects them."""
    # The testbench fails a run in which the idle check has no clock gate or
    # SRAM clock pin to watch, so the checks are compiled in too. Those bound
    # into RTL units find no instance in the netlist and stay out.
    files = sorted((ROOT / "tb" / "macros").glob("*.sv"))
    say(f"compiled with {len(files)} packages and checks of tb/macros")
    return files


def write_models(masters, out):
    """Write the cell and macro models of a netlist; return the files in compile order."""
    gate_model = ROOT / "tb" / "macros" / "ICGx1_ASAP7_75t_L.v"
    cells = cell_models.write_kit_models(out, [gate_model])
    kit = PLATFORM / "verilog"
    macros = []
    for name in sorted(master for master in masters if MACRO.match(master)):
        own = ROOT / "tb" / "macros" / f"{name}.v"
        if own.exists():
            macros.append(own)
            continue
        text = (kit / f"{name}.v").read_text()
        if run_bench.ORED_WRITE not in text:
            raise Failure(f"{kit / name}.v does not have the expected write statement")
        copy = out / f"{name}.v"
        copy.write_text(text.replace(run_bench.ORED_WRITE, run_bench.PLAIN_WRITE))
        macros.append(copy)
    return bench_packages(out) + [gate_model] + cells + macros


def simulate(args, activity, models, out):
    """Start one testbench on the netlist; return the job, its log, its SAIF file and its pass line."""
    out.mkdir(parents=True, exist_ok=True)
    saif = out / "activity.saif"
    if activity == "workload":
        benches = [ROOT / "tb" / "puccoon_dsc_tb.sv", ROOT / "tb" / "power_workload_tb.sv"]
        top, plusargs = "power_workload_tb", args.workload.split()
        passed = "BENCH PASS"
    else:
        benches = [ROOT / "tb" / "power_idle_tb.sv"]
        top, plusargs = "power_idle_tb", [f"+cycles={args.idle_cycles}"]
        passed = "IDLE PASS"
    plusargs.append(f"+period_ns={args.period_ns}")
    file_list = out / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in models + [args.netlist] + benches))
    if saif.exists():
        saif.unlink()
    command = shlex.split(args.simulator) + [str(file_list), top, str(out), str(saif)] + plusargs
    log = out / "run.log"
    say(f"{activity}: {' '.join(command)} > {log}")
    job = subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
    return job, log, saif, passed


def finish_simulation(activity, job, log, saif, passed, start):
    status = job.wait()
    lines = log.read_text().splitlines()
    cycles = next((line.split()[-1] for line in lines if line.startswith("FIGURE cycles")), "?")
    say(f"{activity}: simulation exit {status} at {time.time() - start:.0f} s, {cycles} cycles")
    if status != 0 or passed not in lines:
        errors = [line for line in lines if line.startswith(("ERROR", "%Error"))]
        raise Failure(f"{activity}: the simulation did not pass ({errors[0] if errors else 'no ' + passed}), "
                      f"see {log}")
    if not saif.exists():
        raise Failure(f"{activity}: the simulation wrote no SAIF file at {saif}")


OPEN = re.compile(r"(?<!\\)\(")
CLOSE = re.compile(r"(?<!\\)\)")
NET = re.compile(r"\s*\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\).*?\(TC\s+(\d+)\)")


def extract_scope(source, scope, target):
    """Copy the header and one instance of a SAIF file, and return its toggles.

    The simulator writes its packages and the testbench as further top
    instances, which the timer's SAIF reader refuses, so only the design's
    instance is kept. The toggles come back as {(instance, net): (T1, TC)}
    for the design's ports (instance "") and for the pins of its cells.
    """
    wanted = scope.split("/")
    stack, header, depth, kept_from = [], [], 0, None
    toggles, duration, timescale = {}, None, None
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            before = depth
            instance = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
            if instance:
                stack.append((instance.group(1), before))
                if kept_from is None and [name for name, _ in stack] == wanted:
                    kept_from = before
                    out.write("".join(header))
            elif not stack and kept_from is None:
                header.append(line)
                found = re.search(r"\(DURATION\s+([\d.]+)\)", line)
                duration = float(found.group(1)) if found else duration
                found = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", line)
                timescale = (int(found.group(1)), found.group(2)) if found else timescale
            depth += len(OPEN.findall(line)) - len(CLOSE.findall(line))
            if kept_from is not None:
                out.write(line)
                level = len(stack) - len(wanted)
                net = NET.match(line)
                if net and level in (0, 1) and not instance:
                    owner = stack[-1][0] if level == 1 else ""
                    toggles[(owner, net.group(1).replace("\\", ""))] = (int(net.group(3)), int(net.group(4)))
                if depth <= kept_from:
                    out.write(")\n")
                    break
            while stack and depth <= stack[-1][1]:
                stack.pop()
    if kept_from is None:
        raise Failure(f"{source}: no instance {scope}")
    if not duration or not timescale:
        raise Failure(f"{source}: no DURATION or TIMESCALE")
    seconds = duration * timescale[0] * {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12,
                                         "fs": 1e-15}[timescale[1].lower()]
    return toggles, duration, seconds


def start_session(args, activity, saif, scope, libraries, lefs, out):
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("power.txt", "instances.tsv", "pins.tsv", "annotation.txt"):
        if (out / stale).exists():
            (out / stale).unlink()
    environment = dict(os.environ,
                       FLOW_HOME=str(PLATFORM.parent.parent),
                       POWER_NAME=activity,
                       POWER_LAYOUT=str(args.layout.resolve()),
                       POWER_LEFS=" ".join(str(lef) for lef in lefs),
                       POWER_LIBS=" ".join(str(library) for library in libraries),
                       POWER_SDC=str(args.sdc.resolve()),
                       POWER_SPEF=str(args.spef.resolve()) if args.spef else "",
                       POWER_SAIF=str(saif.resolve()),
                       POWER_SCOPE=scope,
                       POWER_TREE_ROOT_LOADS=str(TREE_ROOT_LOADS),
                       POWER_MIN_ANNOTATED=str(MIN_ANNOTATED),
                       POWER_OUT=str(out.resolve()))
    threads = max(1, args.threads // 2)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads),
               str(ROOT / "scripts" / "power_breakdown.tcl")]
    log = out / "openroad.log"
    say(f"{activity}: {' '.join(command)} > {log}")
    job = subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                           start_new_session=True)
    return job, log


def finish_session(activity, job, log, out, start):
    status = job.wait()
    text = log.read_text()
    say(f"{activity}: timer exit {status} at {time.time() - start:.0f} s")
    for line in text.splitlines():
        if line.startswith("power-breakdown:") and "session done" not in line:
            print(f"  {line}")
    if status != 0 or "session done" not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")
                  or re.match(r"power-breakdown: \S+: only ", line)]
        raise Failure(f"{activity}: the timer session failed ({errors[0] if errors else 'no end line'}), see {log}")
    for name in ("power.txt", "instances.tsv", "pins.tsv", "annotation.txt"):
        if not (out / name).exists() or (out / name).stat().st_size == 0:
            raise Failure(f"{activity}: the timer wrote no {name}")


def read_report_total(path):
    """Return the design total in W from report_power."""
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "Total" and len(fields) >= 5:
            try:
                return float(fields[4])
            except ValueError:
                break
    raise Failure(f"{path}: no Total line")


def read_instances(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "instance":
        raise Failure(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}: unparsed line {line!r}")
        rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    return rows


def read_pins(path):
    pins = {}
    lines = path.read_text().splitlines()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise Failure(f"{path}: unparsed line {line!r}")
        pins[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), fields[4])
    return pins


class Design:
    """Connectivity of the netlist, its clock network and its units."""

    def __init__(self, instances, directions):
        self.instances = instances
        self.loads = defaultdict(list)
        self.driver = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.output_pins = defaultdict(set)
        for name, (master, pins) in instances.items():
            inputs, outputs = directions.get(master, (set(), set()))
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                    self.output_pins[name].add(pin)
                elif pin in inputs:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append(net)
        self.trace_clock()
        self.assign_units()

    def trace_clock(self):
        """Follow the clock from its port through repeaters and gates to its sinks."""
        self.clock_cells = {}
        self.gate_of_net = {"clk": None}
        self.flop_gate = {}
        self.macro_clock_pins = defaultdict(list)
        self.other_clock_loads = []
        pending = ["clk"]
        while pending:
            net = pending.pop()
            gate = self.gate_of_net[net]
            for name, pin in self.loads.get(net, []):
                master, pins = self.instances[name]
                if REPEATER.match(master) and pin == "A":
                    self.clock_cells[name] = "repeater"
                    following, inner = pins.get("Y"), gate
                elif GATE.match(master) and pin == "CLK":
                    self.clock_cells[name] = "gate"
                    following, inner = pins.get("GCLK"), name
                elif REGISTER.match(master) and pin == "CLK":
                    self.flop_gate[name] = gate
                    continue
                elif MACRO.match(master) and pin in MACRO_CLOCKS:
                    self.macro_clock_pins[name].append((pin, gate))
                    continue
                else:
                    self.other_clock_loads.append(f"{name}/{pin}")
                    continue
                if following and following not in self.gate_of_net:
                    self.gate_of_net[following] = inner
                    pending.append(following)

        # Collect the sinks below each clock cell
        self.below = {}
        for name in self.clock_cells:
            self.sinks_below(name)

    def sinks_below(self, name):
        if name in self.below:
            return self.below[name]
        units, flops, macro_pins = set(), 0, 0
        self.below[name] = (units, 0, 0)
        for net in self.outputs.get(name, []):
            for load, pin in self.loads.get(net, []):
                if load in self.clock_cells:
                    more_units, more_flops, more_macros = self.sinks_below(load)
                    units |= more_units
                    flops += more_flops
                    macro_pins += more_macros
                    if self.clock_cells[load] == "gate":
                        units.add(unit_of(load) or TOP_UNIT)
                elif load in self.flop_gate:
                    units.add(unit_of(load) or TOP_UNIT)
                    flops += 1
                elif load in self.macro_clock_pins:
                    units.add(unit_of(load) or TOP_UNIT)
                    macro_pins += 1
        self.below[name] = (units, flops, macro_pins)
        return self.below[name]

    def assign_units(self):
        """Give every cell a unit; cells that the flow added go with the unit they serve."""
        self.unit = {}
        self.how = {}
        for name in self.instances:
            own = unit_of(name)
            if own:
                self.unit[name] = own
            elif name in self.clock_cells:
                self.unit[name] = CLOCK_UNIT
                self.how[name] = "clock tree"
            elif SYNTHESIZED.search(name):
                self.unit[name] = TOP_UNIT
        for name in self.instances:
            if name in self.unit:
                continue
            forward = self.reach(name, forward=True)
            if len(forward) == 1 and "port" not in forward:
                self.unit[name], self.how[name] = next(iter(forward)), "loads"
                continue
            backward = self.reach(name, forward=False)
            if len(backward) == 1 and "port" not in backward:
                self.unit[name], self.how[name] = next(iter(backward)), "driver"
            else:
                self.unit[name], self.how[name] = OTHER_UNIT, "several units or ports"

    def reach(self, name, forward):
        """Units that a flow-added cell drives (or is driven by), through other such cells."""
        found, seen, pending = set(), {name}, [name]
        while pending:
            current = pending.pop()
            nets = self.outputs[current] if forward else self.inputs[current]
            for net in nets:
                if forward:
                    ends = self.loads.get(net, [])
                    if not ends and not re.match(r"^\d*'b", net):
                        found.add("port")
                else:
                    ends = [self.driver[net]] if net in self.driver else []
                    if not ends and not re.match(r"^\d*'b", net):
                        found.add("port")
                for other, _ in ends:
                    if other in seen:
                        continue
                    if unit_of(other) or SYNTHESIZED.search(other) or other in self.clock_cells:
                        found.add(self.unit.get(other) or unit_of(other) or TOP_UNIT)
                    else:
                        seen.add(other)
                        pending.append(other)
        return found


def breakdown(activity, out, design, energies, toggles, duration, seconds, flop_total):
    """Split the power of one activity by unit and kind; return its figures."""
    instances = read_instances(out / "instances.tsv")
    pins = read_pins(out / "pins.tsv")
    report_total = read_report_total(out / "power.txt")

    # Check that the timer took the simulation's activity at enough pins
    origins = defaultdict(int)
    for name, (direction, _, _, origin) in pins.items():
        if "/" in name:
            origins[origin] += 1
    annotated = origins.get("saif", 0) + origins.get("user", 0)
    clocked = origins.get("clock", 0)
    counted = sum(origins.values()) - clocked - origins.get("constant", 0)
    share = annotated / counted if counted else 0.0
    say(f"{activity}: {sum(origins.values())} cell pins, {annotated} with simulated activity, "
        f"{clocked} with the clock's own, " + ", ".join(f"{count} {origin}" for origin, count in sorted(
            origins.items()) if origin not in ("saif", "user", "clock")))
    if 100 * share < MIN_ANNOTATED:
        raise Failure(f"{activity}: {100 * share:.1f}% of the pins that the timer takes from annotation got "
                      f"activity from the simulation, fewer than {MIN_ANNOTATED:.0f}%")

    # Check the netlist against the layout
    missing = [name for name in design.instances if name not in instances]
    if missing:
        raise Failure(f"{activity}: {len(missing)} netlist instances are not in the layout, such as {missing[0]}")

    # Split each instance
    table = defaultdict(float)
    served_by = defaultdict(float)
    sram_buffers = []
    register_nets = 0.0
    sram_rows = []
    instance_total = 0.0
    for name, (master, internal, switching, leakage, total) in instances.items():
        instance_total += total
        unit = design.unit.get(name, OTHER_UNIT)
        table[(unit, "leakage")] += leakage
        if MACRO.match(master):
            clock_power = 0.0
            for pin, (rise, fall) in energies[master].items():
                density = pins[f"{name}/{pin}"][1]
                clock_power += density * (rise + fall) / 2 * 1e-12
            dynamic = internal + switching
            if clock_power > internal * (1 + 1e-6):
                raise Failure(f"{activity}: {name}: clock pin power {clock_power:.3e} W above the "
                              f"instance's internal power {internal:.3e} W")
            access = max(0.0, dynamic - clock_power)
            table[(unit, "sram_clock")] += clock_power
            table[(unit, "sram_access")] += access
            sram_rows.append((name, master, unit, clock_power, access, leakage))
        elif name in design.clock_cells:
            table[(unit, "clock_tree")] += internal + switching
            if unit == CLOCK_UNIT:
                served, flops, macro_pins = design.below[name]
                served_by[next(iter(served)) if len(served) == 1 else "several units"] += total
                if macro_pins and not flops:
                    sram_buffers.append(total)
        elif REGISTER.match(master):
            table[(unit, "registers")] += internal
            table[(unit, "combinational")] += switching
            register_nets += switching
        else:
            table[(unit, "combinational")] += internal + switching

    if abs(instance_total - report_total) > 1e-3 * report_total:
        raise Failure(f"{activity}: instances add up to {instance_total:.6e} W against the report's "
                      f"{report_total:.6e} W")

    # Enable duty and clock toggles of each SRAM, from the simulation
    port_toggles = toggles.get(("", "clk"))
    if not port_toggles:
        raise Failure(f"{activity}: the SAIF file has no clk port")
    srams = []
    for name, master, unit, clock_power, access, leakage in sorted(sram_rows):
        enables = {}
        for pin in MACRO_ENABLES:
            if (name, pin) in toggles:
                enables[pin] = toggles[(name, pin)][0] / duration
        clocks = {}
        for pin, _ in design.macro_clock_pins.get(name, []):
            if (name, pin) not in toggles:
                raise Failure(f"{activity}: no simulated activity at {name}/{pin}")
            clocks[pin] = toggles[(name, pin)][1] / port_toggles[1]
        srams.append({"instance": name, "master": master, "unit": unit, "enable_duty": enables,
                      "clock_toggle_share": clocks, "clock_mw": 1e3 * clock_power, "access_mw": 1e3 * access,
                      "leakage_mw": 1e3 * leakage})

    # Clock gates: their flops and the share of edges that they pass
    gates = []
    for name, role in sorted(design.clock_cells.items()):
        if role != "gate":
            continue
        flops = sum(1 for gate in design.flop_gate.values() if gate == name)
        clock_in = toggles.get((name, "CLK"))
        clock_out = toggles.get((name, "GCLK"))
        if not clock_in or not clock_out:
            raise Failure(f"{activity}: no simulated activity at the clock pins of {name}")
        gates.append({"gate": name, "unit": design.unit[name], "flops": flops,
                      "passed": clock_out[1] / clock_in[1] if clock_in[1] else 0.0})
    gated = sum(gate["flops"] for gate in gates)
    passed = sum(gate["flops"] * gate["passed"] for gate in gates)
    weighted = passed / gated if gated else 0.0
    edges = (flop_total - gated + passed) / flop_total if flop_total else 0.0

    return {"table": {f"{unit}\t{kind}": 1e3 * value for (unit, kind), value in table.items()},
            "total_mw": 1e3 * instance_total, "report_total_mw": 1e3 * report_total, "window_ns": seconds * 1e9,
            "pins": dict(origins), "annotated_share": share,
            "served": {key: 1e3 * value for key, value in served_by.items()},
            "register_output_nets_mw": 1e3 * register_nets,
            "sram_only_buffers_mw": 1e3 * sum(sram_buffers),
            "sram_only_buffer_count": len(sram_buffers),
            "srams": srams, "gates": gates, "flops": flop_total, "gated_flops": gated,
            "gated_pass_weighted": weighted, "flop_edges_share": edges}


def toggling_pins(design, toggles, cycles):
    """Count the data outputs that keep toggling in a run, by unit, and list the busiest.

    Reset and the first cycles after it move many outputs once or twice, so
    only outputs with more than one transition in a thousand cycles, and more
    than four, count.
    """
    least = max(4, cycles / 1000)
    counts = defaultdict(int)
    busiest = []
    for (instance, pin), (_, transitions) in toggles.items():
        if transitions <= least or instance in design.clock_cells or pin not in design.output_pins.get(instance, ()):
            continue
        counts[design.unit.get(instance, OTHER_UNIT)] += 1
        busiest.append((transitions, f"{instance}/{pin}"))
    busiest.sort(reverse=True)
    return dict(counts), [(name, count / cycles) for count, name in busiest[:12]]


def unit_order(figures):
    totals = defaultdict(float)
    for key, value in figures["table"].items():
        totals[key.split("\t")[0]] += value
    fixed = [CLOCK_UNIT, TOP_UNIT, OTHER_UNIT]
    ordered = sorted((unit for unit in totals if unit not in fixed), key=lambda unit: -totals[unit])
    return ordered + [unit for unit in fixed if unit in totals], totals


def unit_table(figures, lines):
    units, totals = unit_order(figures)
    header = f"{'unit':<24}" + "".join(f"{KIND_TITLES[kind]:>15}" for kind in KINDS) + f"{'total':>10}"
    lines.append(header)
    lines.append("-" * len(header))
    column = defaultdict(float)
    for unit in units:
        row = f"{unit:<24}"
        for kind in KINDS:
            value = figures["table"].get(f"{unit}\t{kind}", 0.0)
            column[kind] += value
            row += f"{value:>15.3f}"
        lines.append(row + f"{totals[unit]:>10.3f}")
    lines.append("-" * len(header))
    lines.append(f"{'total':<24}" + "".join(f"{column[kind]:>15.3f}" for kind in KINDS)
                 + f"{sum(column.values()):>10.3f}")
    lines.append("")
    return column


def write_report(args, results, design, energies, out):
    lines = [f"Power breakdown of {args.layout}",
             f"netlist {args.netlist}",
             f"parasitics {'from ' + str(args.spef) if args.spef else 'estimated from placement'}",
             f"constraints {args.sdc}, typical corner, figures in mW", ""]
    for activity, figures in results.items():
        lines.append(f"{activity.capitalize()}: {figures['window_ns']:,.3f} ns from the start of the run "
                     f"({figures['window_ns'] / args.period_ns:,.1f} cycles of {args.period_ns} ns), "
                     f"instances {figures['total_mw']:.3f} mW, report_power {figures['report_total_mw']:.3f} mW")
        origins = ", ".join(f"{origin} {count}" for origin, count in sorted(figures["pins"].items()))
        lines.append(f"pins with simulated activity: {100 * figures['annotated_share']:.2f}% of those the timer "
                     f"annotates; {origins}")
        lines.append("")
        unit_table(figures, lines)
        lines.append(f"Registers' output nets, in combinational: {figures['register_output_nets_mw']:.3f} mW")
        lines.append(f"Clock buffers that drive SRAM clock pins alone: {figures['sram_only_buffer_count']} cells, "
                     f"{figures['sram_only_buffers_mw']:.3f} mW")
        lines.append("Clock tree cells at top level, by the unit of the sinks below them:")
        for key, value in sorted(figures["served"].items(), key=lambda item: -item[1]):
            lines.append(f"  {key:<30}{value:>10.3f}")
        lines.append("")

        lines.append(f"SRAMs ({activity}): enable duty and clock pin toggles as shares of the run's cycles")
        lines.append(f"{'instance':<52}{'enables':<34}{'clock toggles':<22}{'clock':>8}{'access':>8}{'leakage':>8}")
        for sram in figures["srams"]:
            enables = " ".join(f"{pin} {100 * duty:.1f}%" for pin, duty in sram["enable_duty"].items())
            clocks = " ".join(f"{pin} {100 * share:.1f}%" for pin, share in sram["clock_toggle_share"].items())
            lines.append(f"{sram['instance']:<52}{enables:<34}{clocks:<22}{sram['clock_mw']:>8.3f}"
                         f"{sram['access_mw']:>8.3f}{sram['leakage_mw']:>8.3f}")
        lines.append("")

        gates = figures["gates"]
        lines.append(f"Clock gates ({activity}): {len(gates)} gates, {figures['gated_flops']} of "
                     f"{figures['flops']} flops behind them ({100 * figures['gated_flops'] / figures['flops']:.1f}%), "
                     f"{100 * figures['gated_pass_weighted']:.1f}% of their edges passed, weighted by flops; "
                     f"the flops see {100 * figures['flop_edges_share']:.1f}% of the clock's edges")
        for gate in gates:
            lines.append(f"  {gate['gate']:<60}{gate['flops']:>6} flops {100 * gate['passed']:>6.1f}% passed")
        lines.append("")

        if "toggling" in figures:
            lines.append(f"Data outputs with more than one transition in a thousand cycles ({activity}), by unit:")
            for unit, count in sorted(figures["toggling"].items(), key=lambda item: -item[1]):
                lines.append(f"  {unit:<30}{count:>8}")
            lines.append("  busiest, in transitions a cycle:")
            for name, rate in figures["busiest"]:
                lines.append(f"    {name:<70}{rate:>8.3f}")
            lines.append("")

    lines.append("Assignment of the cells that the flow added at top level:")
    hows = defaultdict(int)
    for name, how in design.how.items():
        hows[(how, design.unit[name] if how in ("clock tree", "several units or ports") else "a unit")] += 1
    for (how, unit), count in sorted(hows.items()):
        lines.append(f"  {count:>6} by {how} to {unit}")
    lines.append("SRAM clock pin energy from the views (pJ a rise, a fall):")
    for master, pins in sorted(energies.items()):
        lines.append("  " + master + " " + ", ".join(f"{pin} {rise:.3f} {fall:.3f}" for pin, (rise, fall)
                                                       in pins.items()))
    if design.other_clock_loads:
        lines.append(f"Clock net loads that are no repeater, gate, register or SRAM: "
                     f"{len(design.other_clock_loads)}, such as {design.other_clock_loads[0]}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")

    # Table by unit and kind for every activity
    rows = ["activity\tunit\tkind\tmW"]
    for activity, figures in results.items():
        for key, value in sorted(figures["table"].items()):
            rows.append(f"{activity}\t{key}\t{value:.6f}")
    (out / "breakdown.tsv").write_text("\n".join(rows) + "\n")
    (out / "figures.json").write_text(json.dumps(results, indent=1) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, type=Path, help="DEF, or a database that openroad reads")
    parser.add_argument("--netlist", required=True, type=Path, help="netlist of the same layout")
    parser.add_argument("--spef", type=Path, help="parasitics; else estimated from placement")
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow/constraints/func.sdc")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters, for LEF and Liberty")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs a file list with SAIF: CMD FILE_LIST TOP DIR SAIF ...")
    parser.add_argument("--workload", default="+test=workload +seed=1", help="plusargs of the workload run")
    parser.add_argument("--workload-saif", type=Path, help="SAIF file to take instead of simulating the workload")
    parser.add_argument("--workload-scope", default="power_workload_tb/bench/dut")
    parser.add_argument("--idle-cycles", type=int, default=10000, help="idle cycles after reset; 0 for no idle run")
    parser.add_argument("--period-ns", type=float, default=0.667)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, default=ROOT / "build/power-breakdown")
    args = parser.parse_args()
    for name in ("layout", "netlist", "spef", "sdc", "workload_saif", "out"):
        if getattr(args, name):
            setattr(args, name, getattr(args, name).resolve())
    args.out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    jobs, sessions = {}, {}

    try:
        for path in (args.layout, args.netlist, args.sdc) + ((args.spef,) if args.spef else ()):
            if not path.exists():
                raise Failure(f"no file at {path}")

        # Read the netlist and write its models
        instances = scan_shift.read_netlist(args.netlist)
        masters = {master for master, _ in instances.values()}
        flavors = cell_flavors(masters)
        say(f"read {args.netlist}: {len(instances)} instances, {len(masters)} masters, "
            f"flavors {' '.join(FLAVORS[flavor] for flavor in flavors)}")
        models = write_models(masters, args.out / "models")
        directions = port_directions(models)
        unknown = sorted(master for master in masters if master not in directions)
        if unknown:
            raise Failure(f"no model for {len(unknown)} masters, such as {unknown[0]}")
        design = Design(instances, directions)
        flops = sum(1 for master, _ in instances.values() if REGISTER.match(master))
        say(f"clock tree: {sum(1 for role in design.clock_cells.values() if role == 'repeater')} repeaters, "
            f"{sum(1 for role in design.clock_cells.values() if role == 'gate')} gates, "
            f"{len(design.flop_gate)} of {flops} flops and "
            f"{sum(len(pins) for pins in design.macro_clock_pins.values())} SRAM clock pins reached")
        if len(design.flop_gate) != flops:
            raise Failure(f"the clock reaches {len(design.flop_gate)} of {flops} flops")

        # Write the libraries, with the macro views copied for the timer
        views = args.out / "liberty"
        views.mkdir(exist_ok=True)
        libraries = typical_libraries(flavors)
        energies = {}
        for macro in args.macros:
            source = LIB_DIR / f"{macro}.lib"
            cuts = macro_view_copy(source, views / f"{macro}.lib")
            energies[macro] = clock_pin_energy(source)
            libraries.append(views / f"{macro}.lib")
            say(f"{macro}: {cuts} output timing groups left out of the timer's copy, clock pins " +
                ", ".join(f"{pin} {rise:.3f} pJ a rise and {fall:.3f} pJ a fall"
                          for pin, (rise, fall) in energies[macro].items()))
        lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors]
        lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in args.macros]

        # Simulate both activities side by side
        activities = ["workload"] + (["idle"] if args.idle_cycles > 0 else [])
        saifs = {}
        for activity in activities:
            given = args.workload_saif if activity == "workload" else None
            if given:
                saifs[activity] = (given, args.workload_scope)
                say(f"{activity}: activity from {given}, not simulated")
                continue
            jobs[activity] = simulate(args, activity, models, args.out / "sim" / activity)
            scope = args.workload_scope if activity == "workload" else "power_idle_tb/dut"
            saifs[activity] = (jobs[activity][2], scope)
        for activity, (job, log, saif, passed) in jobs.items():
            finish_simulation(activity, job, log, saif, passed, start)

        # Keep the design's scope of each SAIF file and start the timer on it
        toggles = {}
        for activity in activities:
            saif, scope = saifs[activity]
            trimmed = args.out / activity / "design.saif"
            trimmed.parent.mkdir(parents=True, exist_ok=True)
            toggles[activity] = extract_scope(saif, scope, trimmed)
            say(f"{activity}: {len(toggles[activity][0])} nets of {scope} from {saif}, "
                f"{toggles[activity][2] * 1e9:,.3f} ns")
            sessions[activity] = start_session(args, activity, trimmed, scope.split("/")[-1], libraries, lefs,
                                               args.out / activity)
        for activity, (job, log) in sessions.items():
            finish_session(activity, job, log, args.out / activity, start)

        # Split the power
        results = {}
        for activity in activities:
            values, duration, seconds = toggles[activity]
            figures = breakdown(activity, args.out / activity, design, energies, values, duration, seconds, flops)
            if activity == "idle":
                cycles = seconds * 1e9 / args.period_ns
                figures["toggling"], figures["busiest"] = toggling_pins(design, values, cycles)
            results[activity] = figures
        lines = write_report(args, results, design, energies, args.out)
        print("\n".join(lines))
        say(f"wrote {args.out / 'report.txt'}, {args.out / 'breakdown.tsv'} and {args.out / 'figures.json'}")
    except (Failure, KeyboardInterrupt) as failure:
        # Stop the other simulation or timer session, with the compiler it may have started
        # The children run in sessions of their own, so an interrupt does not reach them.
        for job in [entry[0] for entry in list(jobs.values()) + list(sessions.values())]:
            if job.poll() is None:
                os.killpg(job.pid, signal.SIGKILL)
                job.wait()
        say(f"FAIL {failure or 'interrupted'}")
        say(f"FAIL after {time.time() - start:.0f} s")
        return 1

    # Verdict
    # Seen to fail on the SAIF of an idle run of the synthesized netlist of
    # release 1.4 read on its routed layout: 78.5% of 440,201 pins got
    # activity from the simulation, and the timer stopped before report_power.
    say(f"PASS in {time.time() - start:.0f} s: workload {results['workload']['total_mw']:.3f} mW"
        + (f", idle {results['idle']['total_mw']:.3f} mW" if "idle" in results else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
