#!/usr/bin/env python3
"""Decap cells removed between two layouts."""

import argparse
import glob
import gzip
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
REGIONS = ["west_strip", "north_west", "south_centre", "north_east", "south_east", "north_centre"]
REGION_FIELDS = {"west_edge": 1, "banks_top": 1, "staging_west": 1, "ring_bottom": 1, "north_centre": 4}
DECAP = re.compile(r"^DECAPx\w+_ASAP7_75t_(R|L|SL)$")


def fail(message):
    sys.exit("decap_removed: %s" % message)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as channel:
            return channel.read()
    except OSError as error:
        fail("%s cannot be read (%s)" % (path, error))


def read_regions(path):
    bounds = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, *values = line.split()
        if key not in REGION_FIELDS:
            fail("line %d of %s has an unknown field %s" % (number, path, key))
        if len(values) != REGION_FIELDS[key]:
            fail("line %d of %s gives %s %d values" % (number, path, key, len(values)))
        if key in bounds:
            fail("%s gives %s twice" % (path, key))
        try:
            bounds[key] = [float(value) for value in values]
        except ValueError:
            fail("line %d of %s gives %s a value that is no number" % (number, path, key))
    missing = [key for key in REGION_FIELDS if key not in bounds]
    if missing:
        fail("%s gives no %s" % (path, ", ".join(missing)))
    return bounds


def region_of(bounds, x, y):
    """Region of a point in um, by the same rules as the spare stage."""
    nx1, ny1, nx2, _ = bounds["north_centre"]
    if x < bounds["west_edge"][0]:
        return "west_strip"
    if nx1 <= x <= nx2 and y >= ny1:
        return "north_centre"
    if x < bounds["staging_west"][0] and y < bounds["banks_top"][0]:
        return "south_centre"
    if x < nx1 and y >= bounds["banks_top"][0]:
        return "north_west"
    if x >= bounds["staging_west"][0] and y < bounds["ring_bottom"][0]:
        return "south_east"
    return "north_east"


def read_decaps(path):
    """Return the decap cells of a DEF as (master, x, y) in um."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units:
        fail("%s has no UNITS line" % path)
    if not section:
        fail("%s has no COMPONENTS section" % path)
    units = int(units.group(1))
    statements = [statement.strip() for statement in section.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(section.group(1)):
        fail("%s declares %s components and holds %d" % (path, section.group(1), len(statements)))
    decaps = []
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            fail("%s has a component that cannot be read: %s" % (path, statement[:80]))
        name, master = match.groups()
        if not master.startswith("DECAP"):
            continue
        if not DECAP.match(master):
            fail("%s has %s of a decap master %s of no known flavour" % (path, name, master))
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not place:
            fail("%s has %s not placed" % (path, name))
        decaps.append((master, int(place.group(1)) / units, int(place.group(2)) / units))
    return decaps


def read_subcircuits(path):
    """Return the fins of each transistor of every subcircuit of a CDL."""
    circuits = {}
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            current = circuits.setdefault(words[1], [])
        elif keyword == ".ENDS":
            current = None
        elif words[0].startswith("+"):
            fail("line %d of %s continues a line, which this reader does not take" % (number, path))
        elif current is not None and words[0][0] in "Mm":
            fins = [word for word in words if word.lower().startswith("nfin=")]
            if len(words) < 6 or len(fins) != 1:
                fail("line %d of %s is a transistor without its nodes or fins" % (number, path))
            current.append(int(float(fins[0].split("=")[1])))
    return circuits


def group_body(text, start):
    """Return the text between the brace after start and its closing brace."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def flat(body):
    """Drop the groups nested in a body, keeping its own attributes."""
    kept = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def input_capacitance(path, cell, pin):
    """Return a pin's capacitance in fF from a Liberty file."""
    text = read_text(path)
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(2).lower() not in ("ff", "pf"):
        fail("%s gives no capacitance unit in fF or pF" % path)
    scale = float(unit.group(1)) * (1000.0 if unit.group(2).lower() == "pf" else 1.0)
    try:
        cell_start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text).start()
        cell_body = group_body(text, cell_start)
        pin_start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), cell_body).start()
        pin_body = flat(group_body(cell_body, pin_start))
    except (AttributeError, ValueError):
        fail("%s has no readable pin %s of %s" % (path, pin, cell))
    value = re.search(r"(?:^|;|\s)capacitance\s*:\s*([-\d.eE+]+)\s*;", pin_body)
    if not value:
        fail("%s gives %s/%s no capacitance" % (path, cell, pin))
    return float(value.group(1)) * scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="final DEF of the earlier layout")
    parser.add_argument("--after", required=True, help="final DEF of the later layout")
    parser.add_argument("--regions", required=True, help="region bounds, as the spare stage writes them")
    parser.add_argument("--netlists", help="folder of the kit's CDL netlists (default $PDK_ROOT/asap7/netlist)")
    parser.add_argument("--libs", help="folder of the kit's Liberty files (default $FLOW_HOME/platforms/asap7/lib/NLDM)")
    args = parser.parse_args()
    netlists = args.netlists or (os.environ.get("PDK_ROOT") and os.path.join(os.environ["PDK_ROOT"], "asap7", "netlist"))
    libs = args.libs or (os.environ.get("FLOW_HOME") and os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM"))
    if not netlists:
        fail("no --netlists and no PDK_ROOT")
    if not libs:
        fail("no --libs and no FLOW_HOME")

    # Read both layouts and the regions
    bounds = read_regions(args.regions)
    layouts = {"before": read_decaps(args.before), "after": read_decaps(args.after)}
    masters = sorted({master for decaps in layouts.values() for master, _, _ in decaps})
    flavours = sorted({DECAP.match(master).group(1) for master in masters}, key=list(FLAVOURS).index)

    # Estimate each flavour's gate capacitance per fin from INVx1
    print("decap_removed: capacitance is an estimate. Each decap master's fins, over all of its")
    print("decap_removed: transistors in the kit's CDL, are multiplied by a gate capacitance per fin,")
    print("decap_removed: the TT Liberty input capacitance of INVx1/A over INVx1's fins in the same")
    print("decap_removed: flavour. Bias, overlap and wiring are left out, so the figures compare")
    print("decap_removed: layouts and are not the supply's true capacitance.")
    per_fin = {}
    circuits = {}
    for flavour in flavours:
        netlist = os.path.join(netlists, "asap7sc7p5t_28_%s.cdl" % flavour)
        circuits[flavour] = read_subcircuits(netlist)
        inverter = "INVx1_ASAP7_75t_%s" % flavour
        if not circuits[flavour].get(inverter):
            fail("%s has no %s" % (netlist, inverter))
        inverter_fins = sum(circuits[flavour][inverter])
        found = sorted(glob.glob(os.path.join(libs, "asap7sc7p5t_INVBUF_%s_TT_nldm_*.lib*" % FLAVOURS[flavour])))
        if not found:
            fail("no TT INVBUF Liberty file of %s in %s" % (FLAVOURS[flavour], libs))
        capacitance = input_capacitance(found[0], inverter, "A")
        per_fin[flavour] = capacitance / inverter_fins
        print("decap_removed: %-3s %.4f fF a fin, INVx1/A %.4f fF over %d fins, from %s and %s"
              % (flavour, per_fin[flavour], capacitance, inverter_fins, os.path.basename(found[0]), os.path.basename(netlist)))

    # Capacitance of each decap master
    master_capacitance = {}
    for master in masters:
        flavour = DECAP.match(master).group(1)
        transistors = circuits[flavour].get(master)
        if not transistors:
            fail("the %s netlist has no transistors of %s" % (flavour, master))
        fins = sum(transistors)
        master_capacitance[master] = fins * per_fin[flavour]
        print("decap_removed: %-22s %d transistors, %3d fins, %.3f fF" % (master, len(transistors), fins, master_capacitance[master]))

    # Count the cells and capacitance of each region
    totals = {}
    for side, decaps in layouts.items():
        for region in REGIONS:
            totals[side, region] = [0, 0.0]
        for master, x, y in decaps:
            entry = totals[side, region_of(bounds, x, y)]
            entry[0] += 1
            entry[1] += master_capacitance[master]
    print("decap_removed: before %s, %d decaps" % (args.before, len(layouts["before"])))
    print("decap_removed: after  %s, %d decaps" % (args.after, len(layouts["after"])))
    print("decap_removed: regions from %s" % args.regions)
    print()

    # Table for the run record
    rule = "=" * 14 + "  " + "  ".join(["=" * 8] * 3) + "  " + "  ".join(["=" * 10] * 3)
    print(rule)
    print("%-14s  %8s  %8s  %8s  %10s  %10s  %10s" % ("Region", "Before", "After", "Removed", "Before pF", "After pF", "Removed pF"))
    print(rule)
    rows = [(region, totals["before", region], totals["after", region]) for region in REGIONS]
    rows.append(("total", [sum(row[1][0] for row in rows), sum(row[1][1] for row in rows)],
                 [sum(row[2][0] for row in rows), sum(row[2][1] for row in rows)]))
    for region, before, after in rows:
        if region == "total":
            print(rule)
        print("%-14s  %8d  %8d  %8d  %10.3f  %10.3f  %10.3f" % (
            region, before[0], after[0], before[0] - after[0],
            before[1] / 1000.0, after[1] / 1000.0, (before[1] - after[1]) / 1000.0))
    print(rule)


if __name__ == "__main__":
    main()
