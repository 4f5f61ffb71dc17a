#!/usr/bin/env python3
# Metal-only comparison of two layouts of one level: placement from the DEFs, base layers by XOR of the GDS
# Run with a Python that has the klayout module ($PYTHON_EXE)

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LIST_LIMIT = 50
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYER_MAP = os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyp")

# DEF sections that the comparison steps over, with the line that ends each
SECTIONS = {
    name: ["END", name] for name in (
        "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
        "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
}
SECTIONS["BEGINEXT"] = ["ENDEXT"]

REASONS = {
    "added": "added", "removed": "removed", "moved": "moved", "orientation": "reoriented",
    "master": "with another master", "placement kind": "of another placement kind",
}

# PLACED and FIXED are one kind, because a flow may fix cells that it must not move
PLACEMENT_KIND = {"PLACED": "placed", "FIXED": "placed", "COVER": "cover", "UNPLACED": "unplaced"}


def counted(count, singular, plural):
    return "%d %s" % (count, singular if count == 1 else plural)


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        print(text, flush=True)
        self.lines.append(text)


# DEF reading

def read_component(words, path, number):
    if len(words) < 4 or words[0] != "-":
        raise InputError("%s line %d: cannot read the component statement" % (path, number))
    name, master = words[1], words[2]
    status = "UNPLACED"
    location = None
    orient = None
    i = 3
    while i < len(words) - 1:
        if words[i] == "+" and words[i + 1] in ("PLACED", "FIXED", "COVER"):
            place = words[i + 2:i + 7]
            if len(place) != 5 or place[0] != "(" or place[3] != ")":
                raise InputError("%s line %d: cannot read the placement of %s" % (path, number, name))
            try:
                location = (int(place[1]), int(place[2]))
            except ValueError:
                raise InputError("%s line %d: cannot read the placement of %s" % (path, number, name))
            status = words[i + 1]
            orient = place[4]
            i += 7
        elif words[i] == "+" and words[i + 1] == "UNPLACED":
            status = "UNPLACED"
            i += 2
        else:
            i += 1
    return name, (master, status, location, orient)


def read_def(path):
    if not os.path.isfile(path):
        raise InputError("%s: no such file" % path)
    design = None
    units = None
    die = None
    rows = {}
    components = {}
    declared = None
    components_ended = False
    design_ended = False
    section = None
    statement = []
    start = 0
    with open(path, errors="replace") as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue

            # Components, one statement may span lines
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    if statement:
                        raise InputError("%s line %d: unfinished component statement" % (path, start))
                    section = None
                    components_ended = True
                    continue
                if not statement:
                    start = number
                statement.extend(words)
                if statement[-1] == ";":
                    name, component = read_component(statement, path, start)
                    if name in components:
                        raise InputError("%s line %d: component %s listed twice" % (path, start, name))
                    components[name] = component
                    statement = []
                continue
            if section is not None:
                if words[:len(SECTIONS[section])] == SECTIONS[section]:
                    section = None
                continue

            # Header statements
            if words[:2] == ["END", "DESIGN"]:
                design_ended = True
                continue
            if not statement:
                if words[0] == "COMPONENTS":
                    try:
                        declared = int(words[1])
                    except (IndexError, ValueError):
                        raise InputError("%s line %d: cannot read the component count" % (path, number))
                    section = "COMPONENTS"
                    continue
                if words[0] in SECTIONS:
                    section = words[0]
                    continue
                start = number
            statement.extend(words)
            if statement[-1] != ";":
                continue
            keyword = statement[0]
            if keyword == "DESIGN":
                design = statement[1]
            elif keyword == "UNITS":
                units = " ".join(statement[1:-1])
            elif keyword == "DIEAREA":
                die = " ".join(statement[1:-1])
            elif keyword == "ROW":
                if len(statement) < 3 or statement[1] in rows:
                    raise InputError("%s line %d: cannot read the row statement" % (path, start))
                rows[statement[1]] = " ".join(statement[2:-1])
            statement = []

    if declared is None:
        raise InputError("%s: no COMPONENTS section" % path)
    if not components_ended or section is not None or statement:
        raise InputError("%s: ends inside a section or statement (truncated?)" % path)
    if not design_ended:
        raise InputError("%s: no END DESIGN (truncated?)" % path)
    if not components:
        raise InputError("%s: the COMPONENTS section is empty" % path)
    if len(components) != declared:
        raise InputError("%s: COMPONENTS declares %d, the section holds %d" % (path, declared, len(components)))
    if design is None or die is None:
        raise InputError("%s: no DESIGN or DIEAREA statement" % path)
    return {"design": design, "units": units, "die": die, "rows": rows, "components": components}


def place_text(component):
    master, status, location, orient = component
    if location is None:
        return "%s %s" % (master, status)
    return "%s %s ( %d %d ) %s" % (master, status, location[0], location[1], orient)


def compare_defs(before, after, report):
    failures = []
    report("Instances")
    report("PLACED and FIXED are taken as one placement kind, COVER and UNPLACED as kinds of their own.")

    if before["design"] != after["design"]:
        report("design %s before, %s after" % (before["design"], after["design"]))
        failures.append("DEF design names differ")
    if before["units"] != after["units"]:
        report("units %s before, %s after" % (before["units"], after["units"]))
        failures.append("DEF units differ")

    old = before["components"]
    new = after["components"]
    report("%d instances before, %d after" % (len(old), len(new)))

    changes = {
        "added": [(name, "", place_text(new[name])) for name in sorted(set(new) - set(old))],
        "removed": [(name, place_text(old[name]), "") for name in sorted(set(old) - set(new))],
        "moved": [],
        "orientation": [],
        "master": [],
        "placement kind": [],
    }
    fixed_changed = 0
    for name in sorted(set(old) & set(new)):
        a = old[name]
        b = new[name]
        if a == b:
            continue
        entry = (name, place_text(a), place_text(b))
        if a[0] != b[0]:
            changes["master"].append(entry)
        if a[2] != b[2]:
            changes["moved"].append(entry)
        if a[3] != b[3]:
            changes["orientation"].append(entry)
        if PLACEMENT_KIND[a[1]] != PLACEMENT_KIND[b[1]]:
            changes["placement kind"].append(entry)
        elif a[1] != b[1]:
            fixed_changed += 1

    report("instances: " + ", ".join("%s %d" % (kind, len(entries)) for kind, entries in changes.items()))
    if fixed_changed:
        report("%s changed between PLACED and FIXED only, which is allowed" % counted(fixed_changed, "instance", "instances"))
    for kind, entries in changes.items():
        if not entries:
            continue
        failures.append("%s %s" % (counted(len(entries), "instance", "instances"), REASONS[kind]))
        shown = entries[:LIST_LIMIT]
        report("%s (%d, first %d listed):" % (kind, len(entries), len(shown)))
        for name, was, now in shown:
            report("  %s  %s -> %s" % (name, was or "none", now or "none"))

    # Die and rows
    if before["die"] == after["die"]:
        report("DIEAREA the same: %s" % before["die"])
    else:
        report("DIEAREA differs: %s before, %s after" % (before["die"], after["die"]))
        failures.append("DIEAREA differs")
    old_rows = before["rows"]
    new_rows = after["rows"]
    row_changes = sorted(name for name in set(old_rows) | set(new_rows) if old_rows.get(name) != new_rows.get(name))
    report("ROWs: %d before, %d after, %d differ" % (len(old_rows), len(new_rows), len(row_changes)))
    for name in row_changes[:LIST_LIMIT]:
        report("  %s  %s -> %s" % (name, old_rows.get(name, "none"), new_rows.get(name, "none")))
    if row_changes:
        failures.append(counted(len(row_changes), "ROW differs", "ROWs differ"))
    return failures


# GDS reading

def read_layer_map(path):
    if not os.path.isfile(path):
        raise InputError("%s: no layer map" % path)
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        raise InputError("%s: %s" % (path, error))
    names = {}
    for properties in tree.iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            continue
        title = properties.findtext("name") or ""
        title = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", title).strip()
        names[(int(match.group(1)), int(match.group(2)))] = title or "unnamed"
    metal = {key[0]: title.split()[0] for key, title in names.items() if re.match(r"[MV][1-9]\b", title)}
    if len(metal) != 18:
        raise InputError("%s: expected M1 to M9 and V1 to V9, found %d metal and via layers" % (path, len(metal)))
    front = {key for key in names if key[0] < min(metal) and key[1] == 0}
    return names, metal, front


def read_gds(path):
    if not os.path.isfile(path):
        raise InputError("%s: no such file" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError("%s: %s" % (path, str(error).splitlines()[0]))
    return layout


def present_layers(layout, top):
    found = set()
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def box_text(box, dbu):
    return "(%.3f %.3f %.3f %.3f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def compare_gds(before, after, layer_map, threads, report):
    failures = []
    names, metal, front = layer_map

    report("GDS")
    tops = []
    for label, layout in (("before", before), ("after", after)):
        cells = [cell.name for cell in layout.top_cells()]
        report("top cells %s: %s" % (label, " ".join(cells) or "none"))
        if len(cells) != 1:
            failures.append("GDS %s has %d top cells" % (label, len(cells)))
        tops.append(layout.top_cells()[0] if cells else None)
    if failures:
        return failures, None
    if tops[0].name != tops[1].name:
        failures.append("GDS top cells differ")
        return failures, None
    if abs(before.dbu - after.dbu) > 1e-12:
        failures.append("GDS database units differ")
        return failures, None
    dbu = before.dbu

    layers_before = present_layers(before, tops[0])
    layers_after = present_layers(after, tops[1])
    for label, layers in (("before", layers_before), ("after", layers_after)):
        if not layers & front:
            raise InputError("GDS %s holds none of the base layers below M1" % label)

    # Layer by layer XOR
    report("Every layer of the flattened top cell is compared by XOR in deep mode with %d threads." % threads)
    report("Text objects (pin and label text) are left out of the XOR.")
    report("%-8s %-18s %-6s %-10s %8s %12s  %-42s %6s" % ("layer", "name", "class", "result", "shapes", "area um2", "box um", "time s"))
    store = db.DeepShapeStore()
    store.threads = threads
    changed_metal = []
    differing_base = []
    started = time.time()
    for key in sorted(layers_before | layers_after):
        layer_started = time.time()
        info = db.LayerInfo(*key)
        regions = [db.Region(top.begin_shapes_rec(layout.layer(info)), store) for layout, top in ((before, tops[0]), (after, tops[1]))]
        kind = "metal" if key[0] in metal else "base"
        if regions[0].is_empty() and regions[1].is_empty():
            result, count, area, box = "texts only", "", "", ""
        else:
            difference = regions[0] ^ regions[1]
            if difference.is_empty():
                result, count, area, box = "same", "0", "", ""
            else:
                result = "changed" if kind == "metal" else "DIFFERS"
                count = str(difference.count())
                area = "%.4f" % (difference.area() * dbu * dbu)
                box = box_text(difference.bbox(), dbu)
                if kind == "metal":
                    changed_metal.append(metal[key[0]])
                else:
                    differing_base.append("%d/%d" % key)
        report("%-8s %-18s %-6s %-10s %8s %12s  %-42s %6.1f" % ("%d/%d" % key, names.get(key, "not in map")[:18], kind,
                                                                result, count, area, box, time.time() - layer_started))

    changed_metal = sorted(set(changed_metal), key=lambda name: (int(name[1:]), name[0]))
    report("metal and via layers changed: %s" % (" ".join(changed_metal) or "none"))
    report("base layers differing: %s" % (" ".join(differing_base) or "none"))
    if differing_base:
        failures.append(counted(len(differing_base), "base layer differs", "base layers differ"))
    return failures, time.time() - started


def main():
    parser = argparse.ArgumentParser(
        description="Fail unless two layouts of one level differ in metal and via layers only.",
        epilog="Exit status 0 on a pass, 1 on a difference outside the metal and via layers, 2 on an input that cannot be used.")
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--before-gds", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--after-gds", required=True)
    parser.add_argument("--report")
    parser.add_argument("--layer-map", default=LAYER_MAP)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    report = Report()
    failures = []
    status = 1
    started = time.time()
    try:
        report("before: %s %s" % (arguments.before_def, arguments.before_gds))
        report("after:  %s %s" % (arguments.after_def, arguments.after_gds))

        # Inputs
        layer_map = read_layer_map(arguments.layer_map)
        before_def = read_def(arguments.before_def)
        after_def = read_def(arguments.after_def)
        def_time = time.time() - started
        read_started = time.time()
        before_gds = read_gds(arguments.before_gds)
        after_gds = read_gds(arguments.after_gds)
        read_time = time.time() - read_started
        report("design %s" % before_def["design"])
        report()

        failures += compare_defs(before_def, after_def, report)
        report()
        gds_failures, xor_time = compare_gds(before_gds, after_gds, layer_map, arguments.threads, report)
        failures += gds_failures
        report()
        timing = "DEF read %.1f s, GDS read %.1f s" % (def_time, read_time)
        if xor_time is not None:
            timing += ", XOR %.1f s" % xor_time
        report("time: %s, total %.1f s" % (timing, time.time() - started))
    except InputError as error:
        report("error: %s" % error)
        failures.append("unreadable input")
        status = 2
    except Exception as error:
        report("error: %s: %s" % (type(error).__name__, error))
        failures.append("the check did not complete")
        status = 2

    if failures:
        report("metal-only check: FAIL (%s)" % ", ".join(failures))
    else:
        report("metal-only check: PASS")
        status = 0
    if arguments.report:
        with open(arguments.report, "w") as output:
            output.write("\n".join(report.lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
