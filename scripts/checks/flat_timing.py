#!/usr/bin/env python3
"""Flat timing of fru_top with its four slices, against each level alone, in every mode and corner."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import time

MODES = {"flat": ["func", "slice_off", "shift"],
         "fru_top": ["func", "slice_off", "shift"],
         "fru_slice": ["func", "shift"]}
FIELDS = ["setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing",
          "into_setup", "into_hold", "out_setup", "out_hold", "clocks", "seconds"]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def read_libraries(path):
    """NAME: files lines, as the flow prints its variables."""
    libraries = {}
    with open(path) as listing:
        for line in listing:
            name, _, files = line.partition(":")
            if files.split():
                libraries[name.strip()] = files.split()
    for name in ("WC_NLDM_LIB_FILES", "BC_NLDM_LIB_FILES", "MACRO_LIBS"):
        if name not in libraries:
            sys.exit(f"FAIL flat_timing: {path} has no {name}")
    return libraries


def open_gate_arcs(paths, folder):
    """Copies of the libraries whose clock gate keeps its falling arc only under a condition.

    OpenSTA then passes no rising edge through a gate that is held open, as test_mode does
    in shift, and every register behind it goes unclocked. The copies drop the condition.
    """
    condition = re.compile(r'(timing_type\s*:\s*combinational_fall;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";')
    mended = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as library:
            text = library.read()
        text, count = condition.subn(r"\1", text)
        if not count:
            mended.append(path)
            continue
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
        with open(copy, "w") as output:
            output.write(text)
        mended.append(copy)
    return mended


def sessions(args, libraries):
    liberty = os.path.join(args.out, "liberty")
    cells = {"slow": open_gate_arcs(libraries["WC_NLDM_LIB_FILES"], liberty),
             "fast": open_gate_arcs(libraries["BC_NLDM_LIB_FILES"], liberty)}
    for corner in args.corners:
        for view in args.views:
            for mode in MODES[view]:
                files = cells[corner] + libraries["MACRO_LIBS"]
                if view == "flat":
                    netlists = [args.top_netlist, args.slice_netlist]
                    spefs = (args.top_spef, args.slice_spef)
                    sdc = "constraints/fru_top.sdc"
                elif view == "fru_top":
                    files = files + [args.slice_view.replace("CORNER", corner)]
                    netlists = [args.top_netlist]
                    spefs = (args.top_spef, "")
                    sdc = "constraints/fru_top.sdc"
                else:
                    netlists = [args.slice_netlist]
                    spefs = ("", args.slice_spef)
                    sdc = "constraints/fru_slice.sdc"
                folder = os.path.join(args.out, f"{view}_{mode}_{corner}")
                environment = dict(os.environ, FLAT_VIEW=view, FLAT_CORNER=corner, SIGNOFF_MODE=mode,
                                   FLAT_OUT=folder, FLAT_LIBS=" ".join(files),
                                   FLAT_NETLISTS=" ".join(netlists), FLAT_TOP_SPEF=spefs[0],
                                   FLAT_SLICE_SPEF=spefs[1], FLAT_SDC=sdc, FLAT_CLOCKS=args.clocks)
                yield (view, mode, corner), folder, environment


def run(args, libraries):
    """Runs the sessions, at most args.jobs at once, and returns the summary of each."""
    waiting = list(sessions(args, libraries))
    running = {}
    results = {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            key, folder, environment = waiting.pop(0)
            os.makedirs(folder, exist_ok=True)
            summary = os.path.join(folder, "summary.txt")
            if os.path.exists(summary):
                os.remove(summary)
            log = open(os.path.join(folder, "session.log"), "w")
            command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", SCRIPT]
            process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
            running[process.pid] = (key, folder, log, time.time())
            print(f"started {' '.join(key)}", flush=True)
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        key, folder, log, began = running.pop(pid)
        log.close()
        code = os.waitstatus_to_exitcode(status)
        results[key] = parse(os.path.join(folder, "summary.txt"), key, code)
        with open(os.path.join(folder, "session.log"), errors="replace") as session:
            warnings = sum(1 for line in session if re.match(r"Warning \d+: \S+\.spef line", line))
        results[key]["spef_warnings"] = str(warnings)
        results[key]["memory_gb"] = f"{usage.ru_maxrss / 1e6:.1f}"
        results[key]["wall"] = f"{time.time() - began:.0f}"
        print(f"ended {' '.join(key)}: exit {code}, {results[key]['wall']} s, "
              f"{results[key]['memory_gb']} GB", flush=True)
    return results


def parse(path, key, code):
    if code != 0 or not os.path.exists(path):
        return {"error": f"session exited {code} without a summary"}
    words = open(path).read().split()
    if len(words) % 2:
        return {"error": f"unparsed summary {path}"}
    summary = dict(zip(words[0::2], words[1::2]))
    if (summary.get("view"), summary.get("mode"), summary.get("corner")) != key:
        return {"error": f"summary {path} is of another session"}
    for field in FIELDS:
        if field not in summary:
            return {"error": f"summary {path} lacks {field}"}
        if field != "clocks" and summary[field] != "none":
            try:
                float(summary[field])
            except ValueError:
                return {"error": f"unparsed {field} '{summary[field]}' in {path}"}
    crossing = os.path.join(os.path.dirname(path), "crossing.txt")
    if not os.path.exists(crossing):
        return {"error": f"no {crossing}"}
    summary["crossing"] = [line.split() for line in open(crossing) if line.strip()]
    for words in summary["crossing"]:
        if len(words) != 5 or words[0] not in ("into", "from_slice") or words[1] not in ("max", "min"):
            return {"error": f"unparsed line '{' '.join(words)}' in {crossing}"}
    return summary


def order(args, key):
    view, mode, corner = key
    return args.corners.index(corner), args.views.index(view), MODES[view].index(mode)


def negative(value):
    return value not in ("none", None) and float(value) < 0


def table(args, results):
    lines = ["Flat timing of fru_top with four fru_slice copies, against each level alone (ps)",
             f"netlists: {args.top_netlist}, {args.slice_netlist}",
             f"parasitics: {args.top_spef or 'none'}, {args.slice_spef or 'none'} (each slice copy by -path)",
             f"clocks: {args.clocks}", ""]
    header = ("view", "mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS",
              "failing", "SPEF warnings", "min", "GB")
    rows = [header]
    for key, summary in sorted(results.items(), key=lambda item: order(args, item[0])):
        if "error" in summary:
            rows.append(key + ("error",) + ("",) * 8 + (summary.get("memory_gb", ""),))
            continue
        rows.append(key + tuple(summary[field] for field in
                                ("setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns",
                                 "hold_failing", "spef_warnings"))
                    + (f"{float(summary['wall']) / 60:.1f}", summary["memory_gb"]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # Paths across the slice boundary: flat against the top with slice views and the slice alone
    lines += ["", "Worst slack of paths across a slice boundary (ps): flat / top alone / slice alone", ""]
    header = ("mode", "corner", "into setup", "into hold", "out setup", "out hold")
    rows = [header]
    for corner in args.corners:
        for mode in MODES["flat"]:
            row = [mode, corner]
            for field in ("into_setup", "into_hold", "out_setup", "out_hold"):
                figures = []
                for view in ("flat", "fru_top", "fru_slice"):
                    summary = results.get((view, mode, corner))
                    if summary is None:
                        figures.append("-")
                    elif "error" in summary:
                        figures.append("error")
                    else:
                        figures.append(summary[field])
                row.append(" / ".join(figures))
            rows.append(tuple(row))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # The worst crossing path of each flat session, by its ends
    lines += ["", "Worst flat paths across a slice boundary", ""]
    names = {"into": "into", "from_slice": "out", "max": "setup", "min": "hold"}
    for corner in args.corners:
        for mode in MODES["flat"]:
            summary = results.get(("flat", mode, corner), {})
            for direction, side, slack, start, end in summary.get("crossing", []):
                lines.append(f"{mode} {corner} {names[direction]} {names[side]}: {slack} ps, {start} to {end}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--slice-spef", default="")
    parser.add_argument("--slice-view", required=True, help="slice Liberty, CORNER standing for the corner")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--views", nargs="+", default=["flat", "fru_top", "fru_slice"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    inputs = [args.top_netlist, args.slice_netlist, args.top_spef, args.slice_spef] + \
        [args.slice_view.replace("CORNER", corner) for corner in args.corners]
    missing = [path for path in inputs if path and not os.path.exists(path)]
    if missing:
        print(f"FAIL flat_timing: missing {' '.join(missing)}")
        return 1
    results = run(args, read_libraries(args.libraries))
    lines = table(args, results)

    # Verdict: every session ran, and the flat design has no negative slack
    failures = []
    for key, summary in sorted(results.items(), key=lambda item: order(args, item[0])):
        if "error" in summary:
            failures.append(f"{' '.join(key)}: {summary['error']}")
        elif key[0] == "flat":
            for field in ("setup_wns", "hold_wns"):
                if negative(summary[field]):
                    failures.append(f"{' '.join(key)}: {field.replace('_', ' ')} {summary[field]} ps")
    if not args.top_spef or not args.slice_spef:
        failures.append("timed without extracted parasitics")
    if args.clocks != "propagated":
        failures.append("timed with ideal clocks")
    if "flat" not in args.views:
        failures.append("no flat session")
    lines.append("")
    lines += [f"FAIL flat_timing: {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS flat_timing: no negative slack in {len(MODES['flat']) * len(args.corners)} "
                     "flat sessions")
    with open(args.table, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
