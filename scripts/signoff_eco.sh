#!/usr/bin/env bash
# Release 1.2 (leg quality cut): the ECO on release 1.1's databases, its
# sign-off at both levels and the project's own checks on the results.
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/signoff_steps.sh

# LEVELS
step tile-gds make tile-gds
step eco-tile make eco-tile-gds eco-tile-views eco-tile-chains
step eco-tile-signoff signoff_level gt_tile_eco
step eco-handoff make eco-quality-cut
step eco-top-signoff signoff_level escallonia_gt_eco

# PROJECT CHECKS
for target in eco-tile-abstract eco-tile-abstract-fail eco-final-check eco-tile-scan eco-tile-scan-fail eco-top-scan eco-top-scan-fail \
    eco-tile-clock eco-top-clock eco-flat-timing eco-model-check \
    eco-netlist-latency eco-netlist-latency-fail eco-four-state eco-four-state-fail; do
  step "$target" make "$target"
done

end_steps
