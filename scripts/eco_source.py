#!/usr/bin/env python3
# ======================================================================
# eco_source.py
# Patched copy of the sources for the metal-only change of release 1.3
# ======================================================================
"""Copy rtl/, tb/ and design.json into a build folder, apply the patches
under eco/ to the copy, and write the copy's design.json with its paths.

The committed sources of release 1.2 are never changed. Each patch is a
unified diff with paths a/rtl/... and b/rtl/... (or tb/...), applied with
patch -p1 inside the copy; a patch that does not apply cleanly stops the
build.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("patches", nargs="+", help="patches, applied in the order given")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)

    for patch in args.patches:
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out), "-i", str(Path(patch).resolve())],
            capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_source: {patch} does not apply cleanly to the copy")
        rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
        if rejects:
            sys.exit(f"eco_source: {patch} left {rejects[0]}")

    # The copy's paths count from the project's root, as design.json's do
    design = json.loads(Path("design.json").read_text())
    prefix = out.as_posix().rstrip("/") + "/"

    def moved(path):
        return prefix + path if path.split("/")[0] in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    for path in design["files"] + design["bench"]["files"]:
        if not Path(path).is_file():
            sys.exit(f"eco_source: {path} is missing from the copy")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {len(args.patches)} patches applied to {out}")


if __name__ == "__main__":
    main()
