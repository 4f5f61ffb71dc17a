#!/usr/bin/env python3
"""Compare the ordered flops and their cells on every chain of two DEFs of one level.

Usage: compare_chains.py BASE.def ECO.def [BASE_SLICE.def ECO_SLICE.def]
"""
import hashlib
import sys
from collections import Counter

sys.path.insert(0, sys.path[0])
import def_chains

base, eco = sys.argv[1], sys.argv[2]
block = sys.argv[3:] or [None, None]
results = []
for path, block_path in ((base, block[0]), (eco, block[-1])):
    block_chains = def_chains.chains_of(block_path)[0] if block_path else None
    chains, _, errors = def_chains.chains_of(path, block_chains)
    masters = def_chains.read_def(path)[0]
    if errors:
        sys.exit("FAIL %s: %s" % (path, errors))
    results.append((chains, masters))
differ = 0
for index in sorted(results[0][0], key=int):
    lists = [chains[index]["flops"] for chains, _ in results]
    cells = [Counter(masters[name] for name in chains[index]["own"]) for chains, masters in results]
    digest = [hashlib.sha256("\n".join(names).encode()).hexdigest()[:12] for names in lists]
    same = lists[0] == lists[1] and cells[0] == cells[1]
    differ += not same
    print("chain %s: %d / %d flops, cells %s, order %s, %s" % (
        index, results[0][0][index]["count"], results[1][0][index]["count"],
        dict(cells[0]), digest[0], "same" if same else "DIFFERENT " + str(dict(cells[1]))))
print("compare_chains: %s" % ("pass" if differ == 0 else "FAIL, %d chains differ" % differ))
sys.exit(1 if differ else 0)
