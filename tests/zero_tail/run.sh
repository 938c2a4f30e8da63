#!/bin/sh
# Top-level bench on the zero_tail case; prints one line per check and "N passed, N failed"
# usage: tests/zero_tail/run.sh [case ...]   (zero_tail by default; ROOT and WORK may be set)

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
WORK=${WORK:-$ROOT/build/h-zero}
CASES=${*:-zero_tail}
MODELS="$ROOT/tb/models/fakeram_256x128.v $ROOT/tb/models/ICGx1_ASAP7_75t_R.v"
passed=0
failed=0

result() {
  if [ "$1" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ $failed = 0 ]
  exit
}

for tool in verilator make python3 timeout; do
  if ! command -v $tool > /dev/null; then
    result 1 "$tool not found"
    finish
  fi
done
for file in $MODELS $ROOT/designs/uac.json; do
  if [ ! -f "$file" ]; then
    result 1 "missing $file"
    finish
  fi
done
for case in $CASES; do
  for file in $ROOT/tests/cases/$case.in.hex $ROOT/tests/cases/$case.exp.hex; do
    if [ ! -f "$file" ]; then
      result 1 "missing $file"
      finish
    fi
  done
done

# RTL and bench in the order of designs/uac.json, globs sorted as in the Makefile
if ! SOURCES=$(cd "$ROOT" && python3 -c '
import glob, json
design = json.load(open("designs/uac.json"))
for pattern in design["files"] + design["bench"]["files"]:
    print(" ".join(sorted(glob.glob(pattern))))
'); then
  result 1 "cannot read the file lists of designs/uac.json"
  finish
fi

mkdir -p "$WORK"
cd "$ROOT" || exit 1

# bench build, with the Verilator options of sign-off
start=$(date +%s)
timeout 1800 verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module uac_tb -Mdir "$WORK/obj" -o uac_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $MODELS $SOURCES > "$WORK/build.log" 2>&1
status=$?
if [ $status != 0 ]; then
  first=$(grep -m1 "%Error" "$WORK/build.log")
  result 1 "Verilator build of the bench, first error: ${first:-exit $status, see $WORK/build.log}"
  finish
fi
result 0 "Verilator build of the bench, Verilator $(verilator --version | cut -d' ' -f2), $(($(date +%s) - start)) s"

# runs
for case in $CASES; do
  log=$WORK/$case.log
  timeout 900 "$WORK/obj/uac_tb" +verilator+seed+1 +case=$case > "$log" 2>&1
  status=$?
  summary=$(grep -m1 "^SUMMARY case $case: " "$log" | sed "s/^SUMMARY case $case: //")
  verdicts=$(grep -c "^BENCH " "$log")
  if [ $status = 0 ] && [ "$verdicts" = 1 ] && grep -qx "BENCH PASS" "$log" && [ -n "$summary" ]; then
    result 0 "$case: $summary"
  else
    result 1 "$case: ${summary:-no summary line}, exit $status, see ${log#$ROOT/}"
    grep "^ERROR" "$log" | head -n 12 | sed "s/^/  /"
  fi
done

finish
