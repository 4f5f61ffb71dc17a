#!/usr/bin/env python3
# Scratch edits of a routed DEF or GDS for the metal-only check's cases (run with $PYTHON_EXE)

import argparse
import re
import sys

import klayout.db as db


def fail(text):
    print("edit_copy: " + text, file=sys.stderr)
    sys.exit(1)


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail("no UNITS statement")
    return int(match.group(1))


def site_width(text):
    match = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M)
    if not match:
        fail("no ROW statement with a step")
    return int(match.group(1))


def component_line(text, name):
    matches = list(re.finditer(r"^ *- " + re.escape(name) + r" [^\n]*;\n", text, re.M))
    if len(matches) != 1:
        fail("%d component lines for %s" % (len(matches), name))
    return matches[0]


# Picking instances

def find(arguments):
    pattern = re.compile(r"^ *- (\S+) (\S+) [^\n]*\+ PLACED \( -?\d+ -?\d+ \) \S+ ;$")
    with open(arguments.def_in) as lines:
        for line in lines:
            match = pattern.match(line)
            if match and match.group(2) == arguments.master and match.group(1).startswith(arguments.prefix):
                print(match.group(1))
                return
    fail("no placed instance of %s" % arguments.master)


# DEF edits

def edit_def(arguments):
    text = open(arguments.def_in).read()
    line = component_line(text, arguments.instance)
    old = line.group(0)
    if arguments.action == "move":
        place = re.search(r"\( (-?\d+) (-?\d+) \)", old)
        x = int(place.group(1)) + arguments.sites * site_width(text)
        new = old[:place.start()] + "( %d %s )" % (x, place.group(2)) + old[place.end():]
    elif arguments.action == "master":
        name_and_master = re.match(r" *- \S+ (\S+) ", old)
        new = old[:name_and_master.start(1)] + arguments.master + old[name_and_master.end(1):]
    else:
        new = ""
        count = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
        text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
        line = component_line(text, arguments.instance)
    text = text[:line.start()] + new + text[line.end():]
    with open(arguments.def_out, "w") as output:
        output.write(text)


# GDS edits

def find_instance(top, name):
    found = [instance for instance in top.each_inst() if instance.property(1) == name]
    if len(found) != 1:
        fail("%d instances named %s in the top cell" % (len(found), name))
    return found[0]


def edit_gds(arguments):
    layout = db.Layout()
    layout.read(arguments.gds_in)
    top = layout.top_cells()[0]
    if arguments.action == "move":
        text = open(arguments.def_in).read()
        shift = arguments.sites * site_width(text) / def_units(text)
        instance = find_instance(top, arguments.instance)
        instance.transform(db.DTrans(shift, 0))
    elif arguments.action == "master":
        if layout.cell(arguments.master) is None:
            fail("no cell %s in the GDS" % arguments.master)
        instance = find_instance(top, arguments.instance)
        instance.cell_index = layout.cell(arguments.master).cell_index()
    elif arguments.action == "delete":
        find_instance(top, arguments.instance).delete()
    elif arguments.action == "shape":
        layer, datatype = (int(value) for value in arguments.layer.split("/"))
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*arguments.box))
    elif arguments.action == "orphan":
        layout.create_cell(top.name + "_spare")
    layout.write(arguments.gds_out)


def bare_gds(arguments):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(arguments.top)
    top.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 10, 0.072))
    layout.write(arguments.gds_out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["find", "move", "master", "delete", "shape", "orphan", "bare"])
    parser.add_argument("--def-in")
    parser.add_argument("--def-out")
    parser.add_argument("--gds-in")
    parser.add_argument("--gds-out")
    parser.add_argument("--instance")
    parser.add_argument("--master")
    parser.add_argument("--prefix", default="")
    parser.add_argument("--sites", type=int, default=4)
    parser.add_argument("--layer", default="30/0")
    parser.add_argument("--box", type=float, nargs=4, default=[0.2, 0.2, 0.6, 0.272])
    parser.add_argument("--top")
    arguments = parser.parse_args()

    if arguments.action == "find":
        find(arguments)
    elif arguments.action == "bare":
        bare_gds(arguments)
    else:
        if arguments.def_out:
            edit_def(arguments)
        if arguments.gds_out:
            edit_gds(arguments)


if __name__ == "__main__":
    main()
