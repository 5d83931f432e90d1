#!/usr/bin/env python3
# Layout stream merge

import argparse
import fnmatch
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--black-box", action="append", default=[], help="pattern of masters that have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # Read the design, taking every cell's layout from the given streams
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.gds
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file} with {len(args.gds)} cell layouts")
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Stop on any instantiated cell that came without layout, black boxes aside
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
            print(f"merge_gds: {cell.name} stays a black box")
            continue
        empty.append(cell.name)
    if empty:
        print(f"merge_gds: no layout for {', '.join(sorted(empty))}", file=sys.stderr)
        return 1

    # Copy the block's pin shapes onto the drawing layers
    # The DEF reader puts port shapes on the pin layers of the technology's
    # map alone, where the wires of the level above would not meet them.
    layers = {}
    for line in config.layer_map.to_string().splitlines():
        name, _, target = (part.strip() for part in line.partition(":"))
        if "/" in target:
            layers[name] = tuple(int(number) for number in target.split("/"))
    copied = 0
    for name, (pin_layer, pin_datatype) in layers.items():
        if not name.endswith(".PIN") or name[: -len(".PIN")] not in layers:
            continue
        source = layout.find_layer(pin_layer, pin_datatype)
        if source is None:
            continue
        target = layout.layer(*layers[name[: -len(".PIN")]])
        for shape in top.shapes(source).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
    print(f"merge_gds: copied {copied} pin shapes to the drawing layers")

    # Write the stream
    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
