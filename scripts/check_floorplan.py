#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py
# Placed design held to the floorplan and scan plan
# ======================================================================

import argparse
import math
import os
import re
import sys

# ======================================================================
# Plan
# ======================================================================

# Port patterns by die edge
PIN_EDGES = {
    "west": ["base_*", "res_*", "clk", "rst_n"],
    "north": ["wt_*"],
    "south": ["act_*"],
    "east": ["ahb_*", "hclk", "hresetn", "scan_en", "scan_in*", "scan_out*"],
}

WEIGHT_BANK = "fakeram7_256x256"
ACTIVATION_BANK = "fakeram_256x128"
PARTIAL_STORE = "fakeram7_128x64"
MACRO_COUNTS = {WEIGHT_BANK: 4, ACTIVATION_BANK: 2, PARTIAL_STORE: 1}

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"

CHAINS = 12
FABRIC_CHAIN = 11
COMPUTE_CLOCK = "clk"
FABRIC_CLOCK = "hclk"

# Cells left out of the utilization
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Planned utilization of the outline (percent)
PLANNED_UTILIZATION = 52.0

# Spare cluster: role, master and the tie that its data inputs take
SPARE_CLUSTER = {
    "flop_0": ("SDFHx1_ASAP7_75t_R", "low"),
    "flop_1": ("SDFHx1_ASAP7_75t_R", "low"),
    "mux_0": ("AO22x1_ASAP7_75t_R", "low"),
    "mux_1": ("AO22x1_ASAP7_75t_R", "low"),
    "select": ("INVx1_ASAP7_75t_R", "low"),
    "nand_0": ("NAND2x1_ASAP7_75t_R", "low"),
    "nand_1": ("NAND2x1_ASAP7_75t_R", "low"),
    "nor_0": ("NOR2x1_ASAP7_75t_R", "high"),
    "nor_1": ("NOR2x1_ASAP7_75t_R", "high"),
    "aoi22": ("AOI22x1_ASAP7_75t_R", "low"),
    "oai22": ("OAI22x1_ASAP7_75t_R", "low"),
    "xor": ("XOR2x2_ASAP7_75t_R", "low"),
    "inv_0": ("INVx2_ASAP7_75t_R", "low"),
    "inv_1": ("INVx2_ASAP7_75t_R", "low"),
    "buf": ("BUFx4_ASAP7_75t_R", "low"),
    "tie_low": ("TIELOx1_ASAP7_75t_R", None),
    "tie_high": ("TIEHIx1_ASAP7_75t_R", None),
}
SPARE_TIES = {"low": ("tie_low", "L"), "high": ("tie_high", "H")}
SPARE_NAME = re.compile(r"^spare_(\d+)_(.+)$")

# Every row site lies within this distance (um) of a cluster, from the
# site's centre to the centre of the cluster's bounding box. A site on a
# macro or its halo does not count. Taps, fill and blockages on a site
# do not take it out.
SPARE_REACH = 25.0


# ======================================================================
# Readers
# ======================================================================

def read_config(path):
    """Plain settings of the flow; a default (?=) yields to the environment."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*([?:]?)=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(3):
                name, kind, value = match.groups()
                values[name] = os.environ.get(name, value) if kind == "?" else value
    return values


def read_lef(paths):
    """Sizes, pin directions and pin boxes of each master, and site sizes."""
    masters = {}
    sites = {}
    for path in paths:
        master = pin = site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    master = {"size": None, "outputs": set(), "pins": {}, "use": {}}
                    masters[name] = master
                elif master is None:
                    if words[0] == "SITE":
                        site = words[1]
                    elif words[0] == "SIZE" and site:
                        sites[site] = (float(words[1]), float(words[3]))
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    master = pin = None
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = []
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
                elif words[0] == "USE" and pin:
                    master["use"][pin] = words[1]
                elif words[0] == "RECT" and pin:
                    master["pins"][pin].append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters, sites


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}}

    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in box.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+"
                             r"\s+STEP\s+(\d+)\s+\d+", text, re.M):
        site = match.group(1)
        x, y, count, step = (int(value) for value in match.groups()[1:])
        design["rows"].append((site, x, y, x + count * step))

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in statements(section("COMPONENTS")):
        words = statement.split()
        if words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        component = {"master": master, "status": None, "location": None,
                     "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
            elif word == "HALO":
                offset = 2 if words[index + 1] == "SOFT" else 1
                component["halo"] = tuple(int(value) for value in
                                          words[index + offset:index + offset + 4])
        design["components"][name] = component

    for statement in statements(section("PINS")):
        words = statement.split()
        if words[0] != "-":
            continue
        pin = {"net": None, "use": "SIGNAL", "direction": None, "layers": set(),
               "location": None, "rects": []}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
                values = [int(value) for value in words[index + 2:index + 12]
                          if re.match(r"-?\d+$", value)][:4]
                pin["rects"].append(tuple(values))
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][words[1].replace("\\", "")] = pin

    for statement in statements(section("BLOCKAGES")):
        if "PLACEMENT" in statement:
            values = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
            design["blockages"].append({"soft": "SOFT" in statement, "rect": tuple(values[:4])})

    for statement in statements(section("NETS")):
        words = statement.split()
        if words[0] != "-":
            continue
        connections = []
        layers = set()
        wiring = False
        for index, word in enumerate(words):
            # Connections stand ahead of the first option; the points of a
            # routed DEF's wires follow it
            if word == "+":
                wiring = True
            if not wiring and word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            elif word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                if re.match(r"M\d+$", words[index + 1]):
                    layers.add(words[index + 1])
        design["nets"][words[1].replace("\\", "")] = {"connections": connections, "layers": layers}
    return design


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                current = {"clock": fields["clock"], "length": int(fields["length"]),
                           "parity": int(fields["parity"]), "flops": []}
                chains[int(words[1])] = current
            elif current is not None:
                current["flops"].append(line)
    return chains


# ======================================================================
# Geometry
# ======================================================================

def component_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    x, y = component["location"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def pin_side(master, orient):
    """Edge of the placed macro that holds its signal pins."""
    width = master["size"][0]
    lefts = rights = 0
    for pin, rects in master["pins"].items():
        if master["use"].get(pin, "SIGNAL") != "SIGNAL":
            continue
        for rect in rects:
            lefts += rect[0] <= 0.001
            rights += rect[2] >= width - 0.001
    side = "west" if lefts >= rights else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    if pin["location"] is None or not pin["rects"]:
        return None
    px, py = pin["location"]
    rx0, ry0, rx1, ry1 = pin["rects"][0]
    left, bottom, right, top = px + min(rx0, rx1), py + min(ry0, ry1), px + max(rx0, rx1), py + max(ry0, ry1)
    if left <= x0:
        return "west"
    if right >= x1:
        return "east"
    if bottom <= y0:
        return "south"
    if top >= y1:
        return "north"
    return None


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


# ======================================================================
# Checks
# ======================================================================

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print("FAIL  %s: %s" % (name, problems[0]))
            for problem in problems[1:10]:
                print("      %s" % problem)
            if len(problems) > 10:
                print("      and %d more" % (len(problems) - 10))
        else:
            self.passed += 1
            print("PASS  %s%s" % (name, ": " + detail if detail else ""))


def check_outline(checks, design, config, cores):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    cx0, cy0, cx1, cy1 = cores
    problems = []
    for label, width, height in (("die", x1 - x0, y1 - y0), ("core", cx1 - cx0, cy1 - cy0)):
        if width != 2 * height:
            problems.append("%s is %.3f x %.3f um, not 2:1" % (label, width / units, height / units))

    # The frozen outline of the settings
    for label, key, box in (("die", "DIE_AREA", (x0, y0, x1, y1)), ("core", "CORE_AREA", cores)):
        try:
            fixed = [round(float(value) * units) for value in config[key].split()]
        except (KeyError, ValueError):
            fixed = []
        if len(fixed) != 4:
            problems.append("%s is not set as four coordinates in the settings" % key)
        elif tuple(fixed) != tuple(box):
            problems.append("%s is %s um, where %s gives %s" % (
                label, " ".join("%.2f" % (value / units) for value in box), key, config[key]))
    checks.report("outline", problems, "die %.2f x %.2f um, core %.2f x %.2f um" % (
        (x1 - x0) / units, (y1 - y0) / units, (cx1 - cx0) / units, (cy1 - cy0) / units))


def check_utilization(checks, design, config, masters, core):
    units = design["units"]
    cx0, cy0, cx1, cy1 = core
    core_area = (cx1 - cx0) * (cy1 - cy0) / units ** 2
    cells = macros = 0.0
    for component in design["components"].values():
        master = component["master"]
        width, height = masters[master]["size"]
        if master in MACRO_COUNTS:
            macros += width * height
        elif not NOT_COUNTED.match(master):
            cells += width * height
    measured = 100.0 * (cells + macros) / core_area
    problems = []
    if measured > PLANNED_UTILIZATION:
        problems.append("%.1f%% over the planned %.0f%%" % (measured, PLANNED_UTILIZATION))
    checks.report("utilization", problems,
                  "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), planned %.0f%%"
                  % (measured, cells, macros, core_area, PLANNED_UTILIZATION))


def check_macros(checks, design, config, masters, core):
    units = design["units"]
    cx0, cy0, cx1, cy1 = core
    found = {}
    for name, component in design["components"].items():
        if component["master"] in MACRO_COUNTS:
            found.setdefault(component["master"], []).append(name)

    problems = []
    for master, count in MACRO_COUNTS.items():
        if len(found.get(master, [])) != count:
            problems.append("%d of %s, where %d are planned" % (len(found.get(master, [])), master, count))
    checks.report("macro count", problems, ", ".join("%d %s" % (len(found[m]), m) for m in sorted(found)))
    if problems:
        return

    boxes = {name: component_box(design["components"][name], masters, units)
             for names in found.values() for name in names}
    sides = {name: pin_side(masters[design["components"][name]["master"]], design["components"][name]["orient"])
             for name in boxes}

    # Orientation
    problems = ["%s stands in %s" % (name, design["components"][name]["orient"])
                for name in boxes if design["components"][name]["orient"] not in ("N", "FN")]
    checks.report("macro orientation R0 or MY", problems)

    # Pairs face each other across their channel, pins towards it
    problems = []
    channels = []
    for master in (WEIGHT_BANK, ACTIVATION_BANK):
        ordered = sorted(found[master], key=lambda name: boxes[name][0])
        for west, east in zip(ordered[0::2], ordered[1::2]):
            gap = boxes[east][0] - boxes[west][2]
            if sides[west] != "east" or sides[east] != "west":
                problems.append("%s (pins %s) and %s (pins %s) do not face each other"
                                % (west, sides[west], east, sides[east]))
            elif gap <= 0:
                problems.append("%s and %s leave no channel" % (west, east))
            channels.append((west, east))
    partial = found[PARTIAL_STORE][0]
    box = boxes[partial]
    if (sides[partial] == "west" and box[0] <= cx0) or (sides[partial] == "east" and box[2] >= cx1):
        problems.append("%s has its pins against the core edge" % partial)
    detail = ", ".join("%.1f um" % ((boxes[east][0] - boxes[west][2]) / units) for west, east in channels)
    checks.report("macro pins face their channel", problems, "channels " + detail)

    # Flush with the core edges
    problems = []
    for name in found[WEIGHT_BANK]:
        if boxes[name][3] != cy1:
            problems.append("%s is %.3f um below the north edge" % (name, (cy1 - boxes[name][3]) / units))
    for name in found[ACTIVATION_BANK] + found[PARTIAL_STORE]:
        if boxes[name][1] != cy0:
            problems.append("%s is %.3f um above the south edge" % (name, (boxes[name][1] - cy0) / units))
    if boxes[partial][0] != cx0:
        problems.append("%s is %.3f um off the west edge" % (partial, (boxes[partial][0] - cx0) / units))
    checks.report("macros flush with the core edges", problems)

    # Keep-outs: a halo on each macro, no cell inside it, a soft blockage
    # at each open end of each channel
    halo_x = round(float(config["MACRO_ROWS_HALO_X"]) * units)
    halo_y = round(float(config["MACRO_ROWS_HALO_Y"]) * units)
    problems = []
    keepouts = {}
    for name, box in boxes.items():
        halo = design["components"][name]["halo"]
        if halo is None or halo[0] < halo_x or halo[2] < halo_x or halo[1] < halo_y or halo[3] < halo_y:
            problems.append("%s has halo %s, under %s" % (name, halo, (halo_x, halo_y, halo_x, halo_y)))
            halo = (0, 0, 0, 0)
        keepouts[name] = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
    for name, component in design["components"].items():
        if component["master"] in MACRO_COUNTS or component["location"] is None:
            continue
        cell = component_box(component, masters, units)
        for macro, keepout in keepouts.items():
            if cell[0] < keepout[2] and keepout[0] < cell[2] and cell[1] < keepout[3] and keepout[1] < cell[3]:
                problems.append("%s lies in the keep-out of %s" % (name, macro))
    soft = [blockage["rect"] for blockage in design["blockages"] if blockage["soft"]]
    mouths = 0
    for west, east in channels:
        x0, x1 = boxes[west][2], boxes[east][0]
        for y in (boxes[west][1], boxes[west][3]):
            if y in (cy0, cy1):
                continue
            mouths += 1
            if not any(r[0] < x1 and x0 < r[2] and r[1] <= y <= r[3] for r in soft):
                problems.append("no soft blockage at the mouth of the channel of %s and %s at y %.2f um"
                                % (west, east, y / units))
    checks.report("keep-outs", problems, "%d halos, %d channel mouths blocked" % (len(keepouts), mouths))
    return boxes, channels


def check_pins(checks, design, boxes, channels):
    units = design["units"]
    problems = []
    counts = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = [edge for edge, patterns in PIN_EDGES.items() if matches(name, patterns)]
        edge = edge_of(pin, design["die"])
        counts[edge] = counts.get(edge, 0) + 1
        if not expected:
            problems.append("%s has no planned edge" % name)
        elif edge != expected[0]:
            problems.append("%s is on the %s edge, planned %s" % (name, edge, expected[0]))
        elif edge == "north":
            x = pin["location"][0]
            weight_channels = [(boxes[w][2], boxes[e][0]) for w, e in channels
                               if design["components"][w]["master"] == WEIGHT_BANK]
            if not any(x0 <= x <= x1 for x0, x1 in weight_channels):
                problems.append("%s at x %.2f um is not above a weight channel" % (name, x / units))
        elif edge == "south":
            x = pin["location"][0]
            banks = [boxes[name] for name in boxes if design["components"][name]["master"] == ACTIVATION_BANK]
            if not min(box[0] for box in banks) <= x <= max(box[2] for box in banks):
                problems.append("%s at x %.2f um is not below the activation banks" % (name, x / units))
    checks.report("pin sides", problems, ", ".join("%s %d" % (edge, counts[edge]) for edge in sorted(counts, key=str)))

    # No two pins share a place on one layer
    shapes = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["location"] is None:
            continue
        px, py = pin["location"]
        for layer, rect in zip(sorted(pin["layers"]), pin["rects"]):
            shapes.append((px + min(rect[0], rect[2]), py + min(rect[1], rect[3]),
                           px + max(rect[0], rect[2]), py + max(rect[1], rect[3]), layer, name))
    shapes.sort()
    problems = []
    for index, (x0, y0, x1, y1, layer, name) in enumerate(shapes):
        for u0, v0, u1, v1, other_layer, other in shapes[index + 1:]:
            if u0 > x1:
                break
            if layer == other_layer and v0 <= y1 and y0 <= v1:
                problems.append("%s and %s overlap on %s" % (name, other, layer))
    checks.report("pins apart", problems, "%d signal pins" % len(shapes))


def check_layers(checks, design, config):
    problems = []
    if config.get("MAX_ROUTING_LAYER") not in SIGNAL_LAYERS:
        problems.append("MAX_ROUTING_LAYER is %s" % config.get("MAX_ROUTING_LAYER"))
    supply_pins = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_pins += 1
            if pin["layers"] != {SUPPLY_LAYER}:
                problems.append("supply pin %s on %s" % (name, ", ".join(sorted(pin["layers"]))))
        elif not pin["layers"] <= set(SIGNAL_LAYERS):
            problems.append("signal pin %s on %s" % (name, ", ".join(sorted(pin["layers"]))))
    for name, net in design["nets"].items():
        if not net["layers"] <= set(SIGNAL_LAYERS):
            problems.append("net %s routed on %s" % (name, ", ".join(sorted(net["layers"] - set(SIGNAL_LAYERS)))))
    if supply_pins == 0:
        problems.append("no supply pins")
    checks.report("routing layers", problems, "signals on M1 to M7, %d supply pins on %s" % (supply_pins, SUPPLY_LAYER))


def check_chains(checks, design, masters, chains):
    components = design["components"]
    drivers = {}
    pin_nets = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            pin_nets[(inst, pin)] = net_name
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net_name] = ("PIN", pin)
            elif pin in masters[components[inst]["master"]]["outputs"]:
                drivers[net_name] = (inst, pin)

    def back(net_name, through_gates):
        """Driver of a net, through buffers and inverters (and clock gates)."""
        inversions = 0
        while True:
            driver = drivers.get(net_name)
            if driver is None or driver[0] == "PIN":
                return driver, inversions
            master = components[driver[0]]["master"]
            if re.match(r"(BUF|HB|INV|CKINV)", master):
                inversions += master.startswith(("INV", "CKINV"))
                net_name = pin_nets.get((driver[0], "A"))
            elif through_gates and master.startswith("ICG"):
                net_name = pin_nets.get((driver[0], "CLK"))
            else:
                return driver, inversions

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    clock_of = {}
    for flop in flops:
        driver, _ = back(pin_nets.get((flop, "CLK")), True)
        clock_of[flop] = driver[1] if driver and driver[0] == "PIN" else None

    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append("chains %s, where 0 to %d are planned" % (sorted(chains), CHAINS - 1))
    listed = {}
    for index, chain in chains.items():
        for flop in chain["flops"]:
            if flop in listed:
                problems.append("%s is on chains %d and %d" % (flop, listed[flop], index))
            listed[flop] = index
        if chain["length"] != len(chain["flops"]) or chain["parity"] != chain["length"] % 2:
            problems.append("chain %d header does not match its %d flops" % (index, len(chain["flops"])))
    missing = flops - set(listed)
    unknown = set(listed) - flops
    if missing:
        problems.append("%d flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    if unknown:
        problems.append("%d listed flops not in the layout, such as %s" % (len(unknown), sorted(unknown)[0]))
    checks.report("scan chains complete", problems, "%d chains, %d flops" % (len(chains), len(flops)))

    # Chain 11 holds the fabric clock alone, the others are balanced
    problems = []
    fabric = {flop for flop in flops if clock_of[flop] == FABRIC_CLOCK}
    for index, chain in chains.items():
        wanted = FABRIC_CLOCK if index == FABRIC_CHAIN else COMPUTE_CLOCK
        wrong = [flop for flop in chain["flops"] if clock_of.get(flop) != wanted]
        if wrong:
            problems.append("chain %d holds %d flops not on %s, such as %s" % (index, len(wrong), wanted, wrong[0]))
    if FABRIC_CHAIN in chains and set(chains[FABRIC_CHAIN]["flops"]) != fabric:
        problems.append("chain %d lacks %d %s flops" % (FABRIC_CHAIN, len(fabric - set(chains[FABRIC_CHAIN]["flops"])),
                                                      FABRIC_CLOCK))
    lengths = [chains[index]["length"] for index in chains if index != FABRIC_CHAIN]
    if lengths and max(lengths) - min(lengths) > max(2, 0.01 * sum(lengths) / len(lengths)):
        problems.append("compute chains range from %d to %d flops" % (min(lengths), max(lengths)))
    checks.report("scan chain clocks and balance", problems, "chain %d: %d %s flops, others %d to %d flops"
                  % (FABRIC_CHAIN, len(chains.get(FABRIC_CHAIN, {"flops": []})["flops"]), FABRIC_CLOCK,
                     min(lengths or [0]), max(lengths or [0])))

    # No chain ends on a synchronizer's first stage, which takes data from
    # the other clock, or from outside its clock within a synchronizer
    problems = []
    for index, chain in chains.items():
        if not chain["flops"]:
            continue
        last = chain["flops"][-1]
        driver, _ = back(pin_nets.get((last, "D")), False)
        source = clock_of.get(driver[0]) if driver and driver[0] in flops else None
        foreign = source is not None and source != clock_of.get(last)
        outside = source != clock_of.get(last)
        if foreign or ("sync" in last.lower() and outside):
            problems.append("chain %d ends on %s" % (index, last))
    checks.report("no chain ends on a synchronizer first stage", problems)

    # The stitched nets follow the listed order, and each chain's
    # inversions agree with its parity
    problems = []
    for index, chain in chains.items():
        source = ("PIN", "scan_in[%d]" % index)
        inversions = 0
        for flop in chain["flops"]:
            driver, count = back(pin_nets.get((flop, "SI")), False)
            if driver != source:
                problems.append("chain %d: SI of %s comes from %s, not %s" % (index, flop, driver, source))
                break
            inversions += count + 1
            source = (flop, "QN")
        else:
            port = "scan_out[%d]" % index
            driver, count = back(pin_nets.get(("PIN", port)), False)
            if driver != source:
                problems.append("chain %d: %s is driven from %s, not %s" % (index, port, driver, source))
            elif (inversions + count) % 2 != chain["parity"]:
                problems.append("chain %d inverts %d times, parity %d"
                                % (index, inversions + count, chain["parity"]))
    checks.report("scan chains stitched as listed", problems)


# ======================================================================
# Spare cells
# ======================================================================

def spare_clusters(design):
    """Spare instances by cluster number and role, and names off the pattern."""
    clusters = {}
    stray = []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match and match.group(2) in SPARE_CLUSTER:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
        else:
            stray.append(name)
    return clusters, stray


def check_spare_content(checks, design, masters, clusters, stray, used):
    components = design["components"]
    pin_nets = {}
    drivers = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            pin_nets[(inst, pin)] = net_name
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net_name] = ("PIN", pin)
            elif pin in masters[components[inst]["master"]]["outputs"]:
                drivers[net_name] = (inst, pin)

    def port_behind(net_name):
        """Port that drives a net through buffers and inverters alone."""
        while net_name in drivers:
            inst, pin = drivers[net_name]
            if inst == "PIN":
                return pin
            if not re.match(r"(BUF|HB|INV|CKINV)", components[inst]["master"]):
                return None
            net_name = pin_nets.get((inst, "A"))
        return None

    problems = ["%s is not named spare_<cluster>_<role>" % name for name in sorted(stray)]
    for number, roles in sorted(clusters.items()):
        label = "cluster %d" % number
        missing = sorted(set(SPARE_CLUSTER) - set(roles))
        if missing:
            problems.append("%s lacks %s" % (label, ", ".join(missing)))
        ties = {}
        for level, (role, pin) in SPARE_TIES.items():
            if role in roles:
                ties[level] = pin_nets.get((roles[role], pin))
                if ties[level] is None or not ties[level].startswith("spare_"):
                    problems.append("%s: %s drives net %s" % (label, roles[role], ties[level]))
        for role, name in sorted(roles.items()):
            master, level = SPARE_CLUSTER[role]
            component = components[name]
            if component["master"] != master:
                problems.append("%s is %s, not %s" % (name, component["master"], master))
                continue
            if component["status"] != "FIXED":
                problems.append("%s is %s, not FIXED" % (name, component["status"]))
            if level is None:
                continue
            lef = masters[master]
            for pin in sorted(lef["pins"]):
                if pin in lef["outputs"] or lef["use"].get(pin) in ("POWER", "GROUND"):
                    continue
                net_name = pin_nets.get((name, pin))
                if pin == "CLK":
                    if port_behind(net_name) != COMPUTE_CLOCK:
                        problems.append("%s/CLK is not on %s without a gate" % (name, COMPUTE_CLOCK))
                elif pin == "SE":
                    if port_behind(net_name) != "scan_en":
                        problems.append("%s/SE is not on scan_en" % name)
                elif pin == "SI":
                    continue
                elif name in used:
                    # A spare that a metal-only change took has its inputs on signals
                    continue
                elif net_name is None or net_name != ties.get(level):
                    problems.append("%s/%s is on %s, not on the cluster's tie %s" % (name, pin, net_name, level))
    cells = sum(len(roles) for roles in clusters.values())
    if not clusters:
        problems.append("no spare cells")
    names = {name for roles in clusters.values() for name in roles.values()}
    problems += ["%s is listed as used but is no spare cell" % name for name in sorted(used - names)]
    checks.report("spare cluster content", problems,
                  "%d clusters of %d cells, %d in all, %d in use" % (len(clusters), len(SPARE_CLUSTER), cells,
                                                                    len(used & names)))


def spare_sites(design, masters, sites):
    """Row sites by row, less those on a macro or its halo, as (y, x0, pitch, count)."""
    keepouts = []
    for component in design["components"].values():
        if component["master"] in MACRO_COUNTS and component["location"] is not None:
            box = component_box(component, masters, design["units"])
            halo = component["halo"] or (0, 0, 0, 0)
            keepouts.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    units = design["units"]
    runs = []
    for site, x0, y, x1 in design["rows"]:
        width, height = (round(value * units) for value in sites[site])
        spans = [(0, (x1 - x0) // width)]
        for kx0, ky0, kx1, ky1 in keepouts:
            if not (y < ky1 and ky0 < y + height):
                continue
            first = max(0, (kx0 - x0) // width)
            last = (kx1 - x0 + width - 1) // width
            spans = [piece for start, end in spans
                     for piece in ((start, min(end, first)), (max(start, last), end)) if piece[0] < piece[1]]
        for start, end in spans:
            runs.append(((y + height / 2.0) / units, (x0 + (start + 0.5) * width) / units,
                         width / units, end - start))
    return runs


def spare_gap(runs, centres, reach):
    """First site farther than reach from every centre, or None."""
    by_row = {}
    for run in runs:
        by_row.setdefault(run[0], []).append(run)
    for y, row_runs in by_row.items():
        spans = sorted((cx - math.sqrt(reach * reach - (cy - y) ** 2), cx + math.sqrt(reach * reach - (cy - y) ** 2))
                       for cx, cy in centres if abs(cy - y) <= reach)
        for _, first, pitch, count in row_runs:
            index = 0
            for start, end in spans:
                if index >= count:
                    break
                if start > first + index * pitch + 1e-9:
                    break
                if end >= first + index * pitch:
                    index = int(math.floor((end - first) / pitch + 1e-9)) + 1
            if index < count:
                return first + index * pitch, y
    return None


def check_spare_reach(checks, design, masters, sites, clusters):
    units = design["units"]
    centres = []
    for roles in clusters.values():
        boxes = [component_box(design["components"][name], masters, units) for name in roles.values()
                 if design["components"][name]["location"] is not None]
        if boxes:
            centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2.0 / units,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2.0 / units))
    runs = spare_sites(design, masters, sites)
    count = sum(run[3] for run in runs)
    if not centres or not runs:
        checks.report("spare reach", ["%d clusters over %d sites" % (len(centres), count)])
        return

    # Worst distance by bisection to 1 nm, with the site where it stands
    low, high = 0.0, 1000.0
    where = spare_gap(runs, centres, low)
    while high - low > 0.001:
        middle = (low + high) / 2.0
        gap = spare_gap(runs, centres, middle)
        if gap is None:
            high = middle
        else:
            low, where = middle, gap
    detail = "worst %.3f um at site (%.3f, %.3f) um, %d sites, %d clusters, limit %.1f um" % (
        high, where[0], where[1], count, len(centres), SPARE_REACH)
    problems = []
    if high > SPARE_REACH:
        problems.append(detail)
    checks.report("spare reach", problems, detail)


def check_spares(checks, design, masters, sites, used):
    clusters, stray = spare_clusters(design)
    check_spare_content(checks, design, masters, clusters, stray, used)
    check_spare_reach(checks, design, masters, sites, clusters)

# West pins
# ======================================================================

# The table that the flow places the west pins from, their span (um) and
# their pitch in tracks
WEST_PIN_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "west_pins.txt")
WEST_SPAN = (25.92, 150.52)
WEST_PITCH_TRACKS = 9


def read_pin_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words:
                order, name, layer, y = words
                rows.append((int(order), name, layer, float(y)))
    return rows


def read_pin_status(path, layer):
    """Start and step of the layer's horizontal tracks, and the status of each pin."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+%s\s*;" % layer, text, re.M)
    tracks = (int(found.group(1)), int(found.group(2))) if found else None
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    status = {}
    for statement in statements(pins.group(1) if pins else ""):
        words = statement.split()
        placed = [word for word in words if word in ("PLACED", "FIXED", "COVER")]
        if words[0] == "-" and placed:
            status[words[1].replace("\\", "")] = placed[0]
    return tracks, status


def west_data_order():
    names = []
    for bit in range(128):
        names += ["base_data[%d]" % bit, "res_data[%d]" % bit]
    return names


def check_west_pins(checks, design, def_path):
    units = design["units"]
    try:
        table = read_pin_table(WEST_PIN_TABLE)
    except (OSError, ValueError) as error:
        checks.report("west pin table", ["cannot read %s (%s)" % (os.path.relpath(WEST_PIN_TABLE), error)])
        return

    # Every west port once, and every pin placed
    problems = []
    names = [row[1] for row in table]
    west = {name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and matches(name, PIN_EDGES["west"])}
    if [row[0] for row in table] != list(range(len(table))):
        problems.append("the rows are not numbered 0 to %d in turn" % (len(table) - 1))
    for name in sorted(west - set(names)):
        problems.append("%s is not in the pin table" % name)
    for name in sorted(set(names) - west):
        problems.append("%s is in the pin table but no west port" % name)
    for name in sorted({name for name in names if names.count(name) > 1}):
        problems.append("%s is in the pin table twice" % name)
    for name in sorted(west & set(names)):
        if design["pins"][name]["location"] is None or not design["pins"][name]["rects"]:
            problems.append("%s is not placed" % name)
    checks.report("west pin table", problems, "%d pins in %s" % (len(table), os.path.relpath(WEST_PIN_TABLE)))
    if problems:
        return

    # Span of the pin shapes
    placed = {name: design["pins"][name] for name in names}
    boxes = {}
    for name, pin in placed.items():
        (px, py), (rx0, ry0, rx1, ry1) = pin["location"], pin["rects"][0]
        boxes[name] = (px + min(rx0, rx1), py + min(ry0, ry1), px + max(rx0, rx1), py + max(ry0, ry1))
    low = min(box[1] for box in boxes.values())
    high = max(box[3] for box in boxes.values())
    heights = sorted(pin["location"][1] for pin in placed.values())
    planned = (round(min(row[3] for row in table) * units), round(max(row[3] for row in table) * units))
    problems = []
    if low < round(WEST_SPAN[0] * units) or high > round(WEST_SPAN[1] * units):
        problems.append("the pins reach y %.3f to %.3f um, outside %.2f to %.2f um"
                        % (low / units, high / units, WEST_SPAN[0], WEST_SPAN[1]))
    if (heights[0], heights[-1]) != planned:
        problems.append("the pin centres span y %.3f to %.3f um, where the pin table gives %.3f to %.3f um"
                        % (heights[0] / units, heights[-1] / units, planned[0] / units, planned[1] / units))
    for name in names:
        if boxes[name][0] > design["die"][0]:
            problems.append("%s is off the west edge" % name)
    checks.report("west pin span", problems, "y %.3f to %.3f um" % (low / units, high / units))

    # Pitch: every centre on a track, nine tracks from the next
    layer = table[0][2]
    tracks, status = read_pin_status(def_path, layer)
    centres = sorted((pin["location"][1], name) for name, pin in placed.items())
    problems = []
    if tracks is None:
        problems.append("the DEF has no horizontal %s tracks" % layer)
        pitch = 0
    else:
        start, step = tracks
        pitch = WEST_PITCH_TRACKS * step
        for y, name in centres:
            if (y - start) % step:
                problems.append("%s at y %.3f um is off the %s tracks" % (name, y / units, layer))
        for (y0, below), (y1, above) in zip(centres, centres[1:]):
            if y1 - y0 != pitch:
                problems.append("%s and %s lie %.3f um apart, not %.3f um" % (below, above, (y1 - y0) / units, pitch / units))
    checks.report("west pin pitch", problems, "%.3f um on the %s tracks" % (pitch / units, layer))

    # Order: base and result bits in pairs from the south, the tags and
    # handshakes between the two halves, each pin fixed where its row says
    problems = []
    south_to_north = [name for _, name in centres]
    data = [name for name in south_to_north if name.startswith(("base_data[", "res_data["))]
    for index, (found, expected) in enumerate(zip(data, west_data_order())):
        if found != expected:
            problems.append("data pin %d from the south is %s, not %s" % (index, found, expected))
            break
    middle = (south_to_north.index("res_data[63]"), south_to_north.index("base_data[64]"))
    for name in south_to_north[:middle[0]] + south_to_north[middle[1] + 1:]:
        if not name.startswith(("base_data[", "res_data[")):
            problems.append("%s lies among the data pins" % name)
    for _, name, row_layer, y in table:
        pin = placed[name]
        if pin["location"][1] != round(y * units):
            problems.append("%s lies at y %.3f um, where the pin table puts it at %.3f um"
                            % (name, pin["location"][1] / units, y))
        elif pin["layers"] != {row_layer}:
            problems.append("%s lies on %s, not %s" % (name, ", ".join(sorted(pin["layers"])), row_layer))
        elif status.get(name) != "FIXED":
            problems.append("%s is %s, not FIXED" % (name, status.get(name)))
    checks.report("west pin order", problems, "%s to %s from the south, %d pins between the halves"
                  % (south_to_north[0], south_to_north[-1], middle[1] - middle[0] - 1))


# ======================================================================
# Main
# ======================================================================

def main():
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/place/padauk_lora.place.def")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--chains", default="build/place/scan_chains.txt")
    parser.add_argument("--routed", action="store_true", help="a routed layout: placement utilization is not judged")
    parser.add_argument("--used-spares", help="spare cells that a metal-only change connected, one a line")
    parser.add_argument("--platform", default=platform)
    args = parser.parse_args()

    lefs = [os.path.join(args.platform, "lef", name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef")]
    lefs += [os.path.join(args.platform, "lef", master + ".lef") for master in MACRO_COUNTS]
    for path in [args.def_file, args.config, args.chains] + lefs + ([args.used_spares] if args.used_spares else []):
        if not os.path.isfile(path):
            print("FAIL  inputs: %s is missing" % path)
            print("0 passed, 1 failed")
            return 1

    config = read_config(args.config)
    masters, sites = read_lef(lefs)
    design = read_def(args.def_file)
    chains = read_chains(args.chains)

    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown or not design["rows"]:
        print("FAIL  inputs: no LEF for %s" % ", ".join(unknown[:5]) if unknown else "FAIL  inputs: no rows")
        print("0 passed, 1 failed")
        return 1

    # The core is the extent of the rows
    units = design["units"]
    rows = design["rows"]
    core = (min(row[1] for row in rows), min(row[2] for row in rows), max(row[3] for row in rows),
            max(row[2] + round(sites[row[0]][1] * units) for row in rows))

    checks = Checks()
    check_outline(checks, design, config, core)
    if args.routed:
        print("SKIP  utilization: the planned 52% holds for placement; on a routed layout make utilization judges the figure")
    else:
        check_utilization(checks, design, config, masters, core)
    placed = check_macros(checks, design, config, masters, core)
    if placed:
        check_pins(checks, design, *placed)
    check_west_pins(checks, design, args.def_file)
    check_layers(checks, design, config)
    check_chains(checks, design, masters, chains)
    used = set()
    if args.used_spares:
        with open(args.used_spares) as handle:
            used = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    check_spares(checks, design, masters, sites, used)

    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
