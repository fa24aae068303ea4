#!/usr/bin/env bash
# Sign-off from the sources: release 1.0's levels through the flow to GDS and
# the sign-off command (partition first), the release 1.1 top by its ECO and
# the project's own checks; beside them, the same for MDA3's levels
set -uo pipefail
cd "$(dirname "$0")/.."

# The layout runs at the thread count that CI uses, so that both give the same
# database. Release 1.x and MDA3 run as two pipelines side by side, each with
# THREADS layout threads or JOBS sign-off jobs.
threads="${THREADS:-4}"
jobs="${JOBS:-6}"
record=()
if [ -n "${RECORD:-}" ]; then
  record=(--record)
fi
logs=build/signoff-logs
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.results
start=$SECONDS

# Each step appends its verdict to its pipeline's list
run() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - begin)) s)" >> "$logs/$pipeline.results"
  else
    echo "FAIL  $name ($((SECONDS - begin)) s, see $logs/$name.log)" >> "$logs/$pipeline.results"
  fi
  tail -3 "$logs/$name.log"
}

release() {
  pipeline=release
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
  run clock-skew make THREADS=$threads mda_top-clock-skew
  run flat-timing make THREADS=$threads flat-timing
  run current-density make THREADS=$threads current-density
  run power-report make power-report
  run hold-share make hold-share

  # Own checks of the release 1.1 top
  run eco-xcheck make THREADS=$threads mda_top_eco-xcheck
  run eco-scan-shift make THREADS=$threads mda_top_eco-scan-shift
  run eco-clock-report make THREADS=$threads mda_top_eco-clock-report
  run eco-clock-skew make THREADS=$threads mda_top_eco-clock-skew
  run eco-flat-timing make THREADS=$threads mda_top_eco-flat-timing
  run eco-current-density make THREADS=$threads mda_top_eco-current-density
  run eco-power-report make mda_top_eco-power-report
  run eco-hold-share make mda_top_eco-hold-share
  run eco-equivalence make THREADS=$threads mda_top_eco-equiv

  # Release 1.0 and 1.1 rebuild as released
  run release-checksums bash -c "grep -v '^#' runs/086-final-defs.sha256 | sha256sum -c"
}

mda3() {
  pipeline=mda3
  # Partition and top
  run mda3-channel-flow make THREADS=$threads mda3_channel-finish mda3_channel-views
  run mda3-channel-signoff signoff run signoff/mda3_channel.toml -j $jobs "${record[@]}"
  run mda3-top-flow make THREADS=$threads mda3_top-finish

  # The stricter antenna deck takes about an hour on the merged top, so it
  # runs beside the top's sign-off.
  make -k -j2 THREADS=2 mda3-antenna > "$logs/mda3-antenna.log" 2>&1 &
  antenna_pid=$!
  antenna_begin=$SECONDS
  run mda3-top-signoff signoff run signoff/mda3_top.toml -j $jobs "${record[@]}"

  # Own checks of MDA3
  run mda3-floorplan-check make mda3-floorplan-check
  run mda3-xcheck make THREADS=$threads mda3-xcheck
  run mda3-channel-scan-shift make THREADS=$threads mda3_channel-scan-shift
  run mda3-top-scan-shift make THREADS=$threads mda3_top-scan-shift
  run mda3-clock-report scripts/own_check.sh mda3_top_clock make THREADS=$threads mda3_top-clock-report
  run mda3-clock-skew make THREADS=$threads mda3_top-clock-skew
  run mda3-contract make THREADS=$threads mda3-contract
  run mda3-flat-timing make THREADS=$threads mda3-flat-timing
  run mda3-current-density make THREADS=$threads mda3-current-density
  run mda3-power-report make mda3-power-report
  run mda3-hold-share make mda3-hold-share
  run mda3-channel-equivalence make THREADS=$threads mda3_channel-equiv
  run mda3-top-equivalence make THREADS=$threads mda3_top-equiv
  run mda3-mutant-checks make THREADS=$threads mda3-mutant-checks
  run mda3-bank-unit make mda3-histogram-bank-unit
  run mda3-south-feeds make mda3-south-feeds
  run mda3-gating-report make mda3-gating-report MDA3_GATING_NETLIST=final

  echo "== mda3-antenna: make -k -j2 mda3-antenna"
  if wait $antenna_pid; then
    echo "pass  mda3-antenna ($((SECONDS - antenna_begin)) s)" >> "$logs/$pipeline.results"
  else
    echo "FAIL  mda3-antenna ($((SECONDS - antenna_begin)) s, see $logs/mda3-antenna.log)" >> "$logs/$pipeline.results"
  fi
  tail -3 "$logs/mda3-antenna.log"
}

release > "$logs/release.out" 2>&1 &
release_pid=$!
mda3 > "$logs/mda3.out" 2>&1 &
mda3_pid=$!
wait $release_pid $mda3_pid

echo "both pipelines took $((SECONDS - start)) s"
status=0
for pipeline in release mda3; do
  if [ ! -s "$logs/$pipeline.results" ]; then
    echo "FAIL  $pipeline: no step reported"
    status=1
    continue
  fi
  cat "$logs/$pipeline.results"
  grep -q "^FAIL" "$logs/$pipeline.results" && status=1
done
for name in channel-signoff top-signoff eco-signoff mda3-channel-signoff mda3-top-signoff; do
  verdict=$(grep -h "^SIGNOFF" "$logs/$name.log" 2>/dev/null | tail -1)
  echo "$name: ${verdict:-no verdict}"
  case "$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac
done
exit $status
