# Steps of scripts/signoff.sh (release 1.1) and scripts/signoff_eco.sh
# (release 1.2), sourced by both: each step's log, the summary and the
# verdict of a level's signoff run.
NUM_CORES=${NUM_CORES:-8}
export NUM_CORES
mkdir -p build/logs
summary=()
failed=0

step() {
  local name=$1
  shift
  local log="build/logs/signoff-$name.log"
  echo "== $name (log $log)"
  if "$@" > "$log" 2>&1; then
    summary+=("pass  $name")
  else
    summary+=("FAIL  $name")
    failed=$((failed + 1))
    tail -n 20 "$log"
  fi
}

# Only SIGNOFF PASS counts; OPEN and PARTIAL exit 0 but are not a pass.
signoff_level() {
  local name=$1
  signoff run "signoff/$name.toml" --record | tee "build/logs/signoff-$name.verdict"
  tail -n 1 "build/logs/signoff-$name.verdict" | grep -q "^SIGNOFF PASS"
}

# The steps' summary; the caller's status is the number failed.
end_steps() {
  printf '%s\n' "${summary[@]}"
  echo "$(( ${#summary[@]} - failed )) passed, $failed failed"
  [ "$failed" -eq 0 ]
}
