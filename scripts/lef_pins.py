#!/usr/bin/env python3
# ======================================================================
# lef_pins.py
# Outline, pins and pin order of a block LEF, written and compared
# ======================================================================
"""Outline, pins and pin order of a block's LEF.

  table LEF --out FILE
      Writes the table of the LEF macro: ORIGIN and SIZE, every PIN with
      its DIRECTION, USE and PORT shapes (layer and coordinates as written
      in the LEF, to 4 decimals), and the order of the signal pins along
      each die edge. Supply pins (USE POWER or GROUND) are listed with
      their shapes summarised per layer: count, bounding box and a digest
      of the shapes.

  compare --pins TABLE --lef LEF --report FILE
      Builds the same table from LEF and compares it with TABLE. The
      report lists every difference and ends with 'PASS pins and outline
      equal' or 'FAIL N differences'.

Exit status: 0 equal (or table written), 1 differences, 2 a file missing,
a line of the LEF's MACRO or PIN sections or of the table that cannot be
read, or no pins at all. Nothing but 0 is a pass."""

import argparse
import hashlib
import os
import sys
import tempfile
from decimal import Decimal, InvalidOperation
from pathlib import Path

EDGES = ("west", "east", "north", "south")
SUPPLY_USES = ("POWER", "GROUND")
DIRECTIONS = ("INPUT", "OUTPUT", "OUTPUT_TRISTATE", "INOUT", "FEEDTHRU")
USES = ("SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK")
PLACES = Decimal("0.0001")

# Statements of a MACRO section that say nothing about outline or pins:
# read up to their ';' and left out of the table
MACRO_OTHER = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK")

# Statements of a PIN section left out of the table
PIN_OTHER = ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")

# Statements before and after the MACRO sections
HEAD_SIMPLE = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
               "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK")
HEAD_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS")


class Unreadable(Exception):
    """A file that cannot be read into a table: never a pass."""


# ======================================================================
# Numbers
# ======================================================================

def number(word, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{word}' is not a number") from None
    if not value.is_finite():
        raise Unreadable(f"{where}: '{word}' is not a number")
    return value


def fixed(value):
    """A coordinate to 4 decimals, without a negative zero."""
    value = value.quantize(PLACES)
    if value == 0:
        value = abs(value)
    return f"{value:.4f}"


# ======================================================================
# LEF reader
# ======================================================================

class Tokens:
    """Words of a LEF with their line numbers; '#' starts a comment."""

    def __init__(self, text, name):
        self.name = name
        self.words = []
        for number_, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            for word in line.split():
                # A ';' written against a word is a word of its own
                if word.endswith(";") and word != ";":
                    self.words.append((word[:-1], number_))
                    word = ";"
                self.words.append((word, number_))
        self.at = 0

    def alone(self, count):
        """True if the last 'count' words taken fill their line alone."""
        first = self.at - count
        line = self.words[first][1]
        if any(number_ != line for _, number_ in self.words[first:self.at]):
            return False
        before = first == 0 or self.words[first - 1][1] != line
        after = self.at >= len(self.words) or self.words[self.at][1] != line
        return before and after

    def line(self):
        return self.words[self.at][1] if self.at < len(self.words) else "end of file"

    def where(self, line=None):
        return f"{self.name}:{self.line() if line is None else line}"

    def done(self):
        return self.at >= len(self.words)

    def peek(self):
        return self.words[self.at][0] if self.at < len(self.words) else None

    def take(self):
        if self.at >= len(self.words):
            raise Unreadable(f"{self.name}: the file ends inside a section")
        word = self.words[self.at][0]
        self.at += 1
        return word

    def statement(self):
        """Words up to ';', the ';' left out, and the line they start on."""
        line = self.line()
        words = []
        while True:
            if self.done():
                raise Unreadable(f"{self.name}:{line}: statement '{' '.join(words)[:60]}' has no ';'")
            word = self.take()
            if word == ";":
                return words, line
            words.append(word)

    def end(self, name, line):
        """END followed by the name of the section it closes."""
        word = self.take()
        if word != name or not self.alone(2):
            raise Unreadable(f"{self.where(line)}: 'END {word}' where 'END {name}' was due")


def read_geometry(tokens, closing):
    """LAYER, RECT, POLYGON and VIA statements up to a bare END. Returns
    the shapes as (kind, layer, [coordinates]); a VIA's layer is the via's
    name."""
    shapes = []
    layer = None
    while True:
        line = tokens.line()
        word = tokens.peek()
        if word is None:
            raise Unreadable(f"{tokens.where()}: the file ends inside {closing}")
        if word == "END":
            tokens.take()
            if not tokens.alone(1):
                raise Unreadable(f"{tokens.where(line)}: cannot read the line of END in {closing}")
            return shapes
        words, line = tokens.statement()
        keyword = words[0] if words else ";"
        where = tokens.where(line)
        if keyword == "LAYER":
            if len(words) < 2:
                raise Unreadable(f"{where}: LAYER without a name")
            extra = words[2:]
            if extra and not (extra == ["EXCEPTPGNET"] or
                              (len(extra) in (2, 3) and extra[-2] in ("SPACING", "DESIGNRULEWIDTH")
                               and extra[:-2] in ([], ["EXCEPTPGNET"]))):
                raise Unreadable(f"{where}: cannot read 'LAYER {' '.join(words[1:])}'")
            if extra and extra != ["EXCEPTPGNET"]:
                number(extra[-1], where)
            layer = words[1]
        elif keyword == "WIDTH" and len(words) == 2:
            number(words[1], where)
        elif keyword == "CLASS" and len(words) == 2 and closing == "PORT":
            pass
        elif keyword in ("RECT", "POLYGON"):
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None:
                raise Unreadable(f"{where}: {keyword} before any LAYER")
            if keyword == "RECT" and len(values) != 4:
                raise Unreadable(f"{where}: cannot read 'RECT {' '.join(words[1:])}'")
            if keyword == "POLYGON" and (len(values) < 6 or len(values) % 2):
                raise Unreadable(f"{where}: cannot read 'POLYGON {' '.join(words[1:])}'")
            points = [number(value, where) for value in values]
            shapes.append((keyword, layer, points))
        elif keyword == "VIA":
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 3:
                raise Unreadable(f"{where}: cannot read 'VIA {' '.join(words[1:])}'")
            points = [number(value, where) for value in values[:2]]
            shapes.append(("VIA", values[2], points))
        else:
            raise Unreadable(f"{where}: cannot read '{' '.join(words)[:80]};' in {closing}")


def read_pin(tokens, name, start):
    pin = {"name": name, "direction": "-", "use": "-", "shapes": []}
    seen = set()
    while True:
        line = tokens.line()
        word = tokens.peek()
        if word is None:
            raise Unreadable(f"{tokens.where(start)}: PIN {name} has no END")
        if word == "END":
            tokens.take()
            tokens.end(name, line)
            return pin
        if word == "PORT":
            tokens.take()
            if not tokens.alone(1):
                raise Unreadable(f"{tokens.where(line)}: cannot read the line of PORT in PIN {name}")
            pin["shapes"] += read_geometry(tokens, "PORT")
            continue
        words, line = tokens.statement()
        keyword = words[0] if words else ";"
        where = tokens.where(line)
        if keyword in ("DIRECTION", "USE"):
            if keyword in seen:
                raise Unreadable(f"{where}: second {keyword} in PIN {name}")
            seen.add(keyword)
            value = "_".join(words[1:])
            if value not in (DIRECTIONS if keyword == "DIRECTION" else USES):
                raise Unreadable(f"{where}: cannot read '{' '.join(words)}' in PIN {name}")
            pin[keyword.lower()] = value
        elif keyword in PIN_OTHER or keyword.startswith("ANTENNA"):
            if len(words) < 2:
                raise Unreadable(f"{where}: {keyword} without a value in PIN {name}")
        else:
            raise Unreadable(f"{where}: cannot read '{' '.join(words)[:80]};' in PIN {name}")


def read_macro(tokens, name, start):
    macro = {"macro": name, "origin": None, "size": None, "pins": {}}
    while True:
        line = tokens.line()
        word = tokens.peek()
        if word is None:
            raise Unreadable(f"{tokens.where(start)}: MACRO {name} has no END")
        if word == "END":
            tokens.take()
            tokens.end(name, line)
            break
        if word == "PIN":
            tokens.take()
            pin_name = tokens.take()
            if pin_name == ";" or not tokens.alone(2):
                raise Unreadable(f"{tokens.where(line)}: cannot read the line of 'PIN {pin_name}'")
            if pin_name in macro["pins"]:
                raise Unreadable(f"{tokens.where(line)}: second PIN {pin_name}")
            macro["pins"][pin_name] = read_pin(tokens, pin_name, line)
            continue
        if word == "OBS":
            tokens.take()
            if not tokens.alone(1):
                raise Unreadable(f"{tokens.where(line)}: cannot read the line of OBS")
            read_geometry(tokens, "OBS")
            continue
        words, line = tokens.statement()
        keyword = words[0] if words else ";"
        where = tokens.where(line)
        if keyword == "ORIGIN" and len(words) == 3:
            if macro["origin"]:
                raise Unreadable(f"{where}: second ORIGIN")
            macro["origin"] = [number(value, where) for value in words[1:]]
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            if macro["size"]:
                raise Unreadable(f"{where}: second SIZE")
            macro["size"] = [number(words[1], where), number(words[3], where)]
        elif keyword in MACRO_OTHER and len(words) >= 2:
            pass
        else:
            raise Unreadable(f"{where}: cannot read '{' '.join(words)[:80]};' in MACRO {name}")
    if macro["size"] is None:
        raise Unreadable(f"{tokens.where(start)}: MACRO {name} has no SIZE")
    if macro["origin"] is None:
        # LEF's default
        macro["origin"] = [Decimal(0), Decimal(0)]
    return macro


def read_lef(path, macro_name=None):
    """The MACRO of a LEF file: the one there is, or the one named."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: cannot read: {error}") from None
    tokens = Tokens(text, str(path))
    macros = []
    while not tokens.done():
        line = tokens.line()
        word = tokens.take()
        if word == "MACRO":
            name = tokens.take()
            if name == ";" or not tokens.alone(2):
                raise Unreadable(f"{tokens.where(line)}: cannot read the line of 'MACRO {name}'")
            macros.append(read_macro(tokens, name, line))
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.take()
            if not tokens.done():
                raise Unreadable(f"{tokens.where()}: words after END LIBRARY")
        elif word in HEAD_BLOCKS:
            # Units and property definitions: passed over up to END <word>
            while True:
                if tokens.done():
                    raise Unreadable(f"{tokens.where(line)}: {word} has no END {word}")
                if tokens.take() == "END" and tokens.peek() == word:
                    tokens.take()
                    break
        elif word in HEAD_SIMPLE:
            tokens.at -= 1
            tokens.statement()
        else:
            raise Unreadable(f"{tokens.where(line)}: cannot read '{word}' outside a MACRO")
    if macro_name:
        macros = [macro for macro in macros if macro["macro"] == macro_name]
        if not macros:
            raise Unreadable(f"{path}: no MACRO {macro_name}")
    if len(macros) != 1:
        names = ", ".join(macro["macro"] for macro in macros) or "none"
        raise Unreadable(f"{path}: {len(macros)} MACRO sections ({names}); name one with --macro")
    macro = macros[0]
    if not macro["pins"]:
        raise Unreadable(f"{path}: MACRO {macro['macro']} has no PIN")
    return macro


# ======================================================================
# Table model
# ======================================================================

def outline(origin, size):
    """The outline in the coordinates of the shapes: ORIGIN moves the
    shapes, so the box starts at -ORIGIN."""
    x0, y0 = -origin[0], -origin[1]
    return x0, y0, x0 + size[0], y0 + size[1]


def shape_text(kind, layer, points):
    return " ".join([kind, layer] + [fixed(value) for value in points])


def shape_points(points):
    """(x, y) pairs of a shape as the table holds it."""
    values = [Decimal(value) for value in points]
    return list(zip(values[0::2], values[1::2]))


def shape_key(text):
    words = text.split()
    return [words[0], words[1]] + [Decimal(value) for value in words[2:]]


def edge_of(points, box):
    """Nearest edge of the outline to a pin's shapes and the place along
    it: the middle of the shapes, y on west and east, x on north and south."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    x0, y0, x1, y1 = box
    distance = {"west": min(xs) - x0, "east": x1 - max(xs), "north": y1 - max(ys), "south": min(ys) - y0}
    edge = min(EDGES, key=lambda name: distance[name])
    if edge in ("west", "east"):
        return edge, (min(ys) + max(ys)) / 2
    return edge, (min(xs) + max(xs)) / 2


def summary(shapes):
    """Supply shapes of one layer: count, bounding box and digest."""
    points = [point for text in shapes for point in shape_points(text.split()[2:])]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    digest = hashlib.md5("\n".join(sorted(shapes, key=shape_key)).encode()).hexdigest()[:12]
    return {"count": len(shapes), "bbox": " ".join(fixed(v) for v in (min(xs), min(ys), max(xs), max(ys))),
            "digest": digest}


def model_of(macro):
    """The table of a MACRO read from a LEF."""
    table = {"macro": macro["macro"],
             "origin": " ".join(fixed(v) for v in macro["origin"]),
             "size": " BY ".join(fixed(v) for v in macro["size"]),
             "pins": {}}
    for name, pin in macro["pins"].items():
        texts = [shape_text(kind, layer, points) for kind, layer, points in pin["shapes"]]
        if not texts:
            raise Unreadable(f"PIN {name} has no PORT shape")
        entry = {"direction": pin["direction"], "use": pin["use"]}
        if pin["use"] in SUPPLY_USES:
            layers = {}
            for text in texts:
                layers.setdefault(text.split()[1], []).append(text)
            entry["supply"] = {layer: summary(shapes) for layer, shapes in layers.items()}
        else:
            entry["shapes"] = sorted(texts, key=shape_key)
        table["pins"][name] = entry
    table["edges"] = edges_of(table)
    return table


def edges_of(table):
    """Signal pins of each edge in order: west and east from south to
    north, north and south from west to east."""
    origin = [Decimal(v) for v in table["origin"].split()]
    size = [Decimal(v) for v in table["size"].split(" BY ")]
    box = outline(origin, size)
    edges = {edge: [] for edge in EDGES}
    for name, pin in table["pins"].items():
        if "shapes" not in pin:
            continue
        points = [point for text in pin["shapes"] for point in shape_points(text.split()[2:])]
        edge, place = edge_of(points, box)
        pin["edge"] = edge
        edges[edge].append((place, name))
    return {edge: [(name, fixed(place)) for place, name in sorted(pins)] for edge, pins in edges.items()}


# ======================================================================
# Table file
# ======================================================================

def data_lines(table):
    lines = [f"MACRO {table['macro']}",
             f"ORIGIN {table['origin']}",
             f"SIZE {table['size']}"]
    signal = [name for name, pin in table["pins"].items() if "shapes" in pin]
    supply = [name for name, pin in table["pins"].items() if "supply" in pin]
    lines.append(f"PINS {len(table['pins'])} SIGNAL {len(signal)} SUPPLY {len(supply)}")
    lines.append("")
    for name in sorted(signal, key=pin_key):
        pin = table["pins"][name]
        lines.append(f"PIN {name} DIRECTION {pin['direction']} USE {pin['use']} EDGE {pin['edge']}")
        lines += [f"  {text}" for text in pin["shapes"]]
    lines.append("")
    for name in sorted(supply, key=pin_key):
        pin = table["pins"][name]
        lines.append(f"PIN {name} DIRECTION {pin['direction']} USE {pin['use']}")
        for layer in sorted(pin["supply"]):
            shapes = pin["supply"][layer]
            lines.append(f"  SHAPES {layer} COUNT {shapes['count']} BBOX {shapes['bbox']} DIGEST {shapes['digest']}")
    for edge in EDGES:
        lines.append("")
        lines.append(f"EDGE {edge} PINS {len(table['edges'][edge])}")
        lines += [f"  {index:3d} {name} {place}" for index, (name, place) in enumerate(table["edges"][edge], 1)]
    return lines


def pin_key(name):
    """Bus bits in numeric order: data[2] before data[10]."""
    if name.endswith("]") and "[" in name:
        base, _, bit = name[:-1].rpartition("[")
        if bit.isdigit():
            return (base, int(bit), name)
    return (name, -1, name)


def checksum(lines):
    body = [line for line in lines if line.strip()]
    return hashlib.md5("\n".join(body).encode()).hexdigest()


def banner(out, lef, release, notes):
    digest = hashlib.md5(Path(lef).read_bytes()).hexdigest()
    lines = ["# " + "=" * 70,
             f"# {out.name}",
             f"# Outline, pins and pin order of release {release}'s LEF",
             "# " + "=" * 70,
             f"# Generated by scripts/lef_pins.py from release {release}'s LEF. Do not",
             "# edit it by hand: write it again with the command below. The last",
             "# line is a checksum of the lines above it that are not comments, and",
             "# compare refuses a table whose lines no longer match it.",
             "#",
             f"#   LEF       {Path(lef).resolve()}",
             f"#   LEF MD5   {digest}"]
    lines += [f"#   {note}" for note in notes]
    lines += ["#",
              f"#   python3 scripts/lef_pins.py table LEF --out {out}",
              f"#   python3 scripts/lef_pins.py compare --pins {out} --lef LEF --report FILE",
              "#",
              "# Coordinates in um as the LEF writes them, to 4 decimals. Signal pins",
              "# list each PORT shape (kind, layer, coordinates) and the edge that",
              "# their shapes touch or lie nearest. Supply pins list per layer the",
              "# count and bounding box of their shapes and a digest of them. EDGE",
              "# lists the signal pins of each edge with the middle of their shapes:",
              "# west and east from south to north, north and south from west to east."]
    return lines


def write_table(table, out, lef, release, notes):
    lines = data_lines(table)
    text = "\n".join(banner(out, lef, release, notes) + [""] + lines + ["", f"CHECKSUM {checksum(lines)}"]) + "\n"
    out.parent.mkdir(parents=True, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=out.parent, prefix=f".{out.name}.")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.replace(temporary, out)


def read_table(path):
    """A table file written by 'table', read back into the same model."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    table = {"macro": None, "origin": None, "size": None, "pins": {}, "edges": {}}
    lines, sum_line, counts = [], None, None
    pin, edge = None, None
    for number_, raw in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number_}"
        line = raw.rstrip()
        if not line.strip() or line.startswith("#"):
            continue
        if sum_line is not None:
            raise Unreadable(f"{where}: a line after CHECKSUM")
        words = line.split()
        if words[0] == "CHECKSUM" and len(words) == 2:
            sum_line = words[1]
            continue
        lines.append(line)
        try:
            if words[0] == "MACRO" and len(words) == 2 and table["macro"] is None:
                table["macro"] = words[1]
            elif words[0] == "ORIGIN" and len(words) == 3 and table["origin"] is None:
                [number(value, where) for value in words[1:]]
                table["origin"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY" and table["size"] is None:
                [number(value, where) for value in words[1::2]]
                table["size"] = " ".join(words[1:])
            elif words[0] == "PINS" and len(words) == 6 and counts is None:
                counts = (int(words[1]), int(words[3]), int(words[5]))
            elif words[0] == "PIN" and len(words) in (6, 8) and words[2] == "DIRECTION" and words[4] == "USE":
                if words[1] in table["pins"]:
                    raise Unreadable(f"{where}: second PIN {words[1]}")
                pin = {"direction": words[3], "use": words[5]}
                if len(words) == 8:
                    if words[6] != "EDGE" or words[7] not in EDGES:
                        raise ValueError
                    pin["shapes"], pin["edge"] = [], words[7]
                else:
                    pin["supply"] = {}
                table["pins"][words[1]] = pin
                edge = None
            elif words[0] in ("RECT", "POLYGON", "VIA") and pin and "shapes" in pin and edge is None:
                [number(value, where) for value in words[2:]]
                pin["shapes"].append(line.strip())
            elif (words[0] == "SHAPES" and len(words) == 11 and words[2] == "COUNT" and words[4] == "BBOX"
                  and words[9] == "DIGEST" and pin and "supply" in pin and edge is None):
                [number(value, where) for value in words[5:9]]
                pin["supply"][words[1]] = {"count": int(words[3]), "bbox": " ".join(words[5:9]),
                                           "digest": words[10]}
            elif words[0] == "EDGE" and len(words) == 4 and words[1] in EDGES and words[2] == "PINS":
                edge = words[1]
                table["edges"][edge] = []
                pin = None
            elif edge and len(words) == 3 and words[0].isdigit():
                if int(words[0]) != len(table["edges"][edge]) + 1:
                    raise ValueError
                number(words[2], where)
                table["edges"][edge].append((words[1], words[2]))
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{where}: cannot read '{line.strip()[:80]}'") from None
    if sum_line is None:
        raise Unreadable(f"{path}: no CHECKSUM line; write the table again with 'table'")
    if sum_line != checksum(lines):
        raise Unreadable(f"{path}: the checksum does not match the lines; the table was edited "
                         "by hand or damaged, write it again with 'table'")
    if None in (table["macro"], table["origin"], table["size"]):
        raise Unreadable(f"{path}: MACRO, ORIGIN or SIZE missing")
    if not table["pins"]:
        raise Unreadable(f"{path}: no PIN")
    if sorted(table["edges"]) != sorted(EDGES):
        raise Unreadable(f"{path}: not every EDGE listed")
    signal = sum(1 for value in table["pins"].values() if "shapes" in value)
    if counts != (len(table["pins"]), signal, len(table["pins"]) - signal):
        raise Unreadable(f"{path}: PINS {counts} does not match the PIN lines")
    for name, value in table["pins"].items():
        if not value.get("shapes", True) or not value.get("supply", True):
            raise Unreadable(f"{path}: PIN {name} has no shapes")
    # The edges are a function of the shapes: they must follow from them
    edges = {edge: list(pins) for edge, pins in table["edges"].items()}
    stated = {name: value.get("edge") for name, value in table["pins"].items()}
    if edges_of(table) != edges or any(value.get("edge") != stated[name] for name, value in table["pins"].items()):
        raise Unreadable(f"{path}: the EDGE lists do not follow from the pin shapes")
    return table


# ======================================================================
# Comparison
# ======================================================================

def layers_of(pin):
    if "shapes" in pin:
        return sorted({text.split()[1] for text in pin["shapes"]})
    return sorted(pin["supply"])


def without_layer(texts):
    """Shapes with the layer word put to '-'."""
    return [" ".join([text.split()[0], "-"] + text.split()[2:]) for text in texts]


def shift(before, after):
    """dx dy of a pin whose shapes all moved by one offset, else None."""
    if len(before) != len(after):
        return None
    offsets = set()
    for old, new in zip(sorted(before, key=shape_key), sorted(after, key=shape_key)):
        old, new = old.split(), new.split()
        if old[:2] != new[:2] or len(old) != len(new):
            return None
        old_points = shape_points(old[2:])
        new_points = shape_points(new[2:])
        offsets |= {(b[0] - a[0], b[1] - a[1]) for a, b in zip(old_points, new_points)}
    return offsets.pop() if len(offsets) == 1 else None


def compare(old, new):
    """Differences of table 'new' (from the LEF) against 'old' (the table
    file), as (kind, text)."""
    differences = []
    if old["macro"] != new["macro"]:
        differences.append(("outline", f"MACRO {old['macro']} in the table, {new['macro']} in the LEF"))
    for key in ("origin", "size"):
        if old[key] != new[key]:
            differences.append(("outline", f"{key.upper()} {old[key]} in the table, {new[key]} in the LEF"))
    for name in sorted(set(old["pins"]) - set(new["pins"]), key=pin_key):
        differences.append(("pin missing", f"{name}: in the table, not in the LEF"))
    for name in sorted(set(new["pins"]) - set(old["pins"]), key=pin_key):
        differences.append(("pin added", f"{name}: in the LEF, not in the table"))
    for name in sorted(set(old["pins"]) & set(new["pins"]), key=pin_key):
        before, after = old["pins"][name], new["pins"][name]
        if before["direction"] != after["direction"]:
            differences.append(("direction", f"{name}: {before['direction']} in the table, "
                                              f"{after['direction']} in the LEF"))
        if before["use"] != after["use"]:
            differences.append(("use", f"{name}: USE {before['use']} in the table, {after['use']} in the LEF"))
            continue
        if layers_of(before) != layers_of(after):
            differences.append(("layer", f"{name}: {', '.join(layers_of(before))} in the table, "
                                          f"{', '.join(layers_of(after))} in the LEF"))
        if "shapes" in before:
            if before["edge"] != after["edge"]:
                differences.append(("moved", f"{name}: from the {before['edge']} edge to the {after['edge']} edge"))
            # Coordinates are compared apart from the layer, which has its own line
            was, now = without_layer(before["shapes"]), without_layer(after["shapes"])
            if sorted(was) != sorted(now):
                offset = shift(was, now)
                if offset:
                    detail = f"by dx {fixed(offset[0])} dy {fixed(offset[1])} um"
                else:
                    detail = f"shapes {'; '.join(before['shapes'])} in the table, {'; '.join(after['shapes'])} in the LEF"
                differences.append(("moved", f"{name}: {detail}"))
        else:
            for layer in sorted(set(before["supply"]) & set(after["supply"])):
                was, now = before["supply"][layer], after["supply"][layer]
                if was != now:
                    parts = [f"{key} {was[key]} against {now[key]}" for key in ("count", "bbox", "digest")
                             if was[key] != now[key]]
                    differences.append(("moved", f"{name} on {layer}: shapes differ: {', '.join(parts)}"))
    for edge in EDGES:
        common = set(name for name, _ in old["edges"][edge]) & set(name for name, _ in new["edges"][edge])
        before = [name for name, _ in old["edges"][edge] if name in common]
        after = [name for name, _ in new["edges"][edge] if name in common]
        if before != after:
            first = next(index for index, (a, b) in enumerate(zip(before, after)) if a != b)
            last = max(index for index, (a, b) in enumerate(zip(before, after)) if a != b)
            span = lambda names: " ".join(names[first:last + 1][:8]) + (" ..." if last - first >= 8 else "")
            differences.append(("edge order", f"{edge}: places {first + 1} to {last + 1} of the pins on "
                                               f"the edge in both: {span(before)} in the table, "
                                               f"{span(after)} in the LEF"))
    return differences


def counts_line(table):
    return ", ".join(f"{edge} {len(table['edges'][edge])}" for edge in EDGES)


def run_compare(pins, lef, report, macro=None):
    """Writes the report; returns the exit status."""
    lines = [f"Pins and outline of {lef}", f"against the table {pins}", ""]
    try:
        old = read_table(pins)
        new = model_of(read_lef(lef, macro or None))
    except Unreadable as error:
        lines += [f"ERROR {error}", "", "FAIL cannot compare: a file is missing or cannot be read"]
        return finish(report, lines, 2)
    rows = [("", "Table", "LEF"),
            ("MACRO", old["macro"], new["macro"]),
            ("ORIGIN", old["origin"], new["origin"]),
            ("SIZE", old["size"], new["size"]),
            ("Pins", str(len(old["pins"])), str(len(new["pins"]))),
            ("Edges", counts_line(old), counts_line(new)),
            ("MD5", "", hashlib.md5(Path(lef).read_bytes()).hexdigest())]
    width = max(len(row[1]) for row in rows)
    lines += [f"{label:<8}  {before:<{width}}  {after}".rstrip() for label, before, after in rows] + [""]
    differences = compare(old, new)
    if differences:
        lines.append("Differences")
        lines += [f"  {kind:<12} {text}" for kind, text in differences]
        lines += ["", f"FAIL {len(differences)} differences"]
        return finish(report, lines, 1)
    lines.append("PASS pins and outline equal")
    return finish(report, lines, 0)


def finish(report, lines, status):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report:
        report = Path(report)
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(text)
    return status


def run_table(lef, out, macro=None, release="1.3", notes=()):
    out = Path(out)
    try:
        table = model_of(read_lef(lef, macro or None))
        write_table(table, out, lef, release, list(notes))
        back = read_table(out)
    except Unreadable as error:
        print(f"lef_pins: {error}", file=sys.stderr)
        return 2
    # The table read back must be the table written
    if compare(back, table) or back["edges"] != table["edges"]:
        print(f"lef_pins: {out} does not read back as written", file=sys.stderr)
        return 2
    signal = sum(1 for pin in table["pins"].values() if "shapes" in pin)
    print(f"{out}: MACRO {table['macro']}, SIZE {table['size']}, {len(table['pins'])} pins "
          f"({signal} signal), edges {counts_line(table)}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the table of a LEF")
    table.add_argument("lef", type=Path)
    table.add_argument("--out", required=True, type=Path)
    table.add_argument("--macro", help="the MACRO to read, if the LEF holds more than one")
    table.add_argument("--release", default="1.3", help="release named in the banner (1.3)")
    table.add_argument("--note", action="append", default=[], help="a line for the banner")
    check = commands.add_parser("compare", help="compare a LEF with a table")
    check.add_argument("--pins", required=True, type=Path, help="table written by 'table'")
    check.add_argument("--lef", required=True, type=Path)
    check.add_argument("--report", required=True, type=Path)
    check.add_argument("--macro")
    args = parser.parse_args(argv)
    if args.command == "table":
        return run_table(args.lef, args.out, args.macro, args.release, args.note)
    return run_compare(args.pins, args.lef, args.report, args.macro)


if __name__ == "__main__":
    sys.exit(main())
