#!/usr/bin/env python3
"""Spare-cell islands of a routed DEF: cell counts, tie-offs, and how far each register is from a full island."""

import argparse
import csv
import hashlib
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_touched import ParseError, read_components  # noqa: E402

# Island mix: kind in the instance name, and its master
# Largest width and height of an island, um: the site picker keeps its cells
# within 4 um of the centre and four rows up or down
ISLAND_SPAN_UM = (10.0, 3.0)
MIX = {
    "flop": "SDFHx1_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_L",
    "or2": "OR2x2_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "inv0": "INVx1_ASAP7_75t_L",
    "inv1": "INVx1_ASAP7_75t_L",
    "buf0": "BUFx2_ASAP7_75t_L",
    "buf1": "BUFx2_ASAP7_75t_L",
    "bufx4": "BUFx4_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
}
TIE_LOW = "tielo"

# Register units by name, first match wins
UNITS = {
    "dir_slice": [
        ("plru", r"u_plru"),
        ("retired_mask", r"retired"),
        ("counters", r"corrected_count|uncorrectable_count|place_count|s2_corrected_errors|s2_uncorrectable_errors"),
        ("configuration", r"init_|inject_|reset_n"),
        ("lookup", r"s0_|s1_|req_|s2_raw"),
        ("update", r"s2_|cpl_|write_slot|u_reservation|u_pool|deferred"),
        ("queues", r"u_rcl_queue|u_def_queue|u_rsp_queue"),
    ],
    "dir_top": [
        ("ingress", r"u_ingress"),
        ("crossbars", r"u_req_crossbar|u_rsp_crossbar"),
        ("recall_engine", r"u_engine"),
        ("link", r"u_ack_fifo|u_link_credit|u_reset"),
        ("recall_queue", r"u_recall_queue"),
    ],
}
OTHER = "other"

SPARE_NAME = re.compile(r"^spare_(\d{2,})_([a-z0-9]+)$")
REGISTER_MASTERS = ("SDFH", "DFF")
ROTATED = ("E", "W", "FE", "FW")
LIST_LIMIT = 20


def default_lefs():
    if os.environ.get("CELL_LEFS"):
        return os.environ["CELL_LEFS"].split()
    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    return [str(lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]


def read_cells(paths):
    """{master: (width, height in um, input pins, output pins)}; supply pins are left out."""
    cells = {}
    for path in paths:
        macro = pin = direction = use = None
        size = None
        inputs, outputs = set(), set()
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, size, inputs, outputs = words[1], None, set(), set()
                elif macro is None:
                    continue
                elif words[0] == "PIN" and pin is None and len(words) > 1:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction is None:
                            raise ParseError(f"{path}: pin {pin} of {macro} has no direction")
                        (outputs if direction == "OUTPUT" else inputs).add(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if size is None:
                        raise ParseError(f"{path}: macro {macro} has no size")
                    cells[macro] = (size[0], size[1], frozenset(inputs), frozenset(outputs))
                    macro = None
                elif pin is not None and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin is not None and words[0] == "USE":
                    use = words[1].rstrip(";")
                elif pin is None and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
    if not cells:
        raise ParseError(f"no LEF macro in {' '.join(paths)}")
    return cells


def read_nets(path, wiring=False):
    """{net: (connections as (instance, pin) pairs, digest of the wiring text or None)} of a DEF's NETS section."""
    nets = {}
    declared = None
    inside = ended = False
    statement = []
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            if not inside:
                if line.startswith("NETS "):
                    words = line.split()
                    if len(words) < 2 or not words[1].isdigit():
                        raise ParseError(f"{path}:{number}: unparsed net count: {line.strip()}")
                    declared = int(words[1])
                    inside = True
                continue
            text = line.strip()
            if not statement and text.startswith("END NETS"):
                ended = True
                break
            statement.append(text)
            if not text.endswith(";"):
                continue
            entry = " ".join(statement)[:-1]
            statement = []
            head, _, tail = entry.partition(" + ")
            words = head.split()
            if len(words) < 2 or words[0] != "-" or (len(words) - 2) % 4:
                raise ParseError(f"{path}:{number}: unparsed net: {head[:200]}")
            connections = []
            for index in range(2, len(words), 4):
                if words[index] != "(" or words[index + 3] != ")":
                    raise ParseError(f"{path}:{number}: unparsed connection in net {words[1]}")
                connections.append((words[index + 1], words[index + 2]))
            if words[1] in nets:
                raise ParseError(f"{path}:{number}: net {words[1]} appears twice")
            digest = hashlib.blake2b(" ".join(tail.split()).encode(), digest_size=16).digest() if wiring else None
            nets[words[1]] = (tuple(connections), digest)
    if declared is None or not ended:
        raise ParseError(f"{path}: no complete NETS section")
    if declared != len(nets):
        raise ParseError(f"{path}: NETS declares {declared}, the section holds {len(nets)}")
    return nets


def extent(cell, location, orientation):
    """Lower-left and upper-right corners in um of a placed instance."""
    width, height = cell[0], cell[1]
    if orientation in ROTATED:
        width, height = height, width
    x, y = float(location[0]), float(location[1])
    return x, y, x + width, y + height


def percentile(values, share):
    """Nearest-rank percentile of a sorted list."""
    return values[max(0, math.ceil(share * len(values)) - 1)]


class Report:
    def __init__(self):
        self.lines = []
        self.faults = []

    def say(self, text=""):
        self.lines.append(text)

    def fault(self, text):
        self.faults.append(text)


def check_islands(components, nets, cells, report):
    """Group the spares into islands, check masters and ties, and return {island: [spare names]}."""
    islands = defaultdict(list)
    for name, (master, location, _) in components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        if not found or found.group(2) not in MIX:
            report.fault(f"{name} is not named spare_<NN>_<kind> with a kind of the mix")
            continue
        if master != MIX[found.group(2)]:
            report.fault(f"{name} is {master}, the mix gives {MIX[found.group(2)]}")
        if master not in cells:
            report.fault(f"{name}: no LEF macro for {master}")
            continue
        if location is None:
            report.fault(f"{name} is not placed")
            continue
        islands[found.group(1)].append(name)

    pin_nets = defaultdict(list)
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            if instance.startswith("spare_"):
                pin_nets[(instance, pin)].append(net)

    for number, names in islands.items():
        tie_net = f"spare_{number}_lo"
        for name in names:
            kind = SPARE_NAME.match(name).group(2)
            _, _, inputs, outputs = cells[components[name][0]]
            for pin in sorted(inputs):
                on = pin_nets.get((name, pin), [])
                if not on:
                    report.fault(f"{name} {pin} is floating, it must be on {tie_net}")
                elif on != [tie_net]:
                    report.fault(f"{name} {pin} is on {', '.join(on)}, not on {tie_net}")
            for pin in sorted(outputs):
                on = pin_nets.get((name, pin), [])
                if kind == TIE_LOW:
                    if on != [tie_net]:
                        report.fault(f"{name} {pin} drives {', '.join(on) or 'no net'}, not {tie_net}")
                    continue
                for net in on:
                    if len(nets[net][0]) > 1:
                        report.fault(f"{name} {pin} is loaded: net {net} has {len(nets[net][0]) - 1} other pins")

        if tie_net in nets:
            strangers = [f"{instance} {pin}" for instance, pin in nets[tie_net][0]
                         if not instance.startswith(f"spare_{number}_") or instance not in components]
            if strangers:
                report.fault(f"{tie_net} also connects {', '.join(strangers[:LIST_LIMIT])}")

    for net in nets:
        found = re.match(r"^spare_(\d{2,})_lo$", net)
        if found and found.group(1) not in islands:
            report.fault(f"net {net} belongs to no island")
    return islands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF", help="routed DEF with spare islands")
    parser.add_argument("--bound-um", type=float, help="largest distance allowed from a register to a full island")
    parser.add_argument("--units", choices=sorted(UNITS), help="unit table, by default the DEF's design name")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--csv", help="one row per register with its unit, nearest island and distance")
    parser.add_argument("--lef", action="append", help="cell LEFs for sizes and pin directions")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.lef or default_lefs())
        design, components = read_components(arguments.def_path)
        nets = read_nets(arguments.def_path)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"ERROR spare_report: {error}")
        return 2
    level = arguments.units or design
    if level not in UNITS:
        print(f"ERROR spare_report: no unit table for design {design}, give --units")
        return 2
    report = Report()
    report.say(f"Spare cells of {design} in {arguments.def_path}")

    # Counts by master
    spares = {name: entry for name, entry in components.items() if name.startswith("spare_")}
    if not spares:
        report.fault("no spare cell (no instance named spare_*)")
    by_master = Counter(master for master, _, _ in spares.values())
    report.say()
    report.say(f"  {'master':<24}{'cells':>7}")
    for master, count in sorted(by_master.items()):
        report.say(f"  {master:<24}{count:>7}")
    report.say(f"  {'total':<24}{len(spares):>7}")

    # Islands and their ties
    islands = check_islands(components, nets, cells, report)
    centres = {}
    report.say()
    report.say(f"  {'island':<8}{'cells':>6}  {'full':<6}{'centre x, y (um)':>18}  missing")
    for number in sorted(islands, key=int):
        names = islands[number]
        kinds = {SPARE_NAME.match(name).group(2) for name in names}
        boxes = [extent(cells[components[name][0]], components[name][1], components[name][2]) for name in names]
        centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        full = kinds == set(MIX)
        width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
        height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
        if width > ISLAND_SPAN_UM[0] or height > ISLAND_SPAN_UM[1]:
            report.fault(f"island {number} spans {width:.2f} x {height:.2f} um, over the "
                         f"{ISLAND_SPAN_UM[0]:.0f} x {ISLAND_SPAN_UM[1]:.0f} um that an island may cover")
            full = False
        if full:
            centres[number] = centre
        missing = ", ".join(kind for kind in MIX if kind not in kinds)
        report.say(f"  {number:<8}{len(names):>6}  {'yes' if full else 'no':<6}{centre[0]:>9.2f},{centre[1]:>8.2f}  {missing}")
    report.say(f"  {len(islands)} islands, {len(centres)} full")
    if islands and not centres:
        report.fault("no full island")

    # Registers and their units
    rules = [(unit, re.compile(rf"^(?:{pattern})")) for unit, pattern in UNITS[level]]
    registers = []
    for name, (master, location, orientation) in components.items():
        if not master.startswith(REGISTER_MASTERS) or name.startswith("spare_"):
            continue
        if master not in cells:
            report.fault(f"register {name}: no LEF macro for {master}")
            continue
        if location is None:
            report.fault(f"register {name} is not placed")
            continue
        plain = name.replace("\\", "")
        unit = next((unit for unit, rule in rules if rule.match(plain)), OTHER)
        box = extent(cells[master], location, orientation)
        registers.append((plain, unit, master, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if not registers:
        report.fault("no register (no SDFH* or DFF* instance)")

    # Distance to the nearest full island
    rows = []
    for plain, unit, master, x, y in registers:
        if centres:
            island, distance = min(((number, abs(x - cx) + abs(y - cy)) for number, (cx, cy) in centres.items()),
                                   key=lambda pair: pair[1])
        else:
            island, distance = "", float("inf")
        rows.append((plain, unit, master, x, y, island, distance))

    report.say()
    bound = f", bound {arguments.bound_um:g} um" if arguments.bound_um is not None else ", no bound given"
    report.say(f"Manhattan distance from each register's centre to the centre of the nearest full island (um{bound})")
    report.say(f"  {'unit':<16}{'registers':>10}{'largest':>10}{'95th pct':>10}")
    groups = defaultdict(list)
    for row in rows:
        groups[row[1]].append(row[6])
    summary = {}
    for unit in [unit for unit, _ in UNITS[level]] + [OTHER, None]:
        distances = sorted(groups[unit] if unit else [row[6] for row in rows])
        label = unit or "all"
        if not distances:
            report.say(f"  {label:<16}{0:>10}{'-':>10}{'-':>10}")
            if unit not in (OTHER, None):
                report.fault(f"unit {unit} matches no register")
            continue
        largest, high = distances[-1], percentile(distances, 0.95)
        summary[label] = (len(distances), largest, high)
        shown = [f"{value:.2f}" if math.isfinite(value) else "-" for value in (largest, high)]
        report.say(f"  {label:<16}{len(distances):>10}{shown[0]:>10}{shown[1]:>10}")
    others = sorted(row[0] for row in rows if row[1] == OTHER)
    if others:
        report.say()
        report.say(f"Registers in {OTHER}: {', '.join(others)}")

    if centres and arguments.bound_um is not None:
        far = sorted((row for row in rows if row[6] > arguments.bound_um), key=lambda row: -row[6])
        for row in far[:LIST_LIMIT]:
            report.fault(f"register {row[0]} is {row[6]:.2f} um from the nearest full island ({row[5]}), "
                         f"over {arguments.bound_um:g} um")
        if len(far) > LIST_LIMIT:
            report.fault(f"{len(far) - LIST_LIMIT} more registers over {arguments.bound_um:g} um")

    # Verdict
    report.say()
    for fault in report.faults:
        report.say(f"FAIL spare_report: {fault}")
    if report.faults:
        report.say(f"FAIL spare_report: {design}, {len(report.faults)} faults")
    else:
        overall = summary.get("all", (0, 0.0, 0.0))
        report.say(f"PASS spare_report: {design}, {len(spares)} spare cells in {len(islands)} islands, "
                   f"{overall[0]} registers at most {overall[1]:.2f} um from a full island")
    text = "\n".join(report.lines) + "\n"
    print(text, end="")
    try:
        if arguments.report:
            Path(arguments.report).write_text(text)
        if arguments.csv:
            with open(arguments.csv, "w", newline="") as table:
                writer = csv.writer(table)
                writer.writerow(["register", "unit", "master", "x_um", "y_um", "island", "distance_um"])
                for plain, unit, master, x, y, island, distance in sorted(rows):
                    writer.writerow([plain, unit, master, f"{x:.3f}", f"{y:.3f}", island, f"{distance:.3f}"])
    except OSError as error:
        print(f"ERROR spare_report: {error}")
        return 2
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
