#!/usr/bin/env python3
"""Write a copy of a DEF with one pin moved to another die edge or layer.

Usage: move_pin.py IN.def OUT.def PIN EDGE [LAYER]
"""

import re
import sys


def main():
    if len(sys.argv) not in (5, 6):
        print("usage: move_pin.py IN.def OUT.def PIN EDGE [LAYER]", file=sys.stderr)
        return 1
    source, target, pin, edge = sys.argv[1:5]
    layer = sys.argv[5] if len(sys.argv) == 6 else None
    text = open(source, encoding="utf-8").read()
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # The pin's block in PINS runs from its name to the next semicolon
    start = text.index("\nPINS ")
    match = re.compile(r"\n\s*- " + re.escape(pin) + r" \+ NET [^;]*;").search(text, start)
    if not match:
        print(f"move_pin: no pin {pin} in {source}", file=sys.stderr)
        return 1
    block = match.group(0)
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
    if not shape or not place or place.group(4) != "N" or block.count("+ LAYER") != 1:
        print(f"move_pin: {pin} is not one shape placed N", file=sys.stderr)
        return 1
    low_x, low_y, high_x, high_y = (int(value) for value in shape.groups()[1:])
    x, y = int(place.group(2)), int(place.group(3))

    # Put the shape's outer side on the new edge and keep the other coordinate
    if edge == "west":
        x = die[0] - low_x
    elif edge == "east":
        x = die[2] - high_x
    elif edge == "south":
        y = die[1] - low_y
    elif edge == "north":
        y = die[3] - high_y
    elif edge != "same":
        print(f"move_pin: unknown edge {edge}", file=sys.stderr)
        return 1
    moved = block.replace(place.group(0), f"+ {place.group(1)} ( {x} {y} ) N")
    if layer:
        moved = moved.replace(f"+ LAYER {shape.group(1)} ", f"+ LAYER {layer} ")
    if moved == block:
        print(f"move_pin: {pin} is already there", file=sys.stderr)
        return 1
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text[:match.start()] + moved + text[match.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
