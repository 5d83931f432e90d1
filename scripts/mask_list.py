"""Mask list of a metal-only change: the layers whose shapes differ between two GDS files."""

import argparse
import re
import sys
import time

import klayout.db as db


def layer_names(lyp):
    """Layer and datatype to name, from the kit's layer properties."""
    text = open(lyp).read()
    names = {}
    for match in re.finditer(r"<name>([^<]*)</name>.*?<source>\s*(\d+)/(\d+)@", text, re.S):
        label, layer, datatype = match.groups()
        words = label.split()
        names[(int(layer), int(datatype))] = " ".join(words[3:5]) if len(words) > 4 else label
    return names


def top_cell(layout, name):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"mask_list: no cell {name}")
    return cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--allowed", required=True, help="comma-separated layer names a metal-only change may touch")
    parser.add_argument("--base", required=True, help="comma-separated layer names below M2, which must not change")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    names = layer_names(args.lyp)
    allowed = set(args.allowed.split(","))
    base = set(args.base.split(","))

    # Read both layouts with their hierarchy
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"mask_list: read {path}, {layout.cells()} cells")
    before, after = layouts
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit("mask_list: the two files have different database units")

    # Compare every layer that either file holds, hierarchically
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
                continue
            regions.append(db.Region(top_cell(layout, args.top).begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        if area > 0:
            rows.append((key, names.get(key, f"{key[0]}/{key[1]}"), area, difference.count()))

    # Write the list and judge it
    failures = []
    with open(args.out, "w") as out:
        out.write("# layer datatype name xor_area_um2 shapes\n")
        for key, name, area, count in rows:
            out.write(f"{key[0]} {key[1]} {name} {area:.4f} {count}\n")
            layer = name.split()[0]
            if layer in base:
                failures.append(f"{name} ({key[0]}/{key[1]}) changed by {area:.4f} um2, a layer below M2")
            elif layer not in allowed:
                failures.append(f"{name} ({key[0]}/{key[1]}) changed by {area:.4f} um2, outside {args.allowed}")
    for key, name, area, count in rows:
        print(f"mask_list: {name:<16} {key[0]:>3}/{key[1]:<3} xor {area:10.4f} um2 in {count} shapes")
    print(f"mask_list: {len(keys)} layers compared, {len(rows)} changed, in {time.time() - started:.0f} s")
    if failures:
        for failure in failures:
            print(f"mask_list: FAIL {failure}")
        sys.exit(1)
    if not rows:
        print("mask_list: no layer changed")
    print("mask_list: every change lies on the layers of a metal-only change")


if __name__ == "__main__":
    main()
