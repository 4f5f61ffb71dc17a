#!/usr/bin/env python3
"""Copy of a routed DEF with full spare islands placed over its fill, on a grid across the die."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from spare_report import MIX, TIE_LOW, default_lefs, read_cells  # noqa: E402

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ SOURCE \S+ \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;\s*$")
FILL_MASTERS = ("FILLER", "DECAP")
REFILL = (("FILLER_ASAP7_75t_L", 2), ("FILLERxp5_ASAP7_75t_L", 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed DEF")
    parser.add_argument("out", help="DEF to write")
    parser.add_argument("--columns", type=int, default=6)
    parser.add_argument("--rows", type=int, default=3)
    parser.add_argument("--lef", action="append", help="cell LEFs")
    arguments = parser.parse_args()

    cells = read_cells(arguments.lef or default_lefs())
    lines = open(arguments.base).read().split("\n")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:50])).group(1))
    die = next(line for line in lines if line.startswith("DIEAREA"))
    x0, y0, x1, y1 = (int(value) for value in re.findall(r"-?\d+", die)[:4])
    site = int(re.search(r"STEP (\d+) 0 ;", next(line for line in lines if line.startswith("ROW "))).group(1))

    def width(master):
        return round(cells[master][0] * units)

    # Runs of abutted fill in each row
    start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
    end = lines.index("END COMPONENTS")
    by_row = {}
    for index in range(start + 1, end):
        found = COMPONENT.match(lines[index])
        if found and found.group(2).startswith(FILL_MASTERS):
            x, y = int(found.group(3)), int(found.group(4))
            by_row.setdefault(y, []).append((x, width(found.group(2)), index, found.group(5)))
    runs = []
    for y, fills in by_row.items():
        fills.sort()
        run = [fills[0]]
        for fill in fills[1:]:
            if fill[0] == run[-1][0] + run[-1][1]:
                run.append(fill)
            else:
                runs.append((y, run))
                run = [fill]
        runs.append((y, run))

    # Kinds with the tie-low cell first, so that it sits at the left of the island
    order = [TIE_LOW] + [kind for kind in MIX if kind != TIE_LOW]
    need = sum(width(MIX[kind]) for kind in order)
    used = set()
    removed = set()
    added_components = []
    added_nets = []
    number = 0
    for row in range(arguments.rows):
        for column in range(arguments.columns):
            target_x = x0 + (x1 - x0) * (column + 0.5) / arguments.columns
            target_y = y0 + (y1 - y0) * (row + 0.5) / arguments.rows
            best = None
            for run_index, (y, run) in enumerate(runs):
                if run_index in used or run[-1][0] + run[-1][1] - run[0][0] < need:
                    continue
                last = 0
                for first in range(len(run)):
                    last = max(last, first)
                    while last < len(run) and run[last][0] + run[last][1] - run[first][0] < need:
                        last += 1
                    if last == len(run):
                        break
                    centre = (run[first][0] + run[last][0] + run[last][1]) / 2
                    distance = abs(centre - target_x) + abs(y - target_y)
                    if best is None or distance < best[0]:
                        best = (distance, run_index, first, last)
            if best is None:
                sys.exit(f"make_islands: no fill run of {need} units left for island {number}")
            _, run_index, first, last = best
            used.add(run_index)
            y, run = runs[run_index]
            window = run[first:last + 1]
            removed.update(fill[2] for fill in window)
            orientation = window[0][3]

            label = f"{number:02d}"
            x = window[0][0]
            for kind in order:
                added_components.append(f"    - spare_{label}_{kind} {MIX[kind]} + SOURCE DIST + PLACED ( {x} {y} ) {orientation} ;")
                x += width(MIX[kind])
            window_end = window[-1][0] + window[-1][1]
            piece = 0
            for master, sites in REFILL:
                while window_end - x >= sites * site:
                    added_components.append(f"    - FILLER_spare_{label}_{piece} {master} + SOURCE DIST + PLACED ( {x} {y} ) {orientation} ;")
                    x += sites * site
                    piece += 1

            pins = [f"( spare_{label}_{TIE_LOW} L )"]
            for kind in order:
                pins += [f"( spare_{label}_{kind} {pin} )" for pin in sorted(cells[MIX[kind]][2])]
            added_nets.append(f"    - spare_{label}_lo {' '.join(pins)} + USE SIGNAL ;")
            number += 1

    # Components: drop the covered fill, add spares and refill
    components = [lines[index] for index in range(start + 1, end) if index not in removed] + added_components
    header = f"COMPONENTS {len(components)} ;"
    nets_start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    nets_end = lines.index("END NETS")
    net_count = int(lines[nets_start].split()[1]) + len(added_nets)
    text = lines[:start] + [header] + components + lines[end:nets_start] + [f"NETS {net_count} ;"] \
        + lines[nets_start + 1:nets_end] + added_nets + lines[nets_end:]
    Path(arguments.out).write_text("\n".join(text))
    print(f"make_islands: {number} islands of {len(order)} cells over {len(removed)} fill cells in {arguments.out}")


if __name__ == "__main__":
    main()
