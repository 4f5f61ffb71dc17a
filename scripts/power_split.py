#!/usr/bin/env python3
"""Sign-off power of one routed level split by group and by kind."""

import argparse
import csv
import gzip
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

GROUPS = ("clock network", "registers", "logic", "hold buffers", "memories", "slices")
KINDS = ("switching", "internal", "leakage", "listed")
COLUMNS = {"internal": "internal_w", "switching": "switching_w", "leakage": "leakage_w", "total": "total_w"}
MEMORY = re.compile(r"^(fakeram|fakeregfile)")
HOLD = re.compile(r"^hold\d*$")
TOLERANCE = 0.001


class InputError(Exception):
    pass


# Netlist
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>[()\[\]{}.,;:=#])",
    re.S,
)


def tokens_of(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind:
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "name", value.replace("\\", "")
            tokens.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise InputError(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")
    return tokens, text


class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens, self.text = tokens_of(path)
        self.index = 0
        self.modules = {}
        while self.index < len(self.tokens):
            self.module()

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise InputError(f"{self.path}:{line}: {message}")

    def take(self, want=None):
        if self.index >= len(self.tokens):
            self.fail("the file ends inside a module")
        kind, value, _ = self.tokens[self.index]
        if want is not None and value != want:
            self.fail(f"expected '{want}', found '{value}'")
        self.index += 1
        return kind, value

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def name(self):
        kind, value = self.take()
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected an index, found '{value}'")
        return int(value)

    def module(self):
        self.take("module")
        name = self.name()
        module = {"ports": {}, "ranges": {}, "instances": {}, "aliases": []}
        self.modules[name] = module
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.name()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                module["aliases"].extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        _, word = self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.name()
            if bits:
                module["ranges"][name] = bits
            if word != "wire":
                module["ports"][name] = word
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def bits_of(self, module, name):
        if name not in module["ranges"]:
            return [name]
        high, low = module["ranges"][name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, module):
        """The nets of one connection, most significant first; None for a constant bit."""
        word = self.peek()
        if word == ")":
            return []
        if word == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.expression(module))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return nets
        kind, value = self.take()
        if kind == "number":
            if "'" not in value:
                self.fail(f"unsized constant '{value}' in a connection")
            return [None] * int(value.split("'")[0])
        if kind != "name":
            self.fail(f"unexpected '{value}' in a connection")
        if self.peek() != "[":
            return self.bits_of(module, value)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        self.take("]")
        return [f"{value}[{high}]"]

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {cell}")
        name = self.name()
        if name in module["instances"]:
            self.fail(f"instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.fail(f"expected ',' or ')' after pin {pin} of {name}")
        self.take(")")
        self.take(";")
        module["instances"][name] = (cell, pins)

    def top(self, expected):
        if expected not in self.modules:
            raise InputError(f"{self.path}: no module {expected}, the netlist holds {sorted(self.modules)}")
        module = self.modules[expected]
        nested = sorted({cell for cell, _ in module["instances"].values() if cell in self.modules})
        if nested:
            raise InputError(f"{self.path}: {expected} is not flat, it instantiates {nested}")
        return module


def canonical_nets(module):
    """Nets joined by assign statements, each mapped to one name."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module["aliases"]:
        if left is not None and right is not None:
            parent[find(left)] = find(right)
    return find


# Liberty and LEF
LIBERTY_TOKEN = re.compile(
    r"(?P<open>[A-Za-z_]\w*)\s*\((?P<arguments>[^()]*)\)\s*\{"
    r"|(?P<close>\})"
    r'|(?P<attribute>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)\s*;'
)


def read_liberty(paths):
    """Pin directions and the sequential and clock-gate facts of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt") as library:
                text = library.read()
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise InputError(f"{path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        found = 0
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                group = match.group("open")
                arguments = [word.strip().strip('"') for word in match.group("arguments").split(",")]
                cell = next((entry[2] for entry in reversed(stack) if entry[0] == "cell"), None)
                if group == "cell":
                    cells[arguments[0]] = {"pins": {}, "sequential": None, "clock_gate": False}
                    found += 1
                    stack.append(("cell", arguments, arguments[0]))
                elif group == "pin" and cell:
                    for pin in arguments:
                        cells[cell]["pins"].setdefault(pin, {})
                    stack.append(("pin", arguments, cell))
                else:
                    if group in ("ff", "ff_bank", "latch", "latch_bank") and cell:
                        cells[cell]["sequential"] = group.split("_")[0]
                    stack.append((group, arguments, cell))
            elif match.group("close"):
                if not stack:
                    raise InputError(f"{path}: unbalanced braces")
                stack.pop()
            elif stack:
                group, arguments, cell = stack[-1]
                attribute, value = match.group("attribute"), match.group("value").strip('"').strip()
                if group == "pin":
                    for pin in arguments:
                        cells[cell]["pins"][pin][attribute] = value
                elif group == "cell" and attribute == "clock_gating_integrated_cell":
                    cells[cell]["clock_gate"] = True
        if stack:
            raise InputError(f"{path}: unbalanced braces")
        if not found:
            raise InputError(f"{path}: no cell in this Liberty file")
    for cell in cells.values():
        pins = cell["pins"]
        inputs = [pin for pin, facts in pins.items() if facts.get("direction") == "input"]
        outputs = [pin for pin, facts in pins.items() if facts.get("direction") == "output"]
        cell["outputs"] = outputs
        cell["clock_pins"] = {pin for pin in inputs if pins[pin].get("clock") == "true"}
        cell["gate_clock_pins"] = {pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"}
        function = pins[outputs[0]].get("function", "").replace(" ", "") if len(outputs) == 1 else ""
        cell["buffer_input"] = None
        if len(inputs) == 1 and not cell["sequential"] and not cell["clock_gate"]:
            if function.strip("()") in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                cell["buffer_input"] = inputs[0]
                cell["inverting"] = function.strip("()") != inputs[0]
    return cells


def read_lef_pins(paths):
    """Class and signal pins of every LEF macro."""
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"{path}: {error}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {"class": "", "signals": set()}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[macro]["signals"].add(pin)
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                masters[macro]["signals"].discard(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# Sign-off's data
def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
        figures = report["figures"]
        reported = {"total": float(figures["power_mw"])}
        for kind in ("internal", "switching", "leakage"):
            reported[kind] = float(figures[f"{kind}_power_mw"])
        return report, reported
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(f"{path}: {error}")
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no power figure {error}")


def read_instances(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    rows = {}
    problems = []
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty file")
        missing = [column for column in ("instance", "cell", *COLUMNS.values()) if column not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        where = {column: header.index(column) for column in ("instance", "cell", *COLUMNS.values())}
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            name, cell = fields[where["instance"]], fields[where["cell"]]
            if not name or not cell:
                raise InputError(f"{path}:{number}: no instance or cell name")
            try:
                power = {kind: float(fields[where[column]]) for kind, column in COLUMNS.items()}
            except ValueError:
                raise InputError(f"{path}:{number}: a power field is not a number: {fields}")
            if not all(math.isfinite(value) for value in power.values()):
                raise InputError(f"{path}:{number}: a power field is not finite: {fields}")
            if name in rows:
                raise InputError(f"{path}:{number}: instance {name} appears twice")
            parts = power["internal"] + power["switching"] + power["leakage"]
            if abs(parts - power["total"]) > 1e-6 * abs(power["total"]) + 1e-15:
                problems.append(f"{path}:{number}: total_w of {name} is not the sum of its parts")
            rows[name] = (cell, power)
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows, problems


def read_listed(paths):
    """macro_mw of the [power] tables of sign-off configuration and limits files."""
    listed = {}
    for path in paths:
        try:
            settings = tomllib.loads(Path(path).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"{path}: {error}")
        for cell, value in settings.get("power", {}).get("macro_mw", {}).items():
            if cell in listed:
                raise InputError(f"{path}: macro_mw.{cell} is set twice")
            if not isinstance(value, (int, float)):
                raise InputError(f"{path}: macro_mw.{cell} is not a number")
            listed[cell] = float(value)
    return listed


def read_blocks(entries):
    """Power of each hardened block from its own sign-off run, split as that run reports it."""
    blocks = {}
    for entry in entries:
        cell, separator, folder = entry.partition("=")
        if not separator or not cell or not folder:
            raise InputError(f"--block {entry}: expected CELL=RUN_FOLDER")
        report, reported = read_report(Path(folder) / "report.json")
        if report.get("top") != cell:
            raise InputError(f"{folder}/report.json is a run of {report.get('top')}, not of {cell}")
        split = {kind: reported[kind] for kind in ("internal", "switching", "leakage")}
        split["listed"] = reported["total"] - sum(split.values())
        blocks[cell] = {"name": report.get("name", folder), "power": split, "total": reported["total"]}
    return blocks


# Clock network
def tied_spare(name, pins, find):
    """A spare flop whose clock, data, scan input and scan enable are on its island's tie net."""
    match = re.match(r"spare_(\d+)_flop$", name)
    if not match:
        return False
    tie = find(f"spare_{match.group(1)}_lo")
    return all(len(pins.get(pin, [])) == 1 and pins[pin][0] is not None and find(pins[pin][0]) == tie
               for pin in ("CLK", "D", "SI", "SE"))


def trace_clocks(module, find, ports, liberty, is_macro):
    """Instances on the clock nets from the ports through buffers, inverters and clock gates."""
    loads = defaultdict(list)
    for name, (cell, pins) in module["instances"].items():
        for pin, nets in pins.items():
            for net in nets:
                if net is not None:
                    loads[find(net)].append((name, pin))

    network = {}
    endpoints = Counter()
    clocked = set()
    other = []
    seen = set()
    frontier = []
    for port in ports:
        if module["ports"].get(port) != "input":
            raise InputError(f"clock port {port} is not an input of the netlist")
        frontier.append(find(port))
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell, pins = module["instances"][name]
            if is_macro(cell):
                endpoints["macro pins"] += 1
                clocked.add(name)
                continue
            facts = liberty.get(cell)
            if facts is None:
                other.append(f"{name} ({cell}) pin {pin}, a cell without Liberty")
                continue
            if pin in facts["outputs"]:
                continue
            if facts["clock_gate"] and pin in facts["gate_clock_pins"]:
                network[name] = "clock gates"
            elif facts["buffer_input"] == pin:
                network[name] = "inverters" if facts["inverting"] else "buffers"
            elif facts["sequential"] and pin in facts["clock_pins"]:
                endpoints["register clock pins"] += 1
                clocked.add(name)
                continue
            else:
                other.append(f"{name} ({cell}) pin {pin}")
                continue
            for output in facts["outputs"]:
                frontier.extend(find(driven) for driven in pins.get(output, []) if driven is not None)
    return network, endpoints, clocked, other


# Split
def classify(name, cell, liberty, blocks, network):
    if cell in blocks:
        return "slices"
    if MEMORY.match(cell):
        return "memories"
    facts = liberty.get(cell)
    if facts and facts["sequential"] and not facts["clock_gate"]:
        return "registers"
    if name in network:
        return "clock network"
    if HOLD.match(name):
        return "hold buffers"
    return "logic"


def split_power(arguments):
    run = Path(arguments.run)
    problems = []
    report, reported = read_report(run / "report.json")
    rows, row_problems = read_instances(run / "power" / "instances.tsv")
    problems.extend(row_problems)
    netlist_path = Path(arguments.netlist) if arguments.netlist else run / "layout" / "final.v"
    top = report.get("top")
    if not top:
        raise InputError(f"{run}/report.json names no top")
    module = Netlist(netlist_path).top(top)
    liberty = read_liberty(arguments.liberty)
    masters = read_lef_pins(arguments.lef)
    listed = read_listed(arguments.config)
    blocks = read_blocks(arguments.block)
    instances = module["instances"]

    # Netlist against instances.tsv
    physical = Counter()
    for name, (cell, power) in rows.items():
        if name in instances:
            if instances[name][0] != cell:
                problems.append(f"{name} is {cell} in instances.tsv and {instances[name][0]} in the netlist")
            continue
        master = masters.get(cell)
        if master is None or master["signals"]:
            problems.append(f"{name} ({cell}) is in instances.tsv, not in the netlist")
        elif any(power.values()):
            problems.append(f"physical-only {name} ({cell}) has power in instances.tsv")
        else:
            physical[cell] += 1
    absent = sorted(name for name in instances if name not in rows)
    for name in absent[:10]:
        problems.append(f"{name} ({instances[name][0]}) is in the netlist, not in instances.tsv")
    if len(absent) > 10:
        problems.append(f"{len(absent) - 10} more netlist instances are not in instances.tsv")

    # Views of every cell
    macros = {cell for cell, _ in instances.values() if cell in blocks or MEMORY.match(cell)}
    for cell in sorted({cell for cell, _ in instances.values()} - macros):
        if cell not in liberty and cell not in masters:
            problems.append(f"no Liberty or LEF view of {cell}")
        elif masters.get(cell, {}).get("class", "").startswith("BLOCK"):
            problems.append(f"macro {cell} is neither a memory nor a block given its own run (--block)")
    for cell in sorted(set(blocks) - {cell for cell, _ in instances.values()}):
        problems.append(f"block {cell} has no instance in the netlist")

    # Clock network and its endpoints
    find = canonical_nets(module)
    network, endpoints, clocked, other = trace_clocks(module, find, arguments.clock, liberty, lambda cell: cell in macros)
    for text in other[:10]:
        problems.append(f"a clock net reaches {text}, which is neither a buffer, an inverter, a clock gate nor a clock pin")
    if len(other) > 10:
        problems.append(f"{len(other) - 10} more such pins on clock nets")
    unclocked = sorted(
        name for name, (cell, _) in instances.items()
        if liberty.get(cell, {}).get("sequential") and not liberty[cell]["clock_gate"] and name not in clocked
    )
    # Spare flops are clocked from their island's tie net on purpose
    spares = [name for name in unclocked if tied_spare(name, module["instances"][name][1], find)]
    unclocked = [name for name in unclocked if name not in spares]
    if spares:
        print(f"note: {len(spares)} spare flops with their clock tied low are left out of the clock trace")
    for name in unclocked[:10]:
        problems.append(f"register {name} is clocked from none of {', '.join(arguments.clock)}")
    if len(unclocked) > 10:
        problems.append(f"{len(unclocked) - 10} more registers clocked from no traced clock")

    # Hold buffers as the hold repair names them
    hold_cells = Counter()
    for name, (cell, _) in instances.items():
        if HOLD.match(name):
            if cell not in liberty:
                problems.append(f"{name} is named as a hold buffer, and {cell} has no Liberty to show that it is one")
            elif liberty[cell]["buffer_input"] is None or liberty[cell]["inverting"]:
                problems.append(f"{name} is named as a hold buffer but is {cell}")
            hold_cells[cell] += 1

    # Sums
    table = {group: {kind: 0.0 for kind in KINDS} | {"instances": 0} for group in GROUPS}
    own = {kind: 0.0 for kind in ("internal", "switching", "leakage", "total")}
    registers = Counter()
    for name, (cell, power) in rows.items():
        if name not in instances:
            continue
        group = classify(name, cell, liberty, blocks, network)
        entry = table[group]
        entry["instances"] += 1
        if group == "registers":
            registers[liberty[cell]["sequential"]] += 1
        for kind in own:
            own[kind] += power[kind] * 1e3
        if cell in blocks:
            if power["total"]:
                problems.append(f"block {name} has power of its own in instances.tsv")
            for kind, value in blocks[cell]["power"].items():
                entry[kind] += value
            continue
        for kind in ("internal", "switching", "leakage"):
            entry[kind] += power[kind] * 1e3
        entry["listed"] += listed.get(cell, 0.0)
    for entry in table.values():
        entry["total"] = sum(entry[kind] for kind in KINDS)
    total = {kind: sum(entry[kind] for entry in table.values()) for kind in (*KINDS, "total", "instances")}

    # Against sign-off's figures
    compared = [("total", total["total"])] + [(kind, own[kind]) for kind in ("internal", "switching", "leakage")]
    differences = {}
    for kind, value in compared:
        difference = value - reported[kind]
        differences[kind] = difference
        if abs(difference) > TOLERANCE * abs(reported[kind]) + 1e-12:
            problems.append(
                f"{kind} {value:.4f} mW against sign-off's {reported[kind]:.4f} mW, "
                f"{percent(difference, reported[kind]):+.3f}% (at most {100 * TOLERANCE:g}%)"
            )

    return {
        "run": report.get("name", run.name),
        "folder": str(run),
        "top": top,
        "condition": power_condition(report),
        "table": table,
        "total": total,
        "reported": reported,
        "differences": differences,
        "signoff_groups": {
            group: report["figures"].get(f"{group}_power_mw")
            for group in ("clock", "sequential", "combinational", "macro")
        },
        "physical": physical,
        "network": Counter(network.values()),
        "endpoints": endpoints,
        "registers": registers,
        "hold_cells": hold_cells,
        "clocks": arguments.clock,
        "listed_cells": listed,
        "blocks": blocks,
        "problems": problems,
    }


def power_condition(report):
    """Corner, mode and workload of sign-off's power check, as its total item states them."""
    items = report.get("checks", {}).get("power", {}).get("items", [])
    for item in items:
        found = re.search(r"on the run (.+), mode (\S+), corner (\S+)", str(item.get("text", "")))
        if item.get("name") == "total" and found:
            return f"corner {found.group(3)}, mode {found.group(2)}, {found.group(1)}"
    return "sign-off's power corner and workload"


def percent(part, whole):
    return 100 * part / whole if whole else 0.0


def print_split(result):
    table, total = result["table"], result["total"]
    groups = [group for group in GROUPS if group != "slices" or table[group]["instances"]]
    print(f"Power of {result['run']} ({result['condition']}) from {result['folder']}, in mW")
    header = f"{'group':<15}{'instances':>10}{'switching':>11}{'internal':>11}{'leakage':>10}{'listed':>10}{'total':>11}{'share':>8}"
    print(header)
    print("-" * len(header))
    for name, entry in [(group, table[group]) for group in groups] + [("total", total)]:
        if name == "total":
            print("-" * len(header))
        print(
            f"{name:<15}{entry['instances']:>10}{entry['switching']:>11.3f}{entry['internal']:>11.3f}"
            f"{entry['leakage']:>10.3f}{entry['listed']:>10.3f}{entry['total']:>11.3f}"
            f"{percent(entry['total'], total['total']):>7.1f}%"
        )
    print()
    network = result["network"]
    endpoints = result["endpoints"]
    print(
        f"clock network: traced from {', '.join(result['clocks'])} through {network['buffers']} buffers, "
        f"{network['inverters']} inverters and {network['clock gates']} clock gates, ending at "
        f"{endpoints['register clock pins']} register clock pins and {endpoints['macro pins']} macro pins"
    )
    registers = result["registers"]
    print(f"registers: {registers['ff']} flip-flops and {registers['latch']} latches by their Liberty")
    holds = ", ".join(f"{count} {cell}" for cell, count in sorted(result["hold_cells"].items()))
    print(f"hold buffers: instances named hold* by the hold repair ({holds or 'none'})")
    listed = ", ".join(f"{cell} {value:g} mW" for cell, value in sorted(result["listed_cells"].items()))
    print(f"listed: power that sign-off adds to Liberty's for each macro instance ({listed or 'none'})")
    for cell, block in sorted(result["blocks"].items()):
        print(f"slices: each {cell} counts with the {block['total']:.3f} mW of its own run {block['name']}, split as that run reports it")
    print(f"left out: {sum(result['physical'].values())} fill, decap and tap instances without signal pins, all at 0 W")
    signoff = result["signoff_groups"]
    if all(value is not None for value in signoff.values()):
        print("sign-off's own groups: " + ", ".join(f"{group} {value:.3f}" for group, value in signoff.items()) + " mW")
    reported = result["reported"]
    print(
        f"sum {total['total']:.4f} mW, sign-off's power_mw {reported['total']:.4f} mW, "
        f"difference {percent(result['differences']['total'], reported['total']):+.4f}% (at most {100 * TOLERANCE:g}%)"
    )


def as_record(result, problems):
    record = {"run": None, "verdict": "FAIL" if problems else "PASS", "problems": problems}
    if result is None:
        return record

    def in_mw(entry):
        values = {"instances": entry["instances"]} if "instances" in entry else {}
        for kind in (*KINDS, "total"):
            if kind in entry:
                values[f"{kind}_mw"] = round(entry[kind], 6)
        return values

    total = result["total"]["total"]
    groups = {group: in_mw(entry) | {"share_pct": round(percent(entry["total"], total), 3)} for group, entry in result["table"].items()}
    record.update(
        run=result["run"],
        folder=result["folder"],
        top=result["top"],
        condition=result["condition"],
        groups=groups,
        total=in_mw(result["total"]),
        signoff=in_mw(result["reported"]),
        difference_pct=round(percent(result["differences"]["total"], result["reported"]["total"]), 6),
        clock_network=dict(result["network"]),
        clock_endpoints=dict(result["endpoints"]),
        registers=dict(result["registers"]),
        hold_cells=dict(result["hold_cells"]),
        physical_only=sum(result["physical"].values()),
    )
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run folder (report.json, power/instances.tsv, layout/final.v)")
    parser.add_argument("--netlist", help="the netlist that sign-off read (default: RUN/layout/final.v)")
    parser.add_argument("--clock", action="append", required=True, help="a clock port to trace from")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the buffers, inverters, clock gates and flops")
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs, for the fill, decap and tap cells missing from the netlist")
    parser.add_argument("--config", action="append", default=[], help="sign-off configuration or limits file with [power] macro_mw")
    parser.add_argument("--block", action="append", default=[], help="CELL=RUN: a hardened block and its own sign-off run")
    parser.add_argument("--json", help="write the split to this file")
    arguments = parser.parse_args()

    result = None
    try:
        result = split_power(arguments)
        problems = result["problems"]
    except InputError as error:
        problems = [str(error)]
    if result is not None:
        print_split(result)
    if arguments.json:
        Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.json).write_text(json.dumps(as_record(result, problems), indent=1) + "\n")
    run = result["run"] if result else arguments.run
    for problem in problems:
        print(f"FAIL power_split {run}: {problem}")
    if problems:
        return 1
    print(f"PASS power_split {run}: split sums to sign-off's power within {100 * TOLERANCE:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
