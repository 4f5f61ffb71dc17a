#!/usr/bin/env python3
"""Compare the ordered flops and their cells on every chain of two DEFs of one level.

Usage: compare_chains.py BASE.def ECO.def [BASE_SLICE.def ECO_SLICE.def]
                         [--added FILE] [--removed FILE]

With --added and --removed, each a file of flop names, the ECO's chains may
differ from the base's exactly by those flops: every listed flop is found,
once in each slice where a top holds several, and the rest keep their order
and cells.
"""
import argparse
import hashlib
import sys
from collections import Counter

sys.path.insert(0, sys.path[0])
import def_chains

parser = argparse.ArgumentParser()
parser.add_argument("defs", nargs="+")
parser.add_argument("--added")
parser.add_argument("--removed")
args = parser.parse_args()
if len(args.defs) not in (2, 4):
    sys.exit("usage: compare_chains.py BASE.def ECO.def [BASE_SLICE.def ECO_SLICE.def] [--added FILE] [--removed FILE]")


def listed(path):
    if not path:
        return set()
    with open(path) as handle:
        names = {line.strip().replace("\\", "") for line in handle if line.strip()}
    if not names:
        sys.exit("FAIL %s lists no flop" % path)
    return names


def leaf(name):
    return name.replace("\\", "").split("/")[-1]


added, removed = listed(args.added), listed(args.removed)
base, eco = args.defs[0], args.defs[1]
block = args.defs[2:] or [None, None]
results = []
for path, block_path in ((base, block[0]), (eco, block[-1])):
    block_chains = def_chains.chains_of(block_path)[0] if block_path else None
    chains, _, errors, _ = def_chains.chains_of(path, block_chains)
    masters = def_chains.read_def(path)[0]
    if errors:
        sys.exit("FAIL %s: %s" % (path, errors))
    results.append((chains, masters))
differ = 0
found = [Counter(), Counter()]
for side, (chains, _) in enumerate(results):
    for chain in chains.values():
        found[side].update(leaf(name) for name in chain["flops"] if leaf(name) in (removed, added)[side])
for side, names in ((0, removed), (1, added)):
    counts = set(found[side][name] for name in names)
    if names and (len(counts) != 1 or 0 in counts):
        differ += 1
        print("FAIL %d of %d listed flops found in the %s's chains, counts %s" % (
            len(found[side]), len(names), ("base", "ECO")[side], sorted(counts)))
for index in sorted(results[0][0], key=int):
    skip = (removed, added)
    lists = [[name for name in chains[index]["flops"] if leaf(name) not in skip[side]]
             for side, (chains, _) in enumerate(results)]
    cells = [Counter(masters[name] for name in chains[index]["own"] if leaf(name) not in skip[side])
             for side, (chains, masters) in enumerate(results)]
    digest = [hashlib.sha256("\n".join(names).encode()).hexdigest()[:12] for names in lists]
    same = lists[0] == lists[1] and cells[0] == cells[1]
    differ += not same
    print("chain %s: %d / %d flops, cells %s, order %s, %s" % (
        index, results[0][0][index]["count"], results[1][0][index]["count"],
        dict(cells[0]), digest[0], "same" if same else "DIFFERENT " + str(dict(cells[1]))))
print("compare_chains: %s" % ("pass" if differ == 0 else "FAIL, %d chains differ" % differ))
sys.exit(1 if differ else 0)
