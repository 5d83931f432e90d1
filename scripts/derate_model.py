#!/usr/bin/env python3
"""Timing grade for a block's timing model."""

import argparse
import itertools
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
CHECKS = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold", "removal_rising": "hold"}
DELAYS = ("rising_edge", "combinational")
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
# Largest gap between an index in the model and the one that the session timed at
INDEX_TOLERANCE = 0.01
# Bounds on a delay table's scale, and the least spread of figures that may set one
MAX_SCALE = 0.5
MIN_SPREAD = 1.0


def read_points(path):
    """Return the graded figure of each arc's table at each timed corner point."""
    points = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 9:
                sys.exit("derate_model: cannot read line in %s: %s" % (path, line.strip()))
            key = tuple(fields[:5])
            graded = None if fields[7] == "none" else float(fields[7])
            points.setdefault(key, []).append((float(fields[5]), float(fields[6]), graded))
    return points


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = dict(re.findall(r'index_([12])\("([^"]*)"\)', match.group(2)))
        if "1" in indices and "2" in indices:
            templates[match.group(1)] = [[float(value) for value in indices[axis].split(",")] for axis in "12"]
    return templates


def group_end(text, start):
    depth = 0
    position = start
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
        position += 1


def arc_kind(block):
    """Return the arc's kind (setup, hold, late, early) and sense, or None for arcs left as written."""
    kind = re.search(r"timing_type : (\w+);", block).group(1)
    sense = re.search(r"timing_sense : (\w+);", block)
    sense = sense.group(1) if sense else "-"
    if kind in CHECKS:
        return CHECKS[kind], sense
    if kind in DELAYS:
        return ("early" if "sdf_cond" in block else "late"), sense
    return None, sense


def fit_grade(corners, kind):
    """Return the scale and shift that bring a table's corners to graded timing or past it, with the least margin."""
    # A delay may take a scale, since the grade stretches it by a share that
    # changes little across the table. A check, which the model writer grades
    # itself, takes a shift alone.
    sign = -1.0 if kind == "early" else 1.0
    gaps = [(value, sign * (graded - value)) for value, graded in corners]
    fits = [(0.0, max(gap for _, gap in gaps))]
    if kind in ("late", "early"):
        for (value_1, gap_1), (value_2, gap_2) in itertools.combinations(gaps, 2):
            if abs(value_2 - value_1) >= MIN_SPREAD:
                slope = (gap_2 - gap_1) / (value_2 - value_1)
                if abs(slope) <= MAX_SCALE:
                    fits.append((slope, gap_1 - slope * value_1))
    best = None
    for slope, offset in fits:
        margins = [slope * value + offset - gap for value, gap in gaps]
        if min(margins) >= -1e-6 and (best is None or max(margins) < best[0]):
            best = (max(margins), slope, offset)
    return sign * best[1], sign * best[2]


def table_corners(rows, indices, timed):
    """Return the model's and the graded figure at each corner of a table, or None where one is missing."""
    corners = []
    for row in (0, -1):
        for column in (0, -1):
            first = indices[0][row]
            second = indices[1][column]
            found = [graded for index_1, index_2, graded in timed
                     if abs(index_1 - first) <= INDEX_TOLERANCE and abs(index_2 - second) <= INDEX_TOLERANCE]
            if len(found) != 1 or found[0] is None:
                return None
            corners.append((rows[row][column], found[0]))
    return corners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="timing model as the model writer wrote it")
    parser.add_argument("--points", required=True, help="graded and plain figures at the corners of each table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = read_points(args.points)
    with open(args.model) as channel:
        text = channel.read()
    templates = read_templates(text)

    counts = {}
    unmatched = []
    left = {}
    output = []
    position = 0
    pin = None
    pin_pattern = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.M)
    timing_pattern = re.compile(r"^\s*timing\(\)\s*\{", re.M)
    table_pattern = re.compile(r"(\b(%s)\((\w+)\)\s*\{\s*values\()([^;]*?)(\);)" % "|".join(TABLES), re.S)

    # Walk the timing groups in order, each under the last pin named
    for match in timing_pattern.finditer(text):
        if match.start() < position:
            continue
        for pin_match in pin_pattern.finditer(text, position, match.start()):
            pin = pin_match.group(1)
        end = group_end(text, match.end() - 1)
        block = text[match.start():end + 1]
        kind, sense = arc_kind(block)
        related = re.search(r'related_pin : "([^"]+)";', block)
        related = related.group(1) if related else "-"
        if kind is None:
            label = re.search(r"timing_type : (\w+);", block).group(1)
            left[label] = left.get(label, 0) + 1

        # Scale and shift each table to graded timing at its corners
        def grade_table(table):
            opening, name, template, values, closing = table.groups()
            edge = "rise" if name in ("cell_rise", "rise_constraint") else "fall"
            rows = [[float(number) for number in re.findall(NUMBER, row)] for row in re.findall(r'"([^"]*)"', values)]
            indices = templates.get(template)
            timed = points.get((pin, related, kind, sense, edge))
            corners = None
            if indices and timed and len(rows) == len(indices[0]) and all(len(row) == len(indices[1]) for row in rows):
                corners = table_corners(rows, indices, timed)
            if corners is None:
                unmatched.append("%s %s %s %s %s" % (pin, related, kind, sense, edge))
                return table.group(0)
            scale, shift = fit_grade(corners, kind)
            seen = counts.setdefault(kind, [])
            seen.append((scale, shift))
            graded = re.sub(NUMBER, lambda value: ("%.3f" % (float(value.group(0)) * (1 + scale) + shift))
                            .rstrip("0").rstrip("."), values)
            return opening + graded + closing

        if kind is not None:
            block = table_pattern.sub(grade_table, block)
        output.append(text[position:match.start()])
        output.append(block)
        position = end + 1
    output.append(text[position:])

    if unmatched:
        sys.exit("derate_model: %d tables have no graded figure at each corner, such as %s"
                 % (len(unmatched), ", ".join(unmatched[:5])))
    if not counts:
        sys.exit("derate_model: no table was shifted")
    for kind in sorted(counts):
        scales = [scale for scale, _ in counts[kind]]
        shifts = [shift for _, shift in counts[kind]]
        print("derate_model: %5d %-5s tables scaled by %+.3f to %+.3f and shifted by %+.1f to %+.1f ps"
              % (len(counts[kind]), kind, min(scales), max(scales), min(shifts), max(shifts)))
    for label in sorted(left):
        print("derate_model: %5d %s groups left as written" % (left[label], label))
    with open(args.out, "w") as channel:
        channel.write("".join(output))


if __name__ == "__main__":
    main()
