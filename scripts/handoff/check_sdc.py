#!/usr/bin/env python3
"""Times a level's netlist under one hand-off SDC alone and under the constraints it came from."""
import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_sdc.tcl")
CORNER_LISTS = {"slow": "WC_NLDM_LIB_FILES", "typical": "TC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
# Each timer picks its own register nearest the mean and computes the clock tree itself
TOLERANCE_PS = 2.0
UNCONSTRAINED = re.compile(r"There (?:is|are) (\d+) unconstrained endpoints?")


def read_libraries(path):
    libraries = {}
    with open(path) as listing:
        for line in listing:
            name, _, files = line.partition(":")
            libraries[name.strip()] = files.split()
    return libraries


def session(args, name, sdc, mode, libraries):
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, CHECK_LIBS=" ".join(libraries), CHECK_NETLIST=args.netlist,
                       CHECK_TOP=args.level, CHECK_SPEF=args.spef, CHECK_SDC=sdc, CHECK_MODE=mode,
                       CHECK_OUT=os.path.join(folder, "summary.txt"))
    environment.pop("SIGNOFF_MODE", None)
    log_path = os.path.join(folder, "session.log")
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(args.command) + [SCRIPT], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    if status != 0 or "check_sdc: done" not in text:
        sys.exit(f"FAIL check_sdc: the {name} session ended without its summary (exit {status}), see {log_path}")

    # Warnings while the SDC is read, and the unconstrained endpoints
    reading = text.split("check_sdc: reading", 1)[1].split("check_sdc: read\n", 1)[0]
    warnings = [line for line in reading.splitlines() if re.match(r"^(Warning|\[WARNING)", line)]
    endpoints = text.split("check_sdc: endpoints\n", 1)[1].split("check_sdc: endpoints end", 1)[0]
    found = UNCONSTRAINED.search(endpoints)
    unconstrained = int(found.group(1)) if found else 0

    figures = {"warnings": warnings, "unconstrained": unconstrained, "ports": {},
               "seconds": round(time.time() - started)}
    with open(os.path.join(folder, "summary.txt")) as summary:
        for line in summary:
            words = line.rstrip("\n").split("\t") if line.startswith("port\t") else line.split()
            if words[0] == "port":
                figures["ports"][words[1]] = (words[2], slack(words[3]), slack(words[4]))
            else:
                figures[words[0]] = words[1]
    return figures


def slack(text):
    value = float(text)
    return None if math.isinf(value) or abs(value) > 1e20 else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_LISTS))
    parser.add_argument("--sdc", required=True, help="the hand-off SDC")
    parser.add_argument("--original", required=True, help="the level's own constraints")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libraries", required=True, help="the flow's library lists")
    parser.add_argument("--block-lib", default="", help="Liberty of a hardened block at this corner")
    parser.add_argument("--command", required=True, help="the timer, with its options")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lists = read_libraries(args.libraries)
    libraries = lists[CORNER_LISTS[args.corner]] + lists["MACRO_LIBS"] + args.block_lib.split()
    original = session(args, "original", args.original, args.mode, libraries)
    handoff = session(args, "handoff", args.sdc, "", libraries)

    failures = []
    if handoff.get("errors") != "0":
        failures.append("the hand-off SDC does not read")
    if len(handoff["warnings"]) > len(original["warnings"]):
        failures.append(f"{len(handoff['warnings'])} warnings while reading it, against "
                        f"{len(original['warnings'])}: {handoff['warnings'][:3]}")
    if handoff["unconstrained"] > original["unconstrained"]:
        failures.append(f"{handoff['unconstrained']} unconstrained endpoints, against {original['unconstrained']}")

    # Port by port
    worst = {}
    for port, (direction, *slacks) in sorted(original["ports"].items()):
        if port not in handoff["ports"]:
            failures.append(f"port {port} is missing")
            continue
        for side, before, after in zip(("setup", "hold"), slacks, handoff["ports"][port][1:]):
            if before is None:
                continue
            if after is None:
                failures.append(f"port {port} has no {side} check")
                continue
            change = after - before
            kind = "input" if direction == "input" else "output"
            if abs(change) > TOLERANCE_PS:
                failures.append(f"{side} slack at {port} moves from {before:.2f} to {after:.2f} ps")
            key = (kind, side)
            if key not in worst or abs(change) > abs(worst[key][0]):
                worst[key] = (change, port)

    print(f"check_sdc {args.level} {args.mode} {args.corner}: {args.sdc} alone against {args.original}")
    print(f"{'':28} {'original':>10} {'hand-off':>10}")
    for name in ("setup_wns", "hold_wns"):
        print(f"{name + ' (ps)':28} {float(original[name]):10.2f} {float(handoff[name]):10.2f}")
    print(f"{'unconstrained endpoints':28} {original['unconstrained']:10d} {handoff['unconstrained']:10d}")
    print(f"{'warnings reading the SDC':28} {len(original['warnings']):10d} {len(handoff['warnings']):10d}")
    print(f"{'session (s)':28} {original['seconds']:10d} {handoff['seconds']:10d}")
    for (kind, side), (change, port) in sorted(worst.items()):
        print(f"largest change of {side} slack at an {kind}: {change:+.2f} ps ({port})")
    for failure in failures[:20]:
        print(f"FAIL check_sdc: {failure}")
    if failures:
        print(f"FAIL check_sdc: {len(failures)} faults")
        sys.exit(1)
    print(f"PASS check_sdc: {args.level} {args.mode} {args.corner}")


if __name__ == "__main__":
    main()
