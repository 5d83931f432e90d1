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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--models", help="folder of the timing models written without the grade")
    parser.add_argument("--python-gds", action="store_true", help="read the GDS with the klayout module")
    args = parser.parse_args()
    base = "%s/%s" % (args.dir, args.top)

    # Read the routed layout's outline and pins
    print("check_views: reading %s" % args.def_path)
    width, height, signals = def_ports(read(args.def_path))
    print("check_views: die %.3f x %.3f um, %d signal pins" % (width, height, len(signals)))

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
        supplies = all(re.search(r"PIN %s\b.*?USE (POWER|GROUND).*?LAYER M7" % net, lef, re.S)
                       for net in ("VDD", "VSS"))
        report(supplies, "lef/supplies", "VDD and VSS pins on M7")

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
    # See the grade in each model, against the model written without it
    if args.models:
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

    # Look at each corner's parasitics
    for corner in ("slow", "fast"):
        path = "%s_%s.spef" % (base, corner)
        try:
            with open(path) as channel:
                head = channel.read(4096)
                nets = sum(line.startswith("*D_NET") for line in channel) + head.count("\n*D_NET")
        except OSError as error:
            report(False, "spef/%s" % corner, "%s cannot be read (%s)" % (path, error))
            continue
        report('*DESIGN "%s"' % args.top in head and nets > len(signals), "spef/%s" % corner,
               "%d nets" % nets)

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
