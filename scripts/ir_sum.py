#!/usr/bin/env python3
"""Static IR drop of both levels added on each rail, held to the specification's limit."""
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
SUPPLY_MV = 700.0
POWER_SCALE = 1.25

# Each rail of the chip, as the nets that carry it at each level
# Nets of the top that feed the slices, on which the own check stands in
SLICE_NETS = ("VDD_SW", "VSS")

RAILS = {
    "VDD": [("fru_top", "VDD")],
    "VDD_SW": [("fru_slice", "VDD"), ("fru_top", "VDD_SW")],
    "VSS": [("fru_slice", "VSS"), ("fru_top", "VSS")],
}

ITEM = re.compile(r"^([-0-9.eE+]+) % \(at most [-0-9.eE+]+\), ([-0-9.eE+]+) mV at (\S+) \(([^,]+), ([^)]+)\)")


def drops(level, path):
    """Drop in % of each net of one level's sign-off report, with its worst place."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL ir_sum: {level} report {path} cannot be read: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        sys.exit(f"FAIL ir_sum: {level} report {path} has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = ITEM.match(item.get("text", ""))
        if not match:
            sys.exit(f"FAIL ir_sum: {level} {item['name']} gives no drop: {item.get('text', '')}")
        pct, _, instance, x, y = match.groups()
        found[net] = (float(pct), f"{instance} ({x}, {y})")
    return found


def own_drops(path):
    """Drop in % of each net from the top's own check: NET PCT MV INSTANCE X Y lines."""
    found = {}
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) != 6:
                    sys.exit(f"FAIL ir_sum: unparsed line in {path}: {line.rstrip()}")
                net, pct, _, instance, x, y = words
                found[net] = (float(pct), f"{instance} ({x}, {y}), own check")
    except OSError as error:
        sys.exit(f"FAIL ir_sum: {path} cannot be read: {error}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="report.json of fru_slice")
    parser.add_argument("--top", required=True, help="report.json of fru_top")
    parser.add_argument("--top-slices", help="summary of the top's own drop check, which replaces "
                        "the report's figures on the slices' rails")
    args = parser.parse_args()
    measured = {"fru_slice": drops("fru_slice", args.slice), "fru_top": drops("fru_top", args.top)}
    if args.top_slices:
        own = own_drops(args.top_slices)
        for net in SLICE_NETS:
            if net not in own:
                sys.exit(f"FAIL ir_sum: {args.top_slices} has no drop on {net}")
            measured["fru_top"][net] = own[net]

    print(f"Static drop at the workload's power, added over the levels. It scales linearly with "
          f"current, so at {POWER_SCALE:g} times the power it is {POWER_SCALE:g} times the sum.")
    print(f"{'rail':8} {'fru_slice %':>12} {'fru_top %':>10} {'sum %':>8} {'sum mV':>8} "
          f"{'x' + format(POWER_SCALE, 'g') + ' %':>8} {'limit %':>8}")
    failed = False
    lines = []
    for rail, parts in RAILS.items():
        shares = {}
        total_pct = 0.0
        for level, net in parts:
            if net not in measured[level]:
                lines.append(f"FAIL ir_sum {rail}: {level} reports no drop on {net}")
                failed = True
                continue
            shares[level] = measured[level][net][0]
            total_pct += shares[level]
        scaled = POWER_SCALE * total_pct
        columns = [f"{shares[level]:.3f}" if level in shares else "-" for level in ("fru_slice", "fru_top")]
        print(f"{rail:8} {columns[0]:>12} {columns[1]:>10} {total_pct:8.3f} {total_pct * SUPPLY_MV / 100:8.2f} {scaled:8.3f} {LIMIT_PCT:8.1f}")
        if len(shares) != len(parts):
            continue
        verdict = "PASS" if scaled <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{verdict} ir_sum {rail}: {POWER_SCALE:g} x {total_pct:.3f}% = {scaled:.3f}% "
                     f"(at most {LIMIT_PCT:g}%), worst at " + "; ".join(
                         f"{level} {measured[level][net][1]}" for level, net in parts))
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
