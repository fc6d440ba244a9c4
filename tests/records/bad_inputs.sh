#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
export PYTHONDONTWRITEBYTECODE=1
source scripts/grade.sh || exit 1

run=${RUN:-unnamed}
commit=${RECORD_COMMIT:-HEAD}
slice_dir=${RECORD_SLICE_DIR:-build/signoff/vaslui_slice$grade_suffix}
top_dir=${RECORD_TOP_DIR:-build/signoff/vaslui$grade_suffix}
flat_dir=${RECORD_FLAT_DIR:-build/${grade_dir}flat}
netlist_dir=${RECORD_NETLIST_DIR:-build/${grade_dir}netlist}
netlist_log=${RECORD_NETLIST_LOG:-build/${grade_dir}signoff_logs/netlist_checks.log}
build_dir=${RECORD_BUILD:-build}
# the faulty copies stand inside the run's build folder, as the record's
# folders must
work=${RECORD_BAD_BUILD:-$build_dir/${grade_dir}records_bad}
rm -rf "$work"
mkdir -p "$work"
status=0

source "$root/tests/expect.sh" || exit 1

for file in "$slice_dir/report.json" "$top_dir/report.json" "$flat_dir/summary.txt" "$netlist_log"; do
  if [ ! -s "$file" ]; then
    echo "FAIL no input $file"
    exit 1
  fi
done

# shadow FROM TO: a folder of links to every entry of FROM, to be edited
shadow() {
  mkdir -p "$2"
  local entry
  for entry in "$1"/* "$1"/.[!.]*; do
    [ -e "$entry" ] && ln -s "$(realpath "$entry")" "$2/"
  done
}

# edit_report FROM TO PYTHON: a copy of FROM's report.json changed by PYTHON on report
edit_report() {
  rm -f "$2/report.json"
  python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
$3
json.dump(report, open(sys.argv[2], 'w'))
" "$1/report.json" "$2/report.json"
}

# maps of the sound run, drawn here to leave the committed pictures alone
for level in vaslui_slice vaslui; do
  [ "$level" = vaslui ] && dir=$top_dir || dir=$slice_dir
  die=$(python3 -c "import json, sys; f = json.load(open(sys.argv[1]))['figures']; print(f['die_width_um'], f['die_height_um'])" \
    "$dir/report.json") || exit 1
  python3 flow/ir_map.py "$dir/ir" "$level" --die $die --out "$work/images" || exit 1
done > "$work/ir_maps.log"

# record NAME [OPTION VALUE]...: the generator on the sound inputs, some replaced
record() {
  local name=$1
  shift
  declare -A given=([--run]=$run [--commit]=$commit [--grade]=$grade [--build]=$build_dir [--slice]=$slice_dir [--top]=$top_dir [--flat]=$flat_dir
    [--netlist]=$netlist_dir [--netlist-log]=$netlist_log [--ir-log]=$work/ir_maps.log [--out]=$work/$name/out)
  while [ $# -gt 0 ]; do
    given[$1]=$2
    shift 2
  done
  local options=()
  local key
  for key in "${!given[@]}"; do
    options+=("$key" "${given[$key]}")
  done
  python3 scripts/record_tables.py "${options[@]}"
}

expect pass sound "^wrote .*timing_record.rst$;^wrote .*ir_record.rst$;^wrote .*bist_record.rst$" record sound

# a flat timing folder outside the build folder that the record names
expect fail outside_build "is not inside the build folder" record outside_build --build "$slice_dir"

# the top's report without its timing section
shadow "$top_dir" "$work/no_timing/top"
edit_report "$top_dir" "$work/no_timing/top" "
del report['checks']['slack']
report['figures'] = {key: value for key, value in report['figures'].items() if '_slack_' not in key}"
expect fail no_timing "no slack section" record no_timing --top "$work/no_timing/top"

# the slice's timing of shift at FF lost
shadow "$slice_dir" "$work/no_sta/slice"
rm "$work/no_sta/slice/timing"
shadow "$slice_dir/timing" "$work/no_sta/slice/timing"
rm "$work/no_sta/slice/timing/shift"
shadow "$slice_dir/timing/shift" "$work/no_sta/slice/timing/shift"
rm "$work/no_sta/slice/timing/shift/FF"
shadow "$slice_dir/timing/shift/FF" "$work/no_sta/slice/timing/shift/FF"
rm "$work/no_sta/slice/timing/shift/FF/sta.tsv"
expect fail no_sta "missing or empty file .*timing/shift/FF/sta.tsv" record no_sta --slice "$work/no_sta/slice"

# a dash for the clock insertion of func at SS in the flat summary
shadow "$flat_dir" "$work/flat_dash/flat"
rm "$work/flat_dash/flat/summary.txt"
awk '$1 == "func" && $2 == "SS" { $9 = "-" } { print }' "$flat_dir/summary.txt" > "$work/flat_dash/flat/summary.txt"
expect fail flat_dash "summary.txt:[0-9]+: '-' is not a number" record flat_dash --flat "$work/flat_dash/flat"

# the drop of VSS missing from the top's IR section
shadow "$top_dir" "$work/no_vss/top"
edit_report "$top_dir" "$work/no_vss/top" "
items = report['checks']['ir']['items']
items[:] = [item for item in items if item['name'] != 'drop/VSS']"
expect fail no_vss "no drop/VSS" record no_vss --top "$work/no_vss/top"

# maps drawn from another run
sed -E 's/^(vaslui VDD: .*worst drop )[0-9.]+ mV/\19.999 mV/' "$work/ir_maps.log" > "$work/other_maps.log"
expect fail other_maps "is not the drop of" record other_maps --ir-log "$work/other_maps.log"

# BIST of the faulty top failing on a macro beside the stuck one
sed -E '/stuck bit .*u_slice/,/bist_top_stuck/ s/fail bits ([0-9a-f]*)4([0-9a-f]*)$/fail bits \18\2/' "$netlist_log" \
  > "$work/wrong_macro.log"
expect fail wrong_macro "bist_top_stuck fails macros at bits \[60\], expected \[59\]" \
  record wrong_macro --netlist-log "$work/wrong_macro.log"

# the sound top's BIST run without its run time
sed '0,/^ *BIST took /{/^ *BIST took /d}' "$netlist_log" > "$work/no_cycles.log"
expect fail no_cycles "bist_top printed no BIST run time" record no_cycles --netlist-log "$work/no_cycles.log"

# a top netlist in the BIST folder other than the one sign-off read
shadow "$netlist_dir" "$work/other_netlist/netlist"
rm "$work/other_netlist/netlist/bist"
shadow "$netlist_dir/bist" "$work/other_netlist/netlist/bist"
rm "$work/other_netlist/netlist/bist/vaslui.v"
sed '1s/^/\/\/ edited\n/' "$netlist_dir/bist/vaslui.v" > "$work/other_netlist/netlist/bist/vaslui.v"
expect fail other_netlist "is not the simulation copy of the sign-off netlist" \
  record other_netlist --netlist "$work/other_netlist/netlist"

# the top's run as if clk had another period than the grade's
shadow "$top_dir" "$work/other_period/top"
edit_report "$top_dir" "$work/other_period/top" "
report['figures']['period_clk_ns'] += 0.1"
expect fail other_period "report.json: clk at [0-9.]+ ns, and grade $grade runs it at $grade_period_ps ps" \
  record other_period --top "$work/other_period/top"

# the same runs named as those of another grade
other_grade=fast
[ "$grade" = standard ] || other_grade=standard
expect fail other_grade "a run of vaslui_slice\w*, not of vaslui_slice" record other_grade --grade "$other_grade"

# a sign-off input of the slice that the commit does not hold
shadow "$slice_dir" "$work/other_commit/slice"
edit_report "$slice_dir" "$work/other_commit/slice" "
name = next(name for name in report['inputs'] if name.startswith('rtl/'))
report['inputs'][name] = '0' * 64"
expect fail other_commit "input rtl/.* differs from its version at" record other_commit --slice "$work/other_commit/slice"

exit $status
