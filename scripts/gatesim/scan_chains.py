#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced from each scan_out back to its scan_in.

Writes the chain table for the shift bench and prints one line per chain.
"""

import argparse
import re
import sys

from netlist import drivers, plain, read_netlists

SCAN_CELL = re.compile(r"^SDF[HL]x\d")
PASS_THROUGH = re.compile(r"^(BUF|HB\dx)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLAMP = re.compile(r"^AND2x")

# A probe behind a clamp gate looks this many cells back for a scan element
PROBE_DEPTH = 64


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.drivers = {name: drivers(module, modules) for name, module in modules.items()}

    def driver(self, module_name, bit):
        return self.drivers[module_name].get(bit)


def reaches_scan(design, module_name, bit):
    """True if a scan element lies behind this bit through buffers and inverters alone."""
    for _ in range(PROBE_DEPTH):
        source = design.driver(module_name, bit)
        if source is None:
            return False
        if source[0] == "port":
            return module_name != design.top or source[1].startswith("scan_in[")
        if source[0] == "assign":
            bit = source[1]
            continue
        _, instance, pin, _ = source
        cell, pins = design.modules[module_name].instances[instance]
        if cell in design.modules:
            return pin == "scan_out"
        if SCAN_CELL.match(cell):
            return True
        if PASS_THROUGH.match(cell) or INVERTER.match(cell):
            bit = pins["A"][0]
            continue
        return False
    return False


def trace(design, chain):
    """Walks from scan_out[chain] back to a scan_in port. Returns the chain or an error."""
    elements = []
    inverting = 0
    stack = []
    module_name = design.top
    prefix = ""
    bit = f"scan_out[{chain}]"
    if f"scan_out[{chain}]" not in design.modules[module_name].bits("scan_out"):
        return None, f"no port scan_out[{chain}]"

    for _ in range(10_000_000):
        source = design.driver(module_name, bit)
        if source is None:
            return None, f"{prefix}{plain(bit)} has no driver"
        if source[0] == "port":
            port = source[1]
            match = re.fullmatch(r"scan_in\[(\d+)\]", port)
            if not stack:
                if not match:
                    return None, f"chain reaches input port {port}"
                elements.reverse()
                return {"start": int(match.group(1)), "elements": elements, "inverting": inverting}, None
            if not match:
                return None, f"chain reaches input port {prefix}{port}"
            parent, parent_prefix, instance = stack.pop()
            child_bits = design.modules[module_name].bits("scan_in")
            pins = design.modules[parent].instances[instance][1]
            bit = pins["scan_in"][child_bits.index(port)]
            module_name, prefix = parent, parent_prefix
            continue
        if source[0] == "assign":
            if re.fullmatch(r"1'b.", source[1]):
                return None, f"{prefix}{plain(bit)} is tied to {source[1]}"
            bit = source[1]
            continue

        _, instance, pin, index = source
        cell, pins = design.modules[module_name].instances[instance]
        if cell in design.modules:
            if pin != "scan_out":
                return None, f"chain leaves {prefix}{plain(instance)} at pin {pin}"
            stack.append((module_name, prefix, instance))
            child = design.modules[cell]
            bit = child.bits("scan_out")[index]
            module_name, prefix = cell, f"{prefix}{plain(instance)}/"
            continue
        if SCAN_CELL.match(cell):
            elements.append(("flop", prefix + plain(instance)))
            inverting += 1
            bit = pins["SI"][0]
            continue
        if PASS_THROUGH.match(cell):
            bit = pins["A"][0]
            continue
        if INVERTER.match(cell):
            inverting += 1
            bit = pins["A"][0]
            continue
        if CLAMP.match(cell):
            open_inputs = [name for name in ("A", "B") if reaches_scan(design, module_name, pins[name][0])]
            if len(open_inputs) != 1:
                return None, f"clamp {prefix}{plain(instance)} has {len(open_inputs)} inputs on a scan path"
            elements.append(("clamp", prefix + plain(instance)))
            bit = pins[open_inputs[0]][0]
            continue
        return None, f"chain reaches {cell} {prefix}{plain(instance)} at pin {pin}"
    return None, "chain does not end"


def scan_cells(design, module_name, prefix=""):
    cells = []
    for instance, (cell, _) in design.modules[module_name].instances.items():
        if cell in design.modules:
            cells.extend(scan_cells(design, cell, f"{prefix}{plain(instance)}/"))
        elif SCAN_CELL.match(cell):
            cells.append(prefix + plain(instance))
    return cells


def segments(elements, top):
    """Flop counts between block boundaries, in shift order."""
    counts = []
    current = [top, 0]
    for kind, name in elements:
        if kind == "flop":
            owner = name.split("/")[0] if "/" in name else top
            if owner != current[0]:
                if current[1]:
                    counts.append(tuple(current))
                current = [owner, 0]
            current[1] += 1
    if current[1]:
        counts.append(tuple(current))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--table", required=True, help="SystemVerilog include with the chain table")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlists)
    except (OSError, ValueError) as error:
        print(f"FAIL netlist: {error}")
        return 1
    if arguments.top not in modules:
        print(f"FAIL netlist: no module {arguments.top}")
        return 1
    design = Design(modules, arguments.top)

    failed = False
    lengths = []
    inverts = []
    on_chains = set()
    for chain in range(arguments.chains):
        result, error = trace(design, chain)
        if error:
            print(f"FAIL chain {chain}: {error}")
            failed = True
            lengths.append(0)
            inverts.append(0)
            continue
        flops = [name for kind, name in result["elements"] if kind == "flop"]
        clamps = sum(1 for kind, _ in result["elements"] if kind == "clamp")
        repeated = on_chains.intersection(flops)
        on_chains.update(flops)
        parity = result["inverting"] % 2
        parts = ", ".join(f"{owner} {count}" for owner, count in segments(result["elements"], arguments.top))
        status = "PASS"
        note = ""
        if result["start"] != chain:
            status = "FAIL"
            note = f", starts at scan_in[{result['start']}]"
        if repeated:
            status = "FAIL"
            note += f", {len(repeated)} cells also on another chain"
        if not flops:
            status = "FAIL"
            note += ", no scan cells"
        failed |= status == "FAIL"
        print(f"{status} chain {chain}: {len(flops)} scan cells ({parts or 'none'}), {clamps} clamps, "
              f"{result['inverting']} inverting cells, {'inverted' if parity else 'true'}{note}")
        lengths.append(len(flops))
        inverts.append(parity)

    everything = scan_cells(design, arguments.top)
    off_chains = len(everything) - len(on_chains.intersection(everything))
    status = "FAIL" if off_chains else "PASS"
    failed |= bool(off_chains)
    print(f"{status} scan cells: {len(everything)} in the netlist, {off_chains} on no chain")

    with open(arguments.table, "w") as table:
        table.write(f"localparam int CHAINS = {arguments.chains};\n")
        table.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        table.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
        table.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
