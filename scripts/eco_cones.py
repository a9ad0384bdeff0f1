#!/usr/bin/env python3
# ======================================================================
# eco_cones.py
# Fan-in cones of the changed registers, for the functional ECO
# ======================================================================
"""Find the fan-in cones of the ECO's registers in the resynthesized
netlist and write them as a Tcl file that flow/eco_functional.tcl
builds into the routed database of release 1.0.

The registers of an ECO are those of the new netlist that the netlist of
release 1.0 lacks (found here), and the registers whose next state the
RTL patch changes (named in eco/registers.txt). A cone runs back from a
register's D pin through combinational cells, and ends at register and
clock-gate outputs, macro outputs and ports. Register and port names are
the same in both netlists; gate and net names are not, so every cone cell
is copied under a new name, and each cone end is named by the register
or port that drives it, which the database holds under the same name.

The Tcl file sets four lists:
  eco_flops   new registers: name master sibling_pattern
  eco_cells   cone cells: name master {pin net ...}
  eco_ends    cone ends: net kind name pin (kind reg, port)
  eco_loads   existing registers whose D pin moves: instance pin net
Nets of the cone are named eco11_nN; an end's net is the database's.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

PREFIX = "eco11_"


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), drivers as net -> (instance, pin), ports."""
    text = Path(path).read_text()
    module = text.index("module ")
    ports = {}
    for kind, msb, lsb, name in PORT.findall(text):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    instances = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text[module:]):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = unescape(name)
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out")):
                drivers[net] = (name, pin)
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = ("", port)
    return instances, drivers, ports


def registers(instances):
    return {name for name, (master, _) in instances.items() if re.match(r"^(DFF|SDF)", master)}


def cone(instances, drivers, start_net):
    """Combinational cells behind a net, and the ends: net -> (kind, name, pin)."""
    cells = []
    seen = set()
    ends = {}
    stack = [start_net]
    while stack:
        net = stack.pop()
        if re.fullmatch(r"1'b[01]", net):
            raise SystemExit(f"eco_cones: constant {net} in a cone; tie cells are expected")
        if net not in drivers:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        name, pin = drivers[net]
        if name == "":
            ends[net] = ("port", pin, "")
            continue
        master, pins = instances[name]
        if SEQUENTIAL.match(master):
            ends[net] = ("reg", name, pin)
            continue
        if name in seen:
            continue
        seen.add(name)
        cells.append(name)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                stack.append(input_net)
    return cells, ends


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--old", required=True, help="synthesized netlist of release 1.0")
    parser.add_argument("--registers", required=True, help="eco/registers.txt")
    parser.add_argument("--tcl", required=True, help="Tcl file to write")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    new_instances, new_drivers, new_ports = read_netlist(args.new)
    old_instances, _, old_ports = read_netlist(args.old)
    if new_ports != old_ports:
        raise SystemExit("eco_cones: the ports differ between the netlists")

    # New registers, and the listed ones whose next state changed
    added = sorted(registers(new_instances) - registers(old_instances))
    removed = sorted(registers(old_instances) - registers(new_instances))
    if removed:
        raise SystemExit(f"eco_cones: registers of release 1.0 are gone: {removed[:5]}")
    siblings = {}
    changed = []
    for line in Path(args.registers).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        kind, pattern, *rest = line.split()
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        if kind == "changed":
            matches = sorted(name for name in registers(old_instances) if regex.match(name))
            if not matches:
                raise SystemExit(f"eco_cones: no register of release 1.0 matches {pattern}")
            changed += matches
        elif kind == "added":
            matches = [name for name in added if regex.match(name)]
            if not matches or len(rest) != 1:
                raise SystemExit(f"eco_cones: 'added {pattern}' matches no new register or names no sibling")
            for name in matches:
                siblings[name] = rest[0]
        else:
            raise SystemExit(f"eco_cones: unknown kind {kind} in {args.registers}")
    unplaced = [name for name in added if name not in siblings]
    if unplaced:
        raise SystemExit(f"eco_cones: new registers without a sibling in {args.registers}: {unplaced}")

    # Cones, one copy of each cell however many registers share it
    cone_cells = []
    cone_seen = set()
    ends = {}
    per_register = []
    for name in added + changed:
        master, pins = new_instances[name]
        cells, register_ends = cone(new_instances, new_drivers, pins["D"])
        per_register.append((name, len(cells)))
        for cell in cells:
            if cell not in cone_seen:
                cone_seen.add(cell)
                cone_cells.append(cell)
        ends.update(register_ends)

    # Ends at new registers are the new registers' own nets
    new_registers = set(added)
    nets = {}

    def net_of(net):
        if net in ends and not (ends[net][0] == "reg" and ends[net][1] in new_registers):
            return net
        if net not in nets:
            nets[net] = f"{PREFIX}n{len(nets)}"
        return nets[net]

    # Nets that the copy reads; an output that nothing in the copy reads
    # (the second output of an adder cell, say) is left open
    read = set()
    for cell in cone_cells:
        master, pins = new_instances[cell]
        read.update(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    for name in added + changed:
        read.add(new_instances[name][1]["D"])

    lines = ["# Generated by scripts/eco_cones.py from the resynthesized netlist; do not edit.",
             f"# {len(added)} new registers, {len(changed)} changed registers, {len(cone_cells)} cone cells."]
    lines.append("set eco_flops {")
    for name in added:
        master, pins = new_instances[name]
        connections = " ".join(f"{pin} {net_of(net)}" for pin, net in sorted(pins.items()) if pin in ("D", "QN"))
        lines.append(f"  {{{tcl_word(name)} {master} {tcl_word(siblings[name])} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in cone_cells:
        master, pins = new_instances[cell]
        connections = " ".join(f"{pin} {tcl_word(net_of(net))}" for pin, net in sorted(pins.items())
                               if pin not in OUTPUT_PINS or net in read)
        # Brackets of a module's array index would read as a bus bit in a DEF
        copy = PREFIX + re.sub(r"[\[\]]", "_", cell.strip("_"))
        lines.append(f"  {{{copy} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_ends {")
    for net, (kind, name, pin) in sorted(ends.items()):
        if kind == "reg" and name in new_registers:
            continue
        lines.append(f"  {{{tcl_word(net)} {kind} {tcl_word(name)} {pin or '-'}}}")
    lines.append("}")
    lines.append("set eco_loads {")
    for name in changed:
        lines.append(f"  {{{tcl_word(name)} D {tcl_word(net_of(new_instances[name][1]['D']))}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for cell in cone_cells:
        masters[new_instances[cell][0]] += 1
    report = [f"Cones of the ECO, from {args.new}",
              f"New registers        {len(added)}",
              f"Changed registers    {len(changed)}",
              f"Cone cells           {len(cone_cells)} (each copied once)",
              f"Cone ends            {sum(1 for n, e in ends.items() if not (e[0] == 'reg' and e[1] in new_registers))}"
              " (existing registers and ports)",
              "", "Cells of each register's cone (shared cells counted in each):"]
    report += [f"  {count:5d}  {name}" for name, count in per_register]
    report += ["", "Cone cells by master:"]
    report += [f"  {count:5d}  {master}" for master, count in sorted(masters.items())]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:6]))


if __name__ == "__main__":
    main()
