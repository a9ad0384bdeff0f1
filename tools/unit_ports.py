#!/usr/bin/env python3
# ======================================================================
# unit_ports.py
# Brings a unit's ports in a netlist of one-bit gates to those of the
# same unit in the release's reference, for a proof unit by unit
# ======================================================================
#
# A unit of the working tree may have inputs that the release's unit
# lacks (a test enable, say). The proof holds such an input at a
# constant, so that the unit acts as the release's:
#
#   tie REF NETLIST OUT UNIT NAME=VALUE...
#       In the netlist whose top is UNIT, each input that the reference's
#       module UNIT lacks becomes a wire of the value that NAME=VALUE
#       gives it. An input without a value, or a port of the reference
#       that the netlist lacks, stops the script.
#
#   ports REF UNIT
#       Prints the reference's ports of UNIT with their directions, one
#       a line, for the job file.
#
#   cut REF NETLIST OUT TOP UNIT NAME=VALUE...
#       In the netlist whose top is TOP, where UNIT is a black box, each
#       pin of an instance of UNIT that the reference's black box UNIT
#       lacks loses its connection. Each such pin has to be driven
#       straight from an input of TOP that the proof holds at the value
#       that the unit's own proof gives the pin (NAME=VALUE), else the
#       script stops: the pin then carries in the top's proof the value
#       that the unit's proof assumed.
#
# Each change is printed on a line of its own.

import re
import sys


def module_span(text, name):
    start = re.search(r"^\s*module\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"unit_ports: no module {name}")
    end = text.index("endmodule", start.end())
    return start.start(), end


def port_names(text, name):
    begin, end = module_span(text, name)
    body = text[begin:end]
    header_end = body.index(");")
    header = body[body.index("(") + 1:header_end]
    ports = [port.strip() for port in header.split(",") if port.strip()]
    directions = {}
    for match in re.finditer(r"^\s*(input|output|inout)\b(\s*\[[^\]]+\])?\s+([^;]+);", body, re.M):
        for port in match.group(3).split(","):
            directions[port.strip()] = match.group(1)
    for port in ports:
        if port not in directions:
            sys.exit(f"unit_ports: port {port} of {name} has no direction")
    return ports, directions


def values(pairs):
    held = {}
    for pair in pairs:
        if "=" not in pair:
            sys.exit(f"unit_ports: {pair} is not NAME=VALUE")
        name, value = pair.split("=", 1)
        if value not in ("0", "1"):
            sys.exit(f"unit_ports: {pair}: the value is 0 or 1")
        held[name] = value
    return held


def tie(reference, netlist, unit, held):
    ref_ports, _ = port_names(reference, unit)
    ports, directions = port_names(netlist, unit)
    missing = [port for port in ref_ports if port not in ports]
    if missing:
        sys.exit(f"unit_ports: {unit} of the netlist lacks {', '.join(missing)}")
    extra = [port for port in ports if port not in ref_ports]
    begin, end = module_span(netlist, unit)
    body = netlist[begin:end]
    for port in extra:
        if directions[port] != "input":
            sys.exit(f"unit_ports: {port} of {unit} is an {directions[port]} that the release lacks")
        if port not in held:
            sys.exit(f"unit_ports: input {port} of {unit}, which the release lacks, has no value")
        listed = re.compile(r"(,\s*)?\b" + re.escape(port) + r"\b(\s*,)?")
        header_end = body.index(");")
        header = body[:header_end]
        found = listed.search(header, header.index("("))
        keep = "," if found.group(1) and found.group(2) else ""
        body = header[:found.start()] + keep + header[found.end():] + body[header_end:]
        declared = re.compile(r"^(\s*)input\s+" + re.escape(port) + r"\s*;", re.M)
        if not declared.search(body):
            sys.exit(f"unit_ports: input {port} of {unit} is a bus or not declared alone")
        body = declared.sub(lambda match: f"{match.group(1)}wire {port} = 1'b{held[port]};", body, count=1)
        print(f"tied: input {port} of {unit} held at {held[port]}")
    if not extra:
        print(f"tied: none, {unit} has the release's ports")
    return netlist[:begin] + body + netlist[end:]


def cut(reference, netlist, top, unit, held):
    ref_ports, _ = port_names(reference, unit)
    top_ports, top_directions = port_names(netlist, top)
    begin, end = module_span(netlist, top)
    body = netlist[begin:end]
    instances = list(re.finditer(r"^\s*" + re.escape(unit) + r"\s+(\S+)\s*\(", body, re.M))
    if not instances:
        sys.exit(f"unit_ports: no instance of {unit} in {top}")
    for instance in reversed(instances):
        close = body.index(");", instance.end())
        pins = body[instance.end():close]
        connections = list(re.finditer(r"\s*\.(\w+)\(([^()]*)\),?", pins))
        names = [connection.group(1) for connection in connections]
        missing = [pin for pin in ref_ports if pin not in names]
        if missing:
            sys.exit(f"unit_ports: {instance.group(1)} lacks pins {', '.join(missing)}")
        for connection in reversed(connections):
            pin, net = connection.group(1), connection.group(2).strip()
            if pin in ref_ports:
                continue
            if net not in top_ports or top_directions[net] != "input":
                sys.exit(f"unit_ports: pin {pin} of {instance.group(1)} is driven by {net}, no input of {top}")
            if held.get(net) is None or held.get(net) != held.get(pin):
                sys.exit(f"unit_ports: pin {pin} of {instance.group(1)} is driven by {net}, "
                         f"which the proofs do not hold at one value")
            pins = pins[:connection.start()] + pins[connection.end():]
            print(f"cut: pin {pin} of {unit} {instance.group(1)}, driven by input {net} held at {held[net]}")
        pins = re.sub(r",(\s*)$", r"\1", pins)
        body = body[:instance.end()] + pins + body[close:]
    return netlist[:begin] + body + netlist[end:]


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "ports":
        with open(sys.argv[2]) as handle:
            names, kinds = port_names(handle.read(), sys.argv[3])
        for name in names:
            print(kinds[name], name)
        sys.exit(0)
    if len(sys.argv) < 6 or sys.argv[1] not in ("tie", "cut"):
        sys.exit("usage: unit_ports.py ports REF UNIT\n"
                 "       unit_ports.py tie REF NETLIST OUT UNIT NAME=VALUE...\n"
                 "       unit_ports.py cut REF NETLIST OUT TOP UNIT NAME=VALUE...")
    command, reference_file, netlist_file, target = sys.argv[1:5]
    with open(reference_file) as handle:
        reference_text = handle.read()
    with open(netlist_file) as handle:
        netlist_text = handle.read()
    if command == "tie":
        result = tie(reference_text, netlist_text, sys.argv[5], values(sys.argv[6:]))
    else:
        if len(sys.argv) < 7:
            sys.exit("usage: unit_ports.py cut REF NETLIST OUT TOP UNIT NAME=VALUE...")
        result = cut(reference_text, netlist_text, sys.argv[5], sys.argv[6], values(sys.argv[7:]))
    with open(target, "w") as handle:
        handle.write(result)
