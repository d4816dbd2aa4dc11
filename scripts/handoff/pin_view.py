#!/usr/bin/env python3
"""Pin view of a level: every signal and supply pin of its final DEF, checked against its netlist and LEF."""
import argparse
import csv
import re
import sys
from pathlib import Path

# Pin shapes within this distance of the die's edge are on it
EDGE_UM = 0.5
EDGES = ("north", "south", "west", "east")
COLOURS = {"INPUT": "#1b9e77", "OUTPUT": "#d95f02", "INOUT": "#7570b3"}
SUPPLY_COLOURS = {"VDD": "#e7298a", "VDD_SW": "#e6ab02", "VSS": "#386cb0"}

# DEF orientations as (x, y) -> (x', y')
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Die box and pin shapes of a DEF, in microns; stops at the end of its PINS section."""
    units = 1000.0
    die = None
    pins = []
    statement = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                pins.append(parse_pin(" ".join(statement), units))
                statement = []
    if die is None or not inside:
        sys.exit(f"FAIL pin_view: {path} has no DIEAREA or no PINS section")
    return die, pins


def parse_pin(text, units):
    name = re.match(r"-\s+(\S+)", text).group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    shapes = []
    for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if not place:
            continue
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        turn = ORIENTATIONS[place.group(3)]
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            corners = [turn(int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
            xs = [(origin_x + x) / units for x, _ in corners]
            ys = [(origin_y + y) / units for _, y in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return {"name": name, "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def edge_of(shape, die):
    """The one edge that a shape touches, or 'area' for a shape inside the die or across it."""
    _, x1, y1, x2, y2 = shape
    touched = [edge for edge, near in zip(EDGES, (die[3] - y2, y1 - die[1], x1 - die[0], die[2] - x2))
               if near <= EDGE_UM]
    return touched[0] if len(touched) == 1 else "area"


def read_netlist_ports(path, module):
    """Port bits and directions of one module of a Verilog netlist."""
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            found = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+);", line)
            if not found:
                continue
            direction, high, low, names = found.groups()
            for name in (part.strip() for part in names.split(",")):
                name = name.lstrip("\\")
                if high is None:
                    ports[name] = direction.upper()
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction.upper()
    if not ports:
        sys.exit(f"FAIL pin_view: no ports of {module} in {path}")
    return ports


def read_lef_pins(path, macro):
    """Pin names and directions of one macro of a LEF."""
    pins = {}
    inside = False
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ""
            elif words[0] == "DIRECTION" and pin:
                pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not pins:
        sys.exit(f"FAIL pin_view: no pins of {macro} in {path}")
    return pins


def compare(pins, netlist, lef):
    """Faults between the pin view and the netlist's ports and the LEF's pins."""
    faults = []
    view = {pin["name"]: pin["direction"] for pin in pins}
    signals = {pin["name"] for pin in pins if pin["use"] not in ("POWER", "GROUND")}
    for name, direction in sorted(netlist.items()):
        if name not in view:
            faults.append(f"netlist port {name} has no pin")
        elif view[name] != direction:
            faults.append(f"{name} is {view[name]} in the layout and {direction} in the netlist")
    for name in sorted(signals - netlist.keys()):
        faults.append(f"signal pin {name} is no port of the netlist")
    for name, direction in sorted(lef.items()):
        if name not in view:
            faults.append(f"LEF pin {name} has no pin in the layout")
        elif view[name] != direction:
            faults.append(f"{name} is {view[name]} in the layout and {direction} in the LEF")
    for name in sorted(view.keys() - lef.keys()):
        faults.append(f"pin {name} is not in the LEF")
    for pin in pins:
        if not pin["shapes"]:
            faults.append(f"pin {pin['name']} has no placed shape")
    return faults


def write_csv(path, pins, die, heading):
    with open(path, "w", newline="") as stream:
        stream.write("".join(f"# {line}\n" for line in heading))
        writer = csv.writer(stream)
        writer.writerow(["pin", "direction", "use", "layer", "edge", "x_um", "y_um", "width_um", "height_um"])
        for pin in sorted(pins, key=lambda pin: (pin["use"] == "SIGNAL", pin["name"])):
            for shape in pin["shapes"]:
                layer, x1, y1, x2, y2 = shape
                writer.writerow([pin["name"], pin["direction"], pin["use"], layer, edge_of(shape, die),
                                 f"{(x1 + x2) / 2:.3f}", f"{(y1 + y2) / 2:.3f}", f"{x2 - x1:.3f}", f"{y2 - y1:.3f}"])


def groups(pins, die):
    """Signal pins gathered by bus and edge: (label, edge, positions, direction, layer)."""
    found = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            edge = edge_of(shape, die)
            base = re.sub(r"\[\d+\]$", "", pin["name"])
            bit = re.search(r"\[(\d+)\]$", pin["name"])
            entry = found.setdefault((base, edge), {"positions": [], "bits": [], "direction": pin["direction"],
                                                    "layer": shape[0]})
            entry["positions"].append(((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2))
            if bit:
                entry["bits"].append(int(bit.group(1)))
    for (base, edge), entry in found.items():
        bits = entry["bits"]
        label = f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else base
        yield label, edge, entry["positions"], entry["direction"], entry["layer"]


def spread(wanted, gap, low, high):
    """Label positions at least gap apart, each as near its wanted place as the others let it."""
    order = sorted(range(len(wanted)), key=lambda index: wanted[index])
    placed = [wanted[index] for index in order]
    for index in range(1, len(placed)):
        placed[index] = max(placed[index], placed[index - 1] + gap)
    if placed and placed[-1] > high:
        placed[-1] = high
        for index in range(len(placed) - 2, -1, -1):
            placed[index] = min(placed[index], placed[index + 1] - gap)
    if placed and placed[0] < low:
        shift = low - placed[0]
        placed = [value + shift for value in placed]
    result = [0.0] * len(wanted)
    for index, value in zip(order, placed):
        result[index] = value
    return result


def draw(path, pins, die, title):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.lines import Line2D
    from matplotlib.patches import Rectangle

    # Inches per micron, with a margin round the die as deep as its longest label
    width, height = die[2] - die[0], die[3] - die[1]
    scale = min(7.5 / width, 3.0 / height)
    font = 6
    longest = {edge: 0 for edge in EDGES}
    for label, edge, _, _, layer in groups(pins, die):
        if edge in longest:
            longest[edge] = max(longest[edge], len(f"{label} {layer}"))
    margin = {edge: max(0.4, 0.45 + longest[edge] * font * 0.62 / 72) for edge in EDGES}
    figure_width = width * scale + margin["west"] + margin["east"]
    figure_height = height * scale + margin["north"] + margin["south"] + 0.45
    figure = plt.figure(figsize=(figure_width, figure_height), dpi=100)
    axes = figure.add_axes((margin["west"] / figure_width, margin["south"] / figure_height,
                            width * scale / figure_width, height * scale / figure_height))
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.axis("off")
    axes.add_patch(Rectangle((die[0], die[1]), width, height, fill=False, lw=0.8, color="black"))

    # Supply pins as thin lines along their straps
    supplies = {}
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        colour = SUPPLY_COLOURS.get(pin["name"], "grey")
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if x2 - x1 >= y2 - y1:
                axes.plot((x1, x2), ((y1 + y2) / 2,) * 2, color=colour, lw=0.4, alpha=0.6)
            else:
                axes.plot(((x1 + x2) / 2,) * 2, (y1, y2), color=colour, lw=0.4, alpha=0.6)
            supplies.setdefault(pin["name"], [layer, 0])[1] += 1

    # Signal pins as ticks on their edge, labelled by bus, the labels spread along the edge
    tick = 1.5 / (scale * 72) * 4
    gap = font * 1.35 / 72 / scale
    labels = {edge: [] for edge in EDGES + ("area",)}
    for label, edge, positions, direction, layer in groups(pins, die):
        colour = COLOURS.get(direction, "black")
        for x, y in positions:
            if edge in ("north", "south"):
                axes.plot((x, x), (y - tick, y + tick), color=colour, lw=0.5)
            else:
                axes.plot((x - tick, x + tick), (y, y), color=colour, lw=0.5)
        xs = [x for x, _ in positions]
        ys = [y for _, y in positions]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        labels[edge].append((f"{label} {layer}", centre, colour, (min(xs), max(xs), min(ys), max(ys))))
    for edge, entries in labels.items():
        if not entries:
            continue
        along = [centre[0] if edge in ("north", "south") else centre[1] for _, centre, _, _ in entries]
        if edge in ("north", "south"):
            places = spread(along, gap, die[0], die[2])
        else:
            places = spread(along, gap, die[1], die[3])
        for (text, centre, colour, extent), place in zip(entries, places):
            if edge == "north":
                anchor, target = (place, die[3] + 0.35 / scale), (centre[0], die[3])
                options = {"rotation": 90, "ha": "center", "va": "bottom"}
            elif edge == "south":
                anchor, target = (place, die[1] - 0.35 / scale), (centre[0], die[1])
                options = {"rotation": 90, "ha": "center", "va": "top"}
            elif edge == "west":
                anchor, target = (die[0] - 0.35 / scale, place), (die[0], centre[1])
                options = {"ha": "right", "va": "center"}
            elif edge == "east":
                anchor, target = (die[2] + 0.35 / scale, place), (die[2], centre[1])
                options = {"ha": "left", "va": "center"}
            else:
                anchor, target = centre, centre
                options = {"ha": "center", "va": "center"}
            axes.annotate(text, target, xytext=anchor, fontsize=font, color=colour, annotation_clip=False,
                          arrowprops={"arrowstyle": "-", "lw": 0.3, "color": "grey", "shrinkA": 0, "shrinkB": 0},
                          **options)
            # A bus wider than its label gets a bracket along the edge
            if edge in ("north", "south") and extent[1] - extent[0] > gap:
                axes.plot((extent[0], extent[1]), (target[1],) * 2, color=colour, lw=1.5, solid_capstyle="butt")
            elif edge in ("west", "east") and extent[3] - extent[2] > gap:
                axes.plot((target[0],) * 2, (extent[2], extent[3]), color=colour, lw=1.5, solid_capstyle="butt")

    handles = [Line2D([], [], color=colour, lw=1.5, label=direction.lower()) for direction, colour in COLOURS.items()]
    handles += [Line2D([], [], color=SUPPLY_COLOURS.get(name, "grey"), lw=1,
                       label=f"{name} ({layer}, {count} straps)") for name, (layer, count) in sorted(supplies.items())]
    figure.text(0.01, 1 - 0.05 / figure_height, title, fontsize=font + 1, va="top")
    figure.legend(handles=handles, loc="upper left", bbox_to_anchor=(0.0, 1 - 0.2 / figure_height),
                  fontsize=font, frameon=False, ncol=len(handles))
    figure.savefig(path, metadata={"Software": None})
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", required=True, help="the level's abstract LEF")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--run", required=True, help="the run that made the layout")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    die, pins = read_def_pins(args.def_file)
    faults = compare(pins, read_netlist_ports(args.netlist, args.level), read_lef_pins(args.lef, args.level))
    for fault in faults[:20]:
        print(f"FAIL pin_view {args.level}: {fault}")
    if faults:
        sys.exit(f"FAIL pin_view {args.level}: {len(faults)} faults between {args.def_file}, "
                 f"{args.netlist} and {args.lef}")

    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    heading = [f"{args.level} pins of run {args.run}, from {args.def_file}, written by scripts/handoff/pin_view.py",
               f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um; positions are shape centres in um from the die's "
               f"lower left corner; a supply pin has a row for each strap"]
    write_csv(args.csv, pins, die, heading)
    on_edges = {}
    for pin in signals:
        for shape in pin["shapes"]:
            on_edges[edge_of(shape, die)] = on_edges.get(edge_of(shape, die), 0) + 1
    title = (f"{args.level} pins, run {args.run}: {len(signals)} signal pins "
             f"({', '.join(f'{count} {edge}' for edge, count in sorted(on_edges.items()))}), "
             f"{len(pins) - len(signals)} supply pins")
    draw(args.picture, pins, die, title)
    size = Path(args.picture).stat().st_size
    print(f"pin_view {args.level}: {len(pins)} pins, {len(signals)} signal, netlist and LEF agree; "
          f"{args.csv}, {args.picture} ({size // 1024} kB)")


if __name__ == "__main__":
    main()
