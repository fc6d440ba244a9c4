#!/bin/sh
# a synthesized netlist of one RTL against another RTL at the level's ports,
# registers free, for mutants that move no port
set -e
level=$1
work=$(realpath -m "$2")
netlist=$3
stages=$4
file_list=$5
liberty=$6

rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_args=""
quoted=""
for lib in $liberty; do
  lib_args="$lib_args --lib $lib"
  quoted="$quoted${quoted:+, }'$lib'"
done
gatesyn ref --top "$level" $lib_args --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(cat "$file_list") \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 2; }

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$quoted]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQ_BUDGET_S:-1800}
report_json: 'report.json'
JOB

# exit 0 proved, 1 a difference, 2 anything else
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict|Found difference for PO' eqcheck.log | tail -2
case $status in
  0) echo "equivalence of $level: proved" ;;
  1) echo "equivalence of $level: exit 1, a difference"; exit 1 ;;
  *) echo "equivalence of $level: exit $status, no answer"; exit 2 ;;
esac
