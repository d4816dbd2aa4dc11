#!/usr/bin/env python3
"""Write an SDF increment that delays the D pin of named registers of a flat netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+\\(\S+)\s")


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--delay-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("registers", nargs="+", help="register names as in the RTL, such as u_regs.map_req")
    args = parser.parse_args()

    # Synthesis names a register cell after the RTL register, with the cell kind behind a '$'
    cells = {}
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                cells[match.group(2)] = match.group(1)

    rows = []
    for register in args.registers:
        names = [name for name in cells if name == register or name.startswith(register + "$")]
        if len(names) != 1:
            print(f"FAIL skew_sdf: {register} names {len(names)} cells of {args.netlist}")
            return 1
        name = names[0]
        if not re.match(r"S?DFF|SDF", cells[name]):
            print(f"FAIL skew_sdf: {name} is a {cells[name]}, not a flop")
            return 1
        rows.append((cells[name], name))
        print(f"note: D of {name} ({cells[name]}) delayed by {args.delay_ps:g} ps")

    with open(args.out, "w") as sdf:
        sdf.write(f'(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "{args.design}")\n (DIVIDER /)\n (TIMESCALE 1ps)\n')
        for cell_type, name in rows:
            sdf.write(f' (CELL\n  (CELLTYPE "{cell_type}")\n  (INSTANCE {sdf_name(name)})\n')
            sdf.write(f"  (DELAY\n   (INCREMENT\n    (PORT D ({args.delay_ps:g}) ({args.delay_ps:g}))\n   )\n  )\n )\n")
        sdf.write(")\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
