# sourced by the drivers and the checks: the grade that GRADE names and its
# clk period, read from constraints/grades.tcl

grade=${GRADE:-standard}
grades_tcl=$(dirname "${BASH_SOURCE[0]}")/../constraints/grades.tcl
if ! grade_period_ps=$(echo "source {$grades_tcl}; puts \$grade_period" | GRADE=$grade tclsh 2>&1) \
    || ! [[ $grade_period_ps =~ ^[0-9]+$ ]]; then
  echo "FAIL constraints/grades.tcl gives no period for GRADE $grade: $grade_period_ps"
  return 1
fi
grade_period_ns=$(awk -v ps="$grade_period_ps" 'BEGIN { printf "%g", ps / 1000 }')

# build folders and sign-off names, as the Makefile forms them
if [ "$grade" = standard ]; then
  grade_dir=
  grade_suffix=
else
  grade_dir=$grade/
  grade_suffix=_$grade
fi
export GRADE=$grade
