#!/usr/bin/env bash
# Sign-off of both levels from their routed databases, then the project's own checks
# (both sign-off runs write their figures to runs/signoff.csv)
# usage: scripts/signoff.sh [eco|base]   (eco: release 1.3, the section builder's fix; base: release 1.2)
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${SIGNOFF_CORES:-8}"
release="${1:-eco}"
case "$release" in
  eco)
    slice_name=uac_slice_eco
    top_name=uac_eco
    slice_final=build/flow/uac_slice/results/asap7/uac_slice/eco
    top_final=build/flow/uac/results/asap7/uac/eco
    slice_views=build/flow/uac_slice/views/eco
    top_design=designs/uac_eco.json
    flat_target=flat-eco
    clock_variant=eco
    used_list="$slice_final/eco_spares.txt"
    used_spares=(--used "$used_list")
    log=build/own_eco
    ;;
  base)
    slice_name=uac_slice
    top_name=uac
    slice_final=build/flow/uac_slice/results/asap7/uac_slice/base_eco
    top_final=build/flow/uac/results/asap7/uac/base_eco
    slice_views=build/flow/uac_slice/views/base
    top_design=designs/uac.json
    flat_target=flat
    clock_variant=base_eco
    used_list=""
    used_spares=()
    log=build/own
    ;;
  *)
    echo "signoff.sh: release is eco or base, not $release" >&2
    exit 2
    ;;
esac
mkdir -p "$log"
results=()
failed=0

check() {
  local name="$1"
  shift
  "$@" >"$log/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    results+=("pass  $name")
  else
    results+=("FAIL  $name (status $status, $log/$name.log)")
    failed=1
  fi
}

# The command's verdict is its last line, "SIGNOFF PASS NAME: ...". Only
# SIGNOFF PASS is signed off.
verdict() {
  local name="$1"
  local verdict
  verdict=$(tail -n 1 "$log/signoff-$name.log" 2>/dev/null)
  if [[ "$verdict" == "SIGNOFF PASS $name:"* ]]; then
    results+=("pass  signoff $name")
  else
    results+=("FAIL  signoff $name: ${verdict:-no verdict} ($log/signoff-$name.log)")
    failed=1
  fi
}

# The committed bump pattern must be the one the top's floorplan gives.
check bumps-current bash -c "openroad -python -exit scripts/bumps.py \
  build/flow/uac/results/asap7/uac/base/2_floorplan.odb $log/uac_bumps.toml && cmp $log/uac_bumps.toml signoff/uac_bumps.toml"

# The top's levels check reads the partition's finished sign-off run, so the
# partition is signed off first and the top after it; flat timing runs beside
# both at its own two jobs.
make --no-print-directory "$flat_target" >"$log/flat-timing.log" 2>&1 &
flat_run=$!
signoff run "signoff/$slice_name.toml" -j "$cores" --record >"$log/signoff-$slice_name.log" 2>&1
verdict "$slice_name"
signoff run "signoff/$top_name.toml" -j "$cores" --record >"$log/signoff-$top_name.log" 2>&1
verdict "$top_name"
wait $flat_run
flat_status=$?
if [ $flat_status -eq 0 ]; then
  results+=("pass  flat-timing")
else
  results+=("FAIL  flat-timing (status $flat_status, $log/flat-timing.log)")
  failed=1
fi

check floorplan-slice openroad -python -exit scripts/check_floorplan.py "$slice_final/6_final.odb" \
  --synth build/flow/uac_slice/results/asap7/uac_slice/base/1_synth.odb
check floorplan-top openroad -python -exit scripts/check_floorplan.py "$top_final/6_final.odb" \
  --synth build/flow/uac/results/asap7/uac/base/1_synth.odb --lef "$slice_views/uac_slice.lef"
check spares-slice openroad -python -exit scripts/check_spares.py "$slice_final/6_final.odb" "${used_spares[@]}"
check spares-top openroad -python -exit scripts/check_spares.py "$top_final/6_final.odb"
check spares-bad-input bash -c "openroad -python -exit tests/spares/test_check_spares.py $slice_final/6_final.odb $used_list && openroad -python -exit tests/spares/test_check_spares.py $top_final/6_final.odb"
check slvt openroad -python -exit scripts/check_vt.py "$slice_final/6_final.odb" "$top_final/6_final.odb"
check ir-split python3 scripts/check_ir.py --partition "build/signoff/$slice_name" --top "build/signoff/$top_name"
check scan-shift bash tests/scan/run.sh "$slice_final/6_final.odb" "$top_final/6_final.odb"
check bus-layers make --no-print-directory bus-layers BUS_LAYERS_DB="$top_final/6_final.odb" \
  BUS_LAYERS_OUT="$log/bus_layers.rst"
check gds-hierarchy bash -c "\"\${PYTHON_EXE:-python3}\" scripts/check_gds_hierarchy.py $top_final/6_final.gds"
check clock-report make --no-print-directory top-clock-report TOP_CLOCK_STAGE=6_final \
  TOP_CLOCK_VARIANT="$clock_variant" SLICE_VIEWS="$slice_views"
check spine-latency env DESIGN="$top_design" bash tests/latency/run.sh
check four-state env DESIGN="$top_design" bash tests/four_state/run.sh
check section-waits env DESIGN="$top_design" bash tests/section_waits/run.sh
check zero-tail env DESIGN="$top_design" bash tests/zero_tail/run.sh
check port-mutants env DESIGN="$top_design" bash tests/port_mutants/run.sh

printf '%s\n' "${results[@]}"
exit $failed
