#!/usr/bin/env python3
"""Hold slack of the flow's last repair against sign-off's, endpoint by endpoint."""

import argparse
import re
import sys


def read_table(path):
    slacks = {}
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    sys.exit(f"FAIL {path}:{number}: unparsed line {line!r}")
                try:
                    slacks[fields[0]] = float(fields[1])
                except ValueError:
                    sys.exit(f"FAIL {path}:{number}: slack {fields[1]!r} is no number")
    except OSError as error:
        sys.exit(f"FAIL {error}")
    if not slacks:
        sys.exit(f"FAIL {path}: no endpoint")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("stage", help="endpoint table of the stage's estimate")
parser.add_argument("signoff", help="endpoint table of sign-off's extraction")
parser.add_argument("--below", type=float, default=30.0, help="sign-off slack in ps under which an endpoint counts")
parser.add_argument("--margin", type=float, default=10.0, help="the flow's hold margin in ps")
parser.add_argument("--endpoints", default=".", help="regular expression that the endpoints must match")
parser.add_argument("--stage-below", type=float, help="also keep only endpoints under this stage slack in ps")
arguments = parser.parse_args()

stage = read_table(arguments.stage)
signoff = read_table(arguments.signoff)
pattern = re.compile(arguments.endpoints)
common = [pin for pin in signoff if pin in stage and signoff[pin] < arguments.below and pattern.search(pin)
          and (arguments.stage_below is None or stage[pin] < arguments.stage_below)]
if not common:
    sys.exit("FAIL no endpoint in both tables under the bound")
missing = [pin for pin in signoff if pin not in stage]

# Sign-off less the stage: below 0 the stage read the endpoint better than
# sign-off does, which is what the margin has to cover
gaps = [signoff[pin] - stage[pin] for pin in common]
worst = min(range(len(common)), key=lambda index: gaps[index])
print(f"endpoints matching {arguments.endpoints!r} under {arguments.below:.0f} ps at sign-off"
      + (f" and {arguments.stage_below:.0f} ps at the stage" if arguments.stage_below is not None else "")
      + f": {len(common)} "
      f"(of {len(signoff)}; {len(missing)} not in the stage's table)")
print(f"sign-off less stage, ps: worst {gaps[worst]:+.2f} at {common[worst]}, "
      f"1st percentile {percentile(gaps, 0.01):+.2f}, median {percentile(gaps, 0.5):+.2f}")
for bound in (0.0, -2.0, -5.0, -arguments.margin):
    print(f"  read worse at sign-off by more than {abs(bound):.0f} ps: {sum(gap < bound for gap in gaps)}")
print(f"worst hold, ps: stage {min(stage.values()):+.2f}, sign-off {min(signoff.values()):+.2f}")
