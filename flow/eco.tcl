source flow/common.tcl

set ::clock_tree_built 1
if {$level eq "vaslui"} {
  source flow/corners_top.tcl
  load_top_corners base SS
} else {
  load_stage base
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# change file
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
  if {[lindex $action 1] in {buffer connect disconnect}} {
    incr named
  }
}
if {$named == 0} {
  fail "$change_file names no cell"
}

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

# a spare is free while each input is on a tie net of its group and each
# output is open
proc spare_free {inst} {
  set group [join [lrange [split [$inst getName] _] 0 1] _]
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

# edits
global_route -start_incremental
foreach action $actions {
  set arguments [lassign $action number command]
  set where $change_file:$number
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
      touch [$input getNet]
      $input disconnect
      $input connect $net
      set buffered [odb::dbNet_create [block] eco_$spare_name]
      $load_iterm disconnect
      $load_iterm connect $buffered
      [find_iterm $spare Y $where] connect $buffered
      touch $net
      touch $buffered
    }
    connect {
      lassign $arguments inst_name pin net_name
      set inst [find_inst $inst_name $where]
      claim $inst $where
      set iterm [find_iterm $inst $pin $where]
      set net [find_net $net_name $where]
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      touch $net
    }
    disconnect {
      lassign $arguments inst_name pin
      set inst [find_inst $inst_name $where]
      claim $inst $where
      set iterm [find_iterm $inst $pin $where]
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}

# reroute the touched nets
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "change file: [llength $actions] actions, [llength $claimed] spares used, [dict size $touched] nets rerouted"

set reports $build_dir/reports
file mkdir $reports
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
