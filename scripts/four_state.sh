#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
design=design.json
bench=tb
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out)
      out=$2
      shift 2
      ;;
    # The design file that lists the RTL, and the bench folder: release 1.2
    # is run from its patched copy (designs/escallonia_gt_eco.json)
    --design)
      design=$2
      shift 2
      ;;
    --bench)
      bench=$2
      shift 2
      ;;
    # Lets go of that reset before its clock samples it, so the run must fail
    --early-release)
      case "${2:-}" in
        core|fabric) plusargs+=("+early_release=$2") ;;
        *) echo "FAIL: --early-release takes core or fabric"; exit 2 ;;
      esac
      shift 2
      ;;
    *)
      echo "FAIL: unknown option $1"
      exit 2
      ;;
  esac
done
mkdir -p "$out"

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: missing tool $tool"
    exit 1
  fi
done

# BUILD
if ! rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"); then
  echo "FAIL: cannot read the RTL list from $design"
  exit 1
fi
mapfile -t files <<< "$rtl"
if ! iverilog -g2012 -I "$bench" -o "$out/four_state.vvp" -s gt_four_state_tb \
    "$bench/gt_icg_model.sv" "${files[@]}" "$bench/gt_four_state_tb.sv" > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | tail -n 20
  echo "FAIL: iverilog could not build the bench (log $out/compile.log)"
  exit 1
fi

# RUN
timeout 300 vvp -n "$out/four_state.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1
status=$?
grep -E "^(FAIL|checked|[0-9]+ more)" "$out/run.log"
if [ "$status" -ne 0 ]; then
  echo "FAIL: vvp ended with status $status (log $out/run.log)"
  exit 1
fi
last=$(grep -E "^FOUR-STATE (PASS|FAIL)$" "$out/run.log" | tail -n 1)
if [ "$last" = "FOUR-STATE PASS" ] && ! grep -q "^FAIL" "$out/run.log"; then
  echo "PASS"
  exit 0
fi
if [ -z "$last" ]; then
  echo "FAIL: the run gave no verdict (log $out/run.log)"
else
  echo "FAIL"
fi
exit 1
