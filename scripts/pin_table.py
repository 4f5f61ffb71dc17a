#!/usr/bin/env python3
"""Print the pin table of one section of an RST document as Tcl lists.

Usage: pin_table.py DOCUMENT SECTION
"""

import re
import sys

HEADER = ["ports", "edge", "layers", "note"]
EDGES = ("west", "east", "south", "north")
BORDER = re.compile(r"^=+( +=+)+$")
UNDERLINE = re.compile(r"^([=\-~^\"'`#*+.:_])\1*$")


class TableError(Exception):
    pass


def section_lines(lines, title):
    start = None
    for index in range(len(lines) - 1):
        text, below = lines[index].rstrip(), lines[index + 1].rstrip()
        is_title = text and not text[0].isspace() and UNDERLINE.match(below) \
            and not BORDER.match(below) and len(below) >= len(text)
        if not is_title:
            continue
        if start is not None:
            return range(start, index)
        if text == title:
            start = index + 2
    if start is None:
        raise TableError(f"no section titled '{title}'")
    return range(start, len(lines))


def columns(border):
    return [match.span() for match in re.finditer(r"=+", border)]


def cells(line, spans, number):
    values = []
    for column, (begin, end) in enumerate(spans):
        last = column == len(spans) - 1
        if not last and line[end:spans[column + 1][0]].strip():
            raise TableError(f"line {number}: text crosses a column edge")
        values.append((line[begin:] if last else line[begin:end]).strip())
    return values


def find_table(lines, span):
    indexes = [index for index in span if BORDER.match(lines[index].rstrip())]
    for position, top in enumerate(indexes):
        if position + 2 >= len(indexes) or indexes[position + 1] != top + 2:
            continue
        spans = columns(lines[top].rstrip())
        if [cell.lower() for cell in cells(lines[top + 1], spans, top + 2)] != HEADER:
            continue
        bottom = indexes[position + 2]
        if lines[bottom].rstrip() != lines[top].rstrip():
            raise TableError(f"line {bottom + 1}: the pin table's borders differ")
        return spans, range(top + 3, bottom)
    raise TableError("no table with the columns " + ", ".join(HEADER))


def rows(lines, spans, body):
    found = []
    for index in body:
        line = lines[index].rstrip()
        if not line.strip():
            continue
        values = cells(line, spans, index + 1)
        if values[0]:
            found.append((index + 1, values))
        elif not found or any(values[1:3]):
            raise TableError(f"line {index + 1}: a continuation line may only carry the note")
    return found


def parse(number, values):
    ports, edge, layers = values[0], values[1], values[2]
    names = re.findall(r"``([^`]+)``", ports)
    if not names or re.sub(r"``[^`]+``", "", ports).strip(" ,"):
        raise TableError(f"line {number}: the ports cell must be ``names`` separated by commas")
    for name in names:
        if re.search(r"[\s{}\\\"$;]", name):
            raise TableError(f"line {number}: '{name}' holds a character that names no port")
    if edge not in EDGES:
        raise TableError(f"line {number}: edge '{edge}' is none of " + ", ".join(EDGES))
    layer_list = [layer.strip() for layer in layers.split(",")]
    if not all(re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", layer) for layer in layer_list):
        raise TableError(f"line {number}: layers '{layers}' are not a list of layer names")
    return [(name, edge, layer_list) for name in names]


def main():
    if len(sys.argv) != 3:
        print("usage: pin_table.py DOCUMENT SECTION", file=sys.stderr)
        return 1
    document, title = sys.argv[1:]
    try:
        with open(document, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
        spans, body = find_table(lines, section_lines(lines, title))
        entries = [entry for number, values in rows(lines, spans, body) for entry in parse(number, values)]
        if not entries:
            raise TableError("the pin table has no rows")
    except (OSError, UnicodeDecodeError, TableError) as error:
        print(f"pin_table: {document}, section {title}: {error}", file=sys.stderr)
        return 1
    for name, edge, layer_list in entries:
        print(f"{{{name}}} {edge} {{{' '.join(layer_list)}}}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
