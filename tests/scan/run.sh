#!/bin/sh
# Scan shift test on the layout netlists; prints one line per chain and "N passed, N failed"
# usage: tests/scan/run.sh [--slice-only] [--slice-netlist FILE] [--top-netlist FILE] [SLICE_ODB] [TOP_ODB]

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
HERE=$(cd "$(dirname "$0")" && pwd)
PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
SLICE_BASE=$ROOT/build/flow/uac_slice/results/asap7/uac_slice/base
TOP_BASE=$ROOT/build/flow/uac/results/asap7/uac/base
SRAM_MODEL=$ROOT/tb/models/fakeram_256x128.v

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

latest() {
  if [ -f "$1/6_final.odb" ]; then echo "$1/6_final.odb"; else echo "$1/3_place.odb"; fi
}

# stitch report beside the results folder of a database; the ECO variants
# (base_eco, and eco of release 1.3) keep the chains of base
report_of() {
  local report
  report="$(dirname "$1" | sed 's|/results/|/reports/|')/scan_chains.txt"
  if [ ! -f "$report" ]; then
    report=$(echo "$report" | sed 's|/[a-z]*_\{0,1\}eco/scan_chains.txt$|/base/scan_chains.txt|')
  fi
  echo "$report"
}

elapsed() {
  echo "$(($(date +%s) - START)) s"
}

SLICE_ONLY=0
SLICE_NETLIST=
TOP_NETLIST=
SLICE_ODB=
TOP_ODB=
while [ $# -gt 0 ]; do
  case $1 in
    --slice-only) SLICE_ONLY=1 ;;
    --slice-netlist) SLICE_NETLIST=$2; shift ;;
    --top-netlist) TOP_NETLIST=$2; shift ;;
    -*) fail "unknown option $1" ;;
    *) if [ -z "$SLICE_ODB" ]; then SLICE_ODB=$1; elif [ -z "$TOP_ODB" ]; then TOP_ODB=$1; else fail "too many arguments"; fi ;;
  esac
  shift
done
SLICE_ODB=${SLICE_ODB:-$(latest "$SLICE_BASE")}
TOP_ODB=${TOP_ODB:-$(latest "$TOP_BASE")}
SLICE_REPORT=${SLICE_REPORT:-$(report_of "$SLICE_ODB")}
TOP_REPORT=${TOP_REPORT:-$(report_of "$TOP_ODB")}
if [ $SLICE_ONLY = 1 ]; then
  WORK=${WORK:-$ROOT/build/scan/slice}
else
  WORK=${WORK:-$ROOT/build/scan/top}
fi
START=$(date +%s)

for tool in openroad yosys verilator python3 timeout sha256sum; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$SLICE_REPORT" "$SRAM_MODEL" "$HERE/scan_tb.sv" "$HERE/scan_chains.py" "$HERE/write_netlist.tcl"; do
  [ -f "$file" ] || fail "missing $file"
done
[ $SLICE_ONLY = 1 ] || [ -f "$TOP_REPORT" ] || fail "missing $TOP_REPORT"

mkdir -p "$WORK"
rm -f "$WORK/response.hex" "$WORK/expected.json" "$WORK/stimulus.hex"

# netlists
# The flow may rewrite a database while we read it, so a copy is taken and compared.
write_netlist() {
  [ -f "$1" ] || fail "missing $1"
  copy=$WORK/$(basename "$2" .v).odb
  cp "$1" "$copy" || fail "cannot copy $1"
  sum=$(sha256sum "$copy" | cut -c1-12)
  [ "$(sha256sum "$1" | cut -c1-12)" = "$sum" ] || fail "$1 changed while it was copied"
  echo "netlist $2 from $1 (sha256 $sum, $(date -r "$1" '+%Y-%m-%d %H:%M'))"
  if ! SCAN_ODB=$copy SCAN_NETLIST=$2 timeout 900 openroad -no_init -no_splash -threads 2 -exit \
      "$HERE/write_netlist.tcl" > "$2.log" 2>&1 || [ ! -s "$2" ]; then
    fail "netlist from $1, see $2.log"
  fi
}

if [ -z "$SLICE_NETLIST" ]; then
  SLICE_NETLIST=$WORK/uac_slice.v
  write_netlist "$SLICE_ODB" "$SLICE_NETLIST"
fi
[ -f "$SLICE_NETLIST" ] || fail "missing $SLICE_NETLIST"
NETLISTS=$SLICE_NETLIST
DEFINES=-DSLICE_ONLY
HIERARCHY=
if [ $SLICE_ONLY = 0 ]; then
  if [ -z "$TOP_NETLIST" ]; then
    TOP_NETLIST=$WORK/uac.v
    write_netlist "$TOP_ODB" "$TOP_NETLIST"
  fi
  [ -f "$TOP_NETLIST" ] || fail "missing $TOP_NETLIST"
  NETLISTS="$NETLISTS $TOP_NETLIST"
  DEFINES=
  HIERARCHY="--hierarchical $HERE/scan.vlt"
fi
cp "$SLICE_REPORT" "$WORK/uac_slice_chains.txt" || fail "cannot copy $SLICE_REPORT"
echo "stitch report $SLICE_REPORT ($(date -r "$SLICE_REPORT" '+%Y-%m-%d %H:%M'))"
CHAIN_ARGS="--slice-netlist $SLICE_NETLIST --slice-report $WORK/uac_slice_chains.txt"
if [ $SLICE_ONLY = 0 ]; then
  cp "$TOP_REPORT" "$WORK/uac_chains.txt" || fail "cannot copy $TOP_REPORT"
  echo "stitch report $TOP_REPORT ($(date -r "$TOP_REPORT" '+%Y-%m-%d %H:%M'))"
  CHAIN_ARGS="$CHAIN_ARGS --top-netlist $TOP_NETLIST --top-report $WORK/uac_chains.txt"
fi

# trace, models and stimulus
python3 "$HERE/scan_chains.py" prepare --work "$WORK" --platform "$PLATFORM" $CHAIN_ARGS > "$WORK/prepare.log" 2>&1
status=$?
cat "$WORK/prepare.log"
[ $status = 0 ] || fail "trace or models, see $WORK/prepare.log"
CYCLES=$(sed -n 's/^CYCLES=//p' "$WORK/prepare.log")
echo "trace and models ready after $(elapsed)"

# bench
rm -rf "$WORK/obj"
if ! timeout 2400 verilator --binary --timing --threads 1 -j 2 --build-jobs 2 $HIERARCHY \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $DEFINES -GCYCLES="$CYCLES" --top-module scan_tb \
    -Mdir "$WORK/obj" -o scan_tb \
    "$WORK/cells.v" "$SRAM_MODEL" $NETLISTS "$HERE/scan_tb.sv" > "$WORK/build.log" 2>&1; then
  fail "build, see $WORK/build.log"
fi
echo "bench built after $(elapsed)"

if ! timeout 900 "$WORK/obj/scan_tb" +stimulus="$WORK/stimulus.hex" +response="$WORK/response.hex" \
    > "$WORK/sim.log" 2>&1; then
  fail "simulation, see $WORK/sim.log"
fi
grep '^shifted' "$WORK/sim.log"

python3 "$HERE/scan_chains.py" check --work "$WORK"
status=$?
echo "run time $(elapsed)"
exit $status
