#!/usr/bin/env python3
"""Write a copy of a document with one line of a table dropped, changed or raised.

Usage: edit_table.py IN OUT drop PREFIX
       edit_table.py IN OUT replace PREFIX OLD NEW
       edit_table.py IN OUT raise PREFIX ABOVE_PREFIX
"""

import sys


def only_line(lines, prefix):
    found = [index for index, line in enumerate(lines) if line.startswith(prefix)]
    if len(found) != 1:
        raise SystemExit(f"edit_table: {len(found)} lines start with '{prefix}'")
    return found[0]


def main():
    source, target, action, prefix, *rest = sys.argv[1:]
    lines = open(source, encoding="utf-8").read().split("\n")
    index = only_line(lines, prefix)
    if action == "drop" and not rest:
        del lines[index]
    elif action == "replace" and len(rest) == 2 and rest[0] in lines[index]:
        lines[index] = lines[index].replace(rest[0], rest[1], 1)
    elif action == "raise" and len(rest) == 1:
        line = lines.pop(index)
        lines.insert(only_line(lines, rest[0]), line)
    else:
        raise SystemExit(f"edit_table: can't {action} '{prefix}'")
    with open(target, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
