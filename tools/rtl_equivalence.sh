#!/usr/bin/env bash
# ======================================================================
# rtl_equivalence.sh
# Proof of the RTL in WORK/source against a release's RTL, unit by unit
# ======================================================================
#
# usage: rtl_equivalence.sh WORK
#
# The working tree's design files lie in WORK/source. The proof is cut
# in two parts, which together cover the design:
#   - each unit of UNITS alone, the release's module against the tree's,
#     at each column count of UNIT_COLUMNS;
#   - the top at COLUMNS, with every unit of UNITS a black box on both
#     sides, whose pins are compared.
# An input that the tree's unit has and the release's lacks is held at
# its value from HELD: tied in the unit's netlist, and cut from the
# black box in the top's netlist, where the script checks that the top
# holds the input that drives it at the same value.
#
# Each proof has a folder of its own (WORK/top, WORK/UNIT_COLUMNS) with
# its job, log, report and exit code. WORK/results lists each proof's
# name, eqcheck exit and seconds. The script exits 0 when every proof
# exited 0. With STOP_AT_DIFFERENCE=1 it stops after the first proof
# that exits 1, for a planted fault. The units go first, as they are
# the fast part.
#
# Environment: REPO, RELEASE, TOP, COLUMNS, UNITS, UNIT_COLUMNS, HELD,
# CLOCKS, LIBERTY, MODELS, FILES, THREADS, BUDGET, UNIT_BUDGET,
# MEMORY_BITS, STOP_AT_DIFFERENCE.

set -u -o pipefail

work=$1
tools=$(cd "$(dirname "$0")" && pwd)
: "${STOP_AT_DIFFERENCE:=0}"

fail() { echo "FAIL: $*"; exit 1; }

[ -d "$work/source" ] || fail "no sources in $work/source"
[ -n "$LIBERTY" ] || fail "no standard cells"
for file in $LIBERTY $MODELS "$tools/eqcheck_rtl.yaml.in" "$tools/unit_ports.py"; do
  [ -f "$file" ] || fail "missing $file"
done

liberty_list=$(for file in $LIBERTY; do printf "'%s', " "$file"; done)
liberty_list=${liberty_list%, }

# ----------------------------------------------------------------------
# Release sources
# ----------------------------------------------------------------------

rm -rf "$work/release"
mkdir -p "$work/release"
git -C "$REPO" archive "$RELEASE" rtl design.json | tar -x -C "$work/release" \
  || fail "no sources of $RELEASE"
release_files=$(cd "$work/release" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
[ -n "$release_files" ] || fail "no design files in $RELEASE"

lib_flags=$(for file in $LIBERTY; do printf -- "--lib %s " "$file"; done)

# reference NAME MODULE COLUMNS BOXFLAGS: the release's module as a reference
reference() {
  local dir=$work/$1
  mkdir -p "$dir/in"
  (cd "$work/release" && gatesyn ref --top "$2" -G COLUMNS="$3" $4 $lib_flags \
     --findings "$dir/in/release.findings" -o "$dir/in/release.v" $release_files $MODELS) \
    > "$dir/release.log" 2>&1 \
    || { tail -n 20 "$dir/release.log"; fail "no reference of $2 in $RELEASE"; }
}

# gates NAME MODULE COLUMNS BOXFLAGS: the tree's module in one-bit gates,
# with its clock gates kept
gates() {
  local dir=$work/$1
  (cd "$work/source" && gatesyn -e "read_liberty {$LIBERTY}" \
     "set_memory_limit $MEMORY_BITS" \
     "read_rtl -top $2 -parameter COLUMNS=$3 $4 {$FILES $MODELS}" \
     link_design \
     "set_register_policy keep" \
     "set_thread_count $THREADS" \
     "synthesize -stop_after blast -dump blast=$dir/candidate.raw.gates.v") \
    > "$dir/candidate.log" 2>&1 \
    || { tail -n 20 "$dir/candidate.log"; fail "no gates of $2"; }
  [ -s "$dir/candidate.raw.gates.v" ] || fail "no gates of $2"
}

# job NAME MODULE BUDGET: the job file, with the clocks and held inputs
# that the reference's module has
job() {
  local dir=$work/$1 ports clocks="" constants="" golden_x=free pair name
  ports=$(python3 "$tools/unit_ports.py" ports "$dir/in/release.v" "$2") || fail "no ports of $2"
  for name in $CLOCKS; do
    grep -qx "input $name" <<< "$ports" && clocks="$clocks'$name', "
  done
  [ -n "$clocks" ] || fail "$2 has none of the clocks $CLOCKS"
  for pair in $HELD; do
    name=${pair%%=*}
    grep -qx "input $name" <<< "$ports" && constants="$constants$name: ${pair#*=}, "
  done
  [ -n "$constants" ] && constants="constants: {${constants%, }}"
  grep -q '^x ' "$dir/in/release.findings" && golden_x=dont_care
  sed -e "s|@TOP@|$2|" -e "s|@LIBERTY@|$liberty_list|" -e "s|@CLOCKS@|${clocks%, }|" \
      -e "s|@CONSTANTS@|$constants|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$3|" \
      -e "s|@GOLDEN_X@|$golden_x|" "$tools/eqcheck_rtl.yaml.in" > "$dir/job.yaml"
  echo "$1: golden_x $golden_x, clocks ${clocks%, }${constants:+, $constants}"
}

# prove NAME: runs the job; the checker refuses paths through links, so
# it runs in the real folder
prove() {
  local dir=$work/$1 start status
  start=$(date +%s)
  (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1)
  status=$?
  echo "$1 $status $(( $(date +%s) - start ))" >> "$work/results"
  grep -h 'Verdict:' "$dir/run.log" | sed "s/^.*\] /$1: /"
  echo "$1: eqcheck exit $status after $(( $(date +%s) - start )) s"
  return $status
}

# ----------------------------------------------------------------------
# Inputs of every proof
# ----------------------------------------------------------------------

rm -f "$work/results"
proofs=""
box_flags=""
read_box_flags=""
for unit in $UNITS; do
  box_flags="$box_flags --blackbox $unit"
  read_box_flags="$read_box_flags -blackbox $unit"
done

for unit in $UNITS; do
  for columns in $UNIT_COLUMNS; do
    name=${unit}_$columns
    rm -rf "$work/$name"
    reference "$name" "$unit" "$columns" ""
    gates "$name" "$unit" "$columns" ""
    python3 "$tools/unit_ports.py" tie "$work/$name/in/release.v" "$work/$name/candidate.raw.gates.v" \
      "$work/$name/in/candidate.gates.v" "$unit" $HELD | sed "s/^/$name: /" \
      || fail "ports of $unit"
    job "$name" "$unit" "$UNIT_BUDGET"
    proofs="$proofs $name"
  done
done

rm -rf "$work/top"
mkdir -p "$work/top/in"
reference top "$TOP" "$COLUMNS" "$box_flags"
gates top "$TOP" "$COLUMNS" "$read_box_flags"
netlist=$work/top/candidate.raw.gates.v
for unit in $UNITS; do
  python3 "$tools/unit_ports.py" cut "$work/top/in/release.v.boxes" "$netlist" "$work/top/candidate.$unit.gates.v" \
    "$TOP" "$unit" $HELD | sed "s/^/top: /" || fail "pins of the black box $unit"
  netlist=$work/top/candidate.$unit.gates.v
done
cp "$netlist" "$work/top/in/candidate.gates.v"
job top "$TOP" "$BUDGET"
proofs="$proofs top"

# ----------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------

status=0
for name in $proofs; do
  prove "$name"
  result=$?
  [ $result = 0 ] || status=1
  if [ "$STOP_AT_DIFFERENCE" = 1 ] && [ $result = 1 ]; then
    echo "$name found a difference; the other proofs are not run"
    break
  fi
done
echo "proof  exit  seconds"
cat "$work/results"
exit $status
