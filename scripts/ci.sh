#!/usr/bin/env bash
# CI steps, one verdict each; a step that cannot run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
function_cores="${CI_FUNCTION_CORES:-3}"
flow_cores="${CI_FLOW_CORES:-8}"
passed=0
failed=0
failures=""

# run a command into build/ci/NAME.log and keep its exit status in build/ci/NAME.status
run() {
  local name="$1"
  shift
  "$@" >"build/ci/$name.log" 2>&1
  echo $? >"build/ci/$name.status"
}

verdict() {
  local name="$1"
  local status
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo missing)
  echo "== $name"
  if [ "$status" = "0" ]; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL (status $status), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" 2>/dev/null | sed 's/^/   | /'
  fi
}

step() {
  run "$@"
  verdict "$1"
}

# tools
for tool in signoff yosys openroad verilator iverilog python3 make; do
  step "tool-$tool" command -v "$tool"
done

# reference model
step model-unit python3 -m unittest -v model.test_model
step model-cases python3 model/gen_cases.py --check

# spine latency of every slice, and no unknown control output after reset
step spine-latency bash tests/latency/run.sh
step four-state bash tests/four_state/run.sh

# release 1.3's section builder, patched into a copy of the RTL for the ECO's design files
step eco-rtl make eco-rtl

# function at both levels, beside the flow: 3 + 3 + 8 threads by default. The ECO's lock,
# design and bench and the port-level mutants outside sign-off's draw run after the
# partition's function checks, since together they still end before the top's mutants.
(
  run signoff-slice-function signoff run signoff/uac_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-slice -j "$function_cores"
  run signoff-slice-eco-function signoff run signoff/uac_slice_eco.toml --only lock,design,bench --out build/ci/signoff-slice-eco -j "$function_cores"
  run signoff-top-eco-function signoff run signoff/uac_eco.toml --only lock,design,bench --out build/ci/signoff-top-eco -j "$function_cores"
  run port-mutants env JOBS="$function_cores" bash tests/port_mutants/run.sh
) &
slice_function=$!
run signoff-top-function signoff run signoff/uac.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-top -j "$function_cores" &
top_function=$!

# partition through global placement and its constraints
step slice-global-place make slice-global-place NUM_CORES="$flow_cores"
step slice-early signoff run signoff/uac_slice.toml --early build/flow/uac_slice/results/asap7/uac_slice/base/3_3_place_gp.odb --out build/ci/early-slice -j "$flow_cores"
step floorplan-check-fails-on-bad-input python3 tests/floorplan/test_check_floorplan.py
step clock-entry-check-fails-on-bad-input openroad -python -exit tests/floorplan/test_clock_entry.py
step slvt-check-fails-on-bad-input python3 -m unittest tests/vt/test_check_vt.py
step ir-split-check-fails-on-bad-input python3 -m unittest tests/ir/test_check_ir.py
step gds-hierarchy-check-fails-on-bad-input python3 -m unittest tests/handoff/test_check_gds_hierarchy.py
step bus-layers-fails-on-bad-input python3 -m unittest tests/buses/test_bus_layers.py
step flat-timing-fails-on-bad-input python3 -m unittest tests/flat/test_flat_small.py

# legal placement held to the floorplan targets, then the partition's views
step slice-place make slice-place NUM_CORES="$flow_cores"
step slice-floorplan-check openroad -python -exit scripts/check_floorplan.py build/flow/uac_slice/results/asap7/uac_slice/base/3_place.odb
step slice-slvt-check openroad -python -exit scripts/check_vt.py build/flow/uac_slice/results/asap7/uac_slice/base/3_place.odb
step slice-scan-shift bash tests/scan/run.sh --slice-only build/flow/uac_slice/results/asap7/uac_slice/base/3_place.odb
step slice-spares-check openroad -python -exit scripts/check_spares.py build/flow/uac_slice/results/asap7/uac_slice/base/3_place.odb
step spares-check-fails-on-bad-input openroad -python -exit tests/spares/test_check_spares.py build/flow/uac_slice/results/asap7/uac_slice/base/3_place.odb
step slice-abstract make slice-abstract NUM_CORES="$flow_cores"

# spine synthesis on the partition's views, and its constraints
step top-synth make top-synth SLICE_VIEWS=build/flow/uac_slice/abstract
step top-early signoff run signoff/uac.toml --early build/flow/uac/results/asap7/uac/base/1_2_yosys.v -D views=build/flow/uac_slice/abstract --out build/ci/early-top -j "$flow_cores"

wait $slice_function
verdict signoff-slice-function
verdict signoff-slice-eco-function
verdict signoff-top-eco-function
verdict port-mutants
wait $top_function
verdict signoff-top-function

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
