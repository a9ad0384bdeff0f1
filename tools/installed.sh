#!/usr/bin/env bash
# ======================================================================
# installed.sh
# Checks that the machine's flow tools are present
# ======================================================================

set -euo pipefail

# installed with the machine, not by the project
for tool in gatesyn laypnr poppy eqcheck verilator openroad signoff; do
    command -v "$tool" > /dev/null || { echo "$tool is not installed"; exit 1; }
done
