source [file join [file dirname [info script]] .. flow settings vaslui.tcl]

# a square array at the bump pitch over the outline, centred, with VDD and
# VSS alternating in a checkerboard
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

puts "name,net,x_um,y_um,pad_um"
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [format %.3f [expr {$x0 + $column * $bump_pitch}]]
    set y [format %.3f [expr {$y0 + $row * $bump_pitch}]]
    puts "bump_r${row}_c${column},$net,$x,$y,$bump_pad"
  }
}
