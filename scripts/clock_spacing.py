# ======================================================================
# clock_spacing.py
# Signal wires too close to clock wires
# ======================================================================

#     python3 scripts/clock_spacing.py DEF [--report FILE]

import argparse
import math
import os
import subprocess
import sys
from collections import Counter, defaultdict

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
DEFAULT_LEFS = [
    f"{PLATFORM}/lef/asap7_tech_1x_201209.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{PLATFORM}/lef/fakeram7_256x256.lef",
    f"{PLATFORM}/lef/fakeram_256x128.lef",
    f"{PLATFORM}/lef/fakeram7_128x64.lef",
]

GRID_MICRONS = 2.0
LISTED_PAIRS = 40


def fail(message):
    print(f"clock_spacing: FAIL {message}")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(prog="clock_spacing.py")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", help="LEF files, technology first")
    parser.add_argument("--report", default="build/reports/clock_spacing.rpt")
    return parser.parse_args()


# ======================================================================
# Layout
# ======================================================================

def read_layout(def_file, lefs):
    import odb

    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            fail(f"no readable file {path}")

    # The reader stops quietly at a cut-off file, so the end is checked here
    with open(def_file, "rb") as handle:
        handle.seek(max(0, os.path.getsize(def_file) - 4096))
        if b"END DESIGN" not in handle.read():
            fail(f"{def_file} has no END DESIGN line")

    # The technology LEF gives layers and no library
    database = odb.dbDatabase.create()
    odb.read_lef(database, lefs[0])
    tech = database.getTech()
    if tech is None or not any(layer.getType() == "ROUTING" for layer in tech.getLayers()):
        fail(f"technology LEF {lefs[0]} gave no routing layer")
    for path in lefs[1:]:
        if odb.read_lef(database, path) is None:
            fail(f"LEF {path} gave no library")
    chip = odb.read_def(database.getTech(), def_file)
    if chip is None or chip.getBlock() is None:
        fail(f"DEF {def_file} not read")
    return odb, chip.getBlock()


def wire_shapes(odb, net):
    """Segments and patches of a routed net, as (layer, box, tapered)"""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(piece):
            shape = piece.shape
            if shape.isVia() or piece.layer is None:
                continue
            shapes.append((piece.layer.getName(),
                           (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()),
                           path.rule is None))
    return shapes


def distance(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    if dx and dy:
        return math.hypot(dx, dy)
    return dx + dy


# ======================================================================
# Check
# ======================================================================

def main():
    options = arguments()
    odb, block = read_layout(options.def_file, options.lef or DEFAULT_LEFS)
    dbu = block.getDbUnitsPerMicron()
    nanometre = dbu / 1000.0
    grid = int(GRID_MICRONS * dbu)
    layers = [layer for layer in block.getTech().getLayers()
              if layer.getType() == "ROUTING"]

    nets = list(block.getNets())
    if not nets:
        fail(f"no nets in {options.def_file}")
    clocks = [net for net in nets if net.getSigType() == "CLOCK"]
    if not clocks:
        fail(f"no net of use CLOCK in {options.def_file}")

    # Clock nets and their rules
    rule_of = {}
    unruled = []
    for net in clocks:
        rule = net.getNonDefaultRule()
        if rule is None:
            unruled.append(net.getName())
        else:
            rule_of[net.getName()] = rule

    # Unruled clock nets are measured against the rule of the ruled ones
    usage = Counter(rule.getName() for rule in rule_of.values())
    if usage:
        reference_name = usage.most_common(1)[0][0]
        reference = next(rule for rule in rule_of.values() if rule.getName() == reference_name)
    else:
        rules = list(block.getNonDefaultRules())
        if len(rules) != 1:
            fail(f"no clock net has a rule and the DEF holds {len(rules)} rules")
        reference = rules[0]

    def spacing(rule, layer_name):
        layer_rule = rule.getLayerRule(block.getTech().findLayer(layer_name))
        return None if layer_rule is None else layer_rule.getSpacing()

    reach = {}
    for layer in layers:
        values = [spacing(rule, layer.getName()) for rule in set(rule_of.values()) | {reference}]
        values = [value for value in values if value is not None]
        if values:
            reach[layer.getName()] = max(values)

    # Clock wires binned by layer and grid cell
    bins = defaultdict(list)
    clock_wires = Counter()
    taper_wires = Counter()
    clock_names = set()
    for net in clocks:
        name = net.getName()
        clock_names.add(name)
        rule = rule_of.get(name, reference)
        for layer_name, box, tapered in wire_shapes(odb, net):
            limit = spacing(rule, layer_name)
            if limit is None:
                continue

            # TAPER paths of a ruled net keep the default rule at the pins
            if tapered and name in rule_of:
                taper_wires[layer_name] += 1
                continue
            clock_wires[layer_name] += 1
            entry = (name, box, limit, name in rule_of)
            for column in range(box[0] // grid, box[2] // grid + 1):
                for row in range(box[1] // grid, box[3] // grid + 1):
                    bins[(layer_name, column, row)].append(entry)

    # Signal wires against the clock wires in reach
    close = {}
    wire_pairs = Counter()
    signal_nets = 0
    for net in nets:
        name = net.getName()
        if name in clock_names or net.getSigType() in ("POWER", "GROUND"):
            continue
        signal_nets += 1
        for layer_name, box, tapered in wire_shapes(odb, net):
            margin = reach.get(layer_name)
            if margin is None:
                continue
            seen = set()
            for column in range((box[0] - margin) // grid, (box[2] + margin) // grid + 1):
                for row in range((box[1] - margin) // grid, (box[3] + margin) // grid + 1):
                    for entry in bins.get((layer_name, column, row), ()):
                        clock, clock_box, limit, ruled = entry
                        key = (clock, clock_box)
                        if key in seen:
                            continue
                        seen.add(key)
                        gap = distance(box, clock_box)
                        if gap >= limit:
                            continue
                        wire_pairs[layer_name] += 1
                        pair = (layer_name, clock, name)
                        if pair not in close or gap < close[pair][0]:
                            close[pair] = (gap, limit, ruled, box, clock_box)

    # ==================================================================
    # Report
    # ==================================================================

    per_layer = defaultdict(lambda: [0, 0, None])
    per_clock = Counter()
    for (layer_name, clock, signal), (gap, limit, ruled, box, clock_box) in close.items():
        entry = per_layer[layer_name]
        entry[0 if ruled else 1] += 1
        entry[2] = gap if entry[2] is None else min(entry[2], gap)
        per_clock[clock] += 1

    lines = [
        f"Clock wire spacing of {block.getName()}",
        f"layout       {options.def_file}",
        f"clock nets   {len(clocks)} of use CLOCK, {len(rule_of)} with a rule, {len(unruled)} without",
        f"rules        {', '.join(f'{name} on {count} nets' for name, count in usage.items()) or 'none on a clock net'}",
        f"measured     nets without a rule against {reference.getName()}",
        f"signal nets  {signal_nets}",
        "wires        segments and patches, vias not measured",
        "taper        paths of ruled clock nets marked TAPER not measured",
        "",
        "Close pairs are pairs of a clock net and a signal net closer on a layer",
        "than the rule's spacing, edge to edge.",
        "",
        f"{'Layer':<6} {'Rule (nm)':>9} {'Clock wires':>11} {'Taper wires':>11} {'Pairs, ruled':>12} "
        f"{'Pairs, unruled':>14} {'Wire pairs':>10} {'Closest (nm)':>12}",
    ]
    for layer in layers:
        layer_name = layer.getName()
        limit = spacing(reference, layer_name)
        if limit is None and layer_name not in per_layer:
            continue
        ruled_pairs, unruled_pairs, closest = per_layer.get(layer_name, [0, 0, None])
        lines.append(
            f"{layer_name:<6} {'-' if limit is None else f'{limit / nanometre:.0f}':>9} "
            f"{clock_wires[layer_name]:>11} {taper_wires[layer_name]:>11} {ruled_pairs:>12} {unruled_pairs:>14} "
            f"{wire_pairs[layer_name]:>10} {'-' if closest is None else f'{closest / nanometre:.1f}':>12}")
    total_ruled = sum(entry[0] for entry in per_layer.values())
    total_unruled = sum(entry[1] for entry in per_layer.values())
    lines.append(f"{'Total':<6} {'':>9} {sum(clock_wires.values()):>11} {sum(taper_wires.values()):>11} {total_ruled:>12} "
                 f"{total_unruled:>14} {sum(wire_pairs.values()):>10}")

    lines += ["", f"Closest pairs (first {LISTED_PAIRS})",
              f"  {'Layer':<6} {'Gap (nm)':>8} {'Rule (nm)':>9}  {'Clock net':<40} Signal net"]
    ranked = sorted(close.items(), key=lambda item: (item[1][0], item[0]))
    for (layer_name, clock, signal), (gap, limit, ruled, box, clock_box) in ranked[:LISTED_PAIRS]:
        lines.append(f"  {layer_name:<6} {gap / nanometre:>8.1f} {limit / nanometre:>9.0f}  {clock:<40} {signal}")

    lines += ["", "Pairs on clock nets with a rule",
              f"  {'Layer':<6} {'Gap (nm)':>8} {'Rule (nm)':>9}  {'Clock net':<40} {'Signal net':<40} Signal wire (um)"]
    for (layer_name, clock, signal), (gap, limit, ruled, box, clock_box) in ranked:
        if ruled:
            corners = " ".join(f"{value / dbu:.3f}" for value in box)
            lines.append(f"  {layer_name:<6} {gap / nanometre:>8.1f} {limit / nanometre:>9.0f}  {clock:<40} {signal:<40} {corners}")

    lines += ["", "Clock nets without a rule, with their close pairs"]
    for name in sorted(unruled):
        lines.append(f"  {name:<60} {per_clock[name]:>5}")

    problems = []
    if unruled:
        problems.append(f"{len(unruled)} of {len(clocks)} clock nets have no non-default rule")
    if close:
        problems.append(f"{len(close)} signal and clock net pairs are closer than the rule "
                        f"({total_ruled} on ruled clock nets, {total_unruled} on unruled)")
    lines.append("")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    if not problems:
        lines.append(f"PASS {len(clocks)} clock nets with a rule and no signal wire closer than it")

    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    # The full list of unruled nets stays in the report
    cut = lines.index("Clock nets without a rule, with their close pairs")
    summary = lines[:cut] + [f"Clock nets without a rule: {len(unruled)}, listed in {options.report}", ""]
    print("\n".join(summary + [line for line in lines[cut:] if line.startswith(("FAIL", "PASS"))]))
    sys.exit(1 if problems else 0)


# ======================================================================
# Launch
# ======================================================================

def launch():
    """Runs this file again in OpenROAD's Python, which holds odb"""
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-python", "-exit", os.path.abspath(__file__)]
    try:
        result = subprocess.run(command + sys.argv[1:], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, errors="replace")
    except OSError as error:
        fail(f"{command[0]} not started: {error}")
    lines = result.stdout.splitlines()
    verdict = any(line.startswith(("FAIL", "PASS", "clock_spacing: FAIL")) for line in lines)

    # The DEF reader aborts the whole process on a syntax error, and the
    # reason is only in its log
    if result.returncode != 0 and not verdict:
        reasons = [line for line in lines if "ERROR" in line or "what():" in line]
        print("\n".join(reasons[-10:] or lines[-10:]))
        fail(f"the layout reader stopped with exit code {result.returncode}")
    print("\n".join(line for line in lines if not line.startswith("[INFO")))
    sys.exit(result.returncode)


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        launch()
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
