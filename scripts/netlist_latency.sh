#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/netlist_latency.sh [--top NETLIST] [--tile NETLIST] [--out DIR] [--seed N] [--broken-tile]" >&2
  echo "         [--bench DIR] [--case DIR]   bench folder (tb) and workload case (tests/cases/workload)" >&2
  exit 2
}

top=build/escallonia_gt/6_final.v
tile=build/gt_tile/6_final.v
out=
seed=1
broken=0
bench=tb
case_dir=tests/cases/workload
while [ $# -gt 0 ]; do
  case $1 in
    --top)         [ $# -ge 2 ] || usage; top=$2; shift 2 ;;
    --tile)        [ $# -ge 2 ] || usage; tile=$2; shift 2 ;;
    --out)         [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    --seed)        [ $# -ge 2 ] || usage; seed=$2; shift 2 ;;
    --broken-tile) broken=1; shift ;;
    --bench)       [ $# -ge 2 ] || usage; bench=$2; shift 2 ;;
    --case)        [ $# -ge 2 ] || usage; case_dir=$2; shift 2 ;;
    *)             usage ;;
  esac
done
if [ -z "$out" ]; then
  out=build/latency_work/netlist
  [ "$broken" -eq 1 ] && out=build/latency_work/broken_tile
fi

threads=${NUM_CORES:-4}
platform=build/gt_tile/platform.tcl
limits=signoff/escallonia_gt.limits.toml

fail() {
  echo "netlist latency: FAIL ($*)"
  exit 1
}
trap 'fail "stopped at line $LINENO"' ERR

# INPUTS AND TOOLS
for tool in verilator yosys perl python3 /usr/bin/time; do
  command -v "$tool" >/dev/null 2>&1 || fail "missing tool $tool"
done
[[ "$seed" =~ ^[1-9][0-9]*$ ]] || fail "seed $seed is not a positive number"
for file in "$top" "$tile" "$platform" "$limits" "$case_dir/meta.hex" "$case_dir/alg.hex" \
    "$bench/escallonia_gt_tb.sv" "$bench/netlist/latency_monitor.sv" "$bench/gt_icg_model.sv" "$bench/cell_models.tcl"; do
  [ -s "$file" ] || fail "missing $file"
done

limit=$(python3 -c '
import sys, tomllib
goals = tomllib.load(open(sys.argv[1], "rb")).get("goal", [])
print(*[g["max"] for g in goals if g.get("figure") == "bench_latency_cycles"])
' "$limits")
[[ "$limit" =~ ^[0-9]+$ ]] || fail "no single bench_latency_cycles limit in $limits"

rm -rf "$out"
mkdir -p "$out"
echo "top netlist  $top"
echo "tile netlist $tile"
echo "bench $bench, workload $case_dir"
echo "latency limit $limit cycles"

# NETLIST COPIES
# Parameters that synthesis leaves on the tile instances are dropped, as the
# top's flow does, because the tile netlist has none.
perl -0777 -pe 's/\bgt_tile\s+#\((?:[^()]|\([^()]*\))*\)\s*/gt_tile /g' "$top" > "$out/top.v"
cp "$tile" "$out/tile.v"

grep -qE '^\s*module\s+escallonia_gt\s*\(' "$out/top.v" || fail "$top holds no module escallonia_gt"
grep -qE '^\s*module\s+gt_tile\s*\(' "$out/top.v" && fail "$top declares gt_tile itself"
grep -qE '^\s*module\s+gt_tile\s*\(' "$out/tile.v" || fail "$tile holds no module gt_tile"
tiles=$(grep -cE '^\s*gt_tile\s' "$out/top.v" || true)
[ "$tiles" -eq 16 ] || fail "$top instantiates gt_tile $tiles times, not 16"

# BROKEN TILE
# One tile instance gets a copy of the tile with an inverter after the driver
# of tile_alg[0], so that every crossing's word differs in one bit.
if [ "$broken" -eq 1 ]; then
  perl -0777 -pe '
    s/\bmodule\s+gt_tile\s*\(/module gt_tile_broken(/ or die "no module gt_tile\n";
    $n = s/\.(Y|QN)\(\s*(?:\\tile_alg\[0\]\s|tile_alg\[0\])\s*\)/.$1(broken_alg)/g;
    $n == 1 or die "tile_alg[0] has $n drivers\n";
    s/\n\s*endmodule\b/\n  wire broken_alg;\n  INVx1_ASAP7_75t_L broken_inverter (.A(broken_alg), .Y(tile_alg[0]));\nendmodule/ or die "no endmodule\n";
  ' "$out/tile.v" > "$out/tile_broken.v" || fail "could not break the tile copy"
  perl -0777 -i -pe 's/^(\s*)gt_tile(\s)/$1gt_tile_broken$2/m' "$out/top.v"
  echo "broken tile  $(grep -m1 -E '^\s*gt_tile_broken\s' "$out/top.v" | awk '{print $2}')"
fi

# CELL MODELS
perl -0777 -ne '
  while (/^\s*(\w+_ASAP7_75t_\w+)\s+(?:\\\S+|\w+)\s*\(([^;]*?)\)\s*;/mg) {
    my ($cell, $connections) = ($1, $2);
    push @files, $ARGV unless $count{$ARGV}++;
    $pins{$cell} ||= $connections =~ /\./ ? 1 : 0;
  }
  END {
    print "$_ ", ($pins{$_} ? "pins" : "empty"), "\n" for sort keys %pins;
    printf STDERR "cells: top %d, tile %d, %d in all with 16 tiles\n",
      $count{$files[0]}, $count{$files[1]}, $count{$files[0]} + 16 * $count{$files[1]};
  }
' "$out/top.v" "$out/tile.v" > "$out/cells.list"
yosys -q -l "$out/cell_models.log" -c "$bench/cell_models.tcl" -- \
  "$out/cells.v" "$out/cells.list" "$platform" "$bench/gt_icg_model.sv" > /dev/null || fail "cell models, see $out/cell_models.log"
grep 'cell models:' "$out/cell_models.log"

# BUILD
sources=("$bench/gt_icg_model.sv" "$out/cells.v" "$out/tile.v")
[ "$broken" -eq 1 ] && sources+=("$out/tile_broken.v")
sources+=("$out/top.v" "$bench/escallonia_gt_tb.sv" "$bench/netlist/latency_monitor.sv")

echo "building with $threads threads, log $out/build.log"
/usr/bin/time -v -o "$out/build.time" \
  verilator --binary --timing -j "$threads" --top-module escallonia_gt_tb --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -Wno-lint -Wno-style -Wno-ZERODLY -I"$bench" --Mdir "$out/obj" -o sim "${sources[@]}" \
  > "$out/build.log" 2>&1 || fail "build, see $out/build.log"
grep -E 'Elapsed|Maximum resident' "$out/build.time" | sed 's/^\s*/build: /'

# WORKLOAD
# Every flop starts from a random value of the seed, as on silicon. The
# watchdog of the bench ends a run that stalls, and the time-out covers a
# crash that leaves it hanging.
echo "running +test=workload from random start $seed, log $out/run.log"
status=0
/usr/bin/time -v -o "$out/run.time" timeout 3h \
  "$out/obj/sim" +test=workload +latency_case="$case_dir" \
  +verilator+rand+reset+2 +verilator+seed+"$seed" +verilator+error+limit+1000 > "$out/run.log" 2>&1 || status=$?
grep -E 'Elapsed|Maximum resident' "$out/run.time" | sed 's/^\s*/run: /'

# RESULT
trap - ERR
awk -v limit="$limit" -v status="$status" '
  /^LATENCY case / { expected = $4 }
  /^LATENCY crossing [0-9]+ first_object / {
    if (count == 0)
      printf "%8s %12s %10s %8s  %s\n", "crossing", "first_object", "alg_valid", "latency", "word"
    printf "%8d %12d %10d %8d  %s\n", $3, $5, $7, $9, $11
    latency = $9 + 0
    if (count == 0 || latency < low)
      low = latency
    if (count == 0 || latency > high)
      high = latency
    count++
    if ($11 != "match")
      differ++
  }
  /^LATENCY crossing [0-9]+ alg_bits / || /^LATENCY alg_valid / { note[notes++] = $0 }
  /^LATENCY alg_valid / { early++ }
  /^LATENCY end / { ended = 1 }
  /^BENCH PASS/ { bench = 1 }
  /^(%Error|%Warning|\[[0-9]+\] %Error)/ { note[notes++] = $0; errors++ }
  END {
    for (i = 0; i < notes && i < 20; i++)
      print note[i]
    if (notes > 20)
      printf "%d more messages in the run log\n", notes - 20
    printf "latency min %d max %d count %d of %d, words matching %d\n",
           low, high, count, expected, count - differ
    if (status != 0) problem = problem sprintf("; simulation exit status %d", status)
    if (!ended) problem = problem "; simulation did not reach its end"
    if (!bench) problem = problem "; no BENCH PASS"
    if (errors) problem = problem sprintf("; %d simulator errors", errors)
    if (expected < 1 || count != expected) problem = problem sprintf("; %d of %d crossings measured", count, expected)
    if (early) problem = problem sprintf("; %d alg_valid before their crossing", early)
    if (count && low != high) problem = problem sprintf("; latency spread %d cycles", high - low)
    if (count && high > limit) problem = problem sprintf("; latency %d above %d", high, limit)
    if (differ) problem = problem sprintf("; %d words differ from the model", differ)
    if (problem == "") {
      printf "netlist latency: PASS (%d cycles for all %d crossings)\n", high, count
      exit 0
    }
    printf "netlist latency: FAIL (%s)\n", substr(problem, 3)
    exit 1
  }
' "$out/run.log" | tee "$out/latency.txt"
