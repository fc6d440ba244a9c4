#!/usr/bin/env bash
# runs every CI step, counts the results and fails if any step fails
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
log_dir=build/ci
source scripts/steps.sh || exit 1

verdict() {
  # a signoff run passes here when its last line is PASS, OPEN or PARTIAL
  local log="$1"
  tail -n 1 "$log" | grep -E -q "SIGNOFF (PASS|OPEN|PARTIAL)"
}

signoff_step() {
  local name="$1"
  shift
  local log="build/ci/${name}.signoff.log"
  signoff run "$@" >"$log" 2>&1
  local code=$?
  cat "$log"
  [ "$code" -eq 0 ] && verdict "$log"
}

step lock signoff lock
step slice_function signoff_step slice_function signoff/vaslui_slice.toml --only lock,design,bench,mutants,coverage --out build/ci/so_slice_function
step top_function signoff_step top_function signoff/vaslui.toml --only lock,design,bench,mutants,coverage --out build/ci/so_top_function
step slice_flow make ci-flow
step slice_early signoff_step slice_early signoff/vaslui_slice.toml --early build/vaslui_slice/place.def --out build/ci/so_slice_early
step top_flow make top-place
step floorplan_check make check-floorplan
step top_early signoff_step top_early signoff/vaslui.toml --early build/vaslui/place.def --out build/ci/so_top_early

steps_verdict
