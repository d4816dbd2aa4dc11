#!/usr/bin/env python3
"""Checks the hand-off folder against its layouts and sign-off runs, and lists every file in it."""
import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

MANIFEST = "manifest.csv"
DROP = re.compile(r"^([-0-9.eE+]+) %")
# Sign-off prints the drop to five digits
DROP_TOLERANCE_PCT = 0.005


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_spec(path):
    """Lines 'level NAME RUN DATABASE DEF REPORT' and 'file LEVEL PATH KIND ORIGIN'."""
    levels, files = {}, []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "level" and len(words) == 6:
                levels[words[1]] = dict(zip(("run", "database", "def", "report"), words[2:]))
            elif words[0] == "file" and len(words) == 5:
                files.append(dict(zip(("level", "path", "kind", "origin"), words[1:])))
            else:
                sys.exit(f"FAIL handoff: {path} line {number} cannot be read: {line.rstrip()}")
    return levels, files


def worst_drop(path):
    with open(path) as stream:
        rows = csv.DictReader(line for line in stream if not line.startswith("#"))
        return max(float(row["Drop (mV)"]) for row in rows)


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--spec", required=True, help="levels and files, as make lists them")
    parser.add_argument("--output", help="the manifest; by default manifest.csv in the folder")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's head")
    parser.add_argument("--ir-scale", type=float, required=True, help="power of the drop maps over sign-off's")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal rail in volts")
    args = parser.parse_args()

    levels, files = read_spec(args.spec)
    root = Path(args.root)
    faults = []
    sums = {}

    # Each level's layout, and the sign-off run whose drop maps are handed off. The run must
    # have read the same DEF, which its report keeps a digest of.
    for level, entry in levels.items():
        database = Path(entry["database"])
        if not database.exists():
            faults.append(f"{level}: no database {database}")
            continue
        entry["time"] = database.stat().st_mtime
        try:
            report = json.loads(Path(entry["report"]).read_text())
        except (OSError, ValueError) as error:
            faults.append(f"{level}: sign-off report {entry['report']} cannot be read: {error}")
            continue
        entry["drops"] = {item["name"].split("/", 1)[1]: item.get("text", "")
                          for item in report.get("checks", {}).get("ir", {}).get("items", [])
                          if item.get("name", "").startswith("drop/")}
        signed = report.get("inputs", {}).get(f"build/{level}/final.def")
        if signed is None:
            faults.append(f"{level}: {entry['report']} names no build/{level}/final.def among its inputs")
        elif signed != digest(entry["def"]):
            faults.append(f"{level}: the sign-off run in {entry['report']} read another layout than {entry['def']}")

    # Every file present, none older than its database, copies equal to their origin
    for entry in files:
        path = root / entry["path"]
        origin = Path(entry["origin"])
        level = levels.get(entry["level"], {})
        if not path.exists():
            faults.append(f"{entry['path']} is missing")
            continue
        if not origin.exists():
            faults.append(f"{entry['path']}: its origin {origin} is missing")
            continue
        sums[entry["path"]] = digest(path)
        if entry["kind"] in ("copy", "made") and "time" in level:
            for name, item in (("origin", origin), ("file", path)):
                if item.stat().st_mtime < level["time"]:
                    faults.append(f"{entry['path']}: {name} {item} is older than its database {level['database']}")
        if entry["kind"] in ("copy", "checkout") and sums[entry["path"]] != digest(origin):
            faults.append(f"{entry['path']} differs from {origin}")

    # Each drop map's data holds sign-off's worst drop of its net at the scaled power
    for entry in files:
        found = re.fullmatch(rf"{entry['level']}/{entry['level']}_ir_(\w+)\.csv", entry["path"])
        if not found or entry["path"] not in sums or "drops" not in levels[entry["level"]]:
            continue
        net = found.group(1)
        figure = DROP.match(levels[entry["level"]]["drops"].get(net, ""))
        if not figure:
            faults.append(f"{entry['path']}: the sign-off report gives no drop of {net}")
            continue
        worst = worst_drop(root / entry["path"])
        expected = float(figure.group(1)) * args.ir_scale
        if abs(worst / (args.supply * 10) - expected) > DROP_TOLERANCE_PCT * args.ir_scale:
            faults.append(f"{entry['path']}: worst drop {worst / (args.supply * 10):.4f}% against sign-off's "
                          f"{figure.group(1)}% times {args.ir_scale:g}, {expected:.4f}%")

    # Nothing else in the folder
    listed = {entry["path"] for entry in files} | {MANIFEST}
    for path in sorted(root.rglob("*")):
        name = path.relative_to(root).as_posix()
        if path.is_file() and name not in listed:
            faults.append(f"{name} is in {root} but made by no rule; remove it")

    for fault in faults:
        print(f"FAIL handoff: {fault}")
    output = Path(args.output) if args.output else root / MANIFEST
    if faults:
        sys.exit(f"FAIL handoff: {len(faults)} faults; {output} not written")

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
    state = "clean" if not changed else "dirty: " + ", ".join(line[3:] for line in changed)
    with open(output, "w", newline="") as stream:
        runs = ", ".join(f"{level} run {entry['run']}" for level, entry in levels.items())
        stream.write(f"# Hand-off views of {runs}, from commit {commit} (tree {state})\n")
        for note in args.note:
            stream.write(f"# {note}\n")
        writer = csv.writer(stream)
        writer.writerow(["file", "bytes", "sha256", "kind", "origin", "run", "commit"])
        for entry in files:
            path = root / entry["path"]
            run = levels[entry["level"]]["run"] if entry["kind"] != "checkout" else "-"
            writer.writerow([entry["path"], path.stat().st_size, sums[entry["path"]], entry["kind"],
                             entry["origin"], run, commit])
    total = sum((root / entry["path"]).stat().st_size for entry in files)
    print(f"handoff: {len(files)} files, {total / 1e6:.1f} MB, commit {commit[:12]} (tree {state}); "
          f"{output}")


if __name__ == "__main__":
    main()
