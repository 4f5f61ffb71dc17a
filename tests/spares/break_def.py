#!/usr/bin/env python3
"""Copy of a DEF with spare islands, with one fault put in."""

import re
import sys

CASES = ("moved", "flipped", "resized", "swapped", "floating", "wrong_master", "loaded", "wrong_tie", "tie_stranger", "rerouted", "scattered")
PLACEMENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$")
FLIPS = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = lines.index(f"END {name}", start)
    return start + 1, end


def functional_line(lines, prefix):
    """Index and match of the first placed component of a master family, spares left out."""
    start, end = section(lines, "COMPONENTS")
    for index in range(start, end):
        found = PLACEMENT.match(lines[index])
        if found and found.group(3).startswith(prefix) and not found.group(2).startswith("spare_"):
            return index, found
    sys.exit(f"break_def: no placed {prefix}* instance")


def net_start(lines, name):
    start, end = section(lines, "NETS")
    for index in range(start, end):
        if lines[index].lstrip().startswith(f"- {name} "):
            return index
    sys.exit(f"break_def: no net {name}")


def drop_pin(lines, net, pin):
    """Take one connection out of a net's statement."""
    index = net_start(lines, net)
    while pin not in lines[index]:
        if lines[index].rstrip().endswith(";"):
            sys.exit(f"break_def: {pin} is not on {net}")
        index += 1
    lines[index] = lines[index].replace(" " + pin, "", 1)


def functional_net(lines):
    """Index of the first routed net whose first line holds two pins and no spare."""
    start, end = section(lines, "NETS")
    for index in range(start, end):
        text = lines[index]
        if text.lstrip().startswith("- ") and "spare_" not in text and text.count("(") >= 2 and "+ USE" in text \
                and lines[index + 1].lstrip().startswith("+ ROUTED"):
            return index
    sys.exit("break_def: no functional net")


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in CASES:
        sys.exit(f"usage: break_def.py GOOD_DEF OUT_DEF {'|'.join(CASES)}")
    source, target, case = sys.argv[1:]
    lines = open(source).read().split("\n")
    spare = next((re.search(r"- spare_(\d+)_flop ", line) for line in lines if "- spare_" in line and "_flop " in line), None)
    if spare is None:
        sys.exit("break_def: no spare flop")
    island = spare.group(1)
    row_step = int(re.search(r"STEP (\d+) 0 ;", next(line for line in lines if line.startswith("ROW "))).group(1))

    if case in ("moved", "flipped"):
        index, found = functional_line(lines, "SDFH")
        x, orientation = int(found.group(4)), found.group(7)
        if case == "moved":
            x += row_step
        else:
            orientation = FLIPS[orientation]
        lines[index] = f"{found.group(1)}{x} {found.group(5)}{found.group(6)}{orientation}{found.group(8)}"
    elif case in ("resized", "swapped"):
        index, found = functional_line(lines, "INVx1_ASAP7_75t_")
        master = found.group(3)
        if case == "resized":
            new_master = master.replace("INVx1", "INVx2")
        else:
            new_master = "INVx1_ASAP7_75t_" + ("SL" if master.endswith("_L") else "L")
        lines[index] = lines[index].replace(f" {master} ", f" {new_master} ", 1)
    elif case == "floating":
        drop_pin(lines, f"spare_{island}_lo", f"( spare_{island}_flop SE )")
    elif case == "scattered":
        index = next(index for index, line in enumerate(lines) if f"- spare_{island}_xor2 " in line)
        found = re.search(r"\( (-?\d+) (-?\d+) \)", lines[index])
        x = int(found.group(1)) + 30 * 1000 // row_step * row_step
        lines[index] = lines[index].replace(found.group(0), f"( {x} {found.group(2)} )", 1)
    elif case == "wrong_master":
        index = next(index for index, line in enumerate(lines) if f"- spare_{island}_nand2 " in line)
        lines[index] = lines[index].replace(" NAND2x1_ASAP7_75t_L ", " NOR2x1_ASAP7_75t_L ", 1)
    elif case in ("loaded", "wrong_tie"):
        pin = f"( spare_{island}_buf0 Y )" if case == "loaded" else f"( spare_{island}_inv0 A )"
        if case == "wrong_tie":
            drop_pin(lines, f"spare_{island}_lo", pin)
        index = functional_net(lines)
        name = lines[index].split()[1]
        lines[index] = lines[index].replace(f"- {name} ", f"- {name} {pin} ", 1)
    elif case == "tie_stranger":
        stranger = re.search(r"\( \S+ \S+ \)", lines[functional_net(lines)]).group(0)
        index = net_start(lines, f"spare_{island}_lo")
        name = f"spare_{island}_lo"
        lines[index] = lines[index].replace(f"- {name} ", f"- {name} {stranger} ", 1)
    elif case == "rerouted":
        index = functional_net(lines)
        name = lines[index].split()[1]
        index += 1
        lines[index] = re.sub(r"\( (-?\d+) ", lambda found: f"( {int(found.group(1)) + row_step} ", lines[index], count=1)
        print(f"break_def: rerouted {name}")
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
