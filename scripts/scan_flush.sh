#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat >&2 <<'EOF'
usage: scripts/scan_flush.sh tile|top [options]
  --netlist FILE       netlist of the level (default build/DESIGN/6_final.v)
  --chains FILE        chain report of the level (default build/DESIGN/reports/scan_chains.txt)
  --tile-netlist FILE  tile netlist for the top (default build/gt_tile/6_final.v)
  --tile-chains FILE   tile chain report for the top (default build/gt_tile/reports/scan_chains.txt)
  --platform FILE      platform settings with LIB_FILES (default build/gt_tile/platform.tcl)
  --out DIR            work folder (default build/DESIGN/scan_flush)
  --simulator NAME     verilator (default) or icarus
  --seed N             pattern seed (default 1)
  --threads N          build threads (default 4)
  --break CHAIN        bypass one flop of CHAIN in a copy of the level's netlist
EOF
  exit 2
}

fail() {
  echo "scan flush: $*" >&2
  echo "scan flush $level: FAIL"
  exit 1
}

[ $# -ge 1 ] || usage
level=$1
shift
case $level in
  tile) design=gt_tile ;;
  top)  design=escallonia_gt ;;
  *)    usage ;;
esac

netlist=build/$design/6_final.v
chains=build/$design/reports/scan_chains.txt
tile_netlist=build/gt_tile/6_final.v
tile_chains=build/gt_tile/reports/scan_chains.txt
platform=build/gt_tile/platform.tcl
out=build/$design/scan_flush
simulator=verilator
seed=1
threads=4
broken=""
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --netlist)      netlist=$2 ;;
    --chains)       chains=$2 ;;
    --tile-netlist) tile_netlist=$2 ;;
    --tile-chains)  tile_chains=$2 ;;
    --platform)     platform=$2 ;;
    --out)          out=$2 ;;
    --simulator)    simulator=$2 ;;
    --seed)         seed=$2 ;;
    --threads)      threads=$2 ;;
    --break)        broken=$2 ;;
    *)              usage ;;
  esac
  shift 2
done
case $simulator in
  verilator|icarus) ;;
  *) usage ;;
esac

# Every tool step is stopped after this many seconds, and a stop is a failure.
time_limit=${SCAN_FLUSH_TIME_LIMIT:-7200}

# INPUTS
if [ "$level" = top ]; then
  inputs=("$netlist" "$chains" "$tile_netlist" "$tile_chains" "$platform")
else
  inputs=("$netlist" "$chains" "$platform")
fi
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing file $file"
done
rm -rf "$out"
mkdir -p "$out"

# CHAIN REPORTS
# One line a chain: chain K clock CLOCK length L in PORT out PORT. A chain is
# known by its output port. Lines that do not start with "chain K clock" are
# the report's flop lists and are not read.
read_chains() {
  awk -v report="$1" '
    $1 == "chain" && $3 == "clock" {
      if (NF != 10 || $2 !~ /^[0-9]+$/ || $4 !~ /^[a-z_]+$/ || $5 != "length" || $6 !~ /^[0-9]+$/ ||
          $7 != "in" || $9 != "out" || $10 !~ /^scan_out\[[0-9]+\]$/) {
        printf "%s line %d not understood: %s\n", report, NR, $0 > "/dev/stderr"
        bad = 1
        next
      }
      port = $10
      gsub(/[^0-9]/, "", port)
      if (port in seen) {
        printf "%s: two chains end at scan_out[%d]\n", report, port > "/dev/stderr"
        bad = 1
      }
      seen[port] = 1
      print port, $4, $6
    }
    END { exit bad }
  ' "$1"
}

declare -A clock_of length_of tile_length_of
read_chains "$chains" > "$out/chains.txt" || fail "chain report $chains not understood"
while read -r port clock length; do
  clock_of[$port]=$clock
  length_of[$port]=$length
done < "$out/chains.txt"

if [ "$level" = top ]; then
  chain_count=17
  read_chains "$tile_chains" > "$out/tile_chains.txt" || fail "chain report $tile_chains not understood"
  while read -r port clock length; do
    [ "$clock" = core_clk ] || fail "tile chain at scan_out[$port] is on $clock, not core_clk"
    tile_length_of[$port]=$length
  done < "$out/tile_chains.txt"
  tile_total=0
  for port in 0 1 2 3; do
    [ -n "${tile_length_of[$port]:-}" ] || fail "no tile chain ends at scan_out[$port] in $tile_chains"
    tile_total=$((tile_total + tile_length_of[$port]))
  done
  [ "$(wc -l < "$out/tile_chains.txt")" -eq 4 ] || fail "$tile_chains has other chains than scan_out[0] to scan_out[3]"
else
  chain_count=4
fi
# Chains 0 to 15 of the top run through their tile's four chains first.
plusargs=("+seed=$seed")
longest=0
own_total=0
for ((chain = 0; chain < chain_count; chain++)); do
  [ -n "${length_of[$chain]:-}" ] || fail "chain not found: nothing in $chains ends at scan_out[$chain]"
  clock=${clock_of[$chain]}
  own_total=$((own_total + length_of[$chain]))
  total=${length_of[$chain]}
  if [ "$level" = top ] && [ "$chain" -lt 16 ]; then
    total=$((total + tile_total))
  fi
  [ "$total" -gt 0 ] || fail "chain $chain has no flops"
  case $clock in
    core_clk) ;;
    fab_clk)  [ "$level" = top ] || fail "chain $chain of the tile is on fab_clk"
              plusargs+=("+fab$chain=1") ;;
    *)        fail "chain $chain is on an unknown clock $clock" ;;
  esac
  plusargs+=("+length$chain=$total")
  if [ "$total" -gt "$longest" ]; then
    longest=$total
  fi
done

[ "$(wc -l < "$out/chains.txt")" -eq "$chain_count" ] || \
  fail "$chains lists $(wc -l < "$out/chains.txt") chains, the $level has $chain_count"

# EVERY FLOP ON A CHAIN
count_flops() {
  grep -cE '^[[:space:]]*SDFH[[:alnum:]_]+[[:space:]]' "$1" || true
}
flops=$(count_flops "$netlist")
[ "$flops" -eq "$own_total" ] || \
  fail "$netlist has $flops scan flops and its chains hold $own_total"
if [ "$level" = top ]; then
  tile_flops=$(count_flops "$tile_netlist")
  [ "$tile_flops" -eq "$tile_total" ] || \
    fail "$tile_netlist has $tile_flops scan flops and its chains hold $tile_total"
fi

# BROKEN CHAIN
# A copy of the level's own netlist loses one flop of the chain, and the run
# must then fail on that chain.
if [ -n "$broken" ]; then
  [[ "$broken" =~ ^[0-9]+$ ]] && [ "$broken" -lt "$chain_count" ] || fail "no chain $broken to break"
  python3 tb/scan/break_chain.py "$netlist" "$out/$design.broken.v" "$broken" || fail "chain $broken could not be broken"
  netlist=$out/$design.broken.v
fi

# CELL MODELS
# The clock gate is modelled by hand, every other cell from its Liberty entry.
hand_models=tb/gt_icg_model.sv
netlists=("$netlist")
if [ "$level" = top ]; then
  netlists+=("$tile_netlist")
fi
awk '
  match($0, /^[ \t]*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+[ \t]/) {
    use = ($0 ~ /\(\);[ \t]*$/) ? "empty" : "pins"
    if (!($1 in cells) || use == "pins") {
      cells[$1] = use
    }
  }
  END { for (cell in cells) print cell, cells[cell] }
' "${netlists[@]}" | sort > "$out/cells_used.txt"

timeout "$time_limit" yosys -q -l "$out/cell_models.log" -c tb/cell_models.tcl -- \
  "$out/cell_models.v" "$out/cells_used.txt" "$platform" "$hand_models" > /dev/null 2> "$out/cell_models.err" || {
  grep -v '^Ignoring cell' "$out/cell_models.err" >&2 || true
  fail "cell models could not be generated"
}

# SIMULATION
samples=$((2 * longest + 128))
defines=("SCAN_SAMPLES=$samples")
if [ "$level" = top ]; then
  defines+=(SCAN_TOP)
fi
sources=(tb/scan/scan_flush_tb.sv "$hand_models" "$out/cell_models.v" "${netlists[@]}")
echo "scan flush $level: $chain_count chains, longest $longest flops, $samples samples, $simulator"

build_start=$SECONDS
if [ "$simulator" = verilator ]; then
  timeout "$time_limit" verilator --binary --timing -O2 -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    "${defines[@]/#/-D}" --top-module scan_flush_tb -Mdir "$out/obj" \
    "${sources[@]}" > "$out/build.log" 2>&1 || fail "build failed, see $out/build.log"
  simulation=("$out/obj/Vscan_flush_tb")
else
  timeout "$time_limit" iverilog -g2012 "${defines[@]/#/-D}" -s scan_flush_tb -o "$out/scan_flush.vvp" \
    "${sources[@]}" > "$out/build.log" 2>&1 || fail "build failed, see $out/build.log"
  simulation=(vvp -n "$out/scan_flush.vvp")
fi
run_start=$SECONDS

# Each run must end with one verdict line a chain and the summary line.
run() {
  local log=$1
  shift
  timeout "$time_limit" "${simulation[@]}" "${plusargs[@]}" "$@" > "$log" 2>&1 || true
  local verdicts
  verdicts=$(grep -cE '^chain [0-9]+  ' "$log" || true)
  [ "$verdicts" -eq "$chain_count" ] && grep -q '^scan flush: ' "$log" || \
    fail "the simulation ended without a verdict for every chain, see $log"
}

# Verilator has two states only, so it runs from zero, from all ones and
# from a random start, and the later runs must match the first after the fill.
if [ "$simulator" = verilator ]; then
  run "$out/zero.log" +verilator+rand+reset+0 "+dump=$out/zero.mem"
  run "$out/ones.log" +verilator+rand+reset+1 "+reference=$out/zero.mem"
  run "$out/run.log" +verilator+rand+reset+2 "+verilator+seed+$seed" "+reference=$out/zero.mem"
  for start in zero ones; do
    if grep -qE '^chain [0-9]+  .*  FAIL' "$out/$start.log"; then
      echo "from the $start start state:"
      grep -E '^chain [0-9]+  .*  FAIL' "$out/$start.log"
    fi
  done
  echo "from a random start state:"
else
  run "$out/run.log"
fi
grep -E '^(chain [0-9]+  |scan flush: )' "$out/run.log"
echo "build $((run_start - build_start)) s, run $((SECONDS - run_start)) s"

if grep -qsE '^chain [0-9]+  .*  FAIL' "$out"/*.log || \
   ! grep -q '^scan flush: .* 0 failed$' "$out/run.log"; then
  echo "scan flush $level: FAIL"
  exit 1
fi
echo "scan flush $level: PASS"
