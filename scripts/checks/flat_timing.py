#!/usr/bin/env python3
"""Flat timing of fru_top with its four slices, against each level alone, in every mode and corner."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

MODES = {"flat": ["func", "slice_off", "shift"],
         "fru_top": ["func", "slice_off", "shift"],
         "fru_slice": ["func", "shift"]}
FIELDS = ["setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing",
          "into_setup", "into_hold", "out_setup", "out_hold", "inside_setup", "inside_hold",
          "clocks", "seconds"]
DIRECTIONS = {"all": "", "into": "into a slice", "from_slice": "out of a slice", "inside": "inside a slice"}
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
REFERENCE_CLOCKS = ["clk_core", "clk_reg"]
SPEF_WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\].*\.spef|^Warning \d+: \S+\.spef line")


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


def sessions(args, libraries):
    cells = {"slow": libraries["WC_NLDM_LIB_FILES"], "fast": libraries["BC_NLDM_LIB_FILES"]}
    found = []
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
                found.append(((view, mode, corner), folder, environment))

    # The top's sessions go first, since each flat session takes its port references from one
    found.sort(key=lambda session: session[0][0] != "fru_top")
    return found


def read_references(folder):
    """Reference register of each clock, as the top's session recorded it."""
    path = os.path.join(folder, "references.txt")
    if not os.path.exists(path):
        return {}, f"no {path}"
    references = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2 or references.get(words[0], words[1]) != words[1]:
            return {}, f"unparsed or conflicting line '{line.strip()}' in {path}"
        references[words[0]] = words[1]
    missing = [clock for clock in REFERENCE_CLOCKS if clock not in references]
    if missing:
        return {}, f"{path} has no reference register for {' '.join(missing)}"
    return references, ""


def flat_constraints(sdc, references, path):
    """The top's SDC, with each at_mean_arrival call replaced by the words that it gave in the top.

    The flat session keeps the reference registers that the top alone gets, as in the top's
    sign-off. In the flat design the procedure would also walk every slice register, which had
    not ended after 88 minutes, and its mean over both levels would pick another register.
    """
    text = open(sdc).read()
    for clock, pin in references.items():
        call = f"[at_mean_arrival {clock}]"
        if call not in text:
            return f"{sdc} has no {call}"
        text = text.replace(call, f"[list -clock {clock} -reference_pin [get_pins {{{pin}}}]]")
    if re.search(r"\[\s*at_mean_arrival\b", text):
        return f"{sdc} calls at_mean_arrival for a clock other than {' '.join(references)}"
    with open(path, "w") as output:
        output.write(text)
    return ""


def run(args, libraries):
    """Runs the sessions, at most args.jobs at once, and returns the summary of each."""
    waiting = sessions(args, libraries)
    running = {}
    results = {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            ready = [session for session in waiting if session[0][0] != "flat" or
                     ("fru_top",) + session[0][1:] in results or "fru_top" not in args.views]
            if not ready:
                break
            session = ready[0]
            waiting.remove(session)
            key, folder, environment = session
            os.makedirs(folder, exist_ok=True)
            for name in ("summary.txt", "worst.txt", "references.txt"):
                if os.path.exists(os.path.join(folder, name)):
                    os.remove(os.path.join(folder, name))
            if key[0] == "flat":
                top = results.get(("fru_top",) + key[1:], {})
                if "references" in top:
                    environment["FLAT_SDC"] = os.path.join(folder, "fru_top.sdc")
                    environment["FLAT_REFERENCES"] = " ".join(top["references"].values())
                    error = flat_constraints("constraints/fru_top.sdc", top["references"],
                                             environment["FLAT_SDC"])
                else:
                    error = "the top's session of this mode and corner recorded no port references " \
                        f"({top.get('error', 'not run')})"
                if error:
                    results[key] = {"error": f"not run: {error}"}
                    print(f"skipped {' '.join(key)}: {error}", flush=True)
                    continue
            log = open(os.path.join(folder, "session.log"), "w")
            command = shlex.split(args.command) + [SCRIPT]
            try:
                process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
            except OSError as error:
                log.close()
                results[key] = {"error": f"not run: {error}"}
                print(f"skipped {' '.join(key)}: {error}", flush=True)
                continue
            running[process.pid] = (key, folder, log, time.time())
            print(f"started {' '.join(key)}", flush=True)
        if not running:
            continue
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        key, folder, log, began = running.pop(pid)
        log.close()
        code = os.waitstatus_to_exitcode(status)
        results[key] = parse(os.path.join(folder, "summary.txt"), key, code)
        if key[0] == "fru_top" and "error" not in results[key]:
            references, error = read_references(folder)
            if error:
                results[key] = {"error": error}
            else:
                results[key]["references"] = references
        with open(os.path.join(folder, "session.log"), errors="replace") as session:
            lines = session.read().splitlines()
        results[key]["spef_warnings"] = str(sum(1 for line in lines if SPEF_WARNING.search(line)))
        if "error" in results[key]:
            cause = next((line for line in lines if re.match(r"FAIL |\[ERROR |Error", line)), "")
            results[key]["error"] += f" ({cause.strip()})" if cause else ""
        results[key]["memory_gb"] = f"{usage.ru_maxrss / 1e6:.1f}"
        results[key]["wall"] = f"{time.time() - began:.0f}"
        print(f"ended {' '.join(key)}: exit {code}, {results[key]['wall']} s, "
              f"{results[key]['memory_gb']} GB", flush=True)
    return results


def parse(path, key, code):
    if code != 0:
        return {"error": f"session exited {code}"}
    if not os.path.exists(path):
        return {"error": "session wrote no summary"}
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
    worst = os.path.join(os.path.dirname(path), "worst.txt")
    if not os.path.exists(worst):
        return {"error": f"no {worst}"}
    summary["worst"] = [line.split() for line in open(worst) if line.strip()]
    for words in summary["worst"]:
        if len(words) != 5 or words[0] not in DIRECTIONS or words[1] not in ("max", "min"):
            return {"error": f"unparsed line '{' '.join(words)}' in {worst}"}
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

    # Paths across the slice boundary and inside the slices: flat against the top with slice
    # views and the slice alone
    lines += ["", "Worst slack of paths across a slice boundary and inside a slice (ps): "
              "flat / top alone / slice alone", ""]
    header = ("mode", "corner", "into setup", "into hold", "out setup", "out hold", "inside setup",
              "inside hold")
    rows = [header]
    for corner in args.corners:
        for mode in MODES["flat"]:
            row = [mode, corner]
            for field in ("into_setup", "into_hold", "out_setup", "out_hold", "inside_setup",
                          "inside_hold"):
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

    # Port references of the flat sessions, as the top's sessions picked them
    lines += ["", "Port reference registers, from the top's sessions", ""]
    for corner in args.corners:
        for mode in MODES["flat"]:
            references = results.get(("fru_top", mode, corner), {}).get("references", {})
            for clock in REFERENCE_CLOCKS:
                lines.append(f"{mode} {corner} {clock}: {references.get(clock, 'none')}")

    # The worst paths of each flat session, by their ends
    lines += ["", "Worst flat paths", ""]
    sides = {"max": "setup", "min": "hold"}
    for corner in args.corners:
        for mode in MODES["flat"]:
            summary = results.get(("flat", mode, corner), {})
            for direction, side, slack, start, end in summary.get("worst", []):
                where = " ".join(word for word in (sides[side], DIRECTIONS[direction]) if word)
                lines.append(f"{mode} {corner} {where}: {slack} ps, {start} to {end}")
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
    parser.add_argument("--command", required=True, help="timer command line, before the script")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    inputs = [args.top_netlist, args.slice_netlist, args.top_spef, args.slice_spef] + \
        [args.slice_view.replace("CORNER", corner) for corner in args.corners]
    missing = [path for path in inputs if path and not os.path.exists(path)]
    if missing:
        print(f"FAIL flat_timing: missing {' '.join(missing)}")
        return 1
    began = time.time()
    results = run(args, read_libraries(args.libraries))
    lines = table(args, results)
    lines += ["", f"{len(results)} sessions in {(time.time() - began) / 60:.1f} min, {args.jobs} at a time"]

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
