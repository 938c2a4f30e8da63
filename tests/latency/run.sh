#!/bin/sh
# Spine latency test on the workload case; prints one line per check and "N passed, N failed"
# usage: tests/latency/run.sh [cycles]   (ROOT, WORK and DESIGN, a design file, may be set)

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
HERE=$(cd "$(dirname "$0")" && pwd)
WORK=${WORK:-$ROOT/build/verif/latency}
DESIGN=${DESIGN:-designs/uac.json}
CYCLES=${1:-30000}
STIMULUS=$ROOT/tests/cases/workload.in.hex
MODELS="$ROOT/tb/models/fakeram_256x128.v $ROOT/tb/models/ICGx1_ASAP7_75t_R.v"

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $STIMULUS $MODELS $ROOT/$DESIGN $HERE/uac_latency_tb.sv $HERE/latency.py; do
  [ -f "$file" ] || fail "missing $file"
done

# RTL in the order of designs/uac.json, globs sorted as in the Makefile
RTL=$(cd "$ROOT" && DESIGN=$DESIGN python3 -c '
import glob, json, os
for pattern in json.load(open(os.environ["DESIGN"]))["files"]:
    print(" ".join(sorted(glob.glob(pattern))))
') || fail "cannot read the file list of $DESIGN"

mkdir -p "$WORK"
cd "$ROOT" || fail "no $ROOT"

if ! timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module uac_latency_tb -Mdir "$WORK/obj" -o uac_latency_tb \
    $RTL $MODELS "$HERE/uac_latency_tb.sv" > "$WORK/build.log" 2>&1; then
  fail "build, see $WORK/build.log"
fi

rm -f "$WORK/latency.log"
if ! timeout 600 "$WORK/obj/uac_latency_tb" +stim="$STIMULUS" +log="$WORK/latency.log" +cycles="$CYCLES" \
    > "$WORK/sim.log" 2>&1; then
  fail "simulation, see $WORK/sim.log"
fi

python3 "$HERE/latency.py" "$WORK/latency.log"
