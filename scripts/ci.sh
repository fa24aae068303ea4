#!/usr/bin/env bash
# Landing checks, in the order of the README; each step's log is in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=""
threads="${THREADS:-4}"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -25 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

# Reference model
step model python3 model/test_model.py

# Function at both levels: lock, design, bench, mutants and coverage
step signoff-top-function signoff run signoff/mda_top.toml --only lock,design,bench,mutants,coverage -j 8
step signoff-channel-function signoff run signoff/mda_channel.toml --only lock,design,bench,mutants,coverage -j 8

# Layout at full size through detailed routing, ECO and GDS
step channel-layout make THREADS=$threads mda_channel-finish mda_channel-views
step channel-early signoff run signoff/mda_channel.toml --early build/mda_channel/place/mda_channel.def
step top-layout make THREADS=$threads mda_top-finish
step top-early signoff run signoff/mda_top.toml --early build/mda_top/place/mda_top.def

# Release 1.1 top: the ECO on the routed top, its function checks and its
# equivalence with the patched RTL
step eco-layout make THREADS=$threads mda_top_eco-finish
step eco-function signoff run signoff/mda_top_eco.toml --only lock,design,bench,mutants,coverage -j 8
step eco-equivalence make THREADS=$threads mda_top_eco-equiv

# Floorplan and scan targets, slack of every stage against the pending list
step floorplan-check make floorplan-check
step slack-check python3 scripts/check_slack.py \
  build/mda_channel/place/timing.rpt build/mda_channel/route/timing.rpt build/mda_channel/eco/timing.rpt \
  build/mda_top/place/timing.rpt build/mda_top/route/timing.rpt build/mda_top/final/timing.rpt \
  build/mda_top_eco/final/timing.rpt
step router-drc python3 scripts/check_drc.py \
  build/mda_channel/eco/drc.rpt build/mda_channel/final/drc.rpt build/mda_top/route/drc.rpt build/mda_top/final/drc.rpt \
  build/mda_top_eco/eco/drc.rpt build/mda_top_eco/final/drc.rpt

# Clock targets and flat timing on the routed top
step clock-report scripts/own_check.sh mda_top_clock make THREADS=$threads mda_top-clock-report
step flat-timing make THREADS=$threads flat-timing

# Four-state simulation after reset, and a shift through every scan chain
step xcheck make THREADS=$threads xcheck
step channel-scan-shift make THREADS=$threads mda_channel-scan-shift
step top-scan-shift make THREADS=$threads mda_top-scan-shift

# Equivalence of each level's last netlist with its RTL
step channel-equivalence make THREADS=$threads mda_channel-equiv
step top-equivalence make THREADS=$threads mda_top-equiv

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
