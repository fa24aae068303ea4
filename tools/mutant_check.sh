#!/usr/bin/env bash
# Mutant survivors, each checked on a copy of the derived sources with its
# patch from mda3/mutants: an equivalence proof of the mutated module against
# the original (gatesyn and eqcheck), or a bench of the level on the mutated
# copy (poppy).
# Usage: tools/mutant_check.sh SOURCES WORK PATCH...
set -uo pipefail

sources=$(realpath "$1")
work=$2
shift 2
mkdir -p "$work"
work=$(realpath "$work")
root=$PWD
threads=${THREADS:-3}

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

macro_lib() {
  local name=$1
  if [ -f "$platform/lib/${name}_slow_1p08V_125C.lib" ]; then
    echo "$platform/lib/${name}_slow_1p08V_125C.lib"
  else
    echo "$kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib"
  fi
}

# Value of a key in a patch's header, the lines before the diff
field() {
  sed -n '/^--- /q; s/^'"$2"': *//p' "$1" | head -1
}

# Copies of the listed files, the mutant's with the patch
copies() {
  local patch=$1 folder=$2 files=$3
  rm -rf "$folder" && mkdir -p "$folder/original" "$folder/mutant"
  for file in $files; do
    for side in original mutant; do
      mkdir -p "$folder/$side/$(dirname "$file")"
      cp "$sources/$file" "$folder/$side/$file" || return 1
    done
  done
  patch --batch --quiet -p1 -d "$folder/mutant" < "$patch" || return 1
  find "$folder/mutant" -name '*.orig' -delete
  ! diff -rq "$folder/original" "$folder/mutant" > /dev/null
}

# eqcheck job, register by register: $1 name, $2 golden
job() {
  local name=$1 golden=$2
  {
    echo "input_paths:"
    echo "  - ['in/$golden.v', 'in/$golden.v.boxes']"
    echo "  - ['in/netlist.v', 'in/$golden.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
    echo "coarse_cells: true"
    echo "clock: [$clock]"
    [ -z "$constants" ] || echo "constants: {$constants}"
    echo "registers: paired"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: $name.json"
    echo "log_file: $name.log"
  } > "$folder/$name.yaml"
  (cd "$folder" && eqcheck --config "$name.yaml" > "$name.out" 2>&1)
}

proof() {
  local patch=$1
  top=$(field "$patch" Top)
  local files macros expect
  files=$(field "$patch" Files)
  macros=$(field "$patch" Macros)
  expect=$(field "$patch" Expect)
  clock=$(field "$patch" Clock)
  clock=${clock:-clk}
  constants=$(field "$patch" Hold | sed 's/=/: /g; s/ \+\([a-z_]*:\)/, \1/g')
  budget=$(field "$patch" Budget)
  budget=${budget:-300}

  copies "$patch" "$folder" "$files" || { echo "the patch does not change the listed files"; return 1; }
  mkdir -p "$folder/in" "$folder/synth"
  libs="$cell_lib"
  for macro in $macros; do
    libs="$libs $(macro_lib "$macro")"
  done

  # Synthesis of the mutant, and references of both copies
  echo 'create_clock -name clk -period 6.666 [get_ports '"$clock"']' > "$folder/clock.sdc"
  SYNTH_TOP=$top SYNTH_OUT=$folder/in/netlist.v SYNTH_REPORTS=$folder/synth \
    SYNTH_RTL="$(for file in $files; do printf '%s ' "$folder/mutant/$file"; done)" \
    SYNTH_MACROS="$macros" SYNTH_SDC=$folder/clock.sdc \
    gatesyn tools/synth.tcl > "$folder/synth/synth.log" 2>&1 || { tail -5 "$folder/synth/synth.log"; return 1; }
  for side in original mutant; do
    gatesyn ref --top "$top" --ignore-assertions $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
      $(for macro in $macros; do printf -- '--blackbox %s ' "$macro"; done) --threads "$threads" \
      -o "$folder/in/$side.v" --findings "$folder/reference-$side.findings" \
      $(for file in $files; do printf '%s ' "$folder/$side/$file"; done) > "$folder/reference-$side.log" 2>&1 \
      || { tail -5 "$folder/reference-$side.log"; return 1; }
  done

  # The netlist against the mutant's RTL, then against the original's
  local status_mutant status_original
  job mutant mutant
  status_mutant=$?
  job original original
  status_original=$?
  echo "mutant's RTL to its netlist: exit $status_mutant; original's RTL to that netlist: exit $status_original"
  grep -h 'Verdict:' "$folder/original.out" | sed 's/^.*Verdict: /  /' | cut -c1-240
  [ $status_mutant -eq 0 ] || return 1
  case $expect in
    equivalent) [ $status_original -eq 0 ] ;;
    different) [ $status_original -eq 1 ] ;;
    *) echo "unknown expectation '$expect'"; return 1 ;;
  esac
}

bench() {
  local patch=$1
  local level runs expect files benches failed=0
  level=$(field "$patch" Level)
  runs=$(field "$patch" Runs)
  expect=$(field "$patch" Expect)
  [ "$expect" = caught ] || { echo "unknown expectation '$expect'"; return 1; }
  files=$(cd "$sources" && ls rtl/common/mda_pkg.sv rtl/channel/*_pkg.sv; \
    ls rtl/common/*.sv rtl/channel/*.sv | grep -v '_pkg\.sv$')
  [ "$level" = mda3_top ] && files="$files $(cd "$sources" && ls rtl/top/*.sv)"
  copies "$patch" "$folder" "$files" || { echo "the patch does not change the RTL"; return 1; }
  case $level in
    mda3_channel) benches="tb/ts_driver.sv tb/hop_source.sv tb/hop_sink.sv tb/mda3_channel_tb.sv" ;;
    mda3_top) benches="tb/axi_lite_master.sv tb/ts_driver.sv tb/result_monitor.sv tb/mda3_top_tb.sv" ;;
    *) echo "unknown level '$level'"; return 1 ;;
  esac

  # Each run on the original and on the mutant: the original must pass it
  # and some run must fail on the mutant.
  for side in original mutant; do
    for run in $runs; do
      (cd "$sources" && poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads "$threads" \
        +define+FUNCTIONAL -I tb $(for file in $files; do printf '%s ' "$folder/$side/$file"; done) \
        tb/unit/models/sg13g2_slgcp_1.sv $sram_models $benches --top "${level}_tb" --seed 1 \
        +test="$run" +cases=tests/cases/mda3 +period_ns=6.666) > "$folder/$side-$run.log" 2>&1
      status=$?
      if [ $status -eq 0 ] && tail -3 "$folder/$side-$run.log" | grep -q 'BENCH PASS'; then
        verdict=passed
      else
        verdict=failed
      fi
      echo "$side, run $run: $verdict"
      if [ $side = original ] && [ $verdict = failed ]; then
        tail -5 "$folder/$side-$run.log"
        return 1
      fi
      [ $side = mutant ] && [ $verdict = failed ] && failed=$((failed + 1))
    done
  done
  [ $failed -gt 0 ]
}

passed=0
failed=0
for patch in "$@"; do
  patch=$(realpath "$patch")
  name=$(basename "$patch" .patch)
  folder=$work/$name
  check=$(field "$patch" Check)
  start=$(date +%s)
  echo "== $name: $(head -1 "$patch")"
  case $check in
    proof) (cd "$root" && proof "$patch") ;;
    bench) (cd "$root" && bench "$patch") ;;
    *) echo "unknown check '$check'"; false ;;
  esac
  if [ $? -eq 0 ]; then
    echo "PASS $name ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
