#!/usr/bin/env bash
# Every level from the checkout to GDS, the sign-off command at each level, the
# project's own checks, and the hand-off views.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/steps.sh

jobs=${SIGNOFF_JOBS:-8}

step partition_build make --no-print-directory partition-final partition-abstract
step partition_signoff signoff run signoff/search_partition.toml -j "$jobs" --out build/signoff/search_partition
step top_build make --no-print-directory top-final top-abstract
step top_signoff signoff run signoff/armyworm_me.toml -j "$jobs" --out build/signoff/armyworm_me

step floorplan make --no-print-directory check-floorplan
step scan_shift make --no-print-directory check-scan-shift-partition
step scan_shift_top make --no-print-directory check-scan-shift-top \
  SCAN_TOP_DB=build/armyworm_me/final.odb SCAN_PARTITION_DB=build/search_partition/final.odb
step reset_x make --no-print-directory check-reset-x
step slvt make --no-print-directory check-slvt
step channels make --no-print-directory check-channels
step flat_timing make --no-print-directory check-flat-timing
step skew make --no-print-directory check-skew
step instance_ir make --no-print-directory check-instance-ir
step handoff make --no-print-directory handoff

finish
