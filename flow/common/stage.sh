#!/usr/bin/env bash
# Reruns a flow stage only when the content of its inputs has changed, since a
# fresh checkout gives every file a new date.
#   stage.sh STAMP SETTINGS "INPUTS" "RESULTS" COMMAND...
# STAMP holds the sha256 of SETTINGS and of each input's path and content. When
# it matches and every result exists, the results are touched in the order given
# so that the ORFS dependencies agree, and COMMAND is skipped.
set -euo pipefail

stamp=$1
settings=$2
inputs=$3
results=$4
shift 4

for file in $inputs; do
  if [[ ! -f $file ]]; then
    echo "stage: missing input $file" >&2
    exit 1
  fi
done

hash=$(
  {
    printf '%s\n' "$settings"
    for file in $(printf '%s\n' $inputs | sort -u); do
      printf '== %s\n' "$file"
      cat "$file"
    done
  } | sha256sum | cut -d' ' -f1
)

complete=1
for file in $results; do
  [[ -f $file ]] || complete=0
done

if [[ $complete == 1 && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  for file in $results; do
    touch "$file"
  done
  echo "stage: $(basename "$stamp" .sha256) unchanged ($hash), kept"
  exit 0
fi

# make -n runs this script too, since its line calls $(MAKE); it must not stamp what it did not build
if [[ ${MAKEFLAGS%% *} == *n* ]]; then
  echo "stage: $(basename "$stamp" .sha256) would run: $*"
  exit 0
fi

rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$hash" >"$stamp"
