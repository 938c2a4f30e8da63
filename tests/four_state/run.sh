#!/bin/sh
# Four-state run in Icarus Verilog; prints one line per check and "N passed, N failed"
# usage: [DESIGN=designs/uac_eco.json] tests/four_state/run.sh [cycles] [cases...]
# (designs/uac.json by default; ROOT and WORK may be set to test another copy)

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
HERE=$(cd "$(dirname "$0")" && pwd)
DESIGN=${DESIGN:-designs/uac.json}
WORK=${WORK:-$ROOT/build/verif/four_state/$(basename "$DESIGN" .json)}
CYCLES=${1:-6000}
[ $# -gt 0 ] && shift
CASES=${*:-config errors}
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

for tool in iverilog vvp python3 timeout; do
  if ! command -v $tool > /dev/null; then
    result 1 "$tool not found"
    finish
  fi
done
cd "$ROOT" || exit 1
for file in $MODELS $DESIGN $HERE/uac_four_state_tb.sv; do
  if [ ! -f "$file" ]; then
    result 1 "missing $file"
    finish
  fi
done

# RTL in the order of the design file
if ! RTL=$(python3 tests/design_sources.py "$DESIGN" 2>&1); then
  result 1 "file list of $DESIGN: $RTL"
  finish
fi

mkdir -p "$WORK"

# Icarus warns that it makes some always_comb blocks sensitive to whole vectors. That only
# costs speed, so those lines are left out of the printed errors.
timeout 600 iverilog -g2012 -s uac_four_state_tb -o "$WORK/uac_four_state.vvp" \
  $RTL $MODELS "$HERE/uac_four_state_tb.sv" > "$WORK/build.log" 2>&1
status=$?
if [ $status != 0 ]; then
  first=$(grep -v "sorry: constant selects" "$WORK/build.log" | grep -m1 -i "error\|sorry\|syntax")
  result 1 "Icarus build, first error: ${first:-exit $status, see $WORK/build.log}"
  finish
fi
result 0 "Icarus build of the RTL of $DESIGN, uac_slice_section from $(echo $RTL | tr ' ' '\n' | grep '/uac_slice_section\.sv$'), $(grep -c 'sorry: constant selects' "$WORK/build.log") whole-vector sensitivity notes"

for case in $CASES; do
  stimulus=$ROOT/tests/cases/$case.in.hex
  if [ ! -f "$stimulus" ]; then
    result 1 "$case: missing $stimulus"
    continue
  fi
  log=$WORK/$case.log
  timeout 900 vvp -n "$WORK/uac_four_state.vvp" +stim="$stimulus" +cycles="$CYCLES" > "$log" 2>&1
  status=$?
  grep "^X after" "$log" | head -5 | sed 's/^/  /'
  line=$(grep "^RESULT" "$log")
  if [ $status != 0 ] || [ -z "$line" ]; then
    result 1 "$case: simulation ended without a result (exit $status), see $log"
    continue
  fi
  set -- $line
  checked=$5
  transfers=$7
  control=$9
  data=${11}
  text="$case, $CYCLES cycles: $checked cycles checked after the fifth reset edge, $transfers transfers"
  if [ "$control" != 0 ] || [ "$data" != 0 ] || [ "$transfers" = 0 ]; then
    result 1 "$text, $control cycles with X or Z on a control output, $data valid beats with X in out_data"
  else
    result 0 "$text, no X or Z on out_valid, out_keep, out_last, scan_out, none in out_data"
  fi
done

finish
