#!/usr/bin/env bash
# Builds both levels to GDS, signs them off and runs the project's own checks on the results.
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/signoff_steps.sh

# LEVELS
step tile-gds make tile-gds
step tile-signoff signoff_level gt_tile
step top-gds make top-gds
step handoff make handoff
step pictures make pictures
step top-signoff signoff_level escallonia_gt

# PROJECT CHECKS
for target in tile-final-check top-final-check tile-scan tile-scan-fail top-scan top-scan-fail \
    tile-clock tile-clock-fail top-clock top-clock-fail top-abstract-check top-abstract-check-fail \
    handoff-sdc-check handoff-sdc-check-fail flat-timing flat-timing-fail model-check model-check-fail \
    netlist-latency netlist-latency-fail four-state four-state-fail; do
  step "$target" make "$target"
done

end_steps
