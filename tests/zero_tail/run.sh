#!/bin/sh
# Top-level bench on the zero_tail case; prints one line per check and "N passed, N failed"
# usage: [DESIGN=designs/uac_eco.json] [BAD=early_end|reads_last_stuck] tests/zero_tail/run.sh [case ...]
# (zero_tail by default, designs/uac.json by default; ROOT and WORK may be set)

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
HERE=$(cd "$(dirname "$0")" && pwd)
DESIGN=${DESIGN:-designs/uac.json}
WORK=${WORK:-$ROOT/build/h-zero/$(basename "$DESIGN" .json)}
BAD=${BAD:-}
CASES=${*:-zero_tail}
MODELS="$ROOT/tb/models/fakeram_256x128.v $ROOT/tb/models/ICGx1_ASAP7_75t_R.v"
PROBE=$HERE/uac_zero_tail_probe.sv
passed=0
failed=0

# out_ready for the held pair of the zero_tail case, where the design file does not list the case
ZERO_TAIL_READY="+ready=hold +hold_cycles=2000"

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

case $BAD in
  "" | early_end | reads_last_stuck) ;;
  *)
    result 1 "unknown bad input $BAD"
    finish
    ;;
esac
for tool in verilator make python3 timeout patch; do
  if ! command -v $tool > /dev/null; then
    result 1 "$tool not found"
    finish
  fi
done
cd "$ROOT" || exit 1
for file in $MODELS $PROBE $HERE/early_end.patch $HERE/reads_last_stuck.patch $DESIGN; do
  if [ ! -f "$file" ]; then
    result 1 "missing $file"
    finish
  fi
done
for case in $CASES; do
  for file in tests/cases/$case.in.hex tests/cases/$case.exp.hex; do
    if [ ! -f "$file" ]; then
      result 1 "missing $file"
      finish
    fi
  done
done

# RTL and bench in the order of the design file
if ! SOURCES=$(python3 tests/design_sources.py "$DESIGN" --bench 2>&1); then
  result 1 "sources of $DESIGN: $SOURCES"
  finish
fi
result 0 "sources of $DESIGN, $(echo $SOURCES | wc -w) files, uac_slice_section from $(echo $SOURCES | tr ' ' '\n' | grep '/uac_slice_section\.sv$')"

mkdir -p "$WORK"

# Bad inputs: early_end ends PAYLOAD on the word count alone, as a fix that did not wait
# for the group's reads would; reads_last_stuck holds the fix's reads_last at 0, so that
# PAYLOAD ends a cycle late on every group without the fault.
folder=$WORK
if [ -n "$BAD" ]; then
  folder=$WORK/$BAD
  section=$(echo $SOURCES | tr ' ' '\n' | grep '/uac_slice_section\.sv$')
  mkdir -p "$folder"
  if ! patch --quiet --forward -r - -o - "$section" "$HERE/$BAD.patch" < /dev/null \
      > "$folder/uac_slice_section.sv" 2> "$folder/patch.log"; then
    result 1 "$BAD.patch does not apply to $section: $(head -n 1 "$folder/patch.log")"
    finish
  fi
  SOURCES=$(echo "$SOURCES" | sed "s|$section|$folder/uac_slice_section.sv|")
fi

# bench build, with the Verilator options of sign-off and the probe bound into every slice
start=$(date +%s)
timeout 1800 verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module uac_tb -Mdir "$folder/obj" -o uac_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $MODELS $SOURCES "$PROBE" > "$folder/build.log" 2>&1
status=$?
if [ $status != 0 ]; then
  first=$(grep -m1 "%Error" "$folder/build.log")
  result 1 "Verilator build of the bench, first error: ${first:-exit $status, see $folder/build.log}"
  finish
fi
result 0 "Verilator build of the bench, Verilator $(verilator --version | cut -d' ' -f2), $(($(date +%s) - start)) s"

# runs, with the plusargs that the design file gives the case
for case in $CASES; do
  log=$WORK/$case.log
  [ -n "$BAD" ] && log=$WORK/$case.$BAD.log
  plusargs=$(python3 -c '
import json, sys
runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
print(next((run for run in runs if run.split()[0] == "+case=" + sys.argv[2]), ""))
' "$DESIGN" "$case")
  if [ -z "$plusargs" ]; then
    plusargs="+case=$case"
    [ "$case" = zero_tail ] && plusargs="$plusargs $ZERO_TAIL_READY"
  fi
  timeout 900 "$folder/obj/uac_tb" +verilator+seed+1 $plusargs > "$log" 2>&1
  status=$?
  summary=$(grep -m1 "^SUMMARY case $case: " "$log" | sed "s/^SUMMARY case $case: //")
  verdicts=$(grep -c "^BENCH " "$log")
  if [ $status = 0 ] && [ "$verdicts" = 1 ] && grep -qx "BENCH PASS" "$log" && [ -n "$summary" ]; then
    result 0 "$case ($plusargs): $summary"
  else
    result 1 "$case ($plusargs): ${summary:-no summary line}, exit $status, see ${log#$ROOT/}"
    grep "^ERROR" "$log" | head -n 12 | sed "s/^/  /"
  fi

  # The held pair must meet its window: reads after the last word while the next group's
  # allocation waits for the result buffer.
  if [ "$case" = zero_tail ]; then
    grep "^TAIL " "$log" | sed "s/^TAIL uac_tb\.dut\./  /; s/\.u_backend\.u_section\.u_zero_tail//"
    tails=$(grep -c "^TAIL " "$log")
    held=$(grep "^TAIL " "$log" | grep -c "waiting [1-9]")
    if [ "$held" -gt 0 ]; then
      result 0 "zero_tail window: the next allocation waited during the reads after the last word in $held of $tails groups"
    else
      result 1 "zero_tail window: the next allocation never waited during the reads after a last word ($tails groups with reads after it)"
    fi
  fi

  # The end of PAYLOAD, judged by the probe in every slice
  probes=$(grep -c "^ENDS " "$log")
  checked=$(grep "^ENDS " "$log" | awk '{n += $3} END {print n + 0}')
  wrong=$(grep "^ENDS " "$log" | awk '{n += $5 + $7} END {print n + 0}')
  if [ "$probes" = 8 ] && [ "$wrong" = 0 ] && [ "$checked" -gt 0 ]; then
    result 0 "$case end of PAYLOAD: $checked groups ended a cycle after their last word and last read, in 8 slices"
  else
    result 1 "$case end of PAYLOAD: $probes of 8 probes reported, $checked ends in time, $wrong late or early"
    grep -E "^(LATE|EARLY) " "$log" | head -n 12 | sed "s/^/  /"
  fi
done

finish
