#!/usr/bin/env python3
"""Timing grade for a block's timing model."""

import argparse
import re
import sys

# Tables that carry delays or checks, and the slack change that moves each kind
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
NO_PATH = 1e20


def read_deltas(path):
    deltas = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit("derate_model: cannot read line in %s: %s" % (path, line.strip()))
            deltas[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
    return deltas


def shift_values(block, delta):
    """Add delta to every number of the delay and check tables in a timing group."""
    def shift_table(match):
        values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                        lambda number: ("%.3f" % (float(number.group(0)) + delta)).rstrip("0").rstrip("."), match.group(2))
        return match.group(1) + values + match.group(3)
    pattern = r"(\b(?:%s)\([^)]*\)\s*\{.*?values\()(.*?)(\);)" % "|".join(TABLES)
    return re.sub(pattern, shift_table, block, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="timing model without the grade")
    parser.add_argument("--deltas", required=True, help="slack changes that the grade makes, per port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    deltas = read_deltas(args.deltas)
    with open(args.model) as channel:
        text = channel.read()

    counts = {}
    missing = set()
    unshifted = 0
    output = []
    position = 0
    pin = None
    pin_pattern = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.M)
    timing_pattern = re.compile(r"^\s*timing\(\)\s*\{", re.M)

    # Walk the timing groups in order, each under the last pin named
    for match in timing_pattern.finditer(text):
        if match.start() < position:
            continue
        for pin_match in pin_pattern.finditer(text, position, match.start()):
            pin = pin_match.group(1)
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        block = text[match.start():end + 1]
        kind = re.search(r"timing_type : (\w+);", block).group(1)
        early = "sdf_cond" in block

        # Pick the slack change for this arc
        # A check moves opposite to the slack of its input. A late output moves
        # opposite to the output's setup slack, an early one with its hold slack.
        if kind in ("setup_rising", "setup_falling", "recovery_rising"):
            key, index, sign = (pin, "register"), 0, -1.0
        elif kind in ("hold_rising", "hold_falling", "removal_rising"):
            key, index, sign = (pin, "register"), 1, -1.0
        elif kind in ("rising_edge", "falling_edge"):
            key, index, sign = (pin, "register"), (1 if early else 0), (1.0 if early else -1.0)
        elif kind == "combinational":
            key, index, sign = (pin, "port"), (1 if early else 0), (1.0 if early else -1.0)
        else:
            key = None
        if key is not None:
            if key not in deltas:
                missing.add("%s %s" % key)
                delta = None
            else:
                slack_change = deltas[key][index]
                delta = None if abs(slack_change) >= NO_PATH else sign * slack_change
            if delta is None:
                unshifted += 1
            else:
                block = shift_values(block, delta)
                label = "%s%s" % (kind, " early" if early else "")
                low, high, number = counts.get(label, (delta, delta, 0))
                counts[label] = (min(low, delta), max(high, delta), number + 1)
        output.append(text[position:match.start()])
        output.append(block)
        position = end + 1
    output.append(text[position:])

    if missing:
        sys.exit("derate_model: no slack change for %d arcs' ports, such as %s"
                 % (len(missing), ", ".join(sorted(missing)[:5])))
    if not counts:
        sys.exit("derate_model: no arc was shifted")
    for label in sorted(counts):
        low, high, number = counts[label]
        print("derate_model: %5d %-26s shifted by %+.1f to %+.1f ps" % (number, label, low, high))
    print("derate_model: %d arcs left as written, on ports whose paths the grade cannot move" % unshifted)
    with open(args.out, "w") as channel:
        channel.write("".join(output))


if __name__ == "__main__":
    main()
