#!/usr/bin/env python3
"""Spare cluster table for the integration notes"""

import argparse
import re
import sys


def read_clusters(path):
    clusters = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"spares_table: cannot read the line '{line.strip()}' of {path}")
            number, region, x, y, cells, clock, leaf = fields
            clusters[int(number)] = {"region": region, "cells": int(cells), "clock": clock}
    if not clusters:
        sys.exit(f"spares_table: no cluster in {path}")
    return clusters


def read_chains(path):
    chain_of = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) clock (\S+) length (\d+)", line)
            if match:
                current = int(match.group(1))
                continue
            name = line.strip()
            match = re.match(r"^spare_(\d+)_flop_\d+$", name)
            if match:
                chain_of[int(match.group(1))] = current
    return chain_of


def read_spares(path):
    places = {}
    pattern = re.compile(r"^\s*- (spare_(\d+)_(\w+?)_(\d+)) (\S+) .*\+ PLACED \( (-?\d+) (-?\d+) \)")
    units = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = pattern.match(line)
            if match:
                number = int(match.group(2))
                places.setdefault(number, []).append((match.group(3), int(match.group(6)) / units, int(match.group(7)) / units))
    if units is None:
        sys.exit(f"spares_table: no UNITS line in {path}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    clusters = read_clusters(args.clusters)
    chain_of = read_chains(args.chains)
    places = read_spares(args.def_file)

    rows = []
    for number, cluster in sorted(clusters.items()):
        cells = places.get(number, [])
        if len(cells) != cluster["cells"]:
            sys.exit(f"spares_table: cluster {number} has {len(cells)} cells in the layout, {cluster['cells']} in the list")
        xs = [x for _, x, _ in cells]
        ys = [y for _, _, y in cells]
        kinds = {kind for kind, _, _ in cells}
        if cluster["clock"] == "-":
            if "flop" in kinds:
                sys.exit(f"spares_table: cluster {number} has registers that the list does not name")
            registers = "none"
        else:
            if number not in chain_of:
                sys.exit(f"spares_table: the registers of cluster {number} are in no chain")
            registers = f"2 on ``{cluster['clock']}``, chain {chain_of[number]}"
        rows.append((f"{number:02d}", cluster["region"].replace("west_strip", "west strip").replace("_", "-"),
                     f"{min(xs):.1f} to {max(xs):.1f}", f"{min(ys):.1f} to {max(ys):.1f}",
                     str(len(cells)), registers))

    with open(args.out, "w") as out:
        out.write(".. Written by scripts/spares_table.py (make spares-table) from the 1.2 layout; do not edit.\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ("Cluster", "Region", "x (um)", "y (um)", "Cells", "Registers")
        for row in [header] + rows:
            out.write(f"   * - {row[0]}\n")
            for field in row[1:]:
                out.write(f"     - {field}\n")
    print(f"spares_table: {len(rows)} clusters written to {args.out}")


if __name__ == "__main__":
    main()
