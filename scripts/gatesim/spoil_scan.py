#!/usr/bin/env python3
"""Copy of a netlist with one scan link broken: the middle cell of a chain reads its
scan input from its own D net."""

import argparse
import re
import sys

from netlist import plain, read_netlists
from scan_chains import Design, trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    modules = read_netlists([arguments.netlist])
    design = Design(modules, arguments.top)
    result, error = trace(design, arguments.chain)
    if error:
        print(f"FAIL spoil: chain {arguments.chain}: {error}")
        return 1
    flops = [name for kind, name in result["elements"] if kind == "flop" and "/" not in name]
    if len(flops) < 3:
        print(f"FAIL spoil: chain {arguments.chain} has {len(flops)} scan cells of its own")
        return 1
    victim = flops[len(flops) // 2]
    instances = {plain(name): name for name in modules[arguments.top].instances}
    pins = modules[arguments.top].instances[instances[victim]][1]
    data = pins["D"][0]

    with open(arguments.netlist) as handle:
        text = handle.read()
    escaped = re.escape(instances[victim])
    pattern = re.compile(r"(" + escaped + r"\s*\((?:[^;]*?)\.SI\()([^)]*)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + data + match.group(3), text, count=1)
    if count != 1:
        print(f"FAIL spoil: no SI pin found on {victim}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"note: chain {arguments.chain} broken at {victim} (cell {len(flops) // 2 + 1} of {len(flops)}), "
          f"SI now on {plain(data)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
