#!/bin/sh
# Port-level mutants against the sign-off bench; prints one line per check and "N passed, N failed"
# usage: [DESIGN=designs/uac_eco.json] [CONTROL=0] [JOBS=2] tests/port_mutants/run.sh [mutant ...]
# (every mutant of mutants.txt by default, designs/uac.json by default; ROOT and WORK may be set)
#
# The control build is the design file's RTL: every run of the listed cases must pass on it.
# Each mutant build is the same RTL with one patch applied to a copy of one file: every run of
# the mutant's cases must fail with the bench's own verdict. CONTROL=0 leaves the control
# build out and says so. Each listed run is also made from an all-zero power-up state (its
# +random_start and +verilator+rand+reset+N taken out, +verilator+rand+reset+0 put in) and
# must pass or fail there as well, so that a catch does not rest on the random start state.

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
HERE=$(cd "$(dirname "$0")" && pwd)
DESIGN=${DESIGN:-designs/uac.json}
WORK=${WORK:-$ROOT/build/port-mutants/$(basename "$DESIGN" .json)}
CONTROL=${CONTROL:-1}
JOBS=${JOBS:-2}
LIST=$HERE/mutants.txt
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

for tool in verilator make python3 timeout patch; do
  if ! command -v $tool > /dev/null; then
    result 1 "$tool not found"
    finish
  fi
done
cd "$ROOT" || exit 1
for file in $MODELS $DESIGN $LIST; do
  if [ ! -f "$file" ]; then
    result 1 "missing $file"
    finish
  fi
done

# mutants asked for, each with its cases
MUTANTS=${*:-$(grep -v '^#' "$LIST" | awk 'NF {print $1}')}
if [ -z "$MUTANTS" ]; then
  result 1 "no mutant in $LIST"
  finish
fi
ALL_CASES=""
for mutant in $MUTANTS; do
  cases=$(grep -v '^#' "$LIST" | awk -v m="$mutant" '$1 == m {for (i = 2; i <= NF; i++) print $i}')
  if [ -z "$cases" ]; then
    result 1 "$mutant is not in $LIST, or lists no case"
    finish
  fi
  if [ ! -f "$HERE/$mutant.patch" ]; then
    result 1 "missing $HERE/$mutant.patch"
    finish
  fi
  for case in $cases; do
    for file in tests/cases/$case.in.hex tests/cases/$case.exp.hex; do
      if [ ! -f "$file" ]; then
        result 1 "missing $file"
        finish
      fi
    done
    case " $ALL_CASES " in
      *" $case "*) ;;
      *) ALL_CASES="$ALL_CASES $case" ;;
    esac
  done
done

# RTL and bench in the order of the design file
if ! SOURCES=$(python3 tests/design_sources.py "$DESIGN" --bench 2>&1); then
  result 1 "sources of $DESIGN: $SOURCES"
  finish
fi
result 0 "sources of $DESIGN, $(echo $SOURCES | wc -w) files"

# the design file's runs of one case, one plusargs line each, and each again from an all-zero
# power-up state
runs_of() {
  python3 -c '
import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if run.split()[0] == "+case=" + sys.argv[2]:
        print(run)
        kept = [arg for arg in run.split() if arg != "+random_start" and not arg.startswith("+verilator+rand+reset+")]
        print(" ".join(kept + ["+verilator+rand+reset+0"]))
' "$DESIGN" "$1"
}

# build DIR SOURCES...: the bench with the Verilator options of sign-off
build() {
  folder=$1
  shift
  mkdir -p "$folder"
  start=$(date +%s)
  timeout 1800 verilator --binary --timing -j "$JOBS" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module uac_tb -Mdir "$folder/obj" -o uac_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $MODELS "$@" > "$folder/build.log" 2>&1
  status=$?
  if [ $status != 0 ]; then
    first=$(grep -m1 "%Error" "$folder/build.log")
    echo "${first:-exit $status, see $folder/build.log}"
    return 1
  fi
  echo "Verilator $(verilator --version | cut -d' ' -f2), $(($(date +%s) - start)) s"
}

# run DIR INDEX PLUSARGS: one run of the bench; sets verdict to pass, fail or none and summary
run() {
  folder=$1
  log=$folder/run$2.log
  timeout 900 "$folder/obj/uac_tb" $3 > "$log" 2>&1
  status=$?
  case_name=$(echo "$3" | cut -d' ' -f1 | sed 's/^+case=//')
  summary=$(grep -m1 "^SUMMARY case $case_name: " "$log" | sed "s/^SUMMARY case $case_name: //")
  verdicts=$(grep -c "^BENCH " "$log")
  if [ $status = 0 ] && [ "$verdicts" = 1 ] && grep -qx "BENCH PASS" "$log"; then
    verdict=pass
  elif [ $status != 124 ] && [ "$verdicts" = 1 ] && grep -qx "BENCH FAIL" "$log" && grep -q "^ERROR" "$log"; then
    verdict=fail
  else
    verdict=none
  fi
  summary="${summary:-no summary line}, exit $status, see ${log#$ROOT/}"
}

# control: every run of the listed cases passes on the design file's RTL
if [ "$CONTROL" = 0 ]; then
  echo "SKIP control build: CONTROL=0, so the runs are not shown to pass on the unchanged RTL here"
else
  if message=$(build "$WORK/control" $SOURCES); then
    result 0 "control build of the bench, $message"
    index=0
    for case in $ALL_CASES; do
      runs_of "$case" > "$WORK/control/runs.txt"
      if [ ! -s "$WORK/control/runs.txt" ]; then
        result 1 "control: $DESIGN has no run of case $case"
        continue
      fi
      while read -r plusargs; do
        index=$((index + 1))
        run "$WORK/control" $index "$plusargs"
        if [ $verdict = pass ]; then
          result 0 "control $plusargs: $summary"
        else
          result 1 "control $plusargs: $summary"
          grep "^ERROR" "$log" | head -n 6 | sed "s/^/  /"
        fi
      done < "$WORK/control/runs.txt"
    done
  else
    result 1 "control build of the bench: $message"
  fi
fi

# mutants: every run of the mutant's cases fails with the bench's verdict
for mutant in $MUTANTS; do
  patchfile=$HERE/$mutant.patch
  folder=$WORK/$mutant
  mkdir -p "$folder"
  target=$(sed -n 's|^+++ b/||p' "$patchfile" | head -n 1)
  if [ -z "$target" ] || ! echo " $SOURCES " | grep -q " $target "; then
    result 1 "$mutant: the patch's file '${target:-none}' is not a source of $DESIGN"
    continue
  fi
  copy=$folder/$(basename "$target")
  if ! patch --quiet --forward -r - -o - "$target" "$patchfile" < /dev/null > "$copy" 2> "$folder/patch.log"; then
    result 1 "$mutant: $mutant.patch does not apply to $target: $(head -n 1 "$folder/patch.log")"
    continue
  fi
  changed=$(diff "$target" "$copy" | grep -c '^[<>]')
  if [ "$changed" != 2 ]; then
    result 1 "$mutant: the patch changes $changed lines of $target, not one"
    continue
  fi
  mutated=$(echo "$SOURCES" | sed "s|$target|$copy|")
  if ! message=$(build "$folder" $mutated); then
    result 1 "$mutant: build of the bench: $message"
    continue
  fi
  result 0 "$mutant: build of the bench with $target patched, $message"
  cases=$(grep -v '^#' "$LIST" | awk -v m="$mutant" '$1 == m {for (i = 2; i <= NF; i++) print $i}')
  index=0
  for case in $cases; do
    runs_of "$case" > "$folder/runs.txt"
    if [ ! -s "$folder/runs.txt" ]; then
      result 1 "$mutant: $DESIGN has no run of case $case"
      continue
    fi
    while read -r plusargs; do
      index=$((index + 1))
      run "$folder" $index "$plusargs"
      if [ $verdict = fail ]; then
        result 0 "$mutant caught by $plusargs: $summary"
        grep "^ERROR" "$log" | head -n 6 | sed "s/^/  /"
      elif [ $verdict = pass ]; then
        result 1 "$mutant survives $plusargs: $summary"
      else
        result 1 "$mutant: $plusargs ended without the bench's verdict: $summary"
      fi
    done < "$folder/runs.txt"
  done
done

finish
