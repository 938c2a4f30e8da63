#!/bin/sh
# Section builder waits and waited ring writes, seen inside the RTL; prints one line per check and "N passed, N failed"
# usage: [DESIGN=designs/uac_eco.json] tests/section_waits/run.sh   (designs/uac.json by default; BAD may
# list ready, no_stop, no_head, even_gaps and one of hold_fault, late_fault, low_fault; ROOT and WORK may be set)

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
HERE=$(cd "$(dirname "$0")" && pwd)
DESIGN=${DESIGN:-designs/uac.json}
WORK=${WORK:-$ROOT/build/h-waits/$(basename "$DESIGN" .json)}
BAD=${BAD:-}
MODELS="$ROOT/tb/models/fakeram_256x128.v $ROOT/tb/models/ICGx1_ASAP7_75t_R.v"
ROTATOR=rtl/slice/uac_slice_rotator.sv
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

bad() {
  case " $BAD " in
    *" $1 "*) return 0 ;;
  esac
  return 1
}

for word in $BAD; do
  case $word in
    ready | no_stop | no_head | even_gaps | hold_fault | late_fault | low_fault) ;;
    *)
      result 1 "unknown bad input $word"
      finish
      ;;
  esac
done
for tool in verilator make python3 timeout; do
  if ! command -v $tool > /dev/null; then
    result 1 "$tool not found"
    finish
  fi
done
cd "$ROOT" || exit 1
for file in $MODELS $DESIGN $ROOT/$ROTATOR $HERE/uac_section_waits.sv $HERE/waits.py \
    $HERE/even_gaps.py $HERE/hold_fault.py $ROOT/tests/cases/errors.in.hex $ROOT/tests/cases/errors.exp.hex \
    $ROOT/tests/cases/widths.in.hex $ROOT/tests/cases/widths.exp.hex; do
  if [ ! -f "$file" ]; then
    result 1 "missing $file"
    finish
  fi
done

# RTL and bench in the order of the design file
if ! SOURCES=$(python3 tests/design_sources.py "$DESIGN" --bench 2>&1); then
  result 1 "file lists of $DESIGN: $SOURCES"
  finish
fi

mkdir -p "$WORK"

# Bench as for sign-off with the probes bound in, on two jobs because the machine's other
# cores carry long runs. Arguments: folder, label, sources.
build() {
  start=$(date +%s)
  timeout 1800 verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module uac_tb -Mdir "$1/obj" -o uac_section_waits -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $MODELS $3 "$HERE/uac_section_waits.sv" > "$1/build.log" 2>&1
  status=$?
  if [ $status != 0 ]; then
    first=$(grep -m1 "%Error" "$1/build.log")
    result 1 "$2, first error: ${first:-exit $status, see $1/build.log}"
    finish
  fi
  result 0 "$2, Verilator $(verilator --version | cut -d' ' -f2), $(($(date +%s) - start)) s"
}

build "$WORK" "Verilator build of the bench of $DESIGN with the probes bound into every slice, uac_slice_section from $(echo $SOURCES | tr ' ' '\n' | grep '/uac_slice_section\.sv$')" "$SOURCES"
widths_bench=$WORK/obj/uac_section_waits
faults=0
for fault in hold_fault late_fault low_fault; do
  bad $fault && faults=$((faults + 1))
done
if [ $faults -gt 1 ]; then
  result 1 "only one of hold_fault, late_fault and low_fault can be given"
  finish
fi
for fault in hold_fault late_fault low_fault; do
  bad $fault || continue
  case $fault in
    hold_fault) mode=toggle ;;
    late_fault) mode=late ;;
    low_fault) mode=low ;;
  esac
  mkdir -p "$WORK/$fault"
  if ! python3 "$HERE/hold_fault.py" $mode "$ROTATOR" "$WORK/$fault/uac_slice_rotator.sv" \
      > "$WORK/$fault/patch.log" 2>&1; then
    result 1 "cannot write the rotator with the $mode fault: $(tail -1 "$WORK/$fault/patch.log")"
    finish
  fi
  build "$WORK/$fault" "Verilator build with the $mode fault in the rotator's output word" \
    "$(echo "$SOURCES" | sed "s|$ROTATOR|$WORK/$fault/uac_slice_rotator.sv|")"
  widths_bench=$WORK/$fault/obj/uac_section_waits
done

# Bench runs go on to $finish after $error, so that the final blocks of the probes report.
# Arguments: label, bench, folder holding tests/cases, plusargs.
simulate() {
  log=$WORK/$1.log
  start=$(date +%s)
  (cd "$3" && timeout 900 "$2" +verilator+seed+1 +verilator+error+limit+1000 $4) > "$log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
}

judge() {
  output=$(python3 "$HERE/waits.py" "$1" "$log" "$2" $status $seconds)
  code=$?
  [ -n "$output" ] && echo "$output"
  passed=$((passed + $(printf '%s\n' "$output" | grep -c '^PASS')))
  failed=$((failed + $(printf '%s\n' "$output" | grep -c '^FAIL')))
  if [ $code != 0 ] && ! printf '%s\n' "$output" | grep -q '^FAIL'; then
    result 1 "$2: the log could not be judged (exit $code), see $log"
  fi
}

# errors case, whose limits run stops the egress
plusargs="+case=errors"
bad ready && plusargs="$plusargs +waits_ready_high"
bad no_head && plusargs="$plusargs +waits_without_head"
bad no_stop && plusargs="+case=widths"
simulate errors "$WORK/obj/uac_section_waits" "$ROOT" "$plusargs"
judge waits errors

# widths case
folder=$ROOT
if bad even_gaps; then
  folder=$WORK/even_gaps
  if ! python3 "$HERE/even_gaps.py" "$folder/tests/cases" > "$WORK/even_gaps.log" 2>&1; then
    result 1 "widths: cannot write the case with even gaps, see $WORK/even_gaps.log"
    finish
  fi
fi
simulate widths "$widths_bench" "$folder" "+case=widths"
judge ring widths

finish
