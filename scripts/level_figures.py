#!/usr/bin/env python3
"""Slice utilization, SLVT share at each level and the IR-drop split between the levels."""

import argparse
import json
import re
import sys

UTILIZATION_TARGET = 54.0
UTILIZATION_WINDOW = 1.0
SLVT_CAP = 28.0
SLVT_BASE_GOAL = 15.0
IR_LIMITS = {"slice": 1.0, "top": 2.0}
IR_TOTAL = 3.0

results = []


def item(passed, name, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")


def read_lefs(paths):
    """Size and class of every macro, and the size of every site, in um."""
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = None
                elif kind == "MACRO" and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif kind and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name]["size"] = size
                    else:
                        sites[name] = size
    return masters, sites


def read_def(path):
    """Units, rows and the master of every component."""
    units = None
    rows = []
    components = []
    in_components = False
    row = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("ROW "):
                found = row.match(text)
                if not found:
                    raise ValueError(f"{path}: unparsed row: {text}")
                site, x, y, across, up, step_x, step_y = found.groups()
                rows.append((site, int(x), int(y), int(across), int(up), int(step_x), int(step_y)))
            elif text.startswith("COMPONENTS "):
                in_components = True
            elif text.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and text.startswith("- "):
                components.append(text.split()[2])
    if units is None or not rows or not components:
        raise ValueError(f"{path}: no units, rows or components")
    return units, rows, components


def core_box(units, rows, sites):
    """The bounding box of the rows, as OpenROAD takes the core."""
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up, step_x, step_y in rows:
        width, height = sites[site]
        left = min(left, x / units)
        bottom = min(bottom, y / units)
        right = max(right, x / units + (across - 1) * step_x / units + width)
        top = max(top, y / units + (up - 1) * step_y / units + height)
    return (right - left) * (top - bottom)


def level_cells(components, masters):
    """Counts of the logic cells and their SLVT share; fill, decap and taps left out."""
    logic = slvt = 0
    for master in components:
        kind = masters.get(master, {}).get("class", "")
        if kind.startswith("BLOCK") or kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            continue
        logic += 1
        if master.endswith("_SL"):
            slvt += 1
    return logic, slvt


def ir_drop(path):
    """The ir_drop_pct figure of a sign-off report, or None with the reason."""
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except FileNotFoundError:
        return None, f"no sign-off report at {path}"
    except (OSError, ValueError) as error:
        return None, f"{path} can't be read: {error}"
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        not_run = "ir" in report.get("not_run", [])
        return None, f"{path} has no ir_drop_pct" + (" (the ir check was not run)" if not_run else "")
    return float(figure), f"{path}, verdict {report.get('verdict', '?')}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--slice-report", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--revision", default="base", help="base, or the name of an ECO revision")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(arguments.lef)
        levels = {"slice": read_def(arguments.slice_def), "top": read_def(arguments.top_def)}
    except (OSError, ValueError, KeyError, IndexError) as error:
        item(False, "inputs", str(error))
        levels = {}

    # Slice utilization: standard cells, taps and macros over the core
    if "slice" in levels:
        units, rows, components = levels["slice"]
        missing = sorted({master for master in components if master not in masters})
        if missing:
            item(False, "utilization/slice", f"no LEF for {len(missing)} masters, first {missing[:3]}")
        else:
            used = sum(
                masters[master]["size"][0] * masters[master]["size"][1]
                for master in components
                if not masters[master]["class"].startswith("CORE SPACER")
            )
            core = core_box(units, rows, sites)
            utilization = 100.0 * used / core
            item(
                abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_WINDOW,
                "utilization/slice",
                f"{utilization:.2f}% ({used:.0f} of {core:.0f} um2; target {UTILIZATION_TARGET:.0f}% within a point)",
            )

    # SLVT share of the logic cells at each level
    for level, (units, rows, components) in levels.items():
        missing = sorted({master for master in components if master not in masters})
        if missing:
            item(False, f"slvt/{level}", f"no LEF for {len(missing)} masters, first {missing[:3]}")
            continue
        logic, slvt = level_cells(components, masters)
        share = 100.0 * slvt / logic if logic else 100.0
        item(share <= SLVT_CAP, f"slvt/{level}", f"{share:.1f}% of {logic} cells (at most {SLVT_CAP:.0f}%)")
        if arguments.revision == "base":
            item(share < SLVT_BASE_GOAL, f"slvt_goal/{level}", f"{share:.1f}% (the base revision keeps it under {SLVT_BASE_GOAL:.0f}%)")

    # IR drop: each level's share, and their sum
    drops = {}
    for level, path in (("slice", arguments.slice_report), ("top", arguments.top_report)):
        drop, source = ir_drop(path)
        if drop is None:
            item(False, f"ir/{level}", source)
            continue
        drops[level] = drop
        item(drop <= IR_LIMITS[level], f"ir/{level}", f"{drop:.2f}% of the supply (at most {IR_LIMITS[level]:.1f}%) from {source}")
    if len(drops) == 2:
        total = drops["slice"] + drops["top"]
        item(total <= IR_TOTAL, "ir/sum", f"{total:.2f}% (at most {IR_TOTAL:.0f}%)")
    else:
        item(False, "ir/sum", "needs both levels' figures")

    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
