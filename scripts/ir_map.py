#!/usr/bin/env python3
"""Map of one rail's static drop from a sign-off run, with the bumps that feed it."""
import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy

GROUNDS = {"VSS", "GND"}
PAD = 25.0
# Fewer loads than this are drawn as points
FEW = 50


def read_voltages(path):
    rows, xs, ys, volts = [], [], [], []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        fields = {name.strip(): name for name in reader.fieldnames or []}
        if not {"X location", "Y location", "Voltage"} <= fields.keys():
            sys.exit(f"ir_map: {path} has no X location, Y location and Voltage columns")
        for row in reader:
            try:
                x = float(row[fields["X location"]])
                y = float(row[fields["Y location"]])
                volt = float(row[fields["Voltage"]])
            except ValueError:
                sys.exit(f"ir_map: {path}: a row cannot be read: {row}")
            rows.append(row)
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        sys.exit(f"ir_map: {path} holds no voltages")
    return rows, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_sources(path, net):
    """Feed points of the net, and the origin of the slice instance whose bumps they are."""
    text = Path(path).read_text()
    sources = tomllib.loads(text).get("power", {}).get("sources", {}).get(net, [])
    origin = re.search(r"^# Instance (\S+) at \(([-0-9.]+), ([-0-9.]+)\)", text, re.M)
    return sources, (float(origin.group(2)), float(origin.group(3))) if origin else None


def read_bumps(path):
    with open(path) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    return list(csv.DictReader(rows))


def heading(args, worst):
    text = f"{args.title}: worst {worst:.2f} mV ({100 * worst / (args.supply * 1e3):.2f}% of {args.supply:g} V)"
    if args.run:
        text += f", run {args.run}"
    if args.scale != 1.0:
        text += f", at {args.scale:g} times its sign-off power"
    return text


def write_data(args, rows, volts, drop):
    """The run's voltage file at the scaled power, with each point's drop."""
    with open(args.data, "w", newline="") as stream:
        stream.write(f"# {args.title}: static voltages of {args.voltage}")
        stream.write(f" (run {args.run})\n" if args.run else "\n")
        if args.scale != 1.0:
            stream.write(f"# at {args.scale:g} times the power of that run. Static drop is linear in the current, "
                         f"so each drop is {args.scale:g} times the run's.\n")
        writer = csv.writer(stream)
        fields = list(rows[0].keys())
        writer.writerow([field.strip() for field in fields] + ["Drop (mV)"])
        voltage = next(field for field in fields if field.strip() == "Voltage")
        for row, volt, millivolts in zip(rows, volts, drop):
            row[voltage] = f"{volt:.6f}"
            writer.writerow([row[field] for field in fields] + [f"{millivolts:.3f}"])


def draw_points(args, names, xs, ys, drop, sources):
    """A net with few loads, such as the top's VDD_SW that feeds only the slices, as labelled points."""
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    extent_x = list(xs) + [x for _, x, _ in sources]
    extent_y = list(ys) + [y for _, _, y in sources]
    left, right = min(extent_x) - PAD, max(extent_x) + PAD
    bottom, top = min(extent_y) - PAD, max(extent_y) + PAD
    figure, axes = plt.subplots(figsize=(args.width, max(2.2, args.width * (top - bottom) / (right - left) + 1.0)),
                                dpi=90)
    if sources:
        axes.plot([x for _, x, _ in sources], [y for _, _, y in sources], ".", color="red", markersize=1.5,
                  mew=0, linestyle="none")
    points = axes.scatter(xs, ys, c=drop, cmap="viridis", s=40, edgecolors="black", linewidths=0.5, zorder=3)
    for name, x, y, millivolts in zip(names, xs, ys, drop):
        axes.annotate(f"{name}\n{millivolts:.2f} mV", (x, y), xytext=(0, 7), textcoords="offset points",
                      ha="center", fontsize=7)
    colourbar = figure.colorbar(points, ax=axes, fraction=0.03, pad=0.01)
    colourbar.set_label("drop (mV)", fontsize=8)
    colourbar.ax.tick_params(labelsize=7)
    worst = float(numpy.max(drop))
    axes.set_title(f"{heading(args, worst)}\nthe net's only loads as sign-off reads them, red: sign-off's feed points",
                   fontsize=8)
    axes.set_xlim(left, right)
    axes.set_ylim(bottom, top)
    axes.set_aspect("equal")
    axes.tick_params(labelsize=7)
    axes.set_xlabel("x (um)", fontsize=7)
    figure.tight_layout()
    figure.savefig(args.output, metadata={"Software": None})
    size = Path(args.output).stat().st_size
    print(f"ir_map: {args.output}, {args.net} worst {worst:.2f} mV at {len(drop)} points, {size // 1024} kB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("--net", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--sources", required=True, help="the level's power sources (TOML)")
    parser.add_argument("--bumps", default="power/bumps.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal rail in volts")
    parser.add_argument("--bin", type=float, default=2.0, help="cell of the map in um")
    parser.add_argument("--width", type=float, default=9.0, help="picture width in inches")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="power as a multiple of the run's; static drop scales with it")
    parser.add_argument("--run", help="the run that made the voltages, named in the title")
    parser.add_argument("--data", help="CSV of the voltages at the scaled power")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Circle

    rows, xs, ys, volts = read_voltages(args.voltage)
    nominal = 0.0 if args.net in GROUNDS else args.supply
    volts = nominal + args.scale * (volts - nominal)
    drop = numpy.abs(volts - nominal) * 1e3
    sources, origin = read_sources(args.sources, args.net)
    if args.data:
        write_data(args, rows, volts, drop)
    if len(drop) < FEW:
        names = [row.get("Instance", "") for row in rows]
        draw_points(args, names, xs, ys, drop, sources)
        return

    # Worst drop in each bin
    left, bottom = math.floor(xs.min()), math.floor(ys.min())
    columns = int((xs.max() - left) / args.bin) + 1
    rows = int((ys.max() - bottom) / args.bin) + 1
    column = ((xs - left) / args.bin).astype(int)
    row = ((ys - bottom) / args.bin).astype(int)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, row * columns + column, drop)
    flat[numpy.isinf(flat)] = numpy.nan
    grid = flat.reshape(rows, columns)

    width = columns * args.bin
    height = rows * args.bin
    figure, axes = plt.subplots(figsize=(args.width, max(2.2, args.width * height / width * 0.9 + 0.9)), dpi=90)
    image = axes.imshow(grid, origin="lower", cmap="viridis", interpolation="nearest",
                        extent=(left, left + width, bottom, bottom + height))
    colourbar = figure.colorbar(image, ax=axes, fraction=0.03, pad=0.01)
    colourbar.set_label("drop (mV)", fontsize=8)
    colourbar.ax.tick_params(labelsize=7)

    # Bump pads of this net over the level, and the points where they feed it. The slice's
    # VDD is VDD_SW at the top.
    rail = "VDD_SW" if origin and args.net == "VDD" else args.net
    origin = origin or (0.0, 0.0)
    for bump in read_bumps(args.bumps):
        x, y = float(bump["x_um"]) - origin[0], float(bump["y_um"]) - origin[1]
        if bump["net"] == rail:
            if left <= x <= left + width and bottom <= y <= bottom + height:
                axes.add_patch(Circle((x, y), PAD / 2, fill=False, color="white", lw=0.8))
    if sources:
        few = len(sources) <= 60
        axes.plot([x for _, x, _ in sources], [y for _, _, y in sources], "+" if few else ".",
                  color="red", markersize=6 if few else 1.5, mew=1.2 if few else 0, linestyle="none")

    worst = numpy.nanmax(grid)
    axes.set_title(f"{heading(args, worst)}\nwhite circles: bumps of the rail, red: sign-off's feed points",
                   fontsize=8)
    axes.set_xlim(left - 3, left + width + 3)
    axes.set_ylim(bottom - 3, bottom + height + 3)
    axes.tick_params(labelsize=7)
    axes.set_xlabel("x (um)", fontsize=7)
    figure.tight_layout()
    figure.savefig(args.output, metadata={"Software": None})
    size = Path(args.output).stat().st_size
    print(f"ir_map: {args.output}, {args.net} worst {worst:.2f} mV, {size // 1024} kB")


if __name__ == "__main__":
    main()
