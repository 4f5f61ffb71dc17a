#!/usr/bin/env python3
"""What spare-cell insertion changed between two DEFs of a level: cells added, fill replaced, nets rerouted."""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_touched import NON_LOGIC_PREFIXES, ParseError, master_change, read_components  # noqa: E402
from spare_report import read_nets  # noqa: E402

FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIX = "TAPCELL"
FUNCTIONAL_CHANGES = ("added", "removed", "moved", "flipped", "resized", "swapped")


def is_spare(name):
    return name.startswith("spare_")


def is_functional(name, master):
    return not master.startswith(NON_LOGIC_PREFIXES) and not is_spare(name)


def functional_changes(before, after):
    changed = {category: [] for category in FUNCTIONAL_CHANGES}
    old = {name for name, (master, _, _) in before.items() if is_functional(name, master)}
    new = {name for name, (master, _, _) in after.items() if is_functional(name, master)}
    changed["added"] = sorted(new - set(before))
    changed["removed"] = sorted(old - set(after))
    for name in sorted((old | new) & set(before) & set(after)):
        old_master, old_location, old_orientation = before[name]
        new_master, new_location, new_orientation = after[name]
        if old_master != new_master:
            kind = "resized" if master_change(old_master, new_master) == "resized" else "swapped"
            changed[kind].append(f"{name} {old_master} -> {new_master}")
        if old_location != new_location:
            changed["moved"].append(f"{name} {format_location(old_location)} -> {format_location(new_location)}")
        if old_orientation != new_orientation:
            changed["flipped"].append(f"{name} {old_orientation} -> {new_orientation}")
    return len(old), len(new), changed


def format_location(location):
    return "unplaced" if location is None else f"({float(location[0]):.3f}, {float(location[1]):.3f})"


def entries_changed(before, after, keep):
    """Masters of the instances that keep() selects and that are gone from, or new in, the second DEF."""
    old = {name: entry for name, entry in before.items() if keep(name, entry[0])}
    new = {name: entry for name, entry in after.items() if keep(name, entry[0])}
    removed = Counter(entry[0] for name, entry in old.items() if new.get(name) != entry)
    added = Counter(entry[0] for name, entry in new.items() if old.get(name) != entry)
    return removed, added


def spare_net(name, *connection_lists):
    pins = [instance for connections in connection_lists for instance, _ in connections]
    return is_spare(name) or (bool(pins) and all(is_spare(instance) for instance in pins))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before insertion")
    parser.add_argument("after", help="DEF after insertion")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    try:
        before_design, before = read_components(arguments.before)
        after_design, after = read_components(arguments.after)
        if before_design != after_design:
            raise ParseError(f"{arguments.before} is {before_design} and {arguments.after} is {after_design}")
        before_nets = read_nets(arguments.before, wiring=True)
        after_nets = read_nets(arguments.after, wiring=True)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"ERROR spare_touched: {error}")
        return 2

    lines = [f"Spare insertion in {after_design}: {arguments.before} to {arguments.after}", ""]
    faults = []

    # Spare and tie cells
    spares_removed, spares_added = entries_changed(before, after, lambda name, master: is_spare(name))
    lines.append(f"  {'spare and tie cells':<28}{'removed':>8}{'added':>8}")
    for master in sorted(set(spares_removed) | set(spares_added)):
        lines.append(f"  {master:<28}{spares_removed[master]:>8}{spares_added[master]:>8}")
    lines.append(f"  {'total':<28}{sum(spares_removed.values()):>8}{sum(spares_added.values()):>8}")
    if not spares_added:
        faults.append("no spare cell added")

    # Fill and decap cells
    fill_removed, fill_added = entries_changed(
        before, after, lambda name, master: master.startswith(FILL_PREFIXES) and not is_spare(name))
    lines.append("")
    lines.append(f"  {'fill and decap by master':<28}{'removed':>8}{'added':>8}")
    for master in sorted(set(fill_removed) | set(fill_added)):
        lines.append(f"  {master:<28}{fill_removed[master]:>8}{fill_added[master]:>8}")
    lines.append(f"  {'total':<28}{sum(fill_removed.values()):>8}{sum(fill_added.values()):>8}")
    taps_removed, taps_added = entries_changed(before, after, lambda name, master: master.startswith(TAP_PREFIX))
    lines.append(f"  tap cells removed {sum(taps_removed.values())}, added or changed {sum(taps_added.values())}")

    # Functional instances
    old_count, new_count, changed = functional_changes(before, after)
    lines.append("")
    lines.append(f"  functional instances {old_count} before, {new_count} after")
    for category in FUNCTIONAL_CHANGES:
        lines.append(f"  {category:<28}{len(changed[category]):>8}")
        for entry in changed[category]:
            lines.append(f"    {entry}")
        if changed[category]:
            faults.append(f"{len(changed[category])} functional instances {category}")

    # Nets: connections first, then the wiring of those that kept their pins
    counts = Counter()
    rerouted = []
    reconnected = []
    for name in sorted(set(before_nets) | set(after_nets)):
        old = before_nets.get(name)
        new = after_nets.get(name)
        spare = spare_net(name, old[0] if old else (), new[0] if new else ())
        group = "spare" if spare else "functional"
        if old is None or new is None:
            counts[f"{group} {'added' if old is None else 'removed'}"] += 1
            if not spare:
                reconnected.append(f"{name} {'added' if old is None else 'removed'}")
        elif sorted(old[0]) != sorted(new[0]):
            counts[f"{group} reconnected"] += 1
            if not spare:
                reconnected.append(f"{name} pins {len(old[0])} -> {len(new[0])}")
        elif old[1] != new[1]:
            counts[f"{group} rerouted"] += 1
            if not spare:
                rerouted.append(name)
    lines.append("")
    lines.append(f"  {'nets':<16}{'added':>9}{'removed':>9}{'reconnected':>13}{'rerouted':>10}")
    for group in ("spare", "functional"):
        lines.append(f"  {group:<16}{counts[group + ' added']:>9}{counts[group + ' removed']:>9}"
                     f"{counts[group + ' reconnected']:>13}{counts[group + ' rerouted']:>10}")
    # Clock nets are those of the built trees, which the tree builder names clknet_*
    clocks = [name for name in rerouted if name.startswith("clknet")]
    lines.append(f"  functional nets rerouted: {len(rerouted)}, {len(clocks)} of them clock nets")
    for name in rerouted:
        lines.append(f"    rerouted {'clock net ' if name in clocks else ''}{name}")
    for entry in reconnected:
        lines.append(f"    reconnected {entry}")
    if reconnected:
        faults.append(f"{len(reconnected)} functional nets added, removed or reconnected")

    lines.append("")
    for fault in faults:
        lines.append(f"FAIL spare_touched: {fault}")
    if not faults:
        lines.append(f"PASS spare_touched: {after_design}, {sum(spares_added.values())} spare cells added, "
                     f"{len(rerouted)} functional nets rerouted, no functional instance changed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        try:
            Path(arguments.report).write_text(text)
        except OSError as error:
            print(f"ERROR spare_touched: {error}")
            return 2
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
