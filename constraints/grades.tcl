# speed grades
# The clock period of each speed grade of the block, in ps, and the one
# source of it. The constraints of both levels, the flow's settings, the
# design descriptions (written from this file by scripts/grades.py) and the
# run records read it. GRADE in the environment names the grade; without it
# the grade is standard, the 1.06 GHz grade of release 1.1. The fast grade
# runs the same RTL at 1.2 GHz (specification, Speed grades).
set grade_periods {standard 943 fast 833}

set grade standard
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
if {![dict exists $grade_periods $grade]} {
  error "GRADE is $grade, not one of [dict keys $grade_periods]"
}
set grade_period [dict get $grade_periods $grade]
