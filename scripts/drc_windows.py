#!/usr/bin/env python3
"""Windows of one layout that the sign-off DRC runs covered, each run and all together.

Each run leaves the windows it checked as clipped GDS files. A window drawn
again by another run of the same layout holds the same shapes, so windows
are told apart by the extent of every layer in them.
"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)


def read_window(path):
    """Return the die's window count and the window's signature."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%s: %d top cells" % (path, len(tops)))
    top = tops[0]
    signature = []
    die = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        if (info.layer, info.datatype) == BOUNDARY:
            die = box.to_dtype(layout.dbu)
            continue
        signature.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top, region.count()))
    if die is None:
        raise ValueError("%s: no boundary layer %d/%d" % (path, *BOUNDARY))
    if not signature:
        raise ValueError("%s: no shapes" % path)
    windows = math.ceil(die.width() / WINDOW_UM) * math.ceil(die.height() / WINDOW_UM)
    return windows, tuple(sorted(signature))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs of one layout")
    args = parser.parse_args()

    total = None
    covered = set()
    failed = False
    for folder in args.runs:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            print("FAIL %s: no window GDS" % folder)
            failed = True
            continue
        windows = set()
        for path in paths:
            try:
                count, signature = read_window(path)
            except (ValueError, RuntimeError) as error:
                print("FAIL %s" % error)
                failed = True
                continue
            if total is None:
                total = count
            elif count != total:
                print("FAIL %s: a die of %d windows, not %d" % (path, count, total))
                failed = True
            windows.add(signature)
        if len(windows) != len(paths):
            print("FAIL %s: %d window files hold only %d distinct windows" % (folder, len(paths), len(windows)))
            failed = True
        print("run %s: %d windows, %d not in an earlier run" % (folder, len(windows), len(windows - covered)))
        covered |= windows
    if failed or total is None:
        print("FAIL windows not all read")
        return 1
    print("PASS %d runs cover %d of the die's %d windows of %.0f um (%.1f%%)"
          % (len(args.runs), len(covered), total, WINDOW_UM, 100.0 * len(covered) / total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
