#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

level="$1"
log="build/ci/route-$level.make.log"
mkdir -p build/ci

# Accept a stop at the global route timing gate only while signoff/pending
# lists that miss for the level.
if make "final-$level" >"$log" 2>&1; then
  grep -h "router_violations\|wiring_faults\|setup_wns_ps\|hold_wns_ps" "build/$level/8_final.summary.rpt"
  echo "route: $level routed"
  exit 0
fi
tail -n 15 "$log"
gate=$(grep -h "^route: global route setup WNS" "$log" | tail -n 1)
if [ -n "$gate" ] && grep -q "^flow-route-$level " signoff/pending; then
  echo "$gate"
  echo "route: $level stopped at the global-route gate, listed in signoff/pending as flow-route-$level"
  exit 0
fi
echo "route: $level failed, and signoff/pending has no row flow-route-$level for a gate stop"
exit 1
