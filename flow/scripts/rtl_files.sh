#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: rtl_files.sh RTL_DIR TOP" >&2
  exit 2
fi

rtl=$1
top=$2
declare -A seen
queue=("$top")
while [ ${#queue[@]} -gt 0 ]; do
  module=${queue[0]}
  queue=("${queue[@]:1}")
  [ -n "${seen[$module]:-}" ] && continue
  seen[$module]=1
  file="$rtl/$module.sv"
  if [ ! -f "$file" ]; then
    echo "rtl_files: no file $file for module $module" >&2
    exit 1
  fi
  echo "$file"

  # Each module has a file of its own name, so any word of the code that names
  # a file in the folder is a module instantiated below this one.
  for word in $(sed 's://.*$::' "$file" | grep -oE '\b[A-Za-z_][A-Za-z0-9_]*\b' | sort -u); do
    if [ -f "$rtl/$word.sv" ] && [ -z "${seen[$word]:-}" ]; then
      queue+=("$word")
    fi
  done
done
