#!/usr/bin/env python3
"""Routed wire against track capacity, by floorplan region"""

import argparse
import re
import sys

from decap_removed import read_regions, region_of

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
TILE = 10.0


def read_pitches(path):
    pitches = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^LAYER (\S+)\s*$", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"^\s*PITCH ([\d.]+)", line)
            if match and layer in SIGNAL_LAYERS:
                pitches[layer] = float(match.group(1))
            if re.match(r"^END ", line):
                layer = None
    missing = [layer for layer in SIGNAL_LAYERS if layer not in pitches]
    if missing:
        sys.exit(f"routing_use: no pitch for {' '.join(missing)} in {path}")
    return pitches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    args = parser.parse_args()

    sizes = {}
    for path in args.macro_lef:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))

    pitches = read_pitches(args.tech_lef)
    bounds = read_regions(args.regions)
    use = {}
    macros = []
    units = None
    section = None
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    with open(args.def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if re.match(r"^(COMPONENTS|NETS|SPECIALNETS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and "fakeram" in line:
                match = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \)", line)
                if match:
                    if line.split()[2] not in sizes:
                        sys.exit(f"routing_use: no --macro-lef gives the size of {line.split()[2]}")
                    width, height = sizes[line.split()[2]]
                    x, y = int(match.group(1)) / units, int(match.group(2)) / units
                    macros.append((x, y, x + width, y + height))
            if section != "NETS":
                continue
            match = re.match(r"^\s*(?:\+ ROUTED|NEW) (M\d)\b(.*)", line)
            if not match or match.group(1) not in pitches:
                continue
            points = point.findall(match.group(2))
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous is not None:
                    length = abs(x - previous[0]) + abs(y - previous[1])
                    steps = max(1, int(length))
                    for step in range(steps):
                        fraction = (step + 0.5) / steps
                        tile = (int((previous[0] + (x - previous[0]) * fraction) / TILE),
                                int((previous[1] + (y - previous[1]) * fraction) / TILE))
                        key = (match.group(1), tile)
                        use[key] = use.get(key, 0.0) + length / steps
                previous = (x, y)
    if units is None or not use:
        sys.exit(f"routing_use: no routed signal wires in {args.def_file}")

    # Tiles whose centre lies on a macro are left out, since the macro blocks M1 to M4 there
    if not macros:
        sys.exit(f"routing_use: no macro in {args.def_file}")
    tiles = {tile for _, tile in use}
    regions = {}
    for tile in tiles:
        x, y = (tile[0] + 0.5) * TILE, (tile[1] + 0.5) * TILE
        if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in macros):
            continue
        regions.setdefault(region_of(bounds, x, y).replace("west_strip", "west strip").replace("_", "-"), []).append(tile)

    print(f"routing_use: {args.def_file}, {TILE:.0f} um tiles, wire length over the tile's track length")
    print("routing_use: layer pitches " + ", ".join(f"{layer} {pitches[layer]}" for layer in SIGNAL_LAYERS))
    header = ["Region", "Free tiles"] + [f"{layer} %" for layer in SIGNAL_LAYERS] + ["Busiest tile, M2 to M4 %"]
    rows = []
    for region, members in sorted(regions.items()):
        shares = []
        for layer in SIGNAL_LAYERS:
            capacity = TILE * TILE / pitches[layer]
            shares.append(100.0 * sum(use.get((layer, tile), 0.0) for tile in members) / (capacity * len(members)))
        lower = []
        for tile in members:
            capacity = sum(TILE * TILE / pitches[layer] for layer in SIGNAL_LAYERS[:3])
            wire = sum(use.get((layer, tile), 0.0) for layer in SIGNAL_LAYERS[:3])
            lower.append((100.0 * wire / capacity, tile))
        busiest = max(lower)
        rows.append([region, str(len(members))] + [f"{share:.1f}" for share in shares] +
                    [f"{busiest[0]:.1f} at ({busiest[1][0] * TILE:.0f}, {busiest[1][1] * TILE:.0f})"])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print("  ".join(field.ljust(width) for field, width in zip(header, widths)))
    for row in rows:
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)))


if __name__ == "__main__":
    main()
