#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
results="$log_dir/results.txt"
: > "$results"

step() {
  local name="$1"
  shift
  local log="$log_dir/$name.log"
  local start
  start=$(date +%s)
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "PASS $name" >> "$results"
    echo "   PASS $name ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL $name" >> "$results"
    echo "   FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# FUNCTION
# Run the bench and its mutants on cores 8 to 14, because the partition's
# layout is pinned to cores 0 to 7.
function_lane() {
  step lock signoff lock
  step bench-sme_partition taskset -c 8-14 signoff run signoff/sme_partition.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/signoff_sme_partition
  step bench-sme_slice taskset -c 8-14 signoff run signoff/sme_slice.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/signoff_sme_slice
}
function_lane > "$log_dir/function.out" 2>&1 &
function_pid=$!

# FLOW AT FULL SIZE
step route-sme_partition scripts/route_level.sh sme_partition
wait "$function_pid"
cat "$log_dir/function.out"
step route-sme_slice scripts/route_level.sh sme_slice
step flow-reports make check-flow
step early make early
step floorplan make check-floorplan

# CHECKS ON THE LAST NETLIST
step equiv make equiv
step scan-sim make scan-sim
step fourstate make fourstate
step targets make targets

echo
failed_names=$(sed -n 's/^FAIL //p' "$results" | tr '\n' ' ')
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
[ -n "$failed_names" ] && echo "failed: $failed_names"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
