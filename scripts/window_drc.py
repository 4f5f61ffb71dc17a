#!/usr/bin/env python3
"""The kit's DRC deck on the windows that a metal-only change rerouted, before and after.

Each window is the routing box of one changed net, with a margin. Both GDS
files are clipped to it, flattened, and run through the deck; the change
passes when no rule is broken after it that the window did not break before.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def net_boxes(def_path, names):
    """Routing box of each named net in a DEF, in DEF units, and the units."""
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{def_path}: no NETS section")
    boxes = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1) not in names:
            continue
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)", statement)]
        if not points:
            raise ValueError(f"{def_path}: net {match.group(1)} has no routing")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        boxes[match.group(1)] = (min(xs), min(ys), max(xs), max(ys))
    missing = sorted(set(names) - set(boxes))
    if missing:
        raise ValueError(f"{def_path}: no net {', '.join(missing)}")
    return boxes, units


def clip(gds, box, path):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds}: {len(tops)} top cells")
    top = tops[0]
    window = db.DBox(*box).to_itype(layout.dbu)
    index = layout.clip(top.cell_index(), window)
    layout.cell(index).flatten(True)
    options = db.SaveLayoutOptions()
    options.select_cell(index)
    layout.write(path, options)


def markers(deck, gds, report):
    # The deck takes relative paths from elsewhere than the working folder.
    gds, report = os.path.abspath(gds), os.path.abspath(report)
    result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(report):
        raise RuntimeError(f"the deck failed on {gds}: {result.stderr.strip()[-300:]}")
    counts = {}
    for item in ElementTree.parse(report).getroot().iter("item"):
        category = item.findtext("category").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-gds", required=True)
    parser.add_argument("--after-gds", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--nets", required=True, help="file of the changed nets' names, one a line")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--margin-um", type=float, default=2.0)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    if not names:
        print(f"FAIL window DRC: no net in {arguments.nets}")
        return 1
    boxes, units = net_boxes(arguments.after_def, names)
    os.makedirs(arguments.work, exist_ok=True)
    failed = 0
    for number, name in enumerate(names):
        x0, y0, x1, y1 = boxes[name]
        margin = arguments.margin_um
        box = (x0 / units - margin, y0 / units - margin, x1 / units + margin, y1 / units + margin)
        counts = []
        for side, gds in (("before", arguments.before_gds), ("after", arguments.after_gds)):
            clipped = os.path.join(arguments.work, f"window{number}_{side}.gds")
            clip(gds, box, clipped)
            counts.append(markers(arguments.deck, clipped, os.path.join(arguments.work, f"window{number}_{side}.lyrdb")))
        before, after = counts
        size = f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um"
        new_rules = sorted(rule for rule in after if rule not in before)
        grown = sorted(f"{rule} {before[rule]} to {count}" for rule, count in after.items()
                       if rule in before and count > before[rule])
        if new_rules:
            failed += 1
            print(f"FAIL {name} ({size}): rules broken only after the change: "
                  + ", ".join(f"{rule} ({after[rule]})" for rule in new_rules))
        else:
            print(f"PASS {name} ({size}): {sum(after.values())} markers after, {sum(before.values())} before, "
                  f"no rule broken that the window did not break before")
        # The deck marks ordinary routing under some rules, which sign-off's own
        # DRC judges; more of those after the change are listed, not judged.
        if grown:
            print(f"  more markers of rules already marked in the window: {', '.join(grown)}")
    print(f"window DRC: {len(names) - failed} of {len(names)} windows pass")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        print(f"FAIL window DRC did not run: {error}")
        sys.exit(1)
