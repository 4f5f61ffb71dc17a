#!/usr/bin/env python3
"""Manifest of one revision's hand-off folder: every file with its origin, size and sha256."""

import argparse
import hashlib
import json
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def generator(path):
    """The generated-by stamp in a text file's first lines, if any."""
    try:
        with open(path, errors="strict") as stream:
            head = [stream.readline() for _ in range(3)]
    except UnicodeDecodeError:
        return None
    for line in head:
        if "generated-by:" in line:
            return line.split("generated-by:", 1)[1].strip(" */#\n")
    return None


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--revision", required=True)
parser.add_argument("--root", required=True, help="the revision's hand-off folder")
parser.add_argument("--entry", nargs=4, action="append", default=[], metavar=("PATH", "LEVEL", "MADE_BY", "SOURCE"),
                    help="a file below the root, its level, the stage or run that made it, and its source")
parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("LEVEL", "REPORT"),
                    help="report.json of the sign-off run that gave a level's parasitics")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

root = pathlib.Path(arguments.root)
out = pathlib.Path(arguments.out)
failed = []
files = []
listed = set()
for path, level, made_by, source in arguments.entry:
    listed.add(path)
    file = root / path
    if not file.is_file() or file.stat().st_size == 0:
        failed.append("%s is missing or empty" % path)
        continue
    files.append({"path": path, "revision": arguments.revision, "level": level, "made_by": made_by,
                  "source": source, "size": file.stat().st_size, "sha256": sha256(file),
                  "generated_by": generator(file)})

# Session logs stand beside the views; anything else unlisted is an error.
for file in sorted(root.rglob("*")):
    path = file.relative_to(root).as_posix()
    if not file.is_file() or path in listed or file == out or file.name.endswith(".new"):
        continue
    if path.startswith("logs/"):
        files.append({"path": path, "revision": arguments.revision, "level": file.name.split(".")[0],
                      "made_by": "log of a hand-off session", "source": None, "size": file.stat().st_size,
                      "sha256": sha256(file), "generated_by": generator(file)})
    else:
        failed.append("%s is in the folder but not listed" % path)

runs = {}
for level, report in arguments.run:
    run = json.loads(pathlib.Path(report).read_text())
    runs[level] = {"report": report, "sha256": sha256(report), "name": run.get("name"),
                   "verdict": run.get("verdict"), "release": run.get("release"), "not_run": run.get("not_run")}

if failed:
    for text in failed:
        print("fail: " + text)
    print("FAIL manifest of %s: %s" % (arguments.revision, ", ".join(failed)))
    sys.exit(1)

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip() or None
manifest = {"generated_by": "scripts/handoff_manifest.py", "revision": arguments.revision, "commit": commit,
            "signoff_runs": runs, "files": sorted(files, key=lambda entry: entry["path"])}
out.write_text(json.dumps(manifest, indent=1) + "\n")
print("PASS manifest of %s: %d files, %d MB" % (arguments.revision, len(files),
                                                 sum(entry["size"] for entry in files) >> 20))
