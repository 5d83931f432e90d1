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
