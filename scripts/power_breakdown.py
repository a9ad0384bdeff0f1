#!/usr/bin/env python3
# ======================================================================
# power_breakdown.py
# Power by class and unit from a sign-off power run
# ======================================================================

"""Power of a sign-off run by class and by unit, with clock gate enable
duties, SRAM access duties and each unit's register load share.

Reads the sign-off folder's power/instances.tsv, activity/activity.tcl
and report.json. A register's clock pin share is fitted per cell type
from its internal power against its clock and output toggle rates.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy


PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
TREE     = re.compile(r"^(clkbuf_|clkload|sram_clock_)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


# ======================================================================
# Inputs
# ======================================================================

def read_instances(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            pin = match.group(1).replace("\\", "")
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top level"
    head = re.sub(r"\[\d+\]$", "", parts[0])
    if head == "columns" and len(parts) > 2:
        return f"columns.{parts[1]}"
    return head


# ======================================================================
# Classes
# ======================================================================

def register_fit(rows, activity):
    """Clock pin energy per clock transition and data energy per output
    transition for each register cell type, by least squares."""
    samples = defaultdict(list)
    for name, cell, internal, *_ in rows:
        if not REGISTER.match(cell):
            continue
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if clock is None or output is None:
            fail(f"{name}: no activity on its clock or output pin")
        samples[cell].append((clock[0], output[0], internal))
    fits = {}
    for cell, values in samples.items():
        matrix = numpy.array([[clock, output] for clock, output, _ in values])
        target = numpy.array([internal for *_, internal in values])
        if len(values) < 20 or numpy.linalg.matrix_rank(matrix) < 2:
            # too few or too alike to fit: all internal power counts as clock pin power
            fits[cell] = (None, None)
            continue
        solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
        fits[cell] = (max(solution[0], 0.0), max(solution[1], 0.0))
    return fits


def classify(rows, activity, fits):
    classes = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    for name, cell, internal, switching, leakage, total in rows:
        if PHYSICAL.match(cell):
            continue
        unit = unit_of(name)
        dynamic = internal + switching
        if cell.startswith("fake"):
            group = "SRAM macros (Liberty)"
        elif cell.startswith("ICG"):
            group = "clock gates"
        elif TREE.match(name):
            group = "clock tree buffers"
        elif name.startswith("hold"):
            group = "hold buffers"
        elif REGISTER.match(cell):
            clock_energy, _ = fits[cell]
            rate = activity[f"{name}.CLK"][0]
            clock_part = internal if clock_energy is None else min(internal, clock_energy * rate)
            classes["register clock pins"] += clock_part
            classes["register data"] += dynamic - clock_part
            units[unit]["registers"] += dynamic
            units[unit]["leakage"] += leakage
            classes["leakage"] += leakage
            continue
        else:
            group = "combinational"
        classes[group] += dynamic
        classes["leakage"] += leakage
        units[unit]["macros" if cell.startswith("fake") else "logic"] += dynamic
        units[unit]["leakage"] += leakage
    return classes, units


# ======================================================================
# Duties and load shares
# ======================================================================

def gate_duties(rows, activity):
    duties = []
    for name, cell, *_ in rows:
        if cell.startswith("ICG"):
            enable = activity.get(f"{name}.ENA")
            if enable is None:
                fail(f"{name}: no activity on its enable")
            duties.append((name, enable[1]))
    return duties


def macro_duties(rows, activity):
    duties = []
    for name, cell, *_ in rows:
        if cell.startswith("fake"):
            select = activity.get(f"{name}.ce_in")
            clock = activity.get(f"{name}.clk")
            if select is None or clock is None:
                fail(f"{name}: no activity on ce_in or clk")
            duties.append((name, select[1], clock[0]))
    return duties


def load_shares(rows, activity, frequency, bus_frequency):
    """Mean share of a unit's registers whose output changes on a cycle
    of their domain's clock. Registers whose clock pin toggles at the bus
    clock's rate count against that clock."""
    totals = defaultdict(lambda: [0, 0.0])
    for name, cell, *_ in rows:
        if not REGISTER.match(cell):
            continue
        clock = activity[f"{name}.CLK"][0] / 2.0
        output = (activity.get(f"{name}.QN") or activity.get(f"{name}.Q"))[0]
        domain = bus_frequency if abs(clock - bus_frequency) < 0.05 * bus_frequency else frequency
        entry = totals[unit_of(name)]
        entry[0] += 1
        entry[1] += output / domain
    return {unit: (count, share / count) for unit, (count, share) in totals.items()}


# ======================================================================
# Report
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder of one configuration")
    parser.add_argument("--period-ns", type=float, required=True, help="period of clk")
    parser.add_argument("--bus-period-ns", type=float, default=2.5, help="period of hclk")
    parser.add_argument("--output", help="report file (default: standard output)")
    arguments = parser.parse_args()

    folder = Path(arguments.signoff)
    for needed in ("power/instances.tsv", "activity/activity.tcl", "report.json"):
        if not (folder / needed).is_file():
            fail(f"{folder / needed} is missing")
    rows = read_instances(folder / "power/instances.tsv")
    activity = read_activity(folder / "activity/activity.tcl")
    report = json.load(open(folder / "report.json"))
    figures = report.get("figures", report)
    for key in ("power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw"):
        if key not in figures:
            fail(f"report.json has no {key}")

    frequency = 1e3 / arguments.period_ns * 1e6
    bus_frequency = 1e3 / arguments.bus_period_ns * 1e6
    fits = register_fit(rows, activity)
    classes, units = classify(rows, activity, fits)
    liberty_macros = classes["SRAM macros (Liberty)"]
    classes["SRAM macros (Liberty)"] = liberty_macros
    classes["SRAM estimates added by sign-off"] = figures["macro_power_mw"] * 1e-3 - liberty_macros - \
        sum(row[4] for row in rows if row[1].startswith("fake"))
    total = sum(classes.values())

    lines = []
    lines.append(f"Power breakdown of {folder} at {arguments.period_ns} ns")
    lines.append(f"sign-off power_mw {figures['power_mw']:.2f}, sum of classes {total * 1e3:.2f} mW")
    lines.append("")
    lines.append(f"{'class':<36} {'mW':>8} {'share':>7}")
    for group in ("SRAM estimates added by sign-off", "SRAM macros (Liberty)", "clock tree buffers",
                  "clock gates", "register clock pins", "register data", "combinational",
                  "hold buffers", "leakage"):
        value = classes[group]
        lines.append(f"{group:<36} {value * 1e3:8.2f} {100 * value / total:6.1f}%")
    lines.append("")
    lines.append("Register clock pin energy by cell type (fit of internal power on toggle rates)")
    lines.append(f"{'cell':<24} {'fJ/clock edge':>14} {'fJ/output edge':>15}")
    for cell, (clock, output) in sorted(fits.items()):
        if clock is None:
            lines.append(f"{cell:<24} {'not fitted':>14}")
        else:
            lines.append(f"{cell:<24} {clock * 1e15:14.3f} {output * 1e15:15.3f}")
    lines.append("")

    shares = load_shares(rows, activity, frequency, bus_frequency)
    lines.append("By unit (dynamic power of registers, other logic and macros; leakage)")
    lines.append(f"{'unit':<20} {'registers':>9} {'loads/cycle':>11} {'reg mW':>8} {'logic mW':>9} "
                 f"{'macro mW':>9} {'leak mW':>8}")
    for unit in sorted(units, key=lambda key: -sum(units[key].values())):
        count, share = shares.get(unit, (0, 0.0))
        values = units[unit]
        lines.append(f"{unit:<20} {count:9d} {share:11.3f} {values['registers'] * 1e3:8.2f} "
                     f"{values['logic'] * 1e3:9.2f} {values['macros'] * 1e3:9.2f} {values['leakage'] * 1e3:8.3f}")
    lines.append("")

    lines.append("SRAM access duty (share of time with ce_in high) and clock edges per cycle")
    for name, duty, clock in macro_duties(rows, activity):
        lines.append(f"{name:<48} {duty:6.3f} {clock / 2.0 / frequency:6.3f}")
    lines.append("")
    lines.append("Clock gate enable duty (share of time with the enable high)")
    for name, duty in gate_duties(rows, activity):
        lines.append(f"{name:<48} {duty:6.3f}")

    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
