# stitch by location: each chain runs up and down columns from west to east,
# so an even column count ends it on the south edge beside its tail
proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] eq "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc chain_order {flops columns} {
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set span [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int(($x - $x0) * $columns / $span)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x $inst]
  }
  # lsort is stable, so sorting by the minor key first orders by both
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  set chain {}
  foreach entry $ordered {
    lappend chain [lindex $entry 3]
  }
  return $chain
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc attach_head {port inst} {
  set bterm [[block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $port]
    $bterm connect $net
  }
  [$inst findITerm SI] connect $net
}

# the tail is an output port, whose tie-off in the RTL goes, or a block pin
proc attach_tail {tail net} {
  if {[string first / $tail] < 0} {
    set bterm [[block] findBTerm $tail]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          odb::dbInst_destroy $driver
        }
      }
      $bterm disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $bterm connect $net
  } else {
    set iterm [[[block] findInst [file dirname $tail]] findITerm [file tail $tail]]
    $iterm disconnect
    $iterm connect $net
  }
}

set flops [scan_flops]
set chain_count [llength $scan_chains]
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set by_x {}
foreach inst $flops {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set index 0
foreach spec $scan_chains {
  lassign $spec head tail
  set members {}
  foreach entry [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]] {
    lappend members [lindex $entry 1]
  }
  if {$members eq {}} {
    fail "scan chain $head has no flops"
  }
  set chain [chain_order $members $scan_columns]
  attach_head $head [lindex $chain 0]
  for {set i 1} {$i < [llength $chain]} {incr i} {
    [[lindex $chain $i] findITerm SI] connect [output_net [lindex $chain [expr {$i - 1}]] QN]
  }
  attach_tail $tail [output_net [lindex $chain end] QN]
  puts "scan: chain $head to $tail, [llength $chain] flops"
  incr index
}
