#!/usr/bin/env bash
# Builds both levels to GDS, signs them off and runs the project's own checks on the results.
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
export NUM_CORES
mkdir -p build/logs
summary=()
failed=0

step() {
  local name=$1
  shift
  local log="build/logs/signoff-$name.log"
  echo "== $name (log $log)"
  if "$@" > "$log" 2>&1; then
    summary+=("pass  $name")
  else
    summary+=("FAIL  $name")
    failed=$((failed + 1))
    tail -n 20 "$log"
  fi
}

# Only SIGNOFF PASS counts; OPEN and PARTIAL exit 0 but are not a pass.
signoff_level() {
  local name=$1
  signoff run "signoff/$name.toml" --record | tee "build/logs/signoff-$name.verdict"
  tail -n 1 "build/logs/signoff-$name.verdict" | grep -q "^SIGNOFF PASS"
}

# LEVELS
step tile-gds make tile-gds
step tile-signoff signoff_level gt_tile
step top-gds make top-gds
step handoff make handoff
step pictures make pictures
step top-signoff signoff_level escallonia_gt

# PROJECT CHECKS
for target in tile-final-check top-final-check tile-scan tile-scan-fail top-scan top-scan-fail \
    tile-clock tile-clock-fail top-clock flat-timing flat-timing-fail model-check model-check-fail \
    netlist-latency netlist-latency-fail four-state four-state-fail; do
  step "$target" make "$target"
done

printf '%s\n' "${summary[@]}"
echo "$(( ${#summary[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
