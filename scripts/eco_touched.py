#!/usr/bin/env python3
"""Instances that an ECO layout adds, removes, resizes, swaps or moves against its base, and their share."""

import argparse
import json
import re
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from level_figures import read_lefs  # noqa: E402

STANDARD_CELL = re.compile(r"^([A-Z0-9_]+?)(x(?:p)?\d[0-9A-Za-z]*)_ASAP7_75t_(L|SL|R)$")
NON_LOGIC_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
NON_LOGIC_CLASSES = ("BLOCK", "CORE SPACER", "CORE WELLTAP")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CATEGORIES = ("added", "removed", "resized", "vt_swapped", "other_cell", "moved")


class ParseError(Exception):
    pass


def read_components(path):
    """Design name, and {instance: (master, location in um or None, orientation)} of a DEF."""
    design = units = declared = None
    components = {}
    statement = ""
    inside = False
    ended = False
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            text = line.strip()
            if not inside:
                if text.startswith("DESIGN ") and design is None:
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    words = text.split()
                    if len(words) < 4 or not words[3].isdigit():
                        raise ParseError(f"{path}:{number}: unparsed units: {text}")
                    units = int(words[3])
                elif text.startswith("COMPONENTS "):
                    words = text.split()
                    if len(words) < 2 or not words[1].isdigit():
                        raise ParseError(f"{path}:{number}: unparsed component count: {text}")
                    declared = int(words[1])
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                if statement.strip():
                    raise ParseError(f"{path}:{number}: component without its closing ';': {statement.strip()}")
                ended = True
                break
            statement += " " + text
            while ";" in statement:
                entry, statement = statement.split(";", 1)
                entry = entry.strip()
                if not entry:
                    continue
                words = entry.split()
                if words[0] != "-" or len(words) < 3:
                    raise ParseError(f"{path}:{number}: unparsed component: {entry}")
                name, master = words[1], words[2]
                if name in components:
                    raise ParseError(f"{path}:{number}: component {name} appears twice")
                placed = PLACEMENT.search(entry)
                if placed:
                    location = (int(placed.group(2)), int(placed.group(3)))
                    orientation = placed.group(4)
                elif "UNPLACED" in words:
                    location = orientation = None
                else:
                    raise ParseError(f"{path}:{number}: no placement in component: {entry}")
                components[name] = (master, location, orientation)
    if design is None or units is None:
        raise ParseError(f"{path}: no DESIGN or UNITS line")
    if declared is None or not ended:
        raise ParseError(f"{path}: no complete COMPONENTS section")
    if declared != len(components):
        raise ParseError(f"{path}: COMPONENTS declares {declared}, the section holds {len(components)}")
    scaled = {}
    for name, (master, location, orientation) in components.items():
        if location is not None:
            location = (Fraction(location[0], units), Fraction(location[1], units))
        scaled[name] = (master, location, orientation)
    return design, scaled


def logic_rule(lef_paths):
    """A test of whether a master is a logic cell: by LEF class where LEFs are given, else by name."""
    if lef_paths:
        masters, _ = read_lefs(lef_paths)

        def by_class(master):
            if master not in masters:
                raise ParseError(f"no LEF macro for master {master}")
            return not masters[master]["class"].startswith(NON_LOGIC_CLASSES)

        return by_class

    def by_name(master):
        return STANDARD_CELL.match(master) is not None and not master.startswith(NON_LOGIC_PREFIXES)

    return by_name


def master_change(base, eco):
    """resized, vt_swapped or other_cell, for two different masters."""
    old = STANDARD_CELL.match(base)
    new = STANDARD_CELL.match(eco)
    if not old or not new or old.group(1) != new.group(1):
        return "other_cell"
    if old.group(2) != new.group(2):
        return "resized"
    return "vt_swapped"


def compare(base, eco, is_logic):
    changed = {category: set() for category in CATEGORIES}
    base_logic = {name for name, (master, _, _) in base.items() if is_logic(master)}
    eco_logic = {name for name, (master, _, _) in eco.items() if is_logic(master)}
    changed["removed"] = base_logic - set(eco)
    changed["added"] = eco_logic - set(base)
    for name in (base_logic | eco_logic) & set(base) & set(eco):
        old_master, old_location, old_orientation = base[name]
        new_master, new_location, new_orientation = eco[name]
        if old_master != new_master:
            changed[master_change(old_master, new_master)].add(name)
        if (old_location, old_orientation) != (new_location, new_orientation):
            changed["moved"].add(name)
    touched = set().union(*changed.values())
    return len(base_logic), len(eco_logic), changed, touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base layout's DEF")
    parser.add_argument("eco", help="the ECO layout's DEF")
    parser.add_argument("--max-share", type=float, help="largest share of the base's logic instances that may be touched, in %%")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEFs: count logic cells by class")
    arguments = parser.parse_args()

    try:
        is_logic = logic_rule(arguments.lef)
        base_design, base = read_components(arguments.base)
        eco_design, eco = read_components(arguments.eco)
        if base_design != eco_design:
            raise ParseError(f"the base is {base_design} and the ECO is {eco_design}")
        base_count, eco_count, changed, touched = compare(base, eco, is_logic)
    except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR eco_touched: {error}")
        return 2
    if not base_count:
        print(f"ERROR eco_touched: {arguments.base} holds no logic instance")
        return 2

    share = 100.0 * len(touched) / base_count
    over = arguments.max_share is not None and share > arguments.max_share
    verdict = "FAIL" if over else "PASS" if arguments.max_share is not None else "INFO"

    print(f"{base_design}: {base_count} logic instances in the base, {eco_count} in the ECO")
    for category in CATEGORIES:
        print(f"  {category.replace('_', ' '):<12}{len(changed[category]):>8}")
    bound = f", at most {arguments.max_share:g}%" if arguments.max_share is not None else ""
    print(f"  {'touched':<12}{len(touched):>8}  {share:.2f}% of the base{bound}")

    record = {"level": base_design, "base_cells": base_count, "eco_cells": eco_count}
    record.update({category: len(changed[category]) for category in CATEGORIES})
    record.update({"touched": len(touched), "share_pct": round(share, 3), "max_share_pct": arguments.max_share, "verdict": verdict})
    print("eco_touched " + json.dumps(record, sort_keys=False))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
