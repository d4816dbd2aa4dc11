#!/usr/bin/env python3
"""Hooks of the power-off bench, read from the gate netlists.

Writes a SystemVerilog include with the top flops to watch, the nets at the slice
outputs and the clamp enables behind them.
"""

import argparse
import re
import sys

from netlist import OUTPUT_PINS, plain, read_netlists

WATCHED_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN_ENABLED = re.compile(r"^(SDF|ICG)")
PASS_THROUGH = re.compile(r"^(BUF|HB\dx|INV|CKINV)")
CLAMP = re.compile(r"^AND2x")


def group_of(instance):
    """Register name of a flop, without bit indices and the synthesis suffix."""
    name = plain(instance).split("$")[0]
    name = re.sub(r"\[\d+\]", "", name)
    return name if not re.fullmatch(r"_\d+_", name) else "(unnamed)"


def loads(module, modules):
    """Map of each net bit to the (instance, pin) inputs that read it."""
    readers = {}
    for instance, (cell, pins) in module.instances.items():
        child = modules.get(cell)
        for pin, bits in pins.items():
            if (child.directions.get(pin) == "output") if child else pin in OUTPUT_PINS:
                continue
            for bit in bits:
                readers.setdefault(bit, []).append((instance, pin))
    return readers


def clamp_gates(module, readers, bit):
    """Clamp gates behind a slice output bit, through buffers and inverters, and any other
    cell that reads the bit before a clamp does."""
    found = []
    leaks = []
    frontier = [bit]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in readers.get(net, []):
            cell, pins = module.instances[instance]
            if CLAMP.match(cell):
                found.append((instance, pin))
            elif PASS_THROUGH.match(cell) and pin == "A":
                frontier.extend(pins["Y"])
            else:
                leaks.append(instance)
    return found, leaks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="module of the switched blocks")
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlists)
    except (OSError, ValueError) as error:
        print(f"FAIL netlist: {error}")
        return 1
    for name in (arguments.top, arguments.block):
        if name not in modules:
            print(f"FAIL netlist: no module {name}")
            return 1
    top = modules[arguments.top]
    block = modules[arguments.block]
    root = arguments.instance
    readers = loads(top, modules)

    watched = sorted(
        (instance, "QN" if "QN" in pins else "Q")
        for instance, (cell, pins) in top.instances.items() if WATCHED_CELL.match(cell))
    groups = sorted({group_of(instance) for instance, _ in watched})
    group_index = {name: index for index, name in enumerate(groups)}
    blocks = sorted(instance for instance, (cell, _) in top.instances.items() if cell == arguments.block)

    failed = False
    outputs = []
    enables = set()
    clamp_count = 0
    for instance in blocks:
        pins = top.instances[instance][1]
        for pin, bits in sorted(pins.items()):
            if block.directions.get(pin) != "output":
                continue
            for bit in bits:
                if bit.startswith("1'b"):
                    continue
                outputs.append(bit)
                gates, leaks = clamp_gates(top, readers, bit)
                if leaks:
                    print(f"FAIL {instance}/{pin}: net {plain(bit)} reaches {plain(leaks[0])} without a clamp gate")
                    failed = True
                for gate, data_pin in gates:
                    clamp_count += 1
                    other = "B" if data_pin == "A" else "A"
                    enables.update(top.instances[gate][1][other])
    print(f"{'FAIL' if failed else 'PASS'} clamps: {len(outputs)} output bits of {len(blocks)} blocks, "
          f"{clamp_count} clamp gates, {len(enables)} enable nets")
    print(f"note: {len(watched)} top flops in {len(groups)} groups")

    with open(arguments.out, "w") as out:
        out.write(f"localparam int TOP_FLOPS = {len(watched)};\n")
        out.write(f"localparam int FLOP_GROUPS = {len(groups)};\n")
        out.write("logic [TOP_FLOPS-1:0] top_flops;\n")
        for index, (instance, pin) in enumerate(watched):
            out.write(f"assign top_flops[{index}] = {root}.{instance}.{pin};\n")
        out.write("localparam string FLOP_NAME [TOP_FLOPS] = '{\n")
        out.write(",\n".join(f'  "{plain(instance)}"' for instance, _ in watched))
        out.write("\n};\n")
        out.write("localparam int FLOP_GROUP [TOP_FLOPS] = '{\n")
        out.write(",\n".join(f"  {group_index[group_of(instance)]}" for instance, _ in watched))
        out.write("\n};\n")
        out.write("localparam string GROUP_NAME [FLOP_GROUPS] = '{\n")
        out.write(",\n".join(f'  "{name}"' for name in groups))
        out.write("\n};\n\n")

        out.write("task automatic slice_outputs_unknown(bit unknown);\n")
        out.write("  if (unknown) begin\n")
        for bit in outputs:
            out.write(f"    force {root}.{bit} = 1'bx;\n")
        out.write("  end else begin\n")
        for bit in outputs:
            out.write(f"    release {root}.{bit};\n")
        out.write("  end\nendtask\n\n")

        # Scan enable at the slice's own cells, and the slice's clock net in the top
        enable_nets = sorted({pins["SE"][0] for cell, pins in block.instances.values()
                              if SCAN_ENABLED.match(cell) and "SE" in pins})
        out.write("task automatic slice_state_scrambled();\n")
        for instance in blocks:
            for net in enable_nets:
                out.write(f"  force {root}.{instance}.{net} = 1'bx;\n")
        for _ in range(3):
            for instance in blocks:
                out.write(f"  force {root}.{top.instances[instance][1]['clk'][0]} = 1'b1;\n")
            out.write("  #0.05;\n")
            for instance in blocks:
                out.write(f"  force {root}.{top.instances[instance][1]['clk'][0]} = 1'b0;\n")
            out.write("  #0.05;\n")
        for instance in blocks:
            out.write(f"  release {root}.{top.instances[instance][1]['clk'][0]};\n")
            for net in enable_nets:
                out.write(f"  release {root}.{instance}.{net};\n")
        out.write("endtask\n\n")

        out.write("task automatic clamps_forced_open(bit open);\n")
        out.write("  if (open) begin\n")
        for bit in sorted(enables):
            out.write(f"    force {root}.{bit} = 1'b1;\n")
        out.write("  end else begin\n")
        for bit in sorted(enables):
            out.write(f"    release {root}.{bit};\n")
        out.write("  end\nendtask\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
