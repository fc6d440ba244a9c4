source flow/common.tcl

# endpoints of a saved stage under the hold margin, one mode and corner a
# session, with the setup slack of each when timed at the slow corner
set stage $::env(STAGE)
set ::clock_tree_built 1
if {$level eq "vaslui"} {
  source flow/corners_top.tcl
  load_top_corners $stage $corner
} else {
  load_stage $stage
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set margin [expr {[info exists ::env(HOLD_LIMIT_PS)] ? $::env(HOLD_LIMIT_PS) : $hold_margin}]
set path_delay [expr {$corner eq "FF" ? "min" : "max"}]
set reports $build_dir/reports
file mkdir $reports
set out [open $reports/${stage}_${path_delay}_ends_$::env(SDC_MODE)_[string tolower $corner].tsv w]
puts $out "endpoint\tslack_ps\tstartpoint\tx_um\ty_um\tnet"
set paths [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {$path_delay eq "min" ? $margin : 1e6}]]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set location {0 0}
  # ports have no instance and stay at the origin
  if {![catch {sta::sta_to_db_pin [get_property $path endpoint]} db_pin] && $db_pin ne "NULL"} {
    set box [$db_pin getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set net [get_nets -quiet -of_objects [get_property $path endpoint]]
  puts $out [format "%s\t%.1f\t%s\t%.3f\t%.3f\t%s" $pin [get_property $path slack] $start \
    [microns [lindex $location 0]] [microns [lindex $location 1]] [expr {$net eq "" ? "-" : [get_full_name $net]}]]
}
close $out
puts "[llength $paths] $path_delay endpoints written"

# spare cells, with the free ones marked
set out [open $reports/${stage}_spares.tsv w]
puts $out "spare\tmaster\tx_um\ty_um\tfree"
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+)_[0-9]+$} $name -> group]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match ${group}_low? [$net getName]]} {
        set free 0
      }
    } elseif {$net ne "NULL"} {
      set free 0
    }
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%d" $name [[$inst getMaster] getName] [microns $x] [microns $y] $free]
}
close $out
