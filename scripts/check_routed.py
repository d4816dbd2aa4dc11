#!/usr/bin/env python3
"""Hold a routed level's slack and router markers to zero, or to their rows in signoff/pending."""
import argparse
import re
import sys
from pathlib import Path

from check_placed_slack import LEVELS, judge, read_pending

CORNERS = ("slow", "fast")
TIMING_KEYS = ("corner", "mode", "setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns",
               "hold_failing", "unannotated_loaded", "partially_annotated")


class Unreadable(Exception):
    pass


def read_timing(path, corner):
    if not path.is_file():
        raise Unreadable(f"no timing figures at {path}")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\w+) (\S+)", line)
        if not match or match.group(1) not in TIMING_KEYS or match.group(1) in figures:
            raise Unreadable(f"{path} line {number} can't be read: {line!r}")
        figures[match.group(1)] = match.group(2)
    missing = [key for key in TIMING_KEYS if key not in figures]
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(missing)}")
    if figures["corner"] != corner or figures["mode"] != "layout":
        raise Unreadable(f"{path} is for corner {figures['corner']}, mode {figures['mode']}, "
                         f"not {corner}, layout")
    try:
        values = {key: float(figures[key]) for key in TIMING_KEYS[2:]}
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    # The timer gives an unbounded slack where no path is constrained
    for kind in ("setup", "hold"):
        if abs(values[f"{kind}_wns"]) > 1e6:
            raise Unreadable(f"{path}: no constrained {kind} path")
    if values["unannotated_loaded"] or values["partially_annotated"]:
        raise Unreadable(f"{path}: {values['unannotated_loaded']:.0f} loaded drivers without "
                         f"parasitics and {values['partially_annotated']:.0f} partly annotated")
    return values


def read_route_report(path):
    """Markers in the router's report, which is empty on a clean route."""
    if not path.is_file():
        raise Unreadable(f"no router report at {path}")
    markers = 0
    boxes = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("violation type:"):
            markers += 1
        elif re.match(r"bbox = \(.*\) - \(.*\) on Layer \S+$", text):
            boxes += 1
        elif not (text.startswith("srcs:") or text.startswith("comment:") or not text):
            raise Unreadable(f"{path} line {number} can't be read: {line!r}")
    if boxes != markers:
        raise Unreadable(f"{path} has {markers} markers and {boxes} marker boxes")
    return markers


def read_marker_line(path, stage):
    """Markers left by the router's last pass, from the line that our hook prints."""
    if not path.is_file():
        raise Unreadable(f"no log at {path}")
    counts = re.findall(rf"^{stage}: ([0-9]+) router markers left$", path.read_text(), re.MULTILINE)
    if len(counts) != 1:
        raise Unreadable(f"{path} has {len(counts)} lines '{stage}: N router markers left', not one")
    return int(counts[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--timing", nargs=2, type=Path, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--route-report", type=Path, required=True)
    parser.add_argument("--route-log", type=Path, required=True)
    parser.add_argument("--eco-log", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()
    level = args.level
    if (level == "fru_top") != (args.eco_log is not None):
        parser.error("the ECO log goes with fru_top, and only with it")

    known = {f"routed_{kind}_{name}": "ps" for kind in ("setup", "hold") for name in LEVELS}
    known.update({f"route_markers_{name}": "markers" for name in LEVELS})
    known["eco_markers_fru_top"] = "markers"
    rows, errors = read_pending(args.pending, ("routed_", "route_", "eco_"), known)
    lines = [f"FAIL {error}" for error in errors]

    # Slack: setup and hold at both corners, each judged on its worse corner
    timing = {}
    try:
        for corner, path in zip(CORNERS, args.timing):
            timing[corner] = read_timing(path, corner)
    except Unreadable as error:
        lines += [f"FAIL routed_setup_{level}: {error}", f"FAIL routed_hold_{level}: {error}"]
    if len(timing) == len(CORNERS):
        for kind in ("setup", "hold"):
            worst = min(CORNERS, key=lambda corner: timing[corner][f"{kind}_wns"])
            figures = timing[worst]
            other = [f"{corner} {timing[corner][f'{kind}_wns']:.1f} ps" for corner in CORNERS
                     if corner != worst]
            detail = (f"at {worst}, TNS {figures[f'{kind}_tns']:.1f} ps, "
                      f"{figures[f'{kind}_failing']:.0f} failing endpoints; {', '.join(other)}")
            lines.append(judge(f"routed_{kind}_{level}", figures[f"{kind}_wns"], rows, True, detail)[1])

    # Markers of the route. The report lists what the router's last iteration left, and the
    # pass after it gives only a count, so the larger of the two is taken.
    key = f"route_markers_{level}"
    try:
        listed = read_route_report(args.route_report)
        left = read_marker_line(args.route_log, "post_route")
        detail = f"{listed} in the router's report, {left} after its last pass"
        lines.append(judge(key, max(listed, left), rows, False, detail)[1])
    except Unreadable as error:
        lines.append(f"FAIL {key}: {error}")

    # Markers after the ECO's own routing
    if args.eco_log:
        key = f"eco_markers_{level}"
        try:
            lines.append(judge(key, read_marker_line(args.eco_log, "eco"), rows, False, "after the ECO")[1])
        except Unreadable as error:
            lines.append(f"FAIL {key}: {error}")

    failed = sum(line.startswith("FAIL") for line in lines)
    print("\n".join(lines))
    print(f"check_routed {level}: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
