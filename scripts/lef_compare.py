"""Comparison of two LEF abstracts of the block."""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

OUTLINE = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE")
SUPPLY = ("POWER", "GROUND")
SHOWN = 10


class LefError(Exception):
    pass


def value(token):
    try:
        return Decimal(token)
    except InvalidOperation:
        return token


def text(items):
    return " ".join(str(item) for item in items)


def shape(words, where):
    """A RECT or POLYGON statement as a tuple, and its area."""
    numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
    try:
        coordinates = [Decimal(number) for number in numbers]
    except InvalidOperation:
        raise LefError(f"{where}: cannot read the coordinates of {text(words)}")
    if words[0] == "RECT" and len(coordinates) == 4:
        area = abs((coordinates[2] - coordinates[0]) * (coordinates[3] - coordinates[1]))
    elif words[0] == "POLYGON" and len(coordinates) >= 6 and len(coordinates) % 2 == 0:
        xs, ys = coordinates[0::2], coordinates[1::2]
        area = abs(sum(xs[i - 1] * ys[i] - xs[i] * ys[i - 1] for i in range(len(xs)))) / 2
    else:
        raise LefError(f"{where}: cannot read the shape {text(words)}")
    return tuple(value(word) for word in words), area


def read_lef(path):
    """Outline statements, pins and obstructions of the one macro in a LEF file."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}")

    macro = None
    outline = {}
    pins = {}
    obstructions = None
    block = "top"
    for number, line in enumerate(lines, 1):
        statement = line.strip()
        if not statement or statement.startswith("#"):
            continue
        where = f"{path}:{number}"
        ended = statement.endswith(";")
        words = statement.rstrip(";").split()
        if not words:
            raise LefError(f"{where}: cannot parse '{statement}'")
        key = words[0]
        opener = not ended and len(words) == 2

        # Header and units
        if block == "top":
            if key == "MACRO" and opener and macro is None:
                macro, block = words[1], "macro"
            elif key == "UNITS" and len(words) == 1 and not ended:
                block = "units"
            elif not (ended or words == ["END", "LIBRARY"]):
                raise LefError(f"{where}: cannot parse '{statement}'")
        elif block == "units":
            if words == ["END", "UNITS"]:
                block = "top"
            elif not ended:
                raise LefError(f"{where}: cannot parse '{statement}'")

        # Macro statements
        elif block == "macro":
            if key == "PIN" and opener and words[1] not in pins:
                name = words[1]
                pins[name] = {"statements": Counter(), "ports": Counter(), "count": 0}
                block = "pin"
            elif words == ["OBS"] and obstructions is None:
                obstructions, layer, block = {}, None, "obs"
            elif words == ["END", macro]:
                block = "done"
            elif key in OUTLINE and ended and key not in outline:
                outline[key] = tuple(value(word) for word in words[1:])
            else:
                raise LefError(f"{where}: cannot parse '{statement}' in macro {macro}")

        # Pins and their ports
        elif block == "pin":
            pin = pins[name]
            if words == ["PORT"]:
                pin["count"] += 1
                layer, block = None, "port"
            elif words == ["END", name]:
                block = "macro"
            elif ended:
                pin["statements"][tuple(value(word) for word in words)] += 1
            else:
                raise LefError(f"{where}: cannot parse '{statement}' in pin {name}")
        elif block in ("port", "obs"):
            if words == ["END"]:
                block = "pin" if block == "port" else "macro"
            elif key == "LAYER" and ended and len(words) >= 2:
                layer = text(words[1:])
            elif key in ("RECT", "POLYGON") and ended and layer:
                item, area = shape(words, where)
                if block == "port":
                    pins[name]["ports"][(f"PORT {pins[name]['count']} LAYER {layer}",) + item] += 1
                else:
                    obstructions.setdefault(layer, []).append((item, area))
            else:
                raise LefError(f"{where}: cannot parse '{statement}' in {'pin ' + name if block == 'port' else 'OBS'}")
        else:
            if not words == ["END", "LIBRARY"]:
                raise LefError(f"{where}: cannot parse '{statement}' after macro {macro}")

    # Check the sections
    if block not in ("top", "done"):
        raise LefError(f"{path}: the file ends inside a {block} section")
    missing = [section for section, found in (("MACRO", macro), ("SIZE", "SIZE" in outline), ("PIN", pins), ("OBS", obstructions is not None)) if not found]
    if missing:
        raise LefError(f"{path}: no {', '.join(missing)} section")
    outline["MACRO"] = (macro,)
    return outline, pins, obstructions


def use(pin):
    for statement in pin["statements"]:
        if statement[0] == "USE":
            return statement[1]
    return "SIGNAL"


def pin_differences(before, after):
    """Lines naming each pin that differs, with the statements and shapes only one file has."""
    lines = []
    for name in sorted(before.keys() | after.keys()):
        if name not in after:
            lines.append(f"{name} is only in before")
        elif name not in before:
            lines.append(f"{name} is only in after")
        else:
            for part in ("statements", "ports"):
                gone = before[name][part] - after[name][part]
                new = after[name][part] - before[name][part]
                for item in gone:
                    lines.append(f"{name}: before has '{text(item)}'")
                for item in new:
                    lines.append(f"{name}: after has '{text(item)}'")
    return lines


def port_rects(pin):
    """Layer and rectangle of each port shape of a pin, as numbers."""
    rects = []
    for item in pin["ports"]:
        layer = item[0].split(" LAYER ", 1)[1]
        if item[1] != "RECT":
            raise LefError(f"a pin shape is a {item[1]}, not a RECT")
        rects.append((layer, tuple(item[2:6])))
    return rects


def pin_edges(outline, pins):
    """Each signal pin's edge and place along it, from its shapes and the outline's size."""
    width, _, height = outline["SIZE"][:3]
    edges = {}
    for name, pin in pins.items():
        rects = port_rects(pin)
        if len(rects) != 1:
            raise LefError(f"pin {name} has {len(rects)} shapes, not one")
        _, (x1, y1, x2, y2) = rects[0]
        touching = [edge for edge, hit in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0), ("north", y2 >= height)) if hit]
        if len(touching) != 1:
            raise LefError(f"pin {name} touches the edges {touching or 'none'}")
        edge = touching[0]
        edges[name] = (edge, (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2)
    return edges


def order_differences(before, after, outline_before, outline_after):
    """Lines for each pin whose statements, layer, shape size or edge differ, and each edge whose order differs."""
    lines = []
    for name in sorted(before.keys() | after.keys()):
        if name not in after or name not in before:
            lines.append(f"{name} is only in {'before' if name in before else 'after'}")
            continue
        if before[name]["statements"] != after[name]["statements"]:
            lines.append(f"{name}: the direction or use differs")
        sizes = [[(layer, x2 - x1, y2 - y1) for layer, (x1, y1, x2, y2) in port_rects(pins[name])] for pins in (before, after)]
        if sizes[0] != sizes[1]:
            lines.append(f"{name}: layer and size {sizes[0]} before, {sizes[1]} after")
    edges = [pin_edges(outline, pins) for outline, pins in ((outline_before, before), (outline_after, after))]
    table = []
    for edge in ("west", "south", "east", "north"):
        orders = [sorted((place, name) for name, (side, place) in found.items() if side == edge) for found in edges]
        names = [[name for _, name in order] for order in orders]
        if names[0] != names[1]:
            place = next((i for i, (a, b) in enumerate(zip(*names)) if a != b), min(len(names[0]), len(names[1])))
            lines.append(f"the {edge} edge's order differs at place {place}: {names[1][place:place + 1]} where {names[0][place:place + 1]} stood")
        groups = []
        for place, name in orders[1]:
            prefix = name.split("_", 1)[0] + "_" if "_" in name else name
            if groups and groups[-1][0] == prefix:
                groups[-1][1].append(place)
            else:
                groups.append((prefix, [place]))
        before_places = {name: place for place, name in orders[0]}
        for prefix, places in groups:
            members = [name for place, name in orders[1] if places[0] <= place <= places[-1]]
            old = [before_places[name] for name in members if name in before_places]
            table.append((edge, prefix, len(places), min(old) if old else None, max(old) if old else None, places[0], places[-1]))
    return lines, table


def report(label, failures, note):
    if failures:
        print(f"lef_compare: FAIL {label}: {len(failures)} difference{'s' if len(failures) > 1 else ''}")
        for failure in failures[:SHOWN]:
            print(f"lef_compare:   {failure}")
        if len(failures) > SHOWN:
            print(f"lef_compare:   and {len(failures) - SHOWN} more")
    else:
        print(f"lef_compare: PASS {label}: {note}")
    return bool(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--order", action="store_true",
                        help="a new outline: hold pin names, directions, uses, layers, shape sizes and the order along each edge, and list the new places")
    args = parser.parse_args()

    # Read both abstracts
    files = {}
    for label, path in (("before", args.before), ("after", args.after)):
        try:
            files[label] = read_lef(path)
        except LefError as error:
            print(f"lef_compare: FAIL {label}: {error}")
            sys.exit(1)
        outline, pins, obstructions = files[label]
        shapes = sum(len(items) for items in obstructions.values())
        print(f"lef_compare: read {path}, macro {outline['MACRO'][0]}, {len(pins)} pins, {shapes} obstruction shapes")
    (outline_before, pins_before, obstructions_before) = files["before"]
    (outline_after, pins_after, obstructions_after) = files["after"]
    failed = []

    # A new outline keeps the pins' edges and order, and moves them along the edges
    if args.order:
        for key in ("MACRO",) + OUTLINE:
            was = text(outline_before[key]) if key in outline_before else "(none)"
            now = text(outline_after[key]) if key in outline_after else "(none)"
            print(f"lef_compare: outline {key}: {was} before, {now} after")
        chosen = [{name: pin for name, pin in pins.items() if use(pin) not in SUPPLY} for pins in (pins_before, pins_after)]
        try:
            failures, table = order_differences(chosen[0], chosen[1], outline_before, outline_after)
        except LefError as error:
            failures, table = [str(error)], []
        if report("pin_order", failures, f"{len(chosen[0])} pins equal in name, direction, use, layer and shape size, in the same order along each edge"):
            failed.append("pin_order")
        supplies = [{name: sorted({layer for layer, _ in port_rects(pin)}) for name, pin in pins.items() if use(pin) in SUPPLY} for pins in (pins_before, pins_after)]
        supply_failures = [f"{name}: layers {supplies[0].get(name)} before, {supplies[1].get(name)} after"
                           for name in sorted(supplies[0].keys() | supplies[1].keys()) if supplies[0].get(name) != supplies[1].get(name)]
        if not supplies[0] or not supplies[1]:
            supply_failures.append("no supply pins")
        if report("supplies", supply_failures, ", ".join(f"{name} on {' '.join(layers)}" for name, layers in sorted(supplies[1].items()))):
            failed.append("supplies")
        print("lef_compare: pin places by edge and group, um along the edge")
        print(f"lef_compare:   {'edge':<6} {'group':<9} {'pins':>5} {'before from':>12} {'to':>9} {'after from':>11} {'to':>9}")
        for edge, prefix, count, old_first, old_last, first, last in table:
            print(f"lef_compare:   {edge:<6} {prefix:<9} {count:>5} {old_first:>12.3f} {old_last:>9.3f} {first:>11.3f} {last:>9.3f}")
        if failed:
            print(f"lef_compare: FAIL on {' and '.join(failed)}, between {args.before} and {args.after}")
            sys.exit(1)
        print("lef_compare: PASS, the pins keep their names, layers, sizes, edges and order; the outline and places are new")
        return

    # Compare the outline statements
    outline_failures = []
    keys = ("MACRO",) + OUTLINE
    for key in keys:
        if outline_before.get(key) != outline_after.get(key):
            was = text(outline_before[key]) if key in outline_before else "(none)"
            now = text(outline_after[key]) if key in outline_after else "(none)"
            outline_failures.append(f"{key} {was} before, {now} after")
    present = [f"{key} {text(outline_before[key])}" for key in keys if key in outline_before]
    if report("outline", outline_failures, ", ".join(present)):
        failed.append("outline")

    # Compare the signal pins and the supply pins
    for label, supply in (("pins", False), ("supplies", True)):
        chosen = [{name: pin for name, pin in pins.items() if (use(pin) in SUPPLY) == supply} for pins in (pins_before, pins_after)]
        failures = pin_differences(*chosen)
        if supply:
            for side, pins in zip(("before", "after"), chosen):
                for kind in SUPPLY:
                    if kind not in {use(pin) for pin in pins.values()}:
                        failures.append(f"{side} has no {kind} pin")
        names = ", ".join(sorted(chosen[0])) if supply else f"{len(chosen[0])} pins"
        if report(label, failures, f"{names} equal in direction, use and every port's layers and shapes"):
            failed.append(label)

    # List the obstructions per layer, which may differ
    print("lef_compare: obstructions, for information (area is the sum of shape areas)")
    print(f"lef_compare:   {'layer':<12} {'shapes before':>13} {'after':>7} {'um2 before':>12} {'after':>12}  shapes")
    layers = list(obstructions_before) + [layer for layer in obstructions_after if layer not in obstructions_before]
    for layer in layers:
        rows = [obstructions.get(layer, []) for obstructions in (obstructions_before, obstructions_after)]
        counts = [len(items) for items in rows]
        areas = [sum((area for _, area in items), Decimal(0)) for items in rows]
        same = Counter(item for item, _ in rows[0]) == Counter(item for item, _ in rows[1])
        print(f"lef_compare:   {layer:<12} {counts[0]:>13} {counts[1]:>7} {areas[0]:>12.3f} {areas[1]:>12.3f}  {'equal' if same else 'differ'}")

    if failed:
        print(f"lef_compare: FAIL on {' and '.join(failed)}, between {args.before} and {args.after}")
        sys.exit(1)
    print("lef_compare: PASS, the outline, pins and supplies are equal, so only the obstructions may differ")


if __name__ == "__main__":
    main()
