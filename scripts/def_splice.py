#!/usr/bin/env python3
# ======================================================================
# def_splice.py
# Routed ECO nets spliced into the patched DEF
# ======================================================================

import argparse
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print(f"def_splice: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Text around the NETS section, and its entries in order as (name, text)."""
    with open(path) as file:
        lines = file.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no NETS section")
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            words = line.split()
            if not words or words[0] != "-":
                fail(f"{path}: unexpected line in NETS: {line.strip()[:80]}")
            current = [unescape(words[1]), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append((current[0], "".join(current[1])))
            current = None
    if current is not None:
        fail(f"{path}: last NETS entry has no end")
    return lines[:start + 1], entries, lines[end:]


def parse_entry(text):
    """Connections as a sorted list, other properties, and whether it has wiring."""
    words = text.replace(";", " ").split()[2:]
    connections = []
    index = 0
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(" ".join(unescape(word) for word in words[index + 1:close]))
        index = close + 1
    properties = []
    wired = False
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in WIRING:
            wired = True
            break
        properties.append(words[index])
        index += 1
    return sorted(connections), properties, wired


def main():
    parser = argparse.ArgumentParser(description="Splice routed ECO nets into a patched DEF")
    parser.add_argument("patched", help="patched DEF, the ECO nets without wiring")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("nets", help="file of ECO net names, one a line")
    parser.add_argument("-o", "--output", required=True, help="spliced DEF")
    args = parser.parse_args()

    with open(args.nets) as file:
        names = sorted({line.strip() for line in file if line.strip() and not line.startswith("#")})
    if not names:
        fail(f"{args.nets} lists no net")
    listed = set(names)

    head, patched, tail = read_def(args.patched)
    _, routed, _ = read_def(args.routed)
    patched_by_name = dict(patched)
    routed_by_name = dict(routed)
    if len(patched_by_name) != len(patched):
        fail(f"{args.patched} names a net twice")

    problems = []
    for name in names:
        if name not in patched_by_name:
            problems.append(f"{name}: not in {args.patched}")
            continue
        if name not in routed_by_name:
            problems.append(f"{name}: not in the NETS of {args.routed}")
            continue
        old_pins, old_properties, _ = parse_entry(patched_by_name[name])
        new_pins, new_properties, wired = parse_entry(routed_by_name[name])
        if old_pins != new_pins:
            gone = sorted(set(old_pins) - set(new_pins))
            added = sorted(set(new_pins) - set(old_pins))
            problems.append(f"{name}: connections differ (patched only: {gone}, routed only: {added})")
        if old_properties != new_properties:
            problems.append(f"{name}: properties differ ({' '.join(old_properties)} against "
                            f"{' '.join(new_properties)})")
        if not wired and len(new_pins) > 1:
            problems.append(f"{name}: unrouted in {args.routed}")

    # Any other net with regular wiring in the routing session escaped the hold
    for name, text in routed:
        if name not in listed and parse_entry(text)[2]:
            problems.append(f"{name}: not listed, but has regular wiring in {args.routed}")
    if problems:
        for problem in problems:
            print(f"def_splice: {problem}")
        fail(f"{len(problems)} problems, nothing written")

    spliced = [(name, routed_by_name[name] if name in listed else text) for name, text in patched]
    with open(args.output, "w") as file:
        file.writelines(head)
        file.writelines(text for _, text in spliced)
        file.writelines(tail)

    # Read back: every line outside the listed entries must be the patched DEF's
    check_head, check_entries, check_tail = read_def(args.output)
    if check_head != head or check_tail != tail:
        fail(f"{args.output} differs from {args.patched} outside NETS")
    if [name for name, _ in check_entries] != [name for name, _ in patched]:
        fail(f"{args.output} has other nets than {args.patched}")
    for (name, text), (_, old) in zip(check_entries, patched):
        if name not in listed and text != old:
            fail(f"{args.output}: net {name} differs from {args.patched}")

    for name in names:
        old_wired = parse_entry(patched_by_name[name])[2]
        line_count = routed_by_name[name].count("\n")
        print(f"def_splice: replaced {name} ({len(parse_entry(routed_by_name[name])[0])} pins, "
              f"{line_count} lines{', patched wiring dropped' if old_wired else ''})")
    print(f"def_splice: {len(names)} nets replaced, {len(patched) - len(names)} kept, wrote {args.output}")


if __name__ == "__main__":
    main()
