#!/usr/bin/env python3
# ======================================================================
# compare_views.py
# Views that a metal-only change must leave unchanged
# ======================================================================
"""Compare hand-off views of two releases. Each name given with --same is
a view that the top level keeps. Written again from the changed layout, it
must hold the same lines as the earlier release's, in any order, and an
SDC may differ only in the register that its port delays refer to
(-reference_pin), which the constraints pick among registers of equal
clock arrival. With --keep-old the earlier release's file then replaces
the new one, so that the hand-off carries it with the same MD5. The other
views are listed with both checksums."""

import re

import argparse
import hashlib
import sys
from pathlib import Path


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def normalized(path):
    """Lines in order, with the SDC's reference pins left out."""
    return sorted(REFERENCE.sub("-reference_pin REGISTER", line) for line in path.read_text().splitlines())


def references(old, new):
    before = sorted(set(REFERENCE.findall(old.read_text())))
    after = sorted(set(REFERENCE.findall(new.read_text())))
    if before == after:
        return ""
    return f" (reference pins {', '.join(before)} against {', '.join(after)})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, type=Path, help="views of the earlier release")
    parser.add_argument("--new", required=True, type=Path, help="views of this release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--same", nargs="+", required=True, help="suffixes: lef, func.sdc, ...")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--keep-old", action="store_true", help="put the earlier file in place of an equivalent new one")
    args = parser.parse_args()

    lines = [f"Views of {args.new} against {args.old}", "",
             f"{'View':<28}  {'MD5 earlier':<32}  {'MD5 this':<32}  Result"]
    failed = 0
    kept = {f"{args.top}.{suffix}" if suffix == "lef" else f"{args.top}_{suffix}" for suffix in args.same}
    names = sorted({path.name for path in args.new.iterdir() if path.is_file()} | kept)
    for name in names:
        old, new = args.old / name, args.new / name
        if not old.is_file() or not new.is_file():
            if name in kept:
                lines.append(f"{name:<28}  {'missing' if not old.is_file() else md5(old):<32}  "
                             f"{'missing' if not new.is_file() else md5(new):<32}  FAIL missing")
                failed += 1
            continue
        before, after = md5(old), md5(new)
        if name in kept:
            if before == after:
                result = "same"
            elif normalized(old) == normalized(new):
                result = "same lines" + references(old, new)
                if args.keep_old:
                    new.write_bytes(old.read_bytes())
                    result += ", earlier file kept"
            else:
                result = "FAIL differs"
                failed += 1
        else:
            result = "same" if before == after else "new"
        lines.append(f"{name:<28}  {before:<32}  {after:<32}  {result}")
    lines += ["", f"{len(kept)} views must be kept, {failed} failed"]
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
