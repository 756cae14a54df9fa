#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from types import SimpleNamespace

LEVELS = ["sampler_partition", "bohorok_tex"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INPUT_PINS = re.compile(r"^([A-E]\d?|CLK|ENA|SE|SI|RESETN|SETN|CI)$")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
FLOP_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
SPACER_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE)")
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
REPAIR_NAME = re.compile(r"(^|/)(input|output|wire|load_slew|max_length|rebuffer|split|clone|fanout)\d+$")
WRAPPER_TYPE = re.compile(r"^(clock_gate|sync_2ff|reset_sync|sram_\w+)$")

CLOCK_ROOT = "clock tree ahead of the gates"
SHARED = "not attributable: buffers on nets of several units"
STATED = "stated macro power (limits)"

KIND_ORDER = ["SRAM internal", "SRAM switching", "SRAM leakage", "SRAM stated", "hardened copies",
              "clock buffers", "clock gates", "flops", "hold cells", "repair buffers", "other logic",
              "fill, taps, ties"]
KIND_LABELS = {
    "SRAM internal": "SRAMs, internal power",
    "SRAM switching": "SRAMs, switching power",
    "SRAM leakage": "SRAMs, leakage",
    "SRAM stated": "SRAMs, stated macro power",
    "hardened copies": "hardened partitions, own runs",
    "clock buffers": "clock buffers and inverters",
    "clock gates": "clock gates (ICG)",
    "flops": "flops and latches",
    "hold cells": "hold cells",
    "repair buffers": "repair buffers",
    "other logic": "other logic",
    "fill, taps, ties": "fill, taps and ties",
}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def must_exist(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# inputs
def read_report(path):
    with open(must_exist(path)) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            fail(f"{path} is not parsed: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing or "top" not in report:
        fail(f"{path} lacks {', '.join(missing) or 'the top name'}")
    return report["top"], {name: float(figures[name]) for name in FIGURES}


def read_instances(path):
    rows = []
    with open(must_exist(path)) as stream:
        text = stream.read()
    lines = text.split("\n")
    if lines[-1] != "":
        fail(f"{path} line {len(lines)} is cut short")
    if lines[0].split("\t") != HEADER:
        fail(f"{path} does not begin with the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path} line {number} is not parsed: {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path} line {number}: the parts do not add up to the total")
        rows.append((fields[0], fields[1], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_limits(path):
    with open(must_exist(path), "rb") as stream:
        try:
            limits = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} is not parsed: {error}")
    return {cell: float(value) for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}


def clock_ports(path):
    with open(must_exist(path)) as stream:
        ports = re.findall(r"create_clock\b.*\[get_ports \{?([^}\]\s]+)\}?\]", stream.read())
    if not ports:
        fail(f"{path} creates no clock on a port")
    return ports


def session_files(path):
    with open(must_exist(path)) as stream:
        text = stream.read()
    libs = re.search(r"set ::so::libs \[list (.*)\]\n", text)
    annotate = re.search(r'set ::so::annotate "([^"]+)"', text)
    if not libs or not annotate:
        fail(f"{path} names no Liberty list or activity file")
    return re.findall(r'"([^"]+)"', libs.group(1)), annotate.group(1)


def read_activity(path):
    activity = {}
    with open(must_exist(path)) as stream:
        for line in stream:
            found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
            if found:
                name = found.group(1).replace("\\[", "[").replace("\\]", "]")
                activity[name] = float(found.group(2))
    return activity


# liberty groups as nested lists of (name, argument, body or value)
def liberty_groups(text):
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.sub(r"/\*.*?\*/|\\\n", " ", text, flags=re.S))
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                while tokens[position] != ";":
                    position += 1
                position += 1
                items.append((name, None, value))
                continue
            end = tokens.index(")", position)
            argument = " ".join(token.strip('"') for token in tokens[position + 1:end] if token != ",")
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                items.append((name, argument, group()))
                position += 1
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append((name, argument, None))
        return items

    return group()


def attribute(items, name):
    return next((value for key, argument, value in items if key == name and argument is None), None)


def subgroups(items, name):
    return [(argument, body) for key, argument, body in items if key == name and isinstance(body, list)]


def table_values(body):
    text = " ".join(argument for key, argument, _ in body if key == "values" and argument)
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


# clock pin, energy of one rising and one falling edge (pJ) and outputs of each macro cell
def macro_views(libraries, cells):
    views = {}
    for path in libraries:
        if path.endswith(".gz") or not os.path.isfile(path):
            continue
        with open(path) as stream:
            text = stream.read()
        name = re.match(r"\s*library\s*\(\s*\"?(\w+)", text)
        if not name or name.group(1) not in cells:
            continue
        library = subgroups(liberty_groups(text), "library")
        if not library:
            continue
        library = library[0][1]
        if attribute(library, "voltage_unit") != "1V" or not any(
                key == "capacitive_load_unit" and argument.replace(" ", "") == "1pf"
                for key, argument, _ in library):
            fail(f"{path}: energy is not in V times pF")
        for cell, body in subgroups(library, "cell"):
            if cell not in cells:
                continue
            outputs = set()
            clock = None
            for kind in ("pin", "bus"):
                for pin, pin_body in subgroups(body, kind):
                    if attribute(pin_body, "direction") == "output":
                        outputs.add(pin)
                    if attribute(pin_body, "clock") == "true":
                        clock = (pin, pin_body)
            if clock is None:
                fail(f"{path}: {cell} has no clock pin")
            edges = {}
            for _, power in subgroups(clock[1], "internal_power"):
                for edge in ("rise_power", "fall_power"):
                    for _, table in subgroups(power, edge):
                        values = table_values(table)
                        # the kit's views give one energy at every slew, so no slew is looked up
                        if not values or max(values) != min(values):
                            fail(f"{path}: {cell} {edge} on {clock[0]} varies with slew")
                        edges[edge] = values[0]
            if len(edges) != 2:
                fail(f"{path}: {cell} lacks rise or fall power on {clock[0]}")
            views[cell] = {"clock": clock[0], "energy_pj": edges["rise_power"] + edges["fall_power"],
                           "outputs": outputs}
    missing = sorted(set(cells) - set(views))
    if missing:
        fail(f"no macro view in the power session for {', '.join(missing)}")
    return views


# netlists
class Netlist:
    def __init__(self):
        self.top = None
        self.instances = {}
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text.strip("{}")
    return [net.strip().lstrip("\\") for net in text.split(",") if net.strip()]


def read_netlist(path, directions):
    netlist = Netlist()
    with open(must_exist(path)) as stream:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", stream.read(), flags=re.S)
    statements = text.split(";")
    header = re.match(r"\s*module\s+(\S+?)\s*\(", statements[0])
    if not header:
        fail(f"{path} does not begin with a module")
    netlist.top = header.group(1)
    for statement in statements[1:]:
        words = statement.split(None, 1)
        if not words or words[0] in ("wire", "endmodule"):
            continue
        if words[0] in ("input", "output", "inout"):
            continue
        if words[0] == "assign":
            if not re.match(r"\s*\S+\s*=\s*\S+\s*$", words[1]):
                fail(f"{path}: assignment not parsed: {statement.strip()[:80]!r}")
            continue
        found = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            fail(f"{path}: statement not parsed: {statement.strip()[:80]!r}")
        cell, name, connections = found.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", connections):
            pins[pin.group(1)] = split_nets(pin.group(2))
        if re.sub(r"\.(\w+)\(([^()]*)\)|[\s,]", "", connections):
            fail(f"{path}: connections of {name} not parsed")
        netlist.instances[name] = (cell, pins)
        for pin, nets in pins.items():
            if cell in directions:
                output = pin in directions[cell]
            elif pin in OUTPUT_PINS:
                output = True
            elif INPUT_PINS.match(pin):
                output = False
            else:
                fail(f"{path}: pin {pin} of {cell} has no known direction")
            for net in nets:
                if output:
                    netlist.drivers[net] = name
                    netlist.outputs[name].append(net)
                else:
                    netlist.sinks[net].append((name, pin))
                    netlist.inputs[name].append(net)
    return netlist


def read_outputs(path):
    with open(must_exist(path)) as stream:
        text = stream.read()
    return {name.lstrip("\\") for name in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, re.M)}


# module instances of the synthesized netlist, by their path below the top, and the top's own cells
def read_hierarchy(path, top):
    with open(must_exist(path)) as stream:
        text = stream.read()
    modules = {}
    for kind, instance in re.findall(r"^module \\(\w+)\$" + re.escape(top) + r"\.(\S+)", text, re.M):
        modules[instance] = kind
    start = re.search(r"^module " + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        fail(f"{path} has no module {top}")
    body = text[start.end():text.index("\nendmodule", start.end())]
    cells = {name.lstrip("\\") for name in re.findall(r"^\s*\S+\s+(\\\S+|[\w$]+)\s*\(", body, re.M)}
    return modules, cells


# clock buffers from the clock ports through buffers, inverters and gates, each with its nearest gate
def trace_clocks(netlist, ports):
    buffers = {}
    pending = [(port, None) for port in ports]
    seen = set()
    while pending:
        net, gate = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.sinks.get(net, []):
            cell, pins = netlist.instances[name]
            if cell.startswith("ICG") and pin == "CLK":
                pending += [(output, name) for output in pins.get("GCLK", [])]
            elif CLOCK_CELL.match(cell) and pin == "A":
                buffers[name] = gate
                pending += [(output, gate) for output in pins.get("Y", [])]
    return buffers


def unit_of(level, name):
    parts = name.split("/")[:-1]
    if not parts or parts[0] not in level.modules:
        return None
    if WRAPPER_TYPE.match(level.modules[parts[0]]):
        return level.own
    if len(parts) > 1:
        kind = level.modules.get(parts[0] + "." + parts[1])
        if kind and not WRAPPER_TYPE.match(kind):
            group = re.sub(r"\[\d+\]", "[*]", parts[1])
            return f"{parts[0]}/{group} ({kind})"
    return parts[0]


# a clock buffer belongs where its nearest gate does
def owner(level, name):
    if name in level.hardened:
        return name
    if name in level.clock_buffers:
        gate = level.clock_buffers[name]
        return owner(level, gate) if gate else CLOCK_ROOT
    unit = unit_of(level, name)
    if unit:
        return unit
    if name in level.own_cells:
        return level.own
    return None


# a repair or hold cell goes to the one owner of all its loads, else to its driver's owner
def owner_by_nets(level, name):
    netlist = level.netlist
    loads = set()
    pending = [name]
    seen = {name}
    while pending:
        for net in netlist.outputs[pending.pop()]:
            for sink, _ in netlist.sinks.get(net, []):
                if sink in level.hardened or sink in seen:
                    continue
                found = owner(level, sink)
                if found:
                    loads.add(found)
                else:
                    seen.add(sink)
                    pending.append(sink)
    if len(loads) == 1:
        return loads.pop()

    seen = {name}
    while len(netlist.inputs[name]) == 1:
        driver = netlist.drivers.get(netlist.inputs[name][0])
        if driver is None or driver in level.hardened or driver in seen:
            return None
        found = owner(level, driver)
        if found:
            return found
        seen.add(driver)
        name = driver
    return None


def kind_of(level, name, cell):
    if cell.startswith("fakeram"):
        return "SRAM"
    if name in level.hardened:
        return "hardened copies"
    if name in level.clock_buffers:
        return "clock buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if FLOP_CELL.match(cell):
        return "flops"
    if HOLD_NAME.search(name) or cell.startswith("HB"):
        return "hold cells"
    if SPACER_CELL.match(cell):
        return "fill, taps, ties"
    if REPAIR_NAME.search(name):
        return "repair buffers"
    return "other logic"


def load_level(arguments, name, reports):
    level = SimpleNamespace(name=name)
    folder = os.path.join(arguments.build, "signoff", name)
    power = os.path.join(folder, "power")
    level.report = arguments.report.get(name, os.path.join(folder, "report.json"))
    level.table = arguments.instances.get(name, os.path.join(power, "instances.tsv"))
    level.top, level.figures = reports[name]
    level.own = f"{level.top} own logic"
    level.rows = read_instances(level.table)
    level.stated_mw = read_limits(os.path.join(arguments.limits, f"{name}.limits.toml"))

    # hardened blocks
    cells = {row[1] for row in level.rows}
    level.blocks = {reports[other][0]: reports[other][1] for other in reports
                    if other != name and reports[other][0] in cells}
    level.hardened = {row[0] for row in level.rows if row[1] in level.blocks}

    # macro views and activity of the power session
    libraries, annotate = session_files(os.path.join(power, "power.tcl"))
    level.views = macro_views(libraries, sorted({cell for cell in cells if cell.startswith("fakeram")}))
    level.activity = read_activity(annotate)

    # netlists
    directions = {cell: view["outputs"] for cell, view in level.views.items()}
    for block in level.blocks:
        directions[block] = read_outputs(os.path.join(arguments.build, block, "6_final.v"))
    level.netlist = read_netlist(os.path.join(arguments.build, name, "6_final.v"), directions)
    if level.netlist.top != level.top:
        fail(f"the netlist of {name} holds {level.netlist.top}")
    differing = sorted({row[0] for row in level.rows} ^ set(level.netlist.instances))
    if differing:
        fail(f"{level.table} and the netlist differ in {len(differing)} instances, first {differing[0]}")
    level.modules, level.own_cells = read_hierarchy(os.path.join(arguments.build, name, "1_synth.v"), name)
    level.clock_buffers = trace_clocks(level.netlist, clock_ports(os.path.join(power, "mode.sdc")))
    return level


# sums by kind and by unit
def summarize(level):
    kinds = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: {"cells": 0, "sram": 0.0, "other": 0.0, "nets": 0.0})
    level.instance_sums = [0.0] * 4
    level.by_nets = [0, 0.0]
    level.sram_rows = []
    for name, cell, internal, switching, leakage, total in level.rows:
        for index, value in enumerate((internal, switching, leakage, total)):
            level.instance_sums[index] += value
        kind = kind_of(level, name, cell)
        if kind == "SRAM":
            kinds["SRAM internal"][0] += 1
            kinds["SRAM internal"][1] += internal
            kinds["SRAM switching"][1] += switching
            kinds["SRAM leakage"][1] += leakage
            level.sram_rows.append((name, cell, internal, switching, leakage))
        elif kind != "hardened copies":
            kinds[kind][0] += 1
            kinds[kind][1] += total
        if kind == "fill, taps, ties" and total == 0.0:
            continue

        unit = owner(level, name)
        by_nets = unit is None
        if by_nets:
            unit = owner_by_nets(level, name) or SHARED
        row = units[unit]
        row["cells"] += 1
        if name in level.hardened:
            block = level.blocks[cell]
            stated = level.stated_mw.get(cell)
            block_power = block["power_mw"] if stated is None else stated
            block_sram = block["macro_power_mw"] if stated is None else 0.0
            row["sram"] += block_sram
            row["other"] += block_power - block_sram
            kinds["hardened copies"][0] += 1
            kinds["hardened copies"][1] += block_power
        elif kind == "SRAM":
            row["sram"] += total
        else:
            row["other"] += total
        if by_nets and unit != SHARED:
            row["nets"] += total
            level.by_nets[0] += 1
            level.by_nets[1] += total

    stated = [level.stated_mw[row[1]] for row in level.sram_rows if row[1] in level.stated_mw]
    if stated:
        kinds["SRAM stated"] = [len(stated), sum(stated)]
        units[STATED]["sram"] += sum(stated)
    level.kinds = kinds
    level.units = units


# the clock pin's part of a macro's internal power comes from its view and the pin's activity,
# and the rest is on the other pins
def sram_breakdown(level):
    rows = []
    for name, cell, internal, switching, leakage in level.sram_rows:
        view = level.views[cell]
        pin = name.replace("/", ".") + "." + view["clock"]
        if pin not in level.activity:
            fail(f"no activity for {pin}")
        clock = view["energy_pj"] * 1e-12 * level.activity[pin] / 2 * 1e3
        stated = level.stated_mw.get(cell, 0.0)
        rows.append((name, cell, clock, internal - clock, switching, leakage, stated,
                     internal + switching + leakage + stated))
    return rows


def check(level):
    figures = level.figures
    sram = sum(value for kind, (_, value) in level.kinds.items() if kind.startswith("SRAM"))
    hardened = level.kinds["hardened copies"][1] if "hardened copies" in level.kinds else 0.0
    stated = level.kinds["SRAM stated"][1] if "SRAM stated" in level.kinds else 0.0
    level.total = level.instance_sums[3] + stated + hardened
    results = []
    for label, ours, theirs in (
            ("internal", level.instance_sums[0], figures["internal_power_mw"]),
            ("switching", level.instance_sums[1], figures["switching_power_mw"]),
            ("leakage", level.instance_sums[2], figures["leakage_power_mw"]),
            ("macro", sram + hardened, figures["macro_power_mw"]),
            ("by kind", sum(value for _, value in level.kinds.values()), figures["power_mw"]),
            ("by unit", sum(row["sram"] + row["other"] for row in level.units.values()), figures["power_mw"]),
            ("total", level.total, figures["power_mw"])):
        difference = (ours - theirs) / theirs if theirs else ours
        results.append((label, ours, theirs, difference, abs(difference) <= TOLERANCE))
    lines = [f"check {level.name}: instances {level.instance_sums[3]:.4f} + stated {stated:.4f} "
             f"+ hardened {hardened:.4f} = {level.total:.4f} mW"]
    for label, ours, theirs, difference, good in results:
        percent = round(100 * difference, 4) + 0.0
        lines.append(f"check {level.name} {label}: {ours:.4f} against sign-off {theirs:.4f} mW "
                     f"({percent:+.4f}%) {'PASS' if good else 'FAIL'}")
    return all(result[4] for result in results), lines


# tables
def render(header, rows, markdown, align):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]

    def line(row):
        parts = [value.ljust(width) if side == "<" else value.rjust(width)
                 for value, width, side in zip(row, widths, align)]
        return "| " + " | ".join(parts) + " |" if markdown else "  ".join(parts).rstrip()

    if markdown:
        rule = "|" + "|".join(("-" * (width + 1) + ":") if side == ">" else "-" * (width + 2)
                              for width, side in zip(widths, align)) + "|"
        return "\n".join([line(header), rule] + [line(row) for row in cells[1:]])
    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, line(header), rule] + [line(row) for row in cells[1:]] + [rule])


def milliwatts(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}%"


def kind_rows(level):
    rows = []
    for kind in KIND_ORDER:
        if kind in level.kinds:
            count, value = level.kinds[kind]
            rows.append((kind, "" if kind in ("SRAM switching", "SRAM leakage") else str(count), value))
    return rows


def report_level(level, markdown):
    total = level.figures["power_mw"]
    out = [f"{level.name} ({level.report})", ""]

    out.append("sign-off figures")
    out.append(render(["figure", "mW", "share"],
                      [[name, milliwatts(level.figures[name]), share(level.figures[name], total)]
                       for name in FIGURES], markdown, "<>>"))
    out.append("")

    out.append("by cell kind")
    rows = [[KIND_LABELS[kind], count, milliwatts(value), share(value, total)]
            for kind, count, value in kind_rows(level)]
    rows.append(["sum", "", milliwatts(sum(row[2] for row in kind_rows(level))), ""])
    out.append(render(["kind", "cells", "mW", "share"], rows, markdown, "<>>>"))
    out.append("")

    out.append("by unit")
    tail = [level.own, CLOCK_ROOT, SHARED, STATED]
    order = sorted(unit for unit in level.units if unit not in tail)
    order += [unit for unit in tail if unit in level.units]
    rows = []
    for unit in order:
        row = level.units[unit]
        value = row["sram"] + row["other"]
        rows.append([unit, str(row["cells"] or ""), milliwatts(row["sram"]), milliwatts(row["other"]),
                     milliwatts(value), share(value, total), milliwatts(row["nets"])])
    out.append(render(["unit", "cells", "SRAM mW", "other mW", "total mW", "share", "by nets mW"],
                      rows, markdown, "<>>>>>>"))
    out.append(f"placed in a unit by their nets: {level.by_nets[0]} repair and hold cells, "
               f"{milliwatts(level.by_nets[1])} mW")
    out.append("")

    out.append("SRAM power by part")
    rows = []
    sums = [0.0] * 6
    for name, cell, *values in sram_breakdown(level):
        sums = [a + b for a, b in zip(sums, values)]
        rows.append([name, cell] + [milliwatts(value) for value in values])
    rows.append(["sum", ""] + [milliwatts(value) for value in sums])
    out.append(render(["instance", "cell", "clock pin", "other pins", "switching", "leakage", "stated",
                       "total mW"], rows, markdown, "<<>>>>>>"))
    out.append("")
    return "\n".join(out)


def summary(levels, markdown):
    header = ["power by kind"]
    for level in levels:
        header += [f"{level.name} mW", "share"]
    rows = []
    for kind in KIND_ORDER:
        if kind == "fill, taps, ties" or not any(kind in level.kinds for level in levels):
            continue
        row = [KIND_LABELS[kind]]
        for level in levels:
            value = level.kinds[kind][1] if kind in level.kinds else 0.0
            row += [milliwatts(value), share(value, level.figures["power_mw"])]
        rows.append(row)
    row = ["total"]
    for level in levels:
        row += [milliwatts(level.figures["power_mw"]), "100.0%"]
    rows.append(row)
    return render(header, rows, markdown, "<" + ">" * (len(header) - 1))


def parse_pairs(values, option):
    pairs = {}
    for value in values or []:
        name, separator, path = value.partition("=")
        if not separator or name not in LEVELS:
            fail(f"{option} takes LEVEL=PATH, with LEVEL one of {', '.join(LEVELS)}")
        pairs[name] = path
    return pairs


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="power by sign-off group, cell kind and unit")
    parser.add_argument("build", help="build folder of make signoff")
    parser.add_argument("--limits", default=os.path.join(here, "..", "signoff"),
                        help="folder of the limits files")
    parser.add_argument("--report", action="append", metavar="LEVEL=PATH", help="report.json of a level")
    parser.add_argument("--instances", action="append", metavar="LEVEL=PATH", help="instances.tsv of a level")
    parser.add_argument("--markdown", action="store_true", help="Markdown tables instead of reStructuredText")
    arguments = parser.parse_args()

    try:
        arguments.report = parse_pairs(arguments.report, "--report")
        arguments.instances = parse_pairs(arguments.instances, "--instances")
        reports = {}
        for name in LEVELS:
            reports[name] = read_report(arguments.report.get(
                name, os.path.join(arguments.build, "signoff", name, "report.json")))
        levels = []
        passed = True
        for name in LEVELS:
            level = load_level(arguments, name, reports)
            summarize(level)
            print(report_level(level, arguments.markdown))
            good, lines = check(level)
            print("\n".join(lines))
            print()
            passed = passed and good
            levels.append(level)
        print(summary(levels, arguments.markdown))
        print()
    except Failure as failure:
        print(f"power_table: FAIL, {failure}")
        sys.exit(1)
    print(f"power_table: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
