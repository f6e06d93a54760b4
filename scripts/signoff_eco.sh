#!/usr/bin/env bash
# Release 1.2 (leg quality cut): the ECO on release 1.1's databases, its
# sign-off at both levels and the project's own checks on the results.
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
  local log="build/logs/signoff-eco-$name.log"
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
step eco-tile make eco-tile-gds eco-tile-views eco-tile-chains
step eco-tile-signoff signoff_level gt_tile_eco
step eco-handoff make eco-quality-cut
step eco-top-signoff signoff_level escallonia_gt_eco

# PROJECT CHECKS
for target in eco-final-check eco-tile-scan eco-tile-scan-fail eco-top-scan eco-top-scan-fail \
    eco-tile-clock eco-top-clock eco-flat-timing eco-model-check \
    eco-netlist-latency eco-netlist-latency-fail eco-four-state eco-four-state-fail; do
  step "$target" make "$target"
done

printf '%s\n' "${summary[@]}"
echo "$(( ${#summary[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
