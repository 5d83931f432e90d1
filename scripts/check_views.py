#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import gzip
import re
import sys

failures = []


def report(ok, item, text):
    print("%s %s: %s" % ("PASS" if ok else "FAIL", item, text))
    if not ok:
        failures.append(item)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as channel:
            return channel.read()
    except OSError as error:
        report(False, "file", "%s cannot be read (%s)" % (path, error))
        return None


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def def_ports(text):
    """Return the die size in um and the signal pins of a DEF."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    signals = set()
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", pins, re.S | re.M):
        if "USE POWER" in match.group(2) or "USE GROUND" in match.group(2):
            continue
        signals.add(match.group(1).replace("\\", ""))
    return width, height, signals


def def_nets(text):
    """Return the nets that the extractor writes, with the count of those it leaves out and the NETS count."""
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    kept = set()
    left_out = 0
    blocks = re.split(r"\n\s*- ", section.group(2))[1:]
    for block in blocks:
        name = block.split()[0].replace("\\", "")
        connections = re.findall(r"\( (\S+) (\S+) \)", block.split(" + ")[0])
        wired = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", block)
        if not wired and len(connections) == 1 and connections[0][0] != "PIN":
            left_out += 1
        else:
            kept.add(name)
    return kept, left_out, int(section.group(1)), len(blocks)


def def_layers(text):
    """Return the layers that the layout's wires use."""
    return set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+) ", text))


def def_straps(text, layer):
    """Return each supply net's stripes on one layer, as rectangles in database units."""
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        rects = set()
        pattern = r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)" % layer
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            half = int(width) // 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if x1 == x2:
                rects.add((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            else:
                rects.add((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        straps[block.split()[0]] = rects
    return straps


def tech_layers(text):
    """Return the kit's layers in order, each with its type."""
    return re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (\w+)", text, re.M)


def check_lef(lef, top, layers, used, straps, units):
    """Hold the abstract's pins and obstructions to M7 and below, and its supply pins to the M7 straps."""
    order = [name for name, _ in layers]
    routing = {name for name, kind in layers if kind == "ROUTING"}
    if "M7" not in order:
        report(False, "lef/layers", "the technology LEF has no M7")
        return
    above = set(order[order.index("M7") + 1:])
    macro = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (re.escape(top), re.escape(top)), lef, re.S | re.M)
    if macro is None:
        report(False, "lef/layers", "no MACRO %s" % top)
        return
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\b", macro.group(1), re.S | re.M):
        shapes = {}
        for layer_match in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", match.group(2), re.S):
            rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", layer_match.group(2))
            shapes.setdefault(layer_match.group(1), set()).update(
                tuple(int(round(float(value) * units)) for value in rect) for rect in rects)
        use = re.search(r"USE (\w+) ;", match.group(2))
        pins[match.group(1)] = (use.group(1) if use else None, shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\b", macro.group(1), re.S | re.M)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()

    # Look for shapes above M7, which the top's grid owns, or on layers the kit does not name
    shaped = {layer for _, shapes in pins.values() for layer in shapes} | obstructed
    high = sorted(shaped & above)
    unknown = sorted(shaped - set(order))
    report(not high and not unknown, "lef/layers", "pin and obstruction layers above M7: %s, unknown: %s"
           % (" ".join(high) or "none", " ".join(unknown) or "none"))

    # See every routing layer of the layout obstructed
    missing = sorted((used & routing) - obstructed)
    report(obstruction is not None and not missing, "lef/obstructions",
           "obstructions on %s, layout wires on %s, %s unobstructed"
           % (" ".join(sorted(obstructed & routing)), " ".join(sorted(used & routing)), " ".join(missing) or "none"))

    # See every signal pin on a routing layer at or below M7
    stray = [name for name, (use, shapes) in pins.items() if name not in ("VDD", "VSS")
             and (not shapes or any(layer not in routing or layer in above for layer in shapes))]
    layers_used = sorted({layer for name, (_, shapes) in pins.items() if name not in ("VDD", "VSS") for layer in shapes})
    report(not stray, "lef/signal_layers", "signal pins on %s, %d off M1 to M7%s"
           % (" ".join(layers_used), len(stray), (" such as " + stray[0]) if stray else ""))

    # Match the supply pins with the layout's M7 straps
    faults = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins:
            faults.append("no %s pin" % net)
            continue
        pin_use, shapes = pins[net]
        if pin_use != use:
            faults.append("%s USE %s" % (net, pin_use))
        if set(shapes) != {"M7"}:
            faults.append("%s on %s" % (net, " ".join(sorted(shapes))))
        if not straps.get(net) or shapes.get("M7", set()) != straps[net]:
            faults.append("%s has %d M7 shapes against %d straps"
                          % (net, len(shapes.get("M7", ())), len(straps.get(net, ()))))
    report(not faults, "lef/supplies", "; ".join(faults) or "VDD POWER and VSS GROUND on the %d and %d M7 straps"
           % (len(straps.get("VDD", ())), len(straps.get("VSS", ()))))


def check_spef(corner, path, top, expected):
    """Compare a SPEF's header, units and nets with the corner and the layout."""
    header = {}
    names = {}
    nets = []
    ends = 0
    section = "header"
    try:
        channel = open(path)
    except OSError as error:
        report(False, "spef/%s/header" % corner, "%s cannot be read (%s)" % (path, error))
        return
    with channel:
        for line in channel:
            if line.startswith("*D_NET"):
                nets.append(line.split()[1])
            elif line.startswith("*END"):
                ends += 1
            elif section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                else:
                    match = re.match(r"\*(\w+)\s+(.*)", line)
                    if match:
                        header[match.group(1)] = match.group(2).strip()
            elif section == "names" and line.startswith("*"):
                fields = line.split(None, 1)
                if re.match(r"\*\d+$", fields[0]) and len(fields) == 2:
                    names[fields[0]] = fields[1].strip().replace("\\", "")
                else:
                    section = "body"

    # The extraction rules are the same at both corners, so only the header tells the files apart.
    report(header.get("DESIGN") == '"%s"' % top and '"CORNER %s"' % corner in header.get("DESIGN_FLOW", ""),
           "spef/%s/header" % corner, "*DESIGN %s, *DESIGN_FLOW %s" % (header.get("DESIGN"), header.get("DESIGN_FLOW")))
    units = {key: header.get(key) for key in SPEF_UNITS}
    report(units == SPEF_UNITS, "spef/%s/units" % corner, " ".join("%s %s" % item for item in sorted(units.items())))
    written = [names.get(net, net).replace("\\", "") for net in nets]
    found = set(written)
    report(len(nets) == ends and len(found) == len(written) and found == expected, "spef/%s/nets" % corner,
           "%d nets with %d ends, %d of the layout's missing, %d extra"
           % (len(nets), ends, len(expected - found), len(found - expected)))


def netlist_ports(text, top):
    module = re.search(r"^module %s\s*\((.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if module is None:
        return None
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                             module.group(1), re.M):
        msb = int(match.group(2)) if match.group(2) else None
        lsb = int(match.group(3)) if match.group(3) else None
        for name in match.group(4).split(","):
            ports.update(expand(name.strip().replace("\\", ""), msb, lsb))
    return ports


def liberty_pins(text):
    """Return each pin with its slowest clock-to-output rise at the smallest slew and load."""
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        name = match.group(1)
        end = text.find('\n    pin("', match.end())
        if end < 0:
            end = len(text)
        body = text[match.end():end]
        worst = None
        for arc in re.finditer(r'timing_type : rising_edge;.*?cell_rise\([^)]*\)\s*\{.*?values\(([^;]*)\);', body, re.S):
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", arc.group(1))]
            if numbers:
                worst = numbers[0] if worst is None else max(worst, numbers[0])
        pins[name] = worst
    return pins


# Tolerances of the timing model check, in ps
# The model writer's setup figures run up to 3 ps below flat timing at the
# largest data transition, and 4.3 ps below it on the tag check bit of ECO 1
# at the largest clock transition, so the plain model is held to 5 ps at any
# one point and to 0.5 ps in the median of each kind of arc. The shipped
# model is graded from timing, not from the writer, and held to no optimism.
OPTIMISM_LIMIT = 0.5
CROSS_POINT_LIMIT = 5.0
CROSS_MEDIAN_LIMIT = 0.5
INDEX_TOLERANCE = 0.01
TABLE_KINDS = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold", "removal_rising": "hold"}
SPEF_UNITS = {"T_UNIT": "1 NS", "C_UNIT": "1 PF", "R_UNIT": "1 OHM", "L_UNIT": "1 HENRY"}


def liberty_tables(text):
    """Return the corner values of every delay and check table, and the other timing groups by type."""
    templates = {}
    tables = {}
    others = {}
    problems = []
    template = pin = group = table = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"lu_table_template\((\w+)\)", stripped)
        if match:
            template = match.group(1)
            templates[template] = {}
            continue
        match = re.match(r'index_([12])\("([^"]*)"\)', stripped)
        if match and template is not None and table is None:
            templates[template][match.group(1)] = [float(value) for value in match.group(2).split(",")]
            continue
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin = match.group(1)
            template = None
            continue
        if stripped.startswith("timing()"):
            group = {"related": "-", "type": None, "sense": "-", "early": False}
            template = None
            continue
        if group is not None and table is None:
            match = re.match(r'(related_pin|timing_type|timing_sense) : "?(\w[^";]*)"?;', stripped)
            if match:
                group[{"related_pin": "related", "timing_type": "type", "timing_sense": "sense"}[match.group(1)]] = \
                    match.group(2)
                if match.group(1) == "timing_type" and match.group(2) not in TABLE_KINDS \
                        and match.group(2) not in ("rising_edge", "combinational"):
                    others[match.group(2)] = others.get(match.group(2), 0) + 1
                continue
            if stripped.startswith("sdf_cond"):
                group["early"] = True
                continue
            match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)", stripped)
            kind = TABLE_KINDS.get(group["type"])
            if group["type"] in ("rising_edge", "combinational"):
                kind = "early" if group["early"] else "late"
            if match and kind is not None:
                table = {"name": match.group(1), "template": match.group(2), "values": ""}
                continue
        if table is not None:
            table["values"] += stripped
            if not stripped.endswith(");"):
                continue
            edge = "rise" if table["name"] in ("cell_rise", "rise_constraint") else "fall"
            key = (pin, group["related"], kind, group["sense"], edge)
            indices = templates.get(table["template"], {})
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table["values"])]
            if "1" not in indices or "2" not in indices or len(rows) != len(indices["1"]) \
                    or any(len(row) != len(indices["2"]) for row in rows):
                problems.append("%s: table %s does not fit its template" % (" ".join(key), table["template"]))
            elif key in tables:
                problems.append("%s: two tables" % " ".join(key))
            else:
                tables[key] = [(indices["1"][row], indices["2"][column], rows[row][column])
                               for row in (0, -1) for column in (0, -1)]
            table = None
    return tables, others, problems


def read_points(path):
    """Return the graded and plain figures that the views session timed, by arc and corner point."""
    points = {}
    problems = []
    try:
        channel = open(path)
    except OSError as error:
        return None, ["%s cannot be read (%s)" % (path, error)]
    with channel:
        for line in channel:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                if len(fields) != 9:
                    raise ValueError
                figures = [None if value == "none" else float(value) for value in fields[7:9]]
                entry = (float(fields[5]), float(fields[6]), figures[0], figures[1])
            except ValueError:
                problems.append("unread line: %s" % line.strip())
                continue
            points.setdefault(tuple(fields[:5]), []).append(entry)
    return points, problems


def figure_at(entries, first, second, column):
    found = [entry[column] for entry in entries
             if abs(entry[0] - first) <= INDEX_TOLERANCE and abs(entry[1] - second) <= INDEX_TOLERANCE]
    return found[0] if len(found) == 1 else None


def check_model_tables(corner, shipped_path, plain_path, points_path):
    """Hold the shipped model to graded timing and the plain model to plain timing at every table corner."""
    points, problems = read_points(points_path)
    shipped = read(shipped_path)
    plain = read(plain_path)
    if points is None or shipped is None or plain is None:
        report(False, "liberty/%s/points" % corner, "; ".join(problems) or "a model cannot be read")
        return
    shipped_tables, others, shipped_problems = liberty_tables(shipped)
    plain_tables, _, plain_problems = liberty_tables(plain)
    problems += shipped_problems + ["plain model: " + text for text in plain_problems]

    # Compare each shipped table with graded timing, rise and fall apart
    # The views session times each edge on its own, so no table is held to the
    # worse of the two. Pessimism is the shipped figure's margin over graded
    # timing, later for delays and checks, earlier for early delays.
    worst_optimism = (float("-inf"), None)
    worst_pessimism = {}
    gaps = {}
    worst_gap = (0.0, None)
    groups = set()
    compared = 0
    for key, corners in sorted(shipped_tables.items()):
        entries = points.get(key)
        if entries is None:
            problems.append("%s: no timed figures" % " ".join(key))
            continue
        if key not in plain_tables:
            problems.append("%s: not in the plain model" % " ".join(key))
            continue
        matched = True
        for (first, second, value), (_, _, plain_value) in zip(corners, plain_tables[key]):
            graded = figure_at(entries, first, second, 2)
            timed = figure_at(entries, first, second, 3)
            if graded is None or timed is None:
                problems.append("%s: no figure at %g, %g" % (" ".join(key), first, second))
                matched = False
                continue
            margin = graded - value if key[2] == "early" else value - graded
            where = "%s at %g, %g" % (" ".join(key), first, second)
            worst_pessimism[key[2]] = max(worst_pessimism.get(key[2], (margin, where)), (margin, where))
            worst_optimism = max(worst_optimism, (-margin, where))
            gap = plain_value - timed
            gaps.setdefault(key[2], []).append(abs(gap))
            if abs(gap) > abs(worst_gap[0]):
                worst_gap = (gap, where)
            compared += 1
        if matched:
            groups.add(key[:4])
    stale = [key for key in points if key not in shipped_tables]
    if stale:
        problems.append("%d timed arcs are not in the model, such as %s" % (len(stale), " ".join(stale[0])))

    for text in problems[:10]:
        print("check_views: %s: %s" % (corner, text))
    report(not problems and compared > 0, "liberty/%s/points" % corner,
           "%d arcs, %d tables, %d corner points compared, %d faults"
           % (len(groups), len(shipped_tables), compared, len(problems)))
    if compared:
        medians = {kind: sorted(values)[len(values) // 2] for kind, values in gaps.items()}
        report(abs(worst_gap[0]) <= CROSS_POINT_LIMIT and max(medians.values()) <= CROSS_MEDIAN_LIMIT,
               "liberty/%s/cross_check" % corner,
               "plain model against plain timing, largest gap %+.2f ps at %s (limit %.1f), median %s (limit %.1f)"
               % (worst_gap[0], worst_gap[1], CROSS_POINT_LIMIT,
                  " ".join("%s %.2f" % item for item in sorted(medians.items())), CROSS_MEDIAN_LIMIT))
        report(worst_optimism[0] <= OPTIMISM_LIMIT, "liberty/%s/optimism" % corner,
               "largest optimism %.2f ps at %s (limit %.1f)" % (worst_optimism[0], worst_optimism[1], OPTIMISM_LIMIT))
        for kind, (margin, where) in sorted(worst_pessimism.items()):
            print("check_views: %s largest %s pessimism %.2f ps at %s" % (corner, kind, margin, where))
    if others:
        print("check_views: %s groups not compared: %s" % (corner, ", ".join(
            "%d %s" % (count, name) for name, count in sorted(others.items()))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for the order of its layers")
    parser.add_argument("--models", required=True,
                        help="folder of the models as written and of the figures timed at their table corners")
    parser.add_argument("--python-gds", action="store_true", help="read the GDS with the klayout module")
    args = parser.parse_args()
    base = "%s/%s" % (args.dir, args.top)

    # Read the routed layout's outline, pins, nets and wires
    print("check_views: reading %s" % args.def_path)
    def_text = read(args.def_path)
    if def_text is None:
        sys.exit(1)
    width, height, signals = def_ports(def_text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    nets, left_out, declared, parsed = def_nets(def_text)
    used = def_layers(def_text)
    straps = def_straps(def_text, "M7")
    del def_text
    print("check_views: die %.3f x %.3f um, %d signal pins" % (width, height, len(signals)))
    # The extractor leaves out the supply nets, which stand in SPECIALNETS, and
    # nets on a single cell pin with no wire (unused cell outputs).
    print("check_views: %d of %d nets extracted, %d unwired nets on one cell pin left out" % (len(nets), parsed, left_out))
    report(parsed == declared, "def/nets", "%d nets read of %d declared" % (parsed, declared))

    # Compare the abstract with the layout
    lef = read(base + ".lef")
    if lef is not None:
        size = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(args.top), lef, re.S)
        report(size is not None and abs(float(size.group(1)) - width) < 0.001
               and abs(float(size.group(2)) - height) < 0.001, "lef/size",
               "SIZE %s by %s against the die" % (size.groups() if size else ("none", "none")))
        lef_pins = set(re.findall(r"^  PIN (\S+)", lef, re.M))
        lef_signals = lef_pins - {"VDD", "VSS"}
        report(lef_signals == signals, "lef/pins",
               "%d signal pins, %d missing, %d extra" % (len(lef_signals), len(signals - lef_signals),
                                                         len(lef_signals - signals)))
        check_lef(lef, args.top, tech_layers(read(args.tech_lef) or ""), used, straps, units)

    # Compare the netlist's ports with the layout
    netlist = read(base + ".v")
    if netlist is not None:
        ports = netlist_ports(netlist, args.top)
        report(ports == signals, "netlist/ports",
               "%s ports" % (len(ports) if ports is not None else "no module, no"))

    # Compare each corner's timing model with the layout, and the corners with each other
    worst = {}
    for corner in ("slow", "fast"):
        liberty = read("%s_%s.lib" % (base, corner))
        if liberty is None:
            continue
        report(re.search(r"^library \(%s_%s\)" % (args.top, corner), liberty, re.M) is not None,
               "liberty/%s/name" % corner, "library %s_%s" % (args.top, corner))
        pins = liberty_pins(liberty)
        report(set(pins) == signals, "liberty/%s/pins" % corner,
               "%d pins, %d missing, %d extra" % (len(pins), len(signals - set(pins)), len(set(pins) - signals)))
        worst[corner] = pins
    # See the grade in each model's clock-to-output, against the model as written
    for corner in worst:
        plain = read("%s/%s_%s.model.lib" % (args.models, args.top, corner))
        if plain is None:
            continue
        plain = liberty_pins(plain)
        shifts = [worst[corner][name] - plain[name] for name in worst[corner]
                  if worst[corner][name] is not None and plain.get(name) is not None]
        report(len(shifts) > 0 and min(shifts) > 0, "liberty/%s/grade" % corner,
               "clock-to-output later by %.1f to %.1f ps on %d outputs"
               % (min(shifts, default=0), max(shifts, default=0), len(shifts)))

    # Hold each model to graded timing at the corners of every table
    for corner in ("slow", "fast"):
        check_model_tables(corner, "%s_%s.lib" % (base, corner), "%s/%s_%s.plain.lib" % (args.models, args.top, corner),
                           "%s/%s_%s.points.tsv" % (args.models, args.top, corner))

    if len(worst) == 2:
        compared = [name for name in worst["slow"] if worst["slow"][name] is not None
                    and worst["fast"].get(name) is not None]
        faster = [name for name in compared if worst["fast"][name] < worst["slow"][name]]
        report(len(compared) > 0 and len(faster) == len(compared), "liberty/corners",
               "the fast model is faster on %d of %d clock-to-output arcs" % (len(faster), len(compared)))
        if compared:
            name = max(compared, key=lambda pin: worst["slow"][pin])
            print("check_views: slowest output %s, %.1f ps slow, %.1f ps fast"
                  % (name, worst["slow"][name], worst["fast"][name]))

    # Read each corner's parasitics in full
    for corner in ("slow", "fast"):
        check_spef(corner, "%s_%s.spef" % (base, corner), args.top, nets)

    # Look at each mode's constraints
    for mode, clocks in (("func", ("clk", "pclk")), ("shift", ("clk", "pclk"))):
        sdc = read("%s_%s.sdc" % (base, mode))
        if sdc is None:
            continue
        found = [clock for clock in clocks if re.search(r"create_clock -name %s\b" % clock, sdc)]
        report(len(found) == len(clocks), "sdc/%s" % mode, "clocks %s" % " ".join(found))

    # Read the GDS's top cell and outline
    if args.python_gds:
        import klayout.db as db
        layout = db.Layout()
        try:
            layout.read(base + ".gds")
        except RuntimeError as error:
            report(False, "gds", str(error))
        else:
            tops = [cell.name for cell in layout.top_cells()]
            box = layout.top_cells()[0].dbbox() if tops else None
            report(tops == [args.top] and box is not None and box.width() >= width - 0.001
                   and box.height() >= height - 0.001 and box.width() < width + 1 and box.height() < height + 1,
                   "gds", "top cells %s, extent %s" % (tops, box))

    if failures:
        print("check_views: FAIL, %d items: %s" % (len(failures), " ".join(failures)))
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
