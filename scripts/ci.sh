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

# fast grade: its locked limits, its design descriptions as written from the
# period's source, and the abstracts' match on faulty copies
step slice_fast_design signoff_step slice_fast_design signoff/vaslui_slice_fast.toml --only lock,design --out "$ci/so_slice_fast_design"
step top_fast_design signoff_step top_fast_design signoff/vaslui_fast.toml --only lock,design --out "$ci/so_top_fast_design"
step grade_descriptions python3 scripts/grades.py --check
step grade_descriptions_bad_inputs tests/grades/bad_inputs.sh
step lef_match_bad_inputs tests/views/bad_inputs.sh

# release 1.3: the patch applied to a copy of the sources first, then the
# lock, design and testbench checks of its four levels
step codes_src make codes-src
step codes_src_bad_inputs tests/codes/src_bad_inputs.sh
step slice_codes_function signoff_step slice_codes_function signoff/vaslui_slice_codes.toml --only lock,design,bench --out "$ci/so_slice_codes_function"
step top_codes_function signoff_step top_codes_function signoff/vaslui_codes.toml --only lock,design,bench --out "$ci/so_top_codes_function"
step slice_fast_codes_function signoff_step slice_fast_codes_function signoff/vaslui_slice_fast_codes.toml --only lock,design,bench --out "$ci/so_slice_fast_codes_function"
step top_fast_codes_function signoff_step top_fast_codes_function signoff/vaslui_fast_codes.toml --only lock,design,bench --out "$ci/so_top_fast_codes_function"

step slice_flow make ci-flow
step slice_early signoff_step slice_early "$slice_config" --early "build/${grade_dir}vaslui_slice/place.def" --out "$ci/so_slice_early"
step top_flow make top-place
step floorplan_check make check-floorplan
step top_early signoff_step top_early "$top_config" --early "build/${grade_dir}vaslui/place.def" --out "$ci/so_top_early"

steps_verdict
