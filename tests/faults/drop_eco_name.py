#!/usr/bin/env python3
# ======================================================================
# drop_eco_name.py
# Fault: the ECO's last swept gate left off its list
# ======================================================================

import sys
from pathlib import Path

path = Path(sys.argv[1])
lines = path.read_text().splitlines()
swept = [index for index, line in enumerate(lines) if line.startswith("swept ")]
if not swept:
    sys.exit(f"drop_eco_name: {path} lists no swept gate")
print(f"drop_eco_name: {lines[swept[-1]]} dropped from {path}")
del lines[swept[-1]]
path.write_text("\n".join(lines) + "\n")
