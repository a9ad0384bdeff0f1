#!/usr/bin/env python3
# ======================================================================
# slvt_share.py
# Share of SLVT cells in a netlist or DEF
# ======================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter

LIMIT_PERCENT = 25.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL_NAME = re.compile(r"^(?P<base>\S+)_ASAP7_75t_(?P<flavour>[A-Z]+)$")

# Physical-only cells carry no logic, so they are left out of the share
EXCLUDED = [
    ("tap", "TAPCELL_*"),
    ("fill", "FILLER*"),
    ("decap", "DECAP*"),
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|\"[^\"]*\"|\S")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0",
    "supply1", "assign", "parameter", "localparam", "defparam", "genvar",
}


def fail(message):
    print(f"slvt_share: FAIL {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


def instances_of(statement):
    """Names of the instances in one statement 'TYPE [#(...)] NAME (...) [, NAME (...)]'."""
    position = 1
    if position < len(statement) and statement[position] == "#":
        depth = 0
        position += 1
        while position < len(statement):
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            position += 1
            if depth == 0:
                break
    names = []
    while position < len(statement):
        name = statement[position]
        if not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", name):
            return None
        position += 1
        if position < len(statement) and statement[position] == "[":
            while position < len(statement) and statement[position] != "]":
                position += 1
            position += 1
        if position >= len(statement) or statement[position] != "(":
            return None
        depth = 0
        while position < len(statement):
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            position += 1
            if depth == 0:
                break
        if depth != 0:
            return None
        names.append(name)
        if position < len(statement):
            if statement[position] != ",":
                return None
            position += 1
    return names or None


def parse_verilog(path, top):
    text = strip_comments(open(path).read())
    tokens = TOKEN.findall(text)
    modules = {}
    unparsed = []
    current = None
    statement = []
    for token in tokens:
        if token == "module" and current is None and not statement:
            statement = ["module"]
            continue
        if token == "endmodule" and not statement:
            current = None
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "module":
            current = statement[1].lstrip("\\")
            modules[current] = Counter()
        elif current is None:
            unparsed.append(" ".join(statement[:6]))
        elif statement[0] in DECLARATIONS:
            pass
        else:
            names = instances_of(statement)
            if names is None:
                unparsed.append(" ".join(statement[:6]))
            else:
                modules[current][statement[0].lstrip("\\")] += len(names)
        statement = []
    if statement:
        unparsed.append(" ".join(statement[:6]))

    if not modules:
        fail(f"no module in {path}")
    if top is None:
        used = {cell for counts in modules.values() for cell in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"cannot tell the top module among {sorted(tops)}; give --top")
        top = tops[0]
    if top not in modules:
        fail(f"module {top} is not in {path}")

    # Flatten the hierarchy, multiplying each module's cells by its uses
    def flatten(name, stack):
        if name in stack:
            fail(f"module {name} instantiates itself")
        cells = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in flatten(cell, stack + [name]).items():
                    cells[leaf] += count * leaf_count
            else:
                cells[cell] += count
        return cells

    return top, flatten(top, []), unparsed


def parse_def(path):
    cells = Counter()
    unparsed = []
    declared = None
    found = 0
    design = None
    inside = False
    component = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN" and len(words) >= 2:
            design = words[1]
        if words[0] == "COMPONENTS":
            declared = int(words[1])
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            inside = False
            break
        component += " " + line.strip()
        if not component.rstrip().endswith(";"):
            continue
        fields = component.split()
        component = ""
        if len(fields) < 3 or fields[0] != "-":
            unparsed.append(" ".join(fields[:6]))
            continue
        cells[fields[2]] += 1
        found += 1
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if found != declared:
        unparsed.append(f"COMPONENTS declares {declared}, {found} read")
    return design, cells, unparsed


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--macro", action="append", default=["fakeram*"],
                        help="name pattern of macros (default fakeram*)")
    options = parser.parse_args()

    try:
        if options.design.endswith(".def"):
            top, cells, unparsed = parse_def(options.design)
        else:
            top, cells, unparsed = parse_verilog(options.design, options.top)
    except OSError as error:
        fail(str(error))

    print(f"slvt_share: read {options.design} (top {top})")

    flavour_count = Counter()
    excluded = Counter()
    unknown = Counter()
    for cell, count in cells.items():
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in options.macro):
            excluded[f"macro {cell}"] += count
            continue
        kind = next((kind for kind, pattern in EXCLUDED if fnmatch.fnmatchcase(cell, pattern)), None)
        if kind:
            excluded[kind] += count
            continue
        match = CELL_NAME.match(cell)
        if not match or match.group("flavour") not in FLAVOURS:
            unknown[cell] += count
            continue
        flavour_count[FLAVOURS[match.group("flavour")]] += count

    total = sum(flavour_count.values())
    print(f"{'Flavour':<8} {'Cells':>8} {'Share':>8}")
    for flavour in ("SLVT", "LVT", "RVT"):
        share = 100.0 * flavour_count[flavour] / total if total else 0.0
        print(f"{flavour:<8} {flavour_count[flavour]:>8} {share:>7.2f}%")
    print(f"{'Total':<8} {total:>8}")
    print("Excluded: " + (", ".join(f"{name} {count}" for name, count in sorted(excluded.items())) or "none found")
          + " (macros, taps, fill and decap are not standard logic cells)")

    problems = []
    if unparsed:
        problems.append(f"{len(unparsed)} statements not parsed, the first: {unparsed[0]}")
    if unknown:
        problems.append("cells of no known flavour: " + ", ".join(f"{cell} {count}" for cell, count in sorted(unknown.items())[:8]))
    if total == 0:
        problems.append("no standard cells counted")
    share = 100.0 * flavour_count["SLVT"] / total if total else 0.0
    if total and share > LIMIT_PERCENT:
        problems.append(f"SLVT share {share:.2f}% is above {LIMIT_PERCENT:.0f}%")

    if problems:
        for problem in problems:
            print(f"slvt_share: FAIL {problem}")
        sys.exit(1)
    print(f"slvt_share: PASS SLVT share {share:.2f}% is within {LIMIT_PERCENT:.0f}%")


if __name__ == "__main__":
    main()
