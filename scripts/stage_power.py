#!/usr/bin/env python3
# ======================================================================
# stage_power.py
# Power by class and unit of one layout stage
# ======================================================================

"""Power of a layout stage by class and by unit, from the per-instance
power and pin activity that scripts/stage_power.tcl writes. The classes
are those of power_breakdown.py, which is imported. With --signoff, the
classes of a sign-off run are listed beside the stage's."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown as breakdown  # noqa: E402

CLASSES = ("SRAM macros (Liberty)", "clock tree buffers", "clock gates", "register clock pins",
           "register data", "combinational", "hold buffers", "leakage")
ANNOTATION = re.compile(r"^annotated (\d+) of (\d+) pins ([\d.]+)%$")


def fail(message):
    print(f"stage_power: FAIL {message}")
    sys.exit(1)


# ======================================================================
# Inputs
# ======================================================================

def read_pins(path):
    activity = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["pin", "rate_per_s", "duty"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                activity[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
    if not activity:
        fail(f"{path}: no pin")
    return activity


def read_annotation(path):
    match = ANNOTATION.match(Path(path).read_text().strip())
    if not match:
        fail(f"{path}: unparsed annotation line")
    return int(match.group(1)), int(match.group(2)), float(match.group(3))


def signoff_classes(folder):
    """Classes of a sign-off run, with the SRAM estimates it adds apart."""
    for needed in ("power/instances.tsv", "activity/activity.tcl", "report.json"):
        if not (folder / needed).is_file():
            fail(f"{folder / needed} is missing")
    rows = breakdown.read_instances(folder / "power/instances.tsv")
    activity = breakdown.read_activity(folder / "activity/activity.tcl")
    figures = json.load(open(folder / "report.json"))
    figures = figures.get("figures", figures)
    classes, _ = breakdown.classify(rows, activity, breakdown.register_fit(rows, activity))
    macro_leakage = sum(row[4] for row in rows if row[1].startswith("fake"))
    estimates = figures["macro_power_mw"] * 1e-3 - classes["SRAM macros (Liberty)"] - macro_leakage
    return classes, estimates, figures["power_mw"] * 1e-3


# ======================================================================
# Report
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder of instances.tsv, pins.tsv and annotation.txt")
    parser.add_argument("--stage", required=True, help="name of the stage in the title")
    parser.add_argument("--period-ns", type=float, required=True, help="period of clk")
    parser.add_argument("--bus-period-ns", type=float, default=2.5, help="period of hclk")
    parser.add_argument("--signoff", help="sign-off output folder to list beside the stage")
    parser.add_argument("--output", help="report file (default: standard output)")
    arguments = parser.parse_args()

    folder = Path(arguments.work)
    for needed in ("instances.tsv", "pins.tsv", "annotation.txt"):
        if not (folder / needed).is_file():
            fail(f"{folder / needed} is missing")
    rows = breakdown.read_instances(folder / "instances.tsv")
    activity = read_pins(folder / "pins.tsv")
    annotated, pins, share = read_annotation(folder / "annotation.txt")

    frequency = 1e3 / arguments.period_ns * 1e6
    bus_frequency = 1e3 / arguments.bus_period_ns * 1e6

    # The fastest register clock must toggle twice a period of clk, or
    # the simulation ran at another period
    rates = [rate for pin, (rate, _) in activity.items() if pin.endswith(".CLK")]
    if not rates:
        fail("no register clock pin in the activity")
    if abs(max(rates) / (2.0 * frequency) - 1.0) > 0.02:
        fail(f"register clocks toggle at most {max(rates):.4g}/s, where clk at "
             f"{arguments.period_ns} ns gives {2.0 * frequency:.4g}/s")

    fits = breakdown.register_fit(rows, activity)
    classes, units = breakdown.classify(rows, activity, fits)
    total = sum(classes.values())
    reference = signoff_classes(Path(arguments.signoff)) if arguments.signoff else None

    lines = [f"Power of the {arguments.stage} stage at {arguments.period_ns} ns, TT, on simulated activity",
             f"activity annotated on {annotated} of {pins} pins ({share:.2f}%)",
             f"sum of instances {total * 1e3:.2f} mW",
             ""]

    if reference:
        signoff, estimates, signoff_total = reference
        signoff_sum = sum(signoff.values())
        lines.append(f"{'class':<32} {'stage mW':>9} {'share':>7} {'sign-off mW':>12} {'change':>8}")
        for group in CLASSES:
            value, other = classes[group], signoff[group]
            change = f"{100 * (value - other) / other:+7.1f}%" if other else f"{'':>8}"
            lines.append(f"{group:<32} {value * 1e3:9.2f} {100 * value / total:6.1f}% {other * 1e3:12.2f} {change}")
        change = 100 * (total - signoff_sum) / signoff_sum
        lines.append(f"{'sum of instances':<32} {total * 1e3:9.2f} {100.0:6.1f}% {signoff_sum * 1e3:12.2f} {change:+7.1f}%")
        lines.append(f"{'SRAM estimates added by sign-off':<32} {'':>9} {'':>7} {estimates * 1e3:12.2f}")
        lines.append(f"{'sign-off power_mw':<32} {'':>9} {'':>7} {signoff_total * 1e3:12.2f}")
    else:
        lines.append(f"{'class':<32} {'mW':>9} {'share':>7}")
        for group in CLASSES:
            value = classes[group]
            lines.append(f"{group:<32} {value * 1e3:9.2f} {100 * value / total:6.1f}%")
    lines.append("")

    lines.append("Register clock pin energy by cell type (fit of internal power on toggle rates)")
    lines.append(f"{'cell':<24} {'fJ/clock edge':>14} {'fJ/output edge':>15}")
    for cell, (clock_energy, output_energy) in sorted(fits.items()):
        if clock_energy is None:
            lines.append(f"{cell:<24} {'not fitted':>14}")
        else:
            lines.append(f"{cell:<24} {clock_energy * 1e15:14.3f} {output_energy * 1e15:15.3f}")
    lines.append("")

    shares = breakdown.load_shares(rows, activity, frequency, bus_frequency)
    lines.append("By unit (dynamic power of registers, other logic and macros; leakage)")
    lines.append(f"{'unit':<20} {'registers':>9} {'loads/cycle':>11} {'reg mW':>8} {'logic mW':>9} "
                 f"{'macro mW':>9} {'leak mW':>8}")
    for unit in sorted(units, key=lambda key: -sum(units[key].values())):
        count, load = shares.get(unit, (0, 0.0))
        values = units[unit]
        lines.append(f"{unit:<20} {count:9d} {load:11.3f} {values['registers'] * 1e3:8.2f} "
                     f"{values['logic'] * 1e3:9.2f} {values['macros'] * 1e3:9.2f} {values['leakage'] * 1e3:8.3f}")
    lines.append("")

    lines.append("SRAM access duty (share of time with ce_in high) and clock edges per cycle")
    for name, duty, rate in breakdown.macro_duties(rows, activity):
        lines.append(f"{name:<48} {duty:6.3f} {rate / 2.0 / frequency:6.3f}")
    lines.append("")
    lines.append("Clock gate enable duty (share of time with the enable high)")
    for name, duty in breakdown.gate_duties(rows, activity):
        lines.append(f"{name:<48} {duty:6.3f}")

    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
