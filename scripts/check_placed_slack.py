#!/usr/bin/env python3
"""Hold a level's placement slack to zero, or to its figure where signoff/pending lists the miss."""
import re
import sys
from pathlib import Path

LEVELS = ("fru_slice", "fru_top")
UNITS = {"ps": "ps", "marker": "markers", "markers": "markers"}


def read_pending(pending, prefixes, known):
    """Rows of this check as {key: (figure, unit)}, and the rows that can't be read.

    A row is a key without a colon, then its figure: the first number, with its unit.
    Keys with a colon belong to the sign-off command, and keys without one of the
    prefixes to other checks.
    """
    rows = {}
    errors = []
    if not pending.is_file():
        return rows, [f"no list of open misses at {pending}"]
    for number, line in enumerate(pending.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, rest = line.strip().partition(" ")
        if ":" in key or not key.startswith(prefixes):
            continue
        where = f"{pending} line {number}"
        if key not in known:
            errors.append(f"{key} ({where}) names no figure of this check")
            continue
        if key in rows:
            errors.append(f"{key} ({where}) is listed twice")
            continue
        number_match = re.search(r"(?<![\w.])-?[0-9]+(?:\.[0-9]+)?", rest)
        unit_match = number_match and re.match(r"\s*([A-Za-z]+)\b", rest[number_match.end():])
        if not unit_match or UNITS.get(unit_match.group(1)) != known[key]:
            errors.append(f"{key} ({where}) gives no figure in {known[key]}")
            continue
        rows[key] = (float(number_match.group(0)), known[key])
    return rows, errors


def markers(count):
    return f"{int(count)} marker" if count == 1 else f"{int(count)} markers"


def judge(key, measured, rows, higher_is_better, detail=""):
    """PASS or FAIL line for one figure, against zero or against its listed row."""
    text = f"{measured:.1f} ps" if higher_is_better else markers(measured)
    if detail:
        text = f"{text} ({detail})"
    goal = 0.0
    measured = round(measured, 1)

    def better(a, b):
        return a > b if higher_is_better else a < b

    met = not better(goal, measured)
    if key not in rows:
        if met:
            return True, f"PASS {key}: {text}"
        return False, f"FAIL {key}: {text}, and signoff/pending does not list {key}"
    listed = rows[key][0]
    listed_text = f"{listed:.1f} ps" if higher_is_better else markers(listed)
    if better(listed, measured):
        return False, f"FAIL {key}: {text}, worse than the listed {listed_text}"
    if met:
        return True, f"PASS {key}: {text}, met; the listed {listed_text} can go from signoff/pending"
    if better(measured, listed):
        return True, f"PASS {key}: {text}, better than the listed {listed_text}; the row can take the new figure"
    return True, f"PASS {key}: {text}, as listed in signoff/pending"


def main():
    level, report = sys.argv[1], Path(sys.argv[2])
    pending = Path(sys.argv[3]) if len(sys.argv) > 3 else Path("signoff/pending")
    if level not in LEVELS:
        sys.exit(f"FAIL {level}: no such level")
    if not report.is_file():
        sys.exit(f"FAIL {level}: no placement report at {report}")

    figures = {}
    for line in report.read_text().splitlines():
        match = re.match(r"^(wns|tns) (max|min) (-?[0-9.]+)$", line.strip())
        if match:
            figures[match.group(1), match.group(2)] = float(match.group(3))
    if {("wns", "max"), ("wns", "min")} - set(figures):
        sys.exit(f"FAIL {level}: the report gives no setup and hold WNS ({report})")

    known = {f"placed_{kind}_{name}": "ps" for kind in ("setup", "hold") for name in LEVELS}
    rows, errors = read_pending(pending, ("placed_",), known)
    lines = [f"FAIL {error}" for error in errors]
    for delay, kind in (("max", "setup"), ("min", "hold")):
        detail = ""
        if ("tns", delay) in figures:
            detail = f"TNS {figures['tns', delay]:.1f} ps"
        ok, line = judge(f"placed_{kind}_{level}", figures["wns", delay], rows, True, detail)
        lines.append(line)
    failed = sum(line.startswith("FAIL") for line in lines)
    print("\n".join(lines))
    print(f"check_placed_slack {level}: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
