#!/usr/bin/env python3
"""Hand-off checks without a timer: a written SDC, and the sign-off run behind a SPEF."""

import argparse
import hashlib
import json
import pathlib
import re
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def finish(name, failed, passed):
    for text in failed:
        print("fail: " + text)
    if failed:
        print("FAIL %s: %s" % (name, ", ".join(failed)))
        sys.exit(1)
    print("PASS %s: %s" % (name, passed))


# A command at the start of a line, after a semicolon or inside brackets
SOURCED = re.compile(r"(^|[;\[{])\s*(source|include|read_sdc)\b")
# Procedures of the sign-off helper that only exist where it is sourced
HELPERS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)")


def check_sdc(arguments):
    path = pathlib.Path(arguments.sdc)
    failed = []
    if not path.is_file() or path.stat().st_size == 0:
        finish(path.name, ["missing or empty"], "")
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        if SOURCED.search(line):
            failed.append("line %d reads another file: %s" % (number, line.strip()))
        if HELPERS.search(line):
            failed.append("line %d calls a helper procedure: %s" % (number, line.strip()))
    clocks = [line for line in lines if line.startswith("create_clock")]
    if not clocks:
        failed.append("no create_clock")
    finish(path.name, failed, "%d lines, %d clocks, no line reads another file" % (len(lines), len(clocks)))


def check_spef(arguments):
    name = pathlib.Path(arguments.to).name
    report = pathlib.Path(arguments.report)
    if not report.is_file():
        finish(name, ["no sign-off run: %s is missing" % report], "")
    run = json.loads(report.read_text())
    inputs = run.get("inputs", {})
    failed = []

    # The run must have timed this very layout, and at the top these very views
    for source in [arguments.layout_def] + arguments.view:
        if source not in inputs:
            failed.append("the run names no input %s" % source)
        elif inputs[source] != sha256(source):
            failed.append("%s has changed since the run" % source)

    spef = pathlib.Path(arguments.spef)
    if not spef.is_file() or spef.stat().st_size == 0:
        failed.append("%s is missing or empty" % spef)
    else:
        with open(spef) as stream:
            head = [stream.readline() for _ in range(3)]
        if not head[0].startswith("*SPEF") or '*DESIGN "%s"' % arguments.design not in "".join(head):
            failed.append("%s is no SPEF of %s" % (spef, arguments.design))
    if failed:
        finish(name, failed, "")
    shutil.copyfile(spef, arguments.to)
    finish(name, [], "from run %s (verdict %s), whose inputs match the hand-off layout" % (run.get("name"), run.get("verdict")))


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
sdc = commands.add_parser("sdc", help="an SDC that stands alone")
sdc.add_argument("sdc")
sdc.set_defaults(run=check_sdc)
spef = commands.add_parser("spef", help="copy a sign-off run's SPEF after checking its inputs")
spef.add_argument("--report", required=True, help="report.json of the sign-off run")
spef.add_argument("--design", required=True)
spef.add_argument("--def", dest="layout_def", required=True, help="routed DEF, as the run names it")
spef.add_argument("--view", action="append", default=[], help="a block view that the run read")
spef.add_argument("--spef", required=True)
spef.add_argument("--to", required=True)
spef.set_defaults(run=check_spef)
arguments = parser.parse_args()
arguments.run(arguments)
