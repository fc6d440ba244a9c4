#!/usr/bin/env bash
# make signoff: both levels to GDS and views, sign-off at each level, then the
# project's own checks on the signed-off layouts, and then the same for the
# levels of the reserved-codes ECO on them. Every step runs even when
# one before it fails, and the script fails unless all pass. GRADE=fast runs
# the same steps on the fast grade's levels.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/grade.sh || exit 1

threads=${SIGNOFF_THREADS:-8}
# SIGNOFF_RELEASE=1 runs each level against the release bars, which compare
# the figures with the committed record instead of writing it
run_options=(--record)
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  run_options=(--release)
fi
log_dir=build/${grade_dir}signoff_logs
mkdir -p "$log_dir"
source scripts/steps.sh || exit 1

# inputs of a level's sign-off: the committed sources it reads and the
# layout files, but not the report excerpts kept beside the configuration. A
# run whose inputs are unchanged since its last whole run is not repeated.
level_inputs() {
  local level=$1
  shift
  {
    git ls-files -z rtl tb constraints signoff designs model tests/cases views eco ':!signoff/reports' | xargs -0 sha256sum
    sha256sum "$@"
    echo "${run_options[*]}"
  } | sha256sum | cut -d' ' -f1
}

# signoff_level NAME FILE...: the sign-off run of signoff/NAME.toml, whose
# layout files are given
signoff_level() {
  local name=$1
  shift
  local out=build/signoff/$name
  local stamp=build/signoff_stamps/$name
  local hash
  hash=$(level_inputs "$name" "$@") || return 1
  if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] && [ -f "$out/report.json" ]; then
    echo "inputs unchanged since the last whole run of $name"
    tail -n 1 "$out/run.log"
  else
    rm -f "$stamp"
    mkdir -p build/signoff_stamps "$out"
    signoff run "signoff/$name.toml" -j "$threads" "${run_options[@]}" > "build/signoff_stamps/$name.log" 2>&1
    cp "build/signoff_stamps/$name.log" "$out/run.log"
    cat "$out/run.log"
    echo "$hash" > "$stamp"
  fi
  tail -n 1 "$out/run.log" | grep -q '^SIGNOFF PASS'
}

# the grade's layout folders and sign-off names
slice=build/${grade_dir}vaslui_slice
top=build/${grade_dir}vaslui
slice_name=vaslui_slice$grade_suffix
top_name=vaslui$grade_suffix

# the hand-off views that the rebuilt check compares with the committed ones
handoff_views() {
  local level=$1
  echo "build/$grade_dir$level/handoff/$level.lef"
  local mode corner
  for mode in func shift; do
    for corner in ss tt ff; do
      echo "build/$grade_dir$level/handoff/${level}_${mode}_$corner.lib"
    done
  done
}
slice_layout=($slice/synth.v $slice/base.def $slice/final.def $slice/final.gds $(handoff_views vaslui_slice))
top_layout=($top/synth.v $top/base.def $top/final.def $top/final.gds
  $slice/views/vaslui_slice.lef $slice/views/vaslui_slice_ss.lib
  $slice/views/vaslui_slice_tt.lib $slice/views/vaslui_slice_ff.lib $(handoff_views vaslui))

# layout and sign-off, slice first, since the top's levels check reads the
# slice's run
step slice_layout make slice-gds slice-views
step slice_handoff make slice-handoff
step slice_signoff signoff_level "$slice_name" "${slice_layout[@]}"
step top_layout make top-gds
step top_handoff make top-handoff
step top_signoff signoff_level "$top_name" "${top_layout[@]}"
step handoff_check make handoff-check
step handoff_bad_inputs make handoff-bad-inputs

# the fast grade keeps the standard grade's outline and pins
if [ "$grade" != standard ]; then
  step lef_match make lef-match LEF_MATCH="$slice/handoff/vaslui_slice.lef $top/handoff/vaslui.lef"
  step lef_match_bad_inputs make lef-match-bad-inputs
fi

# each level's timing before its ECO, for the run record, and the ECO stage
# on faulty change files
base_slack() {
  local name=$1
  signoff run "signoff/$name.toml" -D stage=base --only slack -j "$threads" --out "build/signoff_base/$name" \
    > "$log_dir/base_slack_$name.log" 2>&1
  tail -n 3 "$log_dir/base_slack_$name.log"
  grep -q '^PASS  slack' "$log_dir/base_slack_$name.log"
}
step slice_base_slack base_slack "$slice_name"
step top_base_slack base_slack "$top_name"
step eco_bad_inputs make eco-bad-inputs

# the project's own checks, on the layouts and netlists that sign-off read
final_slice=build/signoff/$slice_name/layout/final.v
final_top=build/signoff/$top_name/layout/final.v
step flat_timing make flat-timing SLICE_SIGNOFF_DIR=build/signoff/$slice_name TOP_SIGNOFF_DIR=build/signoff/$top_name
step netlist_checks make netlist-checks NETLIST_SLICE=$final_slice NETLIST_TOP=$final_top
step netlist_bad_inputs make netlist-bad-inputs NETLIST_SLICE=$final_slice NETLIST_TOP=$final_top
step flat_bad_inputs make flat-bad-inputs SLICE_SIGNOFF_DIR=build/signoff/$slice_name TOP_SIGNOFF_DIR=build/signoff/$top_name
step latency tests/latency/run.sh
step level_metrics make metrics
step metrics_bad_inputs make metrics-bad-inputs
step sram_power tests/power/sram_rule.sh
step ir_maps make ir-maps
step bist_odd make bist-odd
step bist_odd_bad_inputs make bist-odd-bad-inputs

# release 1.3, the reserved-codes ECO: the released levels must be release
# 1.2's byte for byte, and the ECO levels are built on them
step release_match tests/release/base_match.sh
step release_match_bad_input make release-match-bad-input
codes=build/${grade_dir}codes
codes_slice_name=vaslui_slice${grade_suffix}_codes
codes_top_name=vaslui${grade_suffix}_codes
codes_handoff_views() {
  local level=$1
  echo "$codes/$level/handoff/$level.lef"
  local mode corner
  for mode in func shift; do
    for corner in ss tt ff; do
      echo "$codes/$level/handoff/${level}_${mode}_$corner.lib"
    done
  done
}
codes_slice_layout=($codes/vaslui_slice/synth.v $slice/final.def $codes/vaslui_slice/final.def $codes/vaslui_slice/final.gds
  $(codes_handoff_views vaslui_slice))
codes_top_layout=($top/synth.v $top/final.def $codes/vaslui/final.def $codes/vaslui/final.gds
  $codes/vaslui_slice/views/vaslui_slice.lef $codes/vaslui_slice/views/vaslui_slice_ss.lib
  $codes/vaslui_slice/views/vaslui_slice_tt.lib $codes/vaslui_slice/views/vaslui_slice_ff.lib $(codes_handoff_views vaslui))
step codes_layout make codes-src codes-layout
step codes_slice_handoff make codes-slice-handoff
step codes_slice_signoff signoff_level "$codes_slice_name" "${codes_slice_layout[@]}"
step codes_top_handoff make codes-top-handoff
step codes_top_match tests/release/top_match.sh
step codes_top_signoff signoff_level "$codes_top_name" "${codes_top_layout[@]}"
step codes_handoff_check make codes-handoff-check
step codes_lef_match make codes-lef-match
step codes_src_bad_inputs make codes-src-bad-inputs
step codes_unpatched make codes-unpatched
step codes_unpatched_bad_input make codes-unpatched-bad-input
step codes_mutant_proofs make codes-mutant-proofs
step codes_mutant_proofs_bad_input make codes-mutant-proofs-bad-input
step codes_flat_timing make flat-timing FLAT_BUILD=$codes/flat \
  SLICE_SIGNOFF_DIR=build/signoff/$codes_slice_name TOP_SIGNOFF_DIR=build/signoff/$codes_top_name
codes_netlists=(NETLIST_SLICE=build/signoff/$codes_slice_name/layout/final.v NETLIST_TOP=build/signoff/$codes_top_name/layout/final.v)
step codes_netlist_checks make netlist-checks "${codes_netlists[@]}" NETLIST_WORK=$codes/netlist
step codes_latency make codes-latency
step codes_metrics make metrics METRICS_SLICE=$codes/vaslui_slice/final.odb METRICS_TOP=$codes/vaslui/final.odb \
  METRICS_OUT=$codes/metrics

# timing, IR and BIST records of this run, named by SIGNOFF_RUN
run_name=${SIGNOFF_RUN:-local}
commit=$(git rev-parse --short HEAD)
step records make records RUN="$run_name" RECORD_COMMIT="$commit"
step records_bad_inputs make records-bad-inputs RUN="$run_name" RECORD_COMMIT="$commit"
step eco_record make eco-record RUN="$run_name" RECORD_COMMIT="$commit"
step eco_record_bad_inputs make eco-record-bad-inputs
step codes_record make codes-record RUN="$run_name" RECORD_COMMIT="$commit"
step codes_record_bad_inputs make codes-record-bad-inputs

steps_verdict
