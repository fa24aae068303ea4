#!/usr/bin/env bash
# Landing checks, in the order of the README; each step's log is in build/ci/
#
# Release 1.x and MDA3 run as two pipelines side by side. Each runs one step
# at a time, with at most THREADS layout threads or JOBS sign-off jobs, so the
# two together stay within the machine's cores.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
threads="${THREADS:-4}"
jobs="${JOBS:-6}"
start_all=$SECONDS

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s): $*"
  else
    echo "FAIL $name ($((SECONDS - start)) s): $*"
    tail -25 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

release() {
  # Reference model
  step model python3 model/test_model.py

  # Function at both levels: lock, design, bench, mutants and coverage
  step signoff-top-function signoff run signoff/mda_top.toml --only lock,design,bench,mutants,coverage -j "$jobs"
  step signoff-channel-function signoff run signoff/mda_channel.toml --only lock,design,bench,mutants,coverage -j "$jobs"
  step bank-unit make histogram-bank-unit

  # Layout at full size through detailed routing, ECO and GDS
  step channel-layout make THREADS="$threads" mda_channel-finish mda_channel-views
  step channel-early signoff run signoff/mda_channel.toml --early build/mda_channel/place/mda_channel.def
  step top-layout make THREADS="$threads" mda_top-finish
  step top-early signoff run signoff/mda_top.toml --early build/mda_top/place/mda_top.def

  # Release 1.1 top: the ECO on the routed top, its function checks and its
  # equivalence with the patched RTL
  step eco-layout make THREADS="$threads" mda_top_eco-finish
  step eco-function signoff run signoff/mda_top_eco.toml --only lock,design,bench,mutants,coverage -j "$jobs"
  step eco-equivalence make THREADS="$threads" mda_top_eco-equiv

  # Release 1.0 and 1.1 rebuild as released
  step release-checksums bash -c "grep -v '^#' runs/086-final-defs.sha256 | sha256sum -c"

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
  step clock-report scripts/own_check.sh mda_top_clock make THREADS="$threads" mda_top-clock-report
  step flat-timing make THREADS="$threads" flat-timing

  # Four-state simulation after reset, and a shift through every scan chain
  step xcheck make THREADS="$threads" xcheck
  step channel-scan-shift make THREADS="$threads" mda_channel-scan-shift
  step top-scan-shift make THREADS="$threads" mda_top-scan-shift

  # Equivalence of each level's last netlist with its RTL
  step channel-equivalence make THREADS="$threads" mda_channel-equiv
  step top-equivalence make THREADS="$threads" mda_top-equiv
}

mda3() {
  # Sources and the reference model at three lanes
  step mda3-sources make mda3-sources
  step mda3-model python3 build/mda3/src/model/test_model.py

  # Function at both levels: lock, design, bench, mutants and coverage
  step mda3-top-function signoff run signoff/mda3_top.toml --only lock,design,bench,mutants,coverage -j "$jobs"
  step mda3-channel-function signoff run signoff/mda3_channel.toml --only lock,design,bench,mutants,coverage -j "$jobs"
  step mda3-mutant-checks make THREADS="$threads" mda3-mutant-checks
  step mda3-bank-unit make mda3-histogram-bank-unit
  step antenna-selftest make antenna-selftest

  # Layout at full size through detailed routing, with the partition's views
  step mda3-channel-layout make THREADS="$threads" mda3_channel-finish mda3_channel-views
  step mda3-channel-early signoff run signoff/mda3_channel.toml --early build/mda3_channel/place/mda3_channel.def
  step mda3-top-layout make THREADS="$threads" mda3_top-route
  step mda3-top-early signoff run signoff/mda3_top.toml --early build/mda3_top/place/mda3_top.def

  # The partitions' port contract on the routed top
  step mda3-contract make THREADS="$threads" mda3-contract

  # Floorplan and scan targets, slack and router markers against the pending list
  step mda3-floorplan-check make mda3-floorplan-check
  step mda3-slack-check python3 scripts/check_slack.py \
    build/mda3_channel/place/timing.rpt build/mda3_channel/route/timing.rpt build/mda3_channel/eco/timing.rpt \
    build/mda3_top/place/timing.rpt build/mda3_top/route/timing.rpt
  step mda3-router-drc python3 scripts/check_drc.py \
    build/mda3_channel/eco/drc.rpt build/mda3_channel/final/drc.rpt build/mda3_top/route/drc.rpt

  # Four-state simulation after reset, and equivalence of each level's last
  # netlist with its RTL
  step mda3-xcheck make THREADS="$threads" mda3-xcheck
  step mda3-channel-equivalence make THREADS="$threads" mda3_channel-equiv
  step mda3-top-equivalence make THREADS="$threads" mda3_top-equiv
}

# Files that both pipelines read, made once before they start
step scan-cell-models make build/equiv-work/cells/sg13g2_stdcell.v > "$logs/first.out" 2>&1

release > "$logs/release.out" 2>&1 &
release_pid=$!
mda3 > "$logs/mda3.out" 2>&1 &
mda3_pid=$!
wait $release_pid $mda3_pid

cat "$logs/first.out"
echo "== release 1.x"
cat "$logs/release.out"
echo "== MDA3"
cat "$logs/mda3.out"
echo
passed=$(cat "$logs"/first.out "$logs"/release.out "$logs"/mda3.out | grep -c '^pass ')
failed=$(cat "$logs"/first.out "$logs"/release.out "$logs"/mda3.out | grep -c '^FAIL ')
if [ "$failed" -ne 0 ]; then
  echo "failed: $(cat "$logs"/first.out "$logs"/release.out "$logs"/mda3.out | sed -n 's/^FAIL \([^ ]*\) .*/\1/p' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed, $(( (SECONDS - start_all) / 60 )) minutes"
[ "$failed" -eq 0 ]
