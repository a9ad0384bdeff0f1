#!/usr/bin/env python3
# deliberate test bug: this script damages a copy of a netlist. It is a
# test input for scripts/gate_enables.tcl, not part of the design.
# ======================================================================
# gate_enable_port.py
# Feeds one clock-gate enable from an input
# ======================================================================

# The ENA pin of the base port gate is connected to the port base_valid,
# as if its enable register had been dropped. The enable check must then
# fail on that gate.
#
#     python3 tests/faults/gate_enable_port.py NETLIST COPY

import re
import sys

GATE = "base.port_gate.u_icg"
PORT = "base_valid"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_enable_port.py NETLIST COPY")
    source, copy = sys.argv[1:3]
    text = open(source).read()

    # The instance, from its name to the ';' that ends it
    start = text.find(" \\" + GATE + " ")
    if start < 0:
        sys.exit(f"gate_enable_port: {GATE} is not in {source}")
    end = text.index(";", start)
    instance, count = re.subn(r"\.ENA\([^()]*\)", f".ENA({PORT})", text[start:end])
    if count != 1:
        sys.exit(f"gate_enable_port: {GATE} has {count} ENA connections")
    if not re.search(rf"^\s*input\s+{PORT}\s*;", text, re.MULTILINE):
        sys.exit(f"gate_enable_port: {PORT} is not an input of {source}")

    with open(copy, "w") as output:
        output.write(text[:start] + instance + text[end:])
    print(f"gate_enable_port: ENA of {GATE} fed from {PORT} in {copy}")


if __name__ == "__main__":
    main()
