#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat >&2 <<'USAGE'
usage: scripts/model_check.sh -t TOP_OUT -b TILE_OUT -l LIBERTY -c CORNER -o DIR [-n COUNT] [-k]
       scripts/model_check.sh -B DB -l LIBERTY [-x TILE_LIBERTY] -c CORNER -o DIR
  -t, -b   signoff output folders of escallonia_gt and gt_tile (layout/final.v, parasitics/CORNER.spef)
  -l       the timing model of that corner (the tile's, or with -B the top's)
  -c       SS (setup) or FF (hold)
  -o       folder for the path list, the logs and the table
  -n       paths in each direction (20)
  -k       keep the flat path list of an earlier run in DIR while it is newer than the netlists and SPEFs
  -B       the top's routed database, with its .spef, .v and platform.tcl beside it: the top's own
           timing at its ports against its model (with the model's SDC beside it), the tiles timed by -x
USAGE
  exit 1
}

top_out=""
tile_out=""
model=""
corner=""
out=""
count=20
keep=no
block_db=""
macro=""
while getopts "t:b:l:c:o:n:kB:x:" option; do
  case $option in
    t) top_out=$OPTARG ;;
    b) tile_out=$OPTARG ;;
    l) model=$OPTARG ;;
    c) corner=$OPTARG ;;
    o) out=$OPTARG ;;
    n) count=$OPTARG ;;
    k) keep=yes ;;
    B) block_db=$OPTARG ;;
    x) macro=$OPTARG ;;
    *) usage ;;
  esac
done
if [ -z "$model" ] || [ -z "$corner" ] || [ -z "$out" ]; then
  usage
fi
mkdir -p "$out"
export CHECK_CORNER=$corner CHECK_COUNT=$count

# TOP AGAINST ITS OWN MODEL
if [ -n "$block_db" ]; then
  base=${block_db%.odb}
  export CHECK_PLATFORM=$(dirname "$block_db")/platform.tcl CHECK_SDC=${model%.lib}.sdc
  export CHECK_NAME=${CHECK_NAME:-escallonia_gt} CHECK_PORTS=$out/ports_$corner.tsv
  rm -f "$CHECK_PORTS" "$out/top_table_$corner.txt"
  CHECK_ROLE=block CHECK_DB=$block_db CHECK_SPEF=$base.spef CHECK_MACRO_LIB=$macro \
    "${OPENROAD:-openroad}" -threads 1 -no_init -no_splash -exit flow/scripts/model_check.tcl > "$out/top_block_$corner.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$CHECK_PORTS" ]; then
    grep -v 'WARNING' "$out/top_block_$corner.log" | tail -n 5
    echo "model_check: routed top run failed at $corner"
    exit 1
  fi
  CHECK_ROLE=view CHECK_MODEL=$model CHECK_NETLIST=$base.v CHECK_TABLE=$out/top_table_$corner.txt \
    "${STA:-sta}" -no_init -no_splash -exit flow/scripts/model_check.tcl > "$out/top_view_$corner.log" 2>&1
  status=$?
  if [ ! -s "$out/top_table_$corner.txt" ]; then
    grep -v '^Warning' "$out/top_view_$corner.log" | tail -n 5
    echo "model_check: top model run failed at $corner"
    exit 1
  fi
  cat "$out/top_table_$corner.txt"
  exit $status
fi

if [ -z "$top_out" ] || [ -z "$tile_out" ]; then
  usage
fi
export CHECK_TOP_NETLIST=$top_out/layout/final.v CHECK_TOP_SPEF=$top_out/parasitics/$corner.spef
export CHECK_PATHS=$out/paths_$corner.tsv

# FLAT PATHS
stale=no
for input in "$CHECK_TOP_NETLIST" "$CHECK_TOP_SPEF" "$tile_out/layout/final.v" "$tile_out/parasitics/$corner.spef"; do
  if [ ! "$CHECK_PATHS" -nt "$input" ]; then
    stale=yes
  fi
done
if [ $keep = no ] || [ $stale = yes ]; then
  rm -f "$CHECK_PATHS"
  CHECK_ROLE=flat CHECK_TILE_NETLIST=$tile_out/layout/final.v CHECK_TILE_SPEF=$tile_out/parasitics/$corner.spef \
    "${STA:-sta}" -no_init -no_splash -exit flow/scripts/model_check.tcl > "$out/flat_$corner.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -s "$CHECK_PATHS" ]; then
    grep -v '^Warning' "$out/flat_$corner.log" | tail -n 5
    echo "model_check: flat run failed at $corner"
    exit 1
  fi
fi

# MODEL PATHS
rm -f "$out/table_$corner.txt"
CHECK_ROLE=model CHECK_MODEL=$model CHECK_TABLE=$out/table_$corner.txt \
  "${STA:-sta}" -no_init -no_splash -exit flow/scripts/model_check.tcl > "$out/model_$corner.log" 2>&1
status=$?
if [ ! -s "$out/table_$corner.txt" ]; then
  grep -v '^Warning' "$out/model_$corner.log" | tail -n 5
  echo "model_check: model run failed at $corner"
  exit 1
fi
cat "$out/table_$corner.txt"
exit $status
