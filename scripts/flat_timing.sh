#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat >&2 <<'EOF'
usage: scripts/flat_timing.sh -t TOP_OUT -b TILE_OUT -o DIR [-m MODES] [-c CORNERS] [-j JOBS]
       scripts/flat_timing.sh -T TOP_NETLIST -B TILE_NETLIST -n -o DIR ...
  -t, -b   signoff output folders of escallonia_gt and gt_tile (layout/final.v, parasitics/CORNER.spef)
  -T, -B   netlists in place of the folders' final.v
  -n       no parasitics: a trial of the mechanics, which exits 2 at best
  -o       folder for the logs and the run-time Liberty copies
  -m, -c   modes (func shift) and corners (SS FF)
  -j       sta runs at once (1)
EOF
  exit 1
}

top_out=""
tile_out=""
top_netlist=""
tile_netlist=""
parasitics=yes
out=""
modes="func shift"
corners="SS FF"
jobs=1
while getopts "t:b:T:B:no:m:c:j:" option; do
  case $option in
    t) top_out=$OPTARG ;;
    b) tile_out=$OPTARG ;;
    T) top_netlist=$OPTARG ;;
    B) tile_netlist=$OPTARG ;;
    n) parasitics=no ;;
    o) out=$OPTARG ;;
    m) modes=$OPTARG ;;
    c) corners=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) usage ;;
  esac
done
[ -n "$out" ] || usage
[ -n "$top_netlist" ] || top_netlist=${top_out:+$top_out/layout/final.v}
[ -n "$tile_netlist" ] || tile_netlist=${tile_out:+$tile_out/layout/final.v}
if [ -z "$top_netlist" ] || [ -z "$tile_netlist" ]; then
  usage
fi
if [ $parasitics = yes ] && { [ -z "$top_out" ] || [ -z "$tile_out" ]; }; then
  echo "flat_timing: parasitics need both signoff output folders (-t, -b), or -n" >&2
  exit 1
fi
mkdir -p "$out"

# RUNS
# One sta run for each mode and corner, so that no view mixes corners.
run() {
  local mode=$1 corner=$2
  local top_spef=none tile_spef=none
  if [ $parasitics = yes ]; then
    top_spef=$top_out/parasitics/$corner.spef
    tile_spef=$tile_out/parasitics/$corner.spef
  fi
  env FLAT_MODE="$mode" FLAT_CORNER="$corner" \
    FLAT_TOP_NETLIST="$top_netlist" FLAT_TILE_NETLIST="$tile_netlist" \
    FLAT_TOP_SPEF="$top_spef" FLAT_TILE_SPEF="$tile_spef" FLAT_WORK="$out" \
    "${STA:-sta}" -no_init -no_splash -exit flow/scripts/flat_timing.tcl \
    > "$out/flat_${mode}_$corner.log" 2>&1
  echo $? > "$out/flat_${mode}_$corner.status"
}

rm -f "$out"/flat_*.status
running=0
for mode in $modes; do
  for corner in $corners; do
    run "$mode" "$corner" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# RESULT
# Any failed run fails the whole. A trial without parasitics exits 2.
worst=0
for mode in $modes; do
  for corner in $corners; do
    log=$out/flat_${mode}_$corner.log
    status=$(cat "$out/flat_${mode}_$corner.status" 2>/dev/null || echo 1)
    grep -v '^Warning' "$log"
    echo
    if [ "$status" -ne 0 ] && [ "$status" -ne 2 ]; then
      worst=1
    elif [ "$status" -eq 2 ] && [ $worst -eq 0 ]; then
      worst=2
    fi
  done
done
for mode in $modes; do
  for corner in $corners; do
    printf '%-6s %s  %s\n' "$mode" "$corner" "$(tail -n 1 "$out/flat_${mode}_$corner.log")"
  done
done
exit $worst
