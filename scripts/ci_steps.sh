#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=""

step() {
  local name="$1"
  shift
  local log="$log_dir/$name.log"
  local start
  start=$(date +%s)
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
    echo "   FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# FUNCTION
step lock signoff lock
step bench-sme_partition signoff run signoff/sme_partition.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_sme_partition
step bench-sme_slice signoff run signoff/sme_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_sme_slice

# FLOW AT FULL SIZE
step place make place
step route-sme_partition scripts/route_level.sh sme_partition
step route-sme_slice scripts/route_level.sh sme_slice
step flow-reports make check-flow
step early make early
step floorplan make check-floorplan

# OWN CHECKS ON THE LAST NETLIST
step equiv make equiv
step scan-sim make scan-sim
step fourstate make fourstate
step targets make targets

echo
[ -n "$failed_names" ] && echo "failed:$failed_names"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
