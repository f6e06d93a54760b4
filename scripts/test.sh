#!/usr/bin/env bash
# Runs the project's checks side by side and prints one line a check, then the totals.
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
OUT=build/test
rm -rf "$OUT"
mkdir -p "$OUT"
export TMPDIR=/tmp
export TERM=${TERM:-xterm}

# TOOLS
missing=0
for tool in signoff openroad yosys verilator iverilog python3 make; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

declare -A pids
declare -A results

start() {
  local name=$1
  shift
  ( "$@" ) >"$OUT/$name.log" 2>&1 &
  pids[$name]=$!
}

finish() {
  local name=$1
  if wait "${pids[$name]}"; then
    results[$name]=pass
  else
    results[$name]=fail
  fi
  echo "${results[$name]}: $name (log $OUT/$name.log)"
}

signoff_verdict() {
  # signoff exits 0 on PASS, OPEN and PARTIAL; the verdict is its last line
  local log=$1
  shift
  signoff run "$@" >"$log" 2>&1
  local status=$?
  tail -n 1 "$log"
  return $status
}

# GENERATED FILES
start tables python3 model/gen_tables.py --check
start cases python3 model/gen_cases.py --check

# FOUR-STATE RUN AND ITS FAILING CASE
start four_state bash -c "make -s four-state && make -s four-state-fail"

# THE ECO ROUTE'S RETRIES AND MARKER ROUNDS
start reroute make -s reroute-test

# FUNCTION, BOTH LEVELS
start tile_function signoff_verdict "$OUT/tile_function.signoff" signoff/gt_tile.toml \
  --only lock,design,bench,coverage,mutants --out build/test/so_tile_function
start top_function signoff_verdict "$OUT/top_function.signoff" signoff/escallonia_gt.toml \
  --only lock,design,bench,coverage,mutants --out build/test/so_top_function

# TILE FLOW THROUGH PLACEMENT, ITS EARLY CHECKS AND FLOORPLAN TARGETS
tile_flow() {
  make tile-place NUM_CORES="$NUM_CORES" || return 1
  signoff_verdict build/test/tile_early.signoff signoff/gt_tile.toml \
    --early build/gt_tile/4_place.odb --out build/test/so_tile_early || return 1
  make tile-check || return 1
  make tile-check-fail || return 1
  scripts/scan_flush.sh tile --netlist build/gt_tile/4_place.v --threads "$NUM_CORES" --out build/test/scan_tile
}

# TOP SYNTHESIS ON THE PLACED TILE'S VIEWS, AND ITS EARLY CHECKS
top_early() {
  make tile-views top-synth NUM_CORES="$NUM_CORES" || return 1
  signoff_verdict build/test/top_early.signoff signoff/escallonia_gt.toml \
    --early build/escallonia_gt/1_synth.v --out build/test/so_top_early
}

flow() {
  echo "== tile flow"
  tile_flow || return 1
  echo "== top synthesis"
  top_early
}
start flow flow

passed=0
failed=0
for name in tables cases reroute four_state tile_function top_function flow; do
  finish "$name"
  if [ "${results[$name]}" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 30 "$OUT/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
