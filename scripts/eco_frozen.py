#!/usr/bin/env python3
# ======================================================================
# eco_frozen.py
# Frozen-layout exceptions of the ECO from its edits
# ======================================================================
"""Write the except list of the [frozen] table of release 1.1's sign-off
configuration from the names that flow/eco_functional.tcl reports: each
added register and each swept cell, grouped by reason. The list stands
between two marker lines in the configuration. With --check, the
configuration is only compared with what would be written, and a
difference fails.
"""

import argparse
import sys
from pathlib import Path

BEGIN = "# -- except list, written by scripts/eco_frozen.py from the ECO's edits --"
END = "# -- end of the except list --"

REASONS = {
    "added_register": "new registers of the ECO, scan flops on ungated leaves of the clk tree (clock_tree counts a new sink)",
    "swept": "gates of release 1.0's cones that drive nothing once the new cones are in (placement counts a removed cell)",
}


def except_block(names_file):
    groups = {kind: [] for kind in REASONS}
    for line in Path(names_file).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] not in groups:
            sys.exit(f"eco_frozen: unknown entry '{line}' in {names_file}")
        groups[fields[0]].append(fields[1])
    if not groups["added_register"]:
        sys.exit(f"eco_frozen: {names_file} lists no added register")
    lines = [BEGIN, "except = ["]
    for kind, names in groups.items():
        if not names:
            continue
        lines.append(f"  # {len(names)} {REASONS[kind]}")
        lines += [f'  "{name}",' for name in names]
    lines += ["]", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--names", required=True, help="5_4_eco_functional_names.txt of the ECO")
    parser.add_argument("--config", required=True, help="sign-off configuration to write or check")
    parser.add_argument("--check", action="store_true", help="compare only")
    args = parser.parse_args()

    text = Path(args.config).read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"eco_frozen: {args.config} lacks the marker lines of the except list")
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    new = head + except_block(args.names) + tail
    if args.check:
        if new != text:
            sys.exit(f"eco_frozen: FAIL the except list of {args.config} differs from the ECO's edits in {args.names}"
                     " (make eco-frozen-list writes it)")
        print(f"eco_frozen: the except list of {args.config} matches {args.names}")
        return
    Path(args.config).write_text(new)
    print(f"eco_frozen: except list of {args.config} written from {args.names}")


if __name__ == "__main__":
    main()
