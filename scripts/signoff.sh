#!/usr/bin/env bash
# Sign-off from the sources: release 1.0's levels through the flow to GDS and
# the sign-off command (partition first), the release 1.1 top by its ECO, the
# project's own checks, then the same for MDA3's levels
set -uo pipefail
cd "$(dirname "$0")/.."

# The layout runs at the thread count that CI uses, so that both give the same
# database; the sign-off command takes more jobs.
threads="${THREADS:-4}"
jobs="${JOBS:-8}"
record=()
if [ -n "${RECORD:-}" ]; then
  record=(--record)
fi
logs=build/signoff-logs
mkdir -p "$logs"
results=()
status=0

run() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    results+=("pass  $name")
  else
    results+=("FAIL  $name (see $logs/$name.log)")
    status=1
  fi
  tail -3 "$logs/$name.log"
}

# Partition
run channel-flow make THREADS=$threads mda_channel-finish mda_channel-views
run channel-signoff signoff run signoff/mda_channel.toml -j $jobs "${record[@]}"

# Top
run top-flow make THREADS=$threads mda_top-finish
run top-signoff signoff run signoff/mda_top.toml -j $jobs "${record[@]}"

# Release 1.1 top: the ECO on the top's final database, with the partition's
# whole run above standing for its level
run eco-flow make THREADS=$threads mda_top_eco-finish
run eco-signoff signoff run signoff/mda_top_eco.toml -j $jobs "${record[@]}"

# Own checks
run floorplan-check make floorplan-check
run xcheck make THREADS=$threads xcheck
run channel-scan-shift make THREADS=$threads mda_channel-scan-shift
run top-scan-shift make THREADS=$threads mda_top-scan-shift
run clock-report make THREADS=$threads mda_top-clock-report
run flat-timing make THREADS=$threads flat-timing
run current-density make THREADS=$threads current-density
run power-report make power-report
run hold-share make hold-share

# Own checks of the release 1.1 top
run eco-xcheck make THREADS=$threads mda_top_eco-xcheck
run eco-scan-shift make THREADS=$threads mda_top_eco-scan-shift
run eco-clock-report make THREADS=$threads mda_top_eco-clock-report
run eco-flat-timing make THREADS=$threads mda_top_eco-flat-timing
run eco-current-density make THREADS=$threads mda_top_eco-current-density
run eco-power-report make mda_top_eco-power-report
run eco-hold-share make mda_top_eco-hold-share
run eco-equivalence make THREADS=$threads mda_top_eco-equiv

# MDA3
run mda3-channel-flow make THREADS=$threads mda3_channel-finish mda3_channel-views
run mda3-channel-signoff signoff run signoff/mda3_channel.toml -j $jobs "${record[@]}"
run mda3-top-flow make THREADS=$threads mda3_top-finish
run mda3-top-signoff signoff run signoff/mda3_top.toml -j $jobs "${record[@]}"

# Own checks of MDA3
run mda3-floorplan-check make mda3-floorplan-check
run mda3-xcheck make THREADS=$threads mda3-xcheck
run mda3-channel-scan-shift make THREADS=$threads mda3_channel-scan-shift
run mda3-top-scan-shift make THREADS=$threads mda3_top-scan-shift
run mda3-clock-report scripts/own_check.sh mda3_top_clock make THREADS=$threads mda3_top-clock-report
run mda3-flat-timing make THREADS=$threads mda3-flat-timing
run mda3-current-density make THREADS=$threads mda3-current-density
run mda3-power-report make mda3-power-report
run mda3-hold-share make mda3-hold-share
run mda3-channel-equivalence make THREADS=$threads mda3_channel-equiv
run mda3-top-equivalence make THREADS=$threads mda3_top-equiv

echo
printf '%s\n' "${results[@]}"
grep -h "^SIGNOFF" "$logs/channel-signoff.log" "$logs/top-signoff.log" "$logs/eco-signoff.log" \
  "$logs/mda3-channel-signoff.log" "$logs/mda3-top-signoff.log"
exit $status
