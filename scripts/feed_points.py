#!/usr/bin/env python3
"""Feed points for static IR drop."""

import argparse
import re
import sys


def read_straps(def_path, layer):
    """Return the x centres of each supply net's straps on one layer, in um."""
    units = None
    straps = {}
    net = None
    in_special = False
    with open(def_path) as channel:
        for line in channel:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(
                r"\b%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % layer, line)
            if match and net is not None:
                width, x1, y1, x2, y2 = (int(value) for value in match.groups())
                if x1 != x2:
                    sys.exit("feed_points: %s strap of %s is not vertical: %s" % (layer, net, line.strip()))
                straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    if units is None:
        sys.exit("feed_points: no UNITS line in %s" % def_path)
    return units, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, required=True, help="top strap pitch of each rail, um")
    parser.add_argument("--first", action="append", required=True,
                        help="NET=Y, the first top strap of a rail, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, straps = read_straps(args.def_path, args.layer)

    # Cross each strap with the top's straps of the same rail
    lines = [
        "# Feed points for static IR drop, written by scripts/feed_points.py; do not edit",
        "# The top's %s straps of each rail are taken %.1f um apart, crossing the block's %s straps"
        % ("M8", args.pitch, args.layer),
        "",
        "[power.sources]",
    ]
    for entry in args.first:
        net, first = entry.split("=")
        first = float(first)
        if net not in straps:
            sys.exit("feed_points: no %s straps on %s" % (args.layer, net))
        points = []
        for x, y_low, y_high in sorted(straps[net]):
            y = first
            while y <= y_high / units:
                if y >= y_low / units:
                    points.append('["%s", %.3f, %.3f]' % (args.layer, x / units, y))
                y += args.pitch
        print("feed_points: %s has %d straps and %d feed points" % (net, len(straps[net]), len(points)))
        lines.append("%s = [" % net)
        lines.extend("  %s," % point for point in points)
        lines.append("]")
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
