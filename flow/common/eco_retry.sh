#!/usr/bin/env bash
# Runs an ECO step of the flow again when its detailed route stops with
# DRT-1231, a pin without an access point. The router can stop so on a net
# that the ECO did not touch (clean-07: the SE pin of a merge flop beside a
# BUFx16f, in the top's slew step). Each such pin is added to the file
# ECO_ACCESS_PINS, and the step, which starts again from its unchanged input
# database, then routes every routed net again on its guides, or with
# ECO_ACCESS_ALL above 1 first the listed pins' nets (flow/common/eco_access.tcl).
# Any other failure, or the same stop after TRIES runs, fails the step.
# usage: eco_retry.sh LOG PINS TRIES command...
set -uo pipefail
log=$1
pins=$2
tries=$3
shift 3
export ECO_ACCESS_PINS="$pins"
: > "$pins"
for ((attempt = 1; attempt <= tries; attempt++)); do
  "$@"
  status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  pin=$(grep -o 'ERROR DRT-1231\] Pin [^ ]* does not have access point' "$log" 2>/dev/null | tail -n 1 | cut -d' ' -f4)
  if [ -z "$pin" ]; then
    echo "eco_retry: the step failed with status $status, not for a pin without access point ($log)" >&2
    exit $status
  fi
  echo "$pin" >> "$pins"
  echo "eco_retry: run $attempt stopped at $pin without access point; the next run routes again the nets that eco_access.tcl gives" >&2
done
echo "eco_retry: still a pin without access point after $tries runs ($pins)" >&2
exit 1
