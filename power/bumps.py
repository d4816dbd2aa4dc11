#!/usr/bin/env python3
"""Bump view of fru_top and the sign-off power sources of both levels."""
import argparse
import math
import re
import sys
from pathlib import Path

PITCH = 50.0
PAD = 25.0
STEP = 2.5
SLICE_MASTER = "fru_slice"


def read_def(path):
    """Die box, placed blocks and special-net wires of a DEF, in microns."""
    die = None
    units = 1000.0
    blocks = {}
    wires = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("COMPONENTS"):
                    section = "COMPONENTS"
                elif line.startswith("SPECIALNETS"):
                    section = "SPECIALNETS"
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match and match.group(2) == SLICE_MASTER:
                    name, _, x, y, orient = match.groups()
                    blocks[name] = (float(x) / units, float(y) / units, orient)
            else:
                net = text.split()[1]
                for layer, width, x1, y1, x2, y2 in re.findall(
                        r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?"
                        r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text):
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    wires.setdefault(net, []).append(
                        (layer, float(width) / units, x1 / units, y1 / units, x2 / units, y2 / units))
    if die is None:
        sys.exit(f"bumps: no DIEAREA in {path}")
    return die, blocks, wires


def top_layer(wires, net):
    """The highest metal that the net's special wires use."""
    layers = {wire[0] for wire in wires.get(net, [])}
    if not layers:
        return None
    return max(layers, key=lambda name: int(re.sub(r"\D", "", name) or 0))


def nearest_point(wires, net, layer, x, y):
    """The point on the centre line of the net's straps on a layer that is nearest to (x, y)."""
    best = None
    for wire_layer, _, x1, y1, x2, y2 in wires.get(net, []):
        if wire_layer != layer:
            continue
        px = min(max(x, min(x1, x2)), max(x1, x2))
        py = min(max(y, min(y1, y2)), max(y1, y2))
        distance = math.hypot(px - x, py - y)
        if best is None or distance < best[0]:
            best = (distance, px, py)
    return best


def points_under_pad(wires, net, layer, x, y):
    """Points every STEP um along the centre lines of the net's straps on a layer, where they
    cross the bump's pad: a bump meets every strap of its net under its pad, not one point."""
    half = PAD / 2
    points = []
    for wire_layer, _, x1, y1, x2, y2 in wires.get(net, []):
        if wire_layer != layer:
            continue
        if y1 == y2:
            lo, hi = max(min(x1, x2), x - half), min(max(x1, x2), x + half)
            if abs(y1 - y) > half or lo > hi:
                continue
            count = int((hi - lo) // STEP) + 1
            points += [(lo + (hi - lo) * i / max(count - 1, 1), y1) for i in range(count)]
        elif x1 == x2:
            lo, hi = max(min(y1, y2), y - half), min(max(y1, y2), y + half)
            if abs(x1 - x) > half or lo > hi:
                continue
            count = int((hi - lo) // STEP) + 1
            points += [(x1, lo + (hi - lo) * i / max(count - 1, 1)) for i in range(count)]
    return sorted(set((round(px, 3), round(py, 3)) for px, py in points))


def bump_sites(die, blocks):
    """Bumps on the pitch, centred on the die. Every bump over the slice row, the channels
    included, belongs to the slice nearest to it and carries VDD_SW or VSS; the bands and the
    west end carry VDD and VSS."""
    x0, y0, x1, y1 = die
    columns = int((x1 - x0 - PAD) // PITCH) + 1
    rows = int((y1 - y0 - PAD) // PITCH) + 1
    left = x0 + (x1 - x0 - (columns - 1) * PITCH) / 2
    bottom = y0 + (y1 - y0 - (rows - 1) * PITCH) / 2
    slice_width, slice_height = blocks["size"]
    placed = blocks["placed"]
    row_west = min(bx for bx, _, _ in placed.values())
    row_east = max(bx for bx, _, _ in placed.values()) + slice_width
    row_south = min(by for _, by, _ in placed.values())
    row_north = max(by for _, by, _ in placed.values()) + slice_height
    sites = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * PITCH
            y = bottom + row * PITCH
            supply = (row + column) % 2 == 0
            if row_south <= y <= row_north and row_west <= x <= row_east:
                region = min(sorted(placed), key=lambda name: max(placed[name][0] - x, 0, x - placed[name][0] - slice_width))
                net = "VDD_SW" if supply else "VSS"
            else:
                net = "VDD" if supply else "VSS"
                if x < row_west:
                    region = "west end"
                elif y < row_south:
                    region = "south band"
                elif y > row_north:
                    region = "north band"
                else:
                    region = "east end"
            name = f"{chr(ord('A') + row)}{column + 1:02d}"
            sites.append({"name": name, "net": net, "x": x, "y": y, "region": region})
    return sites


def farthest_reach(sites, width, height):
    """The largest distance from a point of the slice to the nearest bump of each of its nets."""
    worst = 0.0
    for net in ("VDD_SW", "VSS"):
        points = [(site["x"], site["y"]) for site in sites if site["net"] == net]
        if not points:
            return math.inf
        for i in range(49):
            for j in range(29):
                x, y = width * i / 48, height * j / 28
                worst = max(worst, min(math.hypot(x - px, y - py) for px, py in points))
    return worst


def landings(top_wires, slice_wires, origin, size):
    """Crossings of the top's lowest straps over a slice with the slice's top straps of the same rail."""
    x0, y0, _ = origin
    found = {}
    for slice_net, top_net in (("VDD", "VDD_SW"), ("VSS", "VSS")):
        layer = top_layer(slice_wires, slice_net)
        above = f"M{int(layer[1:]) + 1}"
        for top_wire in top_wires.get(top_net, []):
            if top_wire[0] != above:
                continue
            _, _, ax1, ay1, ax2, ay2 = top_wire
            for wire in slice_wires.get(slice_net, []):
                if wire[0] != layer:
                    continue
                _, _, bx1, by1, bx2, by2 = wire
                bx1, bx2, by1, by2 = bx1 + x0, bx2 + x0, by1 + y0, by2 + y0
                # One runs north to south and the other east to west
                if ax1 == ax2 and by1 == by2 and min(bx1, bx2) <= ax1 <= max(bx1, bx2) \
                        and min(ay1, ay2) <= by1 <= max(ay1, ay2):
                    x, y = ax1 - x0, by1 - y0
                elif ay1 == ay2 and bx1 == bx2 and min(by1, by2) <= ay1 <= max(by1, by2) \
                        and min(ax1, ax2) <= bx1 <= max(ax1, ax2):
                    x, y = bx1 - x0, ay1 - y0
                else:
                    continue
                if 0 <= x <= size[0] and 0 <= y <= size[1]:
                    found.setdefault(slice_net, []).append((f"{above} {top_net}", layer, x, y))
    return {net: sorted(set(points), key=lambda point: (point[3], point[2])) for net, points in found.items()}


def sources_toml(header, sources):
    lines = header + ["", "[power]"]
    for net in sorted(sources):
        lines.append(f"sources.{net} = [")
        for name, layer, x, y in sources[net]:
            lines.append(f'  ["{layer}", {x:.3f}, {y:.3f}],  # {name}')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--csv", default="power/bumps.csv")
    parser.add_argument("--top-toml", default="signoff/fru_top.power.toml")
    parser.add_argument("--slice-toml", default="signoff/fru_slice.power.toml")
    parser.add_argument("--picture", help="PNG of the bump view")
    parser.add_argument("--slice-feed", choices=("landings", "bumps"), default="landings",
                        help="feed the slice where the top's straps land on it, or at its bumps alone")
    args = parser.parse_args()

    die, placed, top_wires = read_def(args.top_def)
    slice_die, _, slice_wires = read_def(args.slice_def)
    if not placed:
        sys.exit(f"bumps: no {SLICE_MASTER} instance in {args.top_def}")
    for name, (_, _, orient) in placed.items():
        if orient != "N":
            sys.exit(f"bumps: {name} is placed {orient}; only unturned slices are handled")
    slice_width = slice_die[2] - slice_die[0]
    slice_height = slice_die[3] - slice_die[1]
    sites = bump_sites(die, {"placed": placed, "size": (slice_width, slice_height)})

    generated = f"generated by power/bumps.py from {args.top_def} and {args.slice_def}; do not edit"
    failed = False

    # Top: each bump feeds the top strap of its net under it
    top_sources = {}
    for site in sites:
        layer = top_layer(top_wires, site["net"])
        points = points_under_pad(top_wires, site["net"], layer, site["x"], site["y"]) if layer else []
        if not points:
            print(f"FAIL bump {site['name']} ({site['net']} at {site['x']:.3f} {site['y']:.3f}): "
                  f"no {site['net']} strap under its pad")
            failed = True
            continue
        site["layer"] = layer
        for px, py in points:
            top_sources.setdefault(site["net"], []).append((site["name"], layer, px, py))

    # Slice: the bumps over each instance in its own coordinates; the block is signed off
    # with the instance whose bumps leave the farthest cell farthest from a bump
    by_instance = {}
    for site in sites:
        if site["region"] in placed:
            bx, by, _ = placed[site["region"]]
            by_instance.setdefault(site["region"], []).append(
                dict(site, x=site["x"] - bx, y=site["y"] - by))
    reach = {name: farthest_reach(local, slice_width, slice_height) for name, local in by_instance.items()}
    for name in sorted(reach):
        print(f"bumps: {name} has {len(by_instance[name])} bumps, farthest point {reach[name]:.1f} um from a bump")
    chosen = max(sorted(reach), key=lambda name: reach[name])
    slice_sources = {}
    if args.slice_feed == "bumps":
        for site in by_instance[chosen]:
            net = "VDD" if site["net"] == "VDD_SW" else site["net"]
            layer = top_layer(slice_wires, net)
            found = nearest_point(slice_wires, net, layer, site["x"], site["y"]) if layer else None
            if found is None or found[0] > PAD / 2:
                print(f"FAIL bump {site['name']} over {chosen}: no {net} strap of the slice under its pad")
                failed = True
                continue
            slice_sources.setdefault(net, []).append((site["name"], layer, found[1], found[2]))
    else:
        slice_sources = landings(top_wires, slice_wires, placed[chosen], (slice_width, slice_height))
        for net in ("VDD", "VSS"):
            if not slice_sources.get(net):
                print(f"FAIL no strap of the top lands on the slice's {net} over {chosen}")
                failed = True
    if failed:
        sys.exit(1)

    # Bump view
    lines = [f"# {generated}", "name,net,x_um,y_um,layer,region"]
    for site in sites:
        lines.append(f"{site['name']},{site['net']},{site['x']:.3f},{site['y']:.3f},{site['layer']},{site['region']}")
    Path(args.csv).write_text("\n".join(lines) + "\n")

    header = [f"# Power sources of fru_top at its bumps, {generated}",
              f"# Bump pitch {PITCH:g} um, pad {PAD:g} um; each bump feeds its net's top straps under its pad,",
              f"# at points {STEP:g} um apart along each strap."]
    Path(args.top_toml).write_text(sources_toml(header, top_sources))
    if args.slice_feed == "bumps":
        header = [f"# Power sources of fru_slice at the bumps over {chosen}, in slice coordinates, {generated}"]
    else:
        header = [f"# Power sources of fru_slice where the top's straps land on it over {chosen}, in slice",
                  f"# coordinates, {generated}",
                  "# The top's own run takes the drop from the bumps down to these points."]
    header += [f"# Instance {chosen} at ({placed[chosen][0]:.3f}, {placed[chosen][1]:.3f}) in fru_top; of the four,"
               " it leaves a point of the slice farthest from a bump.",
               "# The slice's VDD is VDD_SW at the top."]
    Path(args.slice_toml).write_text(sources_toml(header, slice_sources))

    counts = {}
    for site in sites:
        counts[site["net"]] = counts.get(site["net"], 0) + 1
    print("bumps: " + ", ".join(f"{net} {counts[net]}" for net in sorted(counts))
          + f"; slice sources from {chosen}")
    print(f"bumps: wrote {args.csv}, {args.top_toml}, {args.slice_toml}")

    if args.picture:
        draw(args.picture, die, placed, (slice_width, slice_height), sites)


def draw(path, die, placed, size, sites):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Circle, Rectangle

    colours = {"VDD": "#d62728", "VDD_SW": "#ff7f0e", "VSS": "#1f77b4"}
    figure, axes = plt.subplots(figsize=(10, 2.3), dpi=110)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, lw=1))
    for name, (x, y, _) in sorted(placed.items()):
        axes.add_patch(Rectangle((x, y), size[0], size[1], color="#eeeeee", lw=0))
        axes.text(x + size[0] / 2, y + size[1] / 2, name, ha="center", va="center", fontsize=7, color="#777777")
    for site in sites:
        axes.add_patch(Circle((site["x"], site["y"]), PAD / 2, color=colours[site["net"]]))
    for net, colour in colours.items():
        axes.plot([], [], "o", color=colour, label=net)
    axes.legend(loc="upper left", bbox_to_anchor=(1.0, 1.0), fontsize=7, frameon=False)
    axes.set_xlim(die[0] - 5, die[2] + 5)
    axes.set_ylim(die[1] - 5, die[3] + 5)
    axes.set_aspect("equal")
    axes.tick_params(labelsize=7)
    axes.set_xlabel("x (um)", fontsize=7)
    figure.tight_layout()
    figure.savefig(path)
    print(f"bumps: wrote {path}")


if __name__ == "__main__":
    main()
