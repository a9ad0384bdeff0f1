# ======================================================================
# move_lef_pin.py
# Deliberate test bug: one LEF pin moved along its edge
# ======================================================================

# Writes a copy of the block's LEF with the shapes of one signal pin moved
# along the edge they lie on by dx um (up on the west and east edges, to
# the east on the north and south edges), which the pin comparison
# (scripts/lef_pins.py compare) must fail on. The copy is never handed
# off.
#
#     python3 tests/faults/move_lef_pin.py LEF OUT [--pin res_valid] [--dx 0.216]

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

RECT = re.compile(r"(RECT\s+(?:MASK\s+\d+\s+)?)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*;)")


def moved(word, dx):
    """A coordinate moved by dx, with as many decimals as it had or as dx has."""
    value = Decimal(word) + dx
    places = max(-Decimal(word).as_tuple().exponent, -dx.as_tuple().exponent, 0)
    return f"{value:.{places}f}"


def move_pin(text, pin="res_valid", dx="0.216"):
    """The LEF text with the RECTs of one signal pin moved along its
    edge, and the edge's name."""
    dx = Decimal(str(dx))
    section = re.compile(rf"^[ \t]*PIN {re.escape(pin)}[ \t]*\n.*?^[ \t]*END {re.escape(pin)}[ \t]*$", re.M | re.S)
    found = section.search(text)
    if not found:
        raise ValueError(f"no pin {pin}")
    body = found.group(0)
    if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
        raise ValueError(f"pin {pin} is a supply pin")
    if re.search(r"^\s*(POLYGON|VIA)\b", body, re.M):
        raise ValueError(f"pin {pin} has shapes other than RECT")
    rects = RECT.findall(body)
    if not rects or dx == 0:
        raise ValueError(f"pin {pin} has no RECT to move" if not rects else "dx is 0")

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    ox, oy = (Decimal(origin.group(1)), Decimal(origin.group(2))) if origin else (Decimal(0), Decimal(0))
    x0, y0 = -ox, -oy
    x1, y1 = x0 + Decimal(size.group(1)), y0 + Decimal(size.group(2))
    xs = [Decimal(rect[i]) for rect in rects for i in (1, 5)]
    ys = [Decimal(rect[i]) for rect in rects for i in (3, 7)]
    distance = {"west": min(xs) - x0, "east": x1 - max(xs), "north": y1 - max(ys), "south": min(ys) - y0}
    edge = min(("west", "east", "north", "south"), key=lambda name: distance[name])
    along_y = edge in ("west", "east")

    def shifted(match):
        parts = list(match.groups())
        for index in ((3, 7) if along_y else (1, 5)):
            parts[index] = moved(parts[index], dx)
        return "".join(parts)

    return text[:found.start()] + RECT.sub(shifted, body) + text[found.end():], edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--pin", default="res_valid")
    parser.add_argument("--dx", default="0.216", help="um along the edge")
    args = parser.parse_args()

    try:
        text, edge = move_pin(args.lef.read_text(), args.pin, args.dx)
    except ValueError as error:
        sys.exit(f"{args.lef}: {error}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"{args.out}: {args.pin} moved {args.dx} um along the {edge} edge")


if __name__ == "__main__":
    main()
