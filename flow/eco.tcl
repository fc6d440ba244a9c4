source flow/common.tcl

# change file, read before the database so that a faulty file stops at once
set change_file $::env(ECO_FILE)
if {![file readable $change_file]} {
  fail "no change file $change_file"
}
set stream [open $change_file]
set lines [split [read $stream] \n]
close $stream
set kind ""
set actions {}
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} {
    continue
  }
  switch -- [lindex $words 0] {
    kind {
      set kind [lindex $words 1]
    }
    buffer - connect - disconnect - net {
      lappend actions [list $number {*}$words]
    }
    gate {
      if {[llength $words] < 5 || [lsearch -not -regexp [lrange $words 4 end] {^[^=]+=[^=]+$}] >= 0} {
        fail "$change_file:$number: gate takes SPARE KIND OUTNET PIN=NET ..."
      }
      lappend actions [list $number {*}$words]
    }
    move {
      if {[llength $words] != 3 || ![regexp {^.+/[^/]+$} [lindex $words 1]]} {
        fail "$change_file:$number: move takes INST/PIN NET"
      }
      lappend actions [list $number {*}$words]
    }
    default {
      fail "$change_file:$number: unknown command [lindex $words 0]"
    }
  }
}

# a metal-only change takes its cells from the spares, so it only rewires;
# a change with new cells goes through placement first (see the flow's notes)
if {$kind ne "metal"} {
  fail "$change_file: kind is '$kind', and this stage takes a metal-only change (kind metal)"
}
set named 0
foreach action $actions {
  if {[lindex $action 1] in {buffer connect disconnect gate move}} {
    incr named
  }
}
if {$named == 0} {
  fail "$change_file names no cell"
}

# start database
set start ""
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}
set ::clock_tree_built 1
if {$level eq "vaslui"} {
  if {$start ne ""} {
    fail "ECO_START is taken at the slice level only"
  }
  source flow/corners_top.tcl
  load_top_corners base SS
} elseif {$start ne ""} {
  # a functional change starts from the released layout. A start that is
  # the final.odb of this folder would be written over, so it is refused.
  if {![file readable $start]} {
    fail "no start database $start"
  }
  set written $build_dir/final.odb
  if {[file exists $written]} {
    file stat $start start_stat
    file stat $written written_stat
    if {$start_stat(dev) == $written_stat(dev) && $start_stat(ino) == $written_stat(ino)} {
      fail "ECO_START $start is the database that this stage writes"
    }
  }
  read_libraries
  read_db $start
  read_constraints
} else {
  load_stage base
}
set_routing_layers -signal $signal_layers -clock $clock_layers

proc find_inst {name where} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail "$where: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin where} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$where: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc split_pin {name} {
  set slash [string last / $name]
  list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]
}

proc is_spare {inst} {
  regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]
}

proc spare_group {name} {
  join [lrange [split $name _] 0 1] _
}

# a spare is free while each input is on a tie net of its group and each
# output is open
proc spare_free {inst} {
  set group [spare_group [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match ${group}_low? [$net getName]]} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# the first use of a spare in this file must find it free
set claimed {}
proc claim {inst where} {
  global claimed
  if {![is_spare $inst]} {
    return
  }
  set name [$inst getName]
  if {$name in $claimed} {
    return
  }
  if {![spare_free $inst]} {
    fail "$where: spare $name is already used"
  }
  lappend claimed $name
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 0
    }
  }
}

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc find_net {name where} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    fail "$where: no net $name"
  }
  return $net
}

# the supplies and the tie nets of unused spares stay as they are
proc find_signal_net {name where} {
  set net [find_net $name $where]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    fail "$where: net $name is a supply or dont-touch net"
  }
  return $net
}

proc driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc loaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# change record, one row a pin
set changes {}
proc record {iterm old new} {
  global changes
  set names {}
  foreach net [list $old $new] {
    lappend names [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  lappend changes [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}$names]
}

proc rewire {iterm net} {
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  record $iterm $old $net
}

# edits
set counts [dict create gate 0 move 0 buffer 0 connect 0 disconnect 0 net 0]
global_route -start_incremental
foreach action $actions {
  set arguments [lassign $action number command]
  set where $change_file:$number
  dict incr counts $command
  switch -- $command {
    net {
      set name [lindex $arguments 0]
      if {[[block] findNet $name] ne "NULL"} {
        fail "$where: net $name exists"
      }
      odb::dbNet_create [block] $name
    }
    buffer {
      # the spare goes between a load pin and the net that drives it
      lassign $arguments spare_name load
      set spare [find_inst $spare_name $where]
      if {![is_spare $spare] || ![string match BUF* [[$spare getMaster] getName]]} {
        fail "$where: $spare_name is not a spare buffer"
      }
      if {![spare_free $spare]} {
        fail "$where: spare $spare_name is already used"
      }
      claim $spare $where
      lassign [split_pin $load] load_inst load_pin
      set load_iterm [find_iterm [find_inst $load_inst $where] $load_pin $where]
      set net [$load_iterm getNet]
      if {$net eq "NULL"} {
        fail "$where: $load is on no net"
      }
      set input [find_iterm $spare A $where]
      set tie [$input getNet]
      touch $tie
      $input disconnect
      $input connect $net
      record $input $tie $net
      set buffered [odb::dbNet_create [block] eco_$spare_name]
      $load_iterm disconnect
      $load_iterm connect $buffered
      record $load_iterm $net $buffered
      set output [find_iterm $spare Y $where]
      $output connect $buffered
      record $output NULL $buffered
      touch $net
      touch $buffered
    }
    gate {
      # the spare keeps its master and place and takes new nets
      set inputs [lassign $arguments spare_name kind out_name]
      set spare [find_inst $spare_name $where]
      if {![is_spare $spare]} {
        fail "$where: $spare_name is not a spare"
      }
      if {$spare_name in $claimed || ![spare_free $spare]} {
        fail "$where: spare $spare_name is already used"
      }
      set master [$spare getMaster]
      set master_name [$master getName]
      if {[string range $master_name 0 [string first x $master_name]-1] ne $kind} {
        fail "$where: $spare_name is a $master_name, not a $kind"
      }
      set needed {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          lappend needed [$mterm getName]
        } else {
          set output_pin [$mterm getName]
        }
      }
      set out_net [find_signal_net $out_name $where]
      if {[driven $out_net]} {
        fail "$where: net $out_name already has a driver"
      }

      # an input may stay on a tie net of the spare's own group
      set group [spare_group $spare_name]
      set given {}
      foreach input $inputs {
        regexp {^([^=]+)=(.+)$} $input -> pin net_name
        if {$pin ni $needed} {
          fail "$where: $master_name has no input pin $pin"
        }
        if {[dict exists $given $pin]} {
          fail "$where: pin $pin of $spare_name is given twice"
        }
        if {$net_name eq $out_name} {
          fail "$where: $spare_name/$pin is on its own output $out_name"
        }
        if {[string match ${group}_low? $net_name]} {
          dict set given $pin [find_net $net_name $where]
        } else {
          dict set given $pin [find_signal_net $net_name $where]
        }
      }
      foreach pin $needed {
        if {![dict exists $given $pin]} {
          fail "$where: input $pin of $spare_name is not given"
        }
      }

      claim $spare $where
      dict for {pin net} $given {
        set iterm [find_iterm $spare $pin $where]
        if {[$iterm getNet] ne $net} {
          $net setDoNotTouch 0
          rewire $iterm $net
        }
      }
      rewire [find_iterm $spare $output_pin $where] $out_net
    }
    move {
      lassign $arguments pin_name net_name
      lassign [split_pin $pin_name] inst_name pin
      set inst [find_inst $inst_name $where]
      set iterm [find_iterm $inst $pin $where]
      if {![$iterm isInputSignal]} {
        fail "$where: $pin_name is not an input pin"
      }
      set net [find_signal_net $net_name $where]
      if {[$iterm getNet] eq $net} {
        fail "$where: $pin_name is on $net_name already"
      }
      claim $inst $where
      rewire $iterm $net
    }
    connect {
      lassign $arguments inst_name pin net_name
      set inst [find_inst $inst_name $where]
      claim $inst $where
      set iterm [find_iterm $inst $pin $where]
      set net [find_net $net_name $where]
      rewire $iterm $net
    }
    disconnect {
      lassign $arguments inst_name pin
      set inst [find_inst $inst_name $where]
      claim $inst $where
      set iterm [find_iterm $inst $pin $where]
      set old [$iterm getNet]
      touch $old
      $iterm disconnect
      record $iterm $old NULL
    }
  }
}

# a net with loads and no driver would float
foreach {name net} $touched {
  if {[loaded $net] && ![driven $net]} {
    fail "net $name has loads and no driver"
  }
}

set reports $build_dir/reports
file mkdir $reports
set stream [open $reports/eco_changes.tsv w]
puts $stream "instance\tpin\told_net\tnew_net"
foreach change $changes {
  puts $stream [join $change \t]
}
close $stream

# reroute the touched nets
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "change file: [llength $actions] actions, [llength $claimed] spares used, [dict size $touched] nets rerouted"
puts "change file: [join [lmap {command count} $counts {list $command $count}] {, }]"
set groups {}
foreach name $claimed {
  dict lappend groups [spare_group $name] $name
}
foreach group [lsort [dict keys $groups]] {
  puts "spares used in $group: [lsort [dict get $groups $group]]"
}

set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# every marker is a sign-off failure
set report [open $reports/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations: $markers"
if {$markers > 0} {
  write_db $build_dir/eco_failed.odb
  fail "the ECO route left $markers violations, see $reports/eco_drc.rpt"
}

# checks
check_legal
check_macros $macro_orients
check_supplies
check_constrained

save_stage final
write_verilog $build_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
