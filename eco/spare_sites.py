#!/usr/bin/env python3
"""Spare-cell islands of one level: the same sites in every revision's layout.

Reads the routed DEFs of the level's revisions, takes the sites that fill or
decap cells hold in all of them, and places islands of the spare mix near the
registers, farthest register first, so that every register has an island
close by. Writes the placement as a script for the layout tool.
"""

import argparse
import bisect
import gzip
import math
import re
import sys

# The island's mix: instance kind, master
MIX = [
    ("flop", "SDFHx1_ASAP7_75t_L"),
    ("xor2", "XOR2x1_ASAP7_75t_L"),
    ("aoi22", "AOI22x1_ASAP7_75t_L"),
    ("bufx4", "BUFx4_ASAP7_75t_L"),
    ("nand2", "NAND2x1_ASAP7_75t_L"),
    ("nor2", "NOR2x1_ASAP7_75t_L"),
    ("and2", "AND2x2_ASAP7_75t_L"),
    ("or2", "OR2x2_ASAP7_75t_L"),
    ("ao21", "AO21x1_ASAP7_75t_L"),
    ("buf0", "BUFx2_ASAP7_75t_L"),
    ("buf1", "BUFx2_ASAP7_75t_L"),
    ("inv0", "INVx1_ASAP7_75t_L"),
    ("inv1", "INVx1_ASAP7_75t_L"),
    ("tielo", "TIELOx1_ASAP7_75t_L"),
    ("tiehi", "TIEHIx1_ASAP7_75t_L"),
]

# Register units of each level, first match wins
UNITS = {
    "dir_slice": [
        ("pseudo-LRU", r"u_plru"),
        ("retired-way mask", r"retired"),
        ("counters", r"corrected_count|uncorrectable_count|place_count|s2_corrected_errors|s2_uncorrectable_errors"),
        ("configuration", r"init_|inject_|reset_n"),
        ("lookup and correction", r"s0_|s1_|req_|s2_raw"),
        ("pointer update and decision", r"s2_|cpl_|write_slot|u_reservation|u_pool|deferred"),
        ("queues", r"u_rcl_queue|u_def_queue|u_rsp_queue"),
    ],
    "dir_top": [
        ("ingress and configuration", r"u_ingress"),
        ("crossbars", r"u_req_crossbar|u_rsp_crossbar"),
        ("recall engine and context", r"u_engine"),
        ("link logic", r"u_ack_fifo|u_link_credit|u_reset"),
        ("recall queue", r"u_recall_queue"),
    ],
}

FREE = re.compile(r"^(FILLER|DECAP)")
REGISTER = re.compile(r"^(SDFH|DFF)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Layout:
    def __init__(self, path, sizes):
        text = read_text(path)
        self.path = path
        self.dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        self.rows = []
        for match in re.finditer(r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            name, site, x, y, orient, count, step = match.groups()
            self.rows.append((int(y), int(x), int(count), int(step), orient))
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not self.rows or not section:
            sys.exit(f"{path}: no rows or no components")
        self.cells = []
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if not match:
                if entry.strip():
                    sys.exit(f"{path}: unplaced or unread component: {entry.strip()[:80]}")
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                sys.exit(f"{path}: no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.cells.append((name, master, int(x), int(y),
                               int(round(width * self.dbu)), int(round(height * self.dbu))))
        self.blockages = []
        section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if section:
            for match in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
                self.blockages.append(tuple(int(value) for value in match.groups()))

    def occupied(self):
        """Sites that anything but fill and decap holds, by row y."""
        rows = {}
        for y, x0, count, step, orient in self.rows:
            rows[(y, x0)] = (x0, count, step, orient, bytearray(count))
        row_ys = sorted({y for y, x0 in rows})
        segments = {}
        for y, x0 in rows:
            segments.setdefault(y, []).append((y, x0))
        for name, master, x, y, width, height in self.cells:
            if FREE.match(master):
                continue
            first_row = bisect.bisect_right(row_ys, y - height_of(self))
            last_row = bisect.bisect_left(row_ys, y + height)
            for key in [key for row_y in row_ys[first_row:last_row] for key in segments[row_y]]:
                x0, count, step, orient, used = rows[key]
                if x + width <= x0 or x >= x0 + count * step:
                    continue
                first = max(0, (x - x0) // step)
                last = min(count - 1, (x + width - 1 - x0) // step)
                for index in range(first, last + 1):
                    used[index] = 1
        return rows

    def registers(self):
        return [(name, x + width / 2, y + height / 2) for name, master, x, y, width, height in self.cells
                if REGISTER.match(master) and not name.startswith("spare_")]

    def macros(self):
        return [(x, y, x + width, y + height) for name, master, x, y, width, height in self.cells
                if height > 2 * height_of(self)]


def height_of(layout):
    return 270 * layout.dbu // 1000


def unit_of(level, name):
    for unit, pattern in UNITS[level]:
        if re.match(pattern, name):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="routed DEF of a revision; the first names the registers")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--islands", type=int, required=True)
    parser.add_argument("--halo", type=float, default=2.0, help="clearance from macros, um")
    parser.add_argument("--channel", type=float, default=12.0,
                        help="a gap between two macros up to this wide is a channel, um")
    parser.add_argument("--span", type=float, default=4.0, help="largest half-width of an island, um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    layouts = [Layout(path, sizes) for path in args.defs]
    base = layouts[0]
    dbu = base.dbu
    for layout in layouts[1:]:
        if layout.rows != base.rows or layout.dbu != dbu:
            sys.exit(f"{layout.path}: rows differ from {base.path}")
    for kind, master in MIX:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")

    # Free sites: fill or decap in every revision, outside blockages, halos and channels
    occupancy = [layout.occupied() for layout in layouts]
    macros = base.macros()
    halo = int(args.halo * dbu)
    channel = int(args.channel * dbu)
    row_height = height_of(base)

    def blocked_spans(y):
        """x spans of a row that blockages, halos and channels take."""
        spans = []
        for x0, y0, x1, y1 in base.blockages:
            if y < y1 and y + row_height > y0:
                spans.append((x0, x1))
        beside = []
        for x0, y0, x1, y1 in macros:
            if y < y1 + halo and y + row_height > y0 - halo:
                spans.append((x0 - halo, x1 + halo))
            if y < y1 and y + row_height > y0:
                beside.append((x0, x1))
        beside.sort()
        for (a0, a1), (b0, b1) in zip(beside, beside[1:]):
            if 0 <= b0 - a1 <= channel:
                spans.append((a1, b0))
        for a in macros:
            for b in macros:
                if a[3] <= y and y + row_height <= b[1] and b[1] - a[3] <= channel:
                    spans.append((max(a[0], b[0]), min(a[2], b[2])))
        return spans

    free = {}
    for y, x0, count, step, orient in base.rows:
        mask = bytearray(0 if any(sites) else 1 for sites in zip(*(rows[(y, x0)][4] for rows in occupancy)))
        for low, high in blocked_spans(y):
            first = max(0, (low - x0) // step)
            last = min(count, -(-(high - x0) // step))
            if first < last:
                mask[first:last] = bytes(last - first)
        free[(y, x0)] = mask
    row_of = {(y, x0): (x0, count, step, orient) for y, x0, count, step, orient in base.rows}
    row_keys = sorted(row_of)

    # Registers of every revision, once each
    registers = {}
    for layout in layouts:
        for name, x, y in layout.registers():
            registers.setdefault(name, (x, y))
    names = sorted(registers)
    points = [registers[name] for name in names]
    units = [unit_of(args.level, name) for name in names]

    widths = [(kind, master, int(round(sizes[master][0] * dbu))) for kind, master in MIX]
    order = sorted(range(len(widths)), key=lambda index: -widths[index][2])
    span = int(args.span * dbu)

    def fit(target_x, target_y):
        """Cells of one island around a point, widest first, each in the free run nearest the point."""
        near = [key for key in row_keys if abs(key[0] + row_height / 2 - target_y) <= 4 * row_height]
        masks = {key: bytearray(free[key]) for key in near}
        placed = [None] * len(widths)
        for index in order:
            kind, master, width = widths[index]
            best = None
            for key in near:
                y = key[0]
                x0, count, step, orient = row_of[key]
                sites = width // step
                mask = masks[key]
                run = b"\x01" * sites
                low = max(0, (target_x - span - x0) // step)
                high = min(count - sites, (target_x + span - x0) // step - sites + 1)
                for start in range(low, high + 1):
                    if mask[start:start + sites] == run:
                        x = x0 + start * step
                        distance = abs(x + width / 2 - target_x) + 2 * abs(y + row_height / 2 - target_y)
                        if best is None or distance < best[0]:
                            best = (distance, x, key, start, sites, orient)
            if best is None:
                return None
            distance, x, key, start, sites, orient = best
            y = key[0]
            masks[key][start:start + sites] = bytes(sites)
            placed[index] = (kind, master, x, y, orient)
        return placed, masks

    def centre(placed):
        xs = [x for kind, master, x, y, orient in placed]
        ys = [y for kind, master, x, y, orient in placed]
        return (min(xs) + max(x + sizes[master][0] * dbu for kind, master, x, y, orient in placed)) / 2, \
            (min(ys) + max(ys) + row_height) / 2

    islands = []
    nearest = [math.inf] * len(points)

    def find_island(x, y):
        """The island nearest a point that fits, or None."""
        for radius in range(0, 40):
            for dx, dy in spiral(radius):
                result = fit(int(x + dx * dbu), int(y + dy * dbu))
                if result:
                    return result
        return None

    def add_island(result, reason):
        placed, masks = result
        free.update(masks)
        cx, cy = centre(placed)
        islands.append((placed, cx, cy, reason))
        for number, (px, py) in enumerate(points):
            nearest[number] = min(nearest[number], abs(px - cx) + abs(py - cy))

    # One island at the middle register of each unit, then farthest register
    # first. A register that no new island would bring closer (one in a
    # channel, say) is left at the distance that it has.
    for unit, pattern in UNITS[args.level]:
        members = [number for number in range(len(points)) if units[number] == unit]
        if not members:
            sys.exit(f"no register of unit {unit}")
        mx = sorted(points[number][0] for number in members)[len(members) // 2]
        my = sorted(points[number][1] for number in members)[len(members) // 2]
        seed = min(members, key=lambda number: abs(points[number][0] - mx) + abs(points[number][1] - my))
        result = find_island(*points[seed])
        if not result:
            sys.exit(f"no room for an island near {names[seed]}")
        add_island(result, f"unit {unit}")
    settled = set()
    while len(islands) < args.islands:
        candidates = [number for number in range(len(points)) if number not in settled]
        if not candidates:
            break
        far = max(candidates, key=lambda number: (nearest[number], -number))
        result = find_island(*points[far])
        if result:
            cx, cy = centre(result[0])
            gain = nearest[far] - (abs(points[far][0] - cx) + abs(points[far][1] - cy))
        if not result or gain < dbu:
            settled.add(far)
            continue
        add_island(result, f"farthest register {names[far]}")
    if len(islands) < args.islands:
        sys.exit(f"only {len(islands)} islands found room")

    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by eco/spare_sites.py from {' '.join(args.defs)}\n")
        for number, (placed, cx, cy, reason) in enumerate(islands):
            handle.write(f"spare_island {number:02d} {cx / dbu:.3f} {cy / dbu:.3f}\n")
            for kind, master, x, y, orient in placed:
                handle.write(f"spare_cell spare_{number:02d}_{kind} {master} {x} {y} {orient}\n")
    by_unit = {}
    for number, distance in enumerate(nearest):
        by_unit.setdefault(units[number], []).append(distance / dbu)
    with open(args.report, "w") as handle:
        handle.write(f"{len(islands)} islands of {len(MIX)} cells for {len(points)} registers\n")
        for number, (placed, cx, cy, reason) in enumerate(islands):
            handle.write(f"island {number:02d} at ({cx / dbu:.1f}, {cy / dbu:.1f}) um: {reason}\n")
        for unit in sorted(by_unit):
            values = sorted(by_unit[unit])
            handle.write(f"{unit}: {len(values)} registers, farthest {values[-1]:.1f} um, "
                         f"95th percentile {values[int(0.95 * (len(values) - 1))]:.1f} um\n")
    print(open(args.report).read().splitlines()[0])
    for line in open(args.report).read().splitlines()[len(islands) + 1:]:
        print(line)


def spiral(radius):
    """Offsets in um on the square ring at this radius, 1 um steps."""
    if radius == 0:
        return [(0, 0)]
    ring = []
    for step in range(-radius, radius + 1):
        ring += [(step, -radius), (step, radius)]
    for step in range(-radius + 1, radius):
        ring += [(-radius, step), (radius, step)]
    return ring


if __name__ == "__main__":
    main()
