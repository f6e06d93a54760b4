#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: run_stage.sh -n NAME -d DIR [-i INPUT]... [-o OUTPUT]... [-v SETTING]... -- COMMAND..." >&2
  exit 2
}

name=""
dir=""
inputs=()
outputs=()
settings=()
while getopts "n:d:i:o:v:" option; do
  case $option in
    n) name=$OPTARG ;;
    d) dir=$OPTARG ;;
    i) inputs+=("$OPTARG") ;;
    o) outputs+=("$OPTARG") ;;
    v) settings+=("$OPTARG") ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ "${1:-}" = "--" ] && shift
if [ -z "$name" ] || [ -z "$dir" ] || [ $# -eq 0 ] || [ ${#inputs[@]} -eq 0 ]; then
  usage
fi

# MANIFEST
# The stage is judged by the content of its inputs and its settings, never by
# dates. DIR/NAME.hash keeps the digest of the last good run and DIR/NAME.inputs
# the list it was made from.
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "run_stage: $name: input $input is missing" >&2
    exit 1
  fi
done
mkdir -p "$dir/logs"
manifest=$(mktemp)
trap 'rm -f "$manifest"' EXIT
{
  for setting in "${settings[@]}"; do
    printf 'setting %s\n' "$setting"
  done
  for input in "${inputs[@]}"; do
    printf 'input %s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
  done
} > "$manifest"
digest=$(sha256sum < "$manifest" | cut -d' ' -f1)

# UP TO DATE
stamp="$dir/$name.hash"
current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] || current=no
for output in "${outputs[@]}"; do
  [ -f "$output" ] || current=no
done
if [ $current = yes ]; then
  echo "run_stage: $name is up to date"
  exit 0
fi
if [ -f "$dir/$name.inputs" ]; then
  echo "run_stage: $name changed inputs:"
  diff "$dir/$name.inputs" "$manifest" | sed -n 's/^> /  /p' || true
fi

# RUN
rm -f "$stamp"
log="$dir/logs/$name.log"
start=$(date +%s)
echo "run_stage: $name: $* (log $log)"
if ! "$@" > "$log" 2>&1; then
  tail -n 40 "$log" >&2
  echo "run_stage: $name failed after $(( $(date +%s) - start )) s, see $log" >&2
  exit 1
fi
elapsed=$(( $(date +%s) - start ))
for output in "${outputs[@]}"; do
  if [ ! -f "$output" ]; then
    echo "run_stage: $name did not write $output" >&2
    exit 1
  fi
done
cp "$manifest" "$dir/$name.inputs"
echo "$elapsed" > "$dir/$name.seconds"
echo "$digest" > "$stamp"
echo "run_stage: $name done in $elapsed s"
