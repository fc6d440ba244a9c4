#!/usr/bin/env bash
# runs every CI step, counts the results and fails if any step fails. GRADE
# names the grade whose levels the function, flow and early steps take.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/grade.sh || exit 1

ci=build/${grade_dir}ci
mkdir -p "$ci"
log_dir=$ci
source scripts/steps.sh || exit 1
slice_config=signoff/vaslui_slice$grade_suffix.toml
top_config=signoff/vaslui$grade_suffix.toml

verdict() {
  # a signoff run passes here when its last line is PASS, OPEN or PARTIAL
  local log="$1"
  tail -n 1 "$log" | grep -E -q "SIGNOFF (PASS|OPEN|PARTIAL)"
}

signoff_step() {
  local name="$1"
  shift
  local log="$ci/${name}.signoff.log"
  signoff run "$@" >"$log" 2>&1
  local code=$?
  cat "$log"
  [ "$code" -eq 0 ] && verdict "$log"
}

step lock signoff lock
step slice_function signoff_step slice_function "$slice_config" --only lock,design,bench,mutants,coverage --out "$ci/so_slice_function"
step top_function signoff_step top_function "$top_config" --only lock,design,bench,mutants,coverage --out "$ci/so_top_function"

# fast grade: its design descriptions as written from the period's source,
# and the abstracts' match on faulty copies
step grade_descriptions python3 scripts/grades.py --check
step grade_descriptions_bad_inputs tests/grades/bad_inputs.sh
step lef_match_bad_inputs tests/views/bad_inputs.sh

# release 1.3: the patch applied to a copy of the sources first
step codes_src make codes-src
step codes_src_bad_inputs tests/codes/src_bad_inputs.sh

# lock, design and testbench of the fast levels and of the four ECO levels,
# run beside the flow below, since they share nothing with it
background=(slice_fast_function top_fast_function slice_codes_function top_codes_function
  slice_fast_codes_function top_fast_codes_function)
configs=(signoff/vaslui_slice_fast.toml signoff/vaslui_fast.toml signoff/vaslui_slice_codes.toml
  signoff/vaslui_codes.toml signoff/vaslui_slice_fast_codes.toml signoff/vaslui_fast_codes.toml)
for index in "${!background[@]}"; do
  name=${background[$index]}
  start_step "$name" signoff_step "$name" "${configs[$index]}" --only lock,design,bench --out "$ci/so_$name"
done

step slice_flow make ci-flow
step slice_early signoff_step slice_early "$slice_config" --early "build/${grade_dir}vaslui_slice/place.def" --out "$ci/so_slice_early"
step top_flow make top-place
step floorplan_check make check-floorplan
step top_early signoff_step top_early "$top_config" --early "build/${grade_dir}vaslui/place.def" --out "$ci/so_top_early"
finish_steps "${background[@]}"

steps_verdict
