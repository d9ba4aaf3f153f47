#!/usr/bin/env bash
# Checks that run on every landing. Each step is counted, and the last line
# gives the totals.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-14}
source scripts/steps.sh

# A signoff run passes on SIGNOFF PARTIAL or OPEN, which exit 0
signoff_step() {
  local out=$1
  shift
  signoff run "$@" -j "$jobs" --out "$out"
}

step model python3 -m pytest -q model
step partition_function signoff_step build/ci/search_partition signoff/search_partition.toml --only lock,design,bench,coverage,mutants
step top_function signoff_step build/ci/armyworm_me signoff/armyworm_me.toml --only lock,design,bench,coverage,mutants
step reset_x bash scripts/check_reset_x.sh
step partition_place make --no-print-directory partition-place
step partition_early signoff_step build/ci/search_partition.early signoff/search_partition.toml --early build/search_partition/place.odb
step partition_floorplan make --no-print-directory check-floorplan
step top_synth make --no-print-directory partition-abstract top-synth
step top_early signoff_step build/ci/armyworm_me.early signoff/armyworm_me.toml --early build/armyworm_me/synth.v

finish
