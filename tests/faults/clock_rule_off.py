#!/usr/bin/env python3
# deliberate test bug: this script damages a copy of a routed DEF. It is
# a test input for scripts/clock_spacing.py, not part of the design.
# ======================================================================
# clock_rule_off.py
# Takes the non-default rule off one clock net
# ======================================================================

# The wires stay where the router left them, so the net keeps its double
# spacing, but the spacing check must fail on a clock net without the rule.
#
#     python3 tests/faults/clock_rule_off.py DEF COPY [NET]

import re
import sys

NET = "clknet_leaf_1_clk"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: clock_rule_off.py DEF COPY [NET]")
    source, copy = sys.argv[1:3]
    net = sys.argv[3] if len(sys.argv) == 4 else NET

    found = False
    header = re.compile(r"^\s*- " + re.escape(net) + r" ")
    inside = False
    with open(source) as text, open(copy, "w") as output:
        for line in text:
            if header.match(line):
                inside = True
            if inside:
                line, count = re.subn(r" \+ NONDEFAULTRULE \S+", "", line)
                found = found or count > 0
                if line.rstrip().endswith(";") or "+ ROUTED" in line:
                    inside = False
            output.write(line)
    if not found:
        sys.exit(f"clock_rule_off: {net} has no NONDEFAULTRULE in {source}")
    print(f"clock_rule_off: rule taken off {net} in {copy}")


if __name__ == "__main__":
    main()
