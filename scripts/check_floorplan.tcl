set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings/$level.tcl
set def_file $build_dir/place.def
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  set def_file $::env(CHECK_DEF)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach view $::env(BLOCK_VIEWS) {
  if {[file extension $view] eq ".lef"} {
    read_lef $view
  }
}
read_def $def_file

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc um {dbu} {
  global unit
  expr {double($dbu) / $unit}
}

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc physical {master} {
  expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}
}

# limits
set limits [open signoff/$level.limits.toml]
set limit_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $limit_text -> limit_layer]} {
  error "signoff/$level.limits.toml gives no routing top_layer"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set fixed_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set fixed_area [expr {$fixed_area + $area}]
  } elseif {[physical $master]} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $fixed_area) / $core_area}]

# utilization
if {[info exists placed_utilization]} {
  lassign $placed_utilization low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    "[format %.2f $utilization]% of the core at placement, window $low to $high% for $target_utilization at routing"
} else {
  verdict utilization 1 "[format %.2f $utilization]% of the core, slices included"
}
set slvt_share [expr {100.0 * $slvt / max(1, $cells)}]
verdict slvt [expr {$slvt_share <= 28.0}] "[format %.2f $slvt_share]% of $cells cells are SLVT, at most 28%"

# keep-outs: no cell within the row halo of a macro, channel density
set halo [expr {round($halo_rows * $unit) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical $master]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$box xMax] > [$mbox xMin] - $halo
        && [$box yMin] < [$mbox yMax] + $halo && [$box yMax] > [$mbox yMin] - $halo} {
      incr intruders
      if {$intruders <= 3} {
        puts "  [$inst getName] lies within $halo_rows um of [$macro getName]"
      }
    }
  }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells within $halo_rows um of a macro"
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density <= 0} {
    continue
  }
  set region [$blockage getBBox]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$region xMax]) - max([$box xMin], [$region xMin])}]
    set dy [expr {min([$box yMax], [$region yMax]) - max([$box yMin], [$region yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + [um $dx] * [um $dy]}]
    }
  }
  set share [expr {100 * $used / ([um [$region dx]] * [um [$region dy]])}]
  verdict channel [expr {$share <= $density}] \
    "[format %.1f $share]% of the channel at [um [$region xMin]] [um [$region yMin]] used, at most $density%"
}

# macro places and orientations
set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  set box [$macro getBBox]
  if {[regexp {^u_coef_g([01])_l[0-2][./]} $name -> group]} {
    set want [expr {$group ? "R0" : "MY"}]
    set flush [expr {[$core yMax] - [$box yMax] < round(0.05 * $unit)}]
    verdict macro [expr {$orient eq $want && $flush}] "$name $orient, [expr {$flush ? "flush with" : "away from"}] the north edge, wants $want"
  } elseif {[regexp {^u_lb([0-3])[./]} $name -> bank]} {
    set want [expr {$bank % 2 ? "R0" : "MY"}]
    set placed [expr {[$box xMax] <= $die_mid_x && [um [expr {[$box yMin] - [$core yMin]}]] <= $lb_band + 1.0}]
    verdict macro [expr {$orient eq $want && $placed}] "$name $orient, [expr {$placed ? "on the south edge in the west half" : "out of place"}], wants $want"
  } elseif {[regexp {^u_slice([0-7])$} $name -> stripe]} {
    set upper [expr {$stripe % 2 == 0}]
    set want [expr {$upper ? "R0" : "MX"}]
    set in_upper [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2}]
    set column [expr {int(([um [$box xMin]] - $margin + $channel / 2) / ($slice_width + $channel))}]
    set ok [expr {$orient eq $want && $in_upper == $upper && $column == $stripe / 2}]
    verdict macro $ok "$name $orient in column $column, [expr {$in_upper ? "upper" : "lower"}] row, wants $want in column [expr {$stripe / 2}]"
  } else {
    verdict macro 0 "$name is not in the floorplan plan"
  }
}
if {$level eq "vaslui"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict outline [expr {abs($ratio - 2.0) < 0.02}] "die [um [$die dx]] x [um [$die dy]] um, ratio [format %.3f $ratio]"
  set edges {}
  foreach macro $macros {
    lappend edges [[$macro getBBox] xMin] [[$macro getBBox] xMax]
  }
  set edges [lsort -integer -unique $edges]
  set widest 0.0
  for {set i 1} {$i < [llength $edges] - 1} {incr i 2} {
    set gap [expr {[lindex $edges [expr {$i + 1}]] - [lindex $edges $i]}]
    set widest [expr {max($widest, [um $gap])}]
  }
  verdict channels [expr {$widest <= $channel_limit}] "widest channel between slices [format %.3f $widest] um, at most $channel_limit"
}

# pin sides
# the top's pins stay within the spine band between the two rows of slices
set band {}
if {$level eq "vaslui"} {
  set low_tops {}
  set high_bottoms {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
      lappend high_bottoms [$box yMin]
    } else {
      lappend low_tops [$box yMax]
    }
  }
  set band [list [tcl::mathfunc::max {*}$low_tops] [tcl::mathfunc::min {*}$high_bottoms]]
}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$level eq "vaslui_slice"} {
    set side [expr {[$box yMin] == [$die yMin] ? "south" : "other"}]
    set want south
  } else {
    set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "other"}]
    set want [expr {[string match out_* $name] ? "east" : "west"}]
  }
  if {$side ne $want} {
    lappend wrong "$name $side"
  } elseif {$band ne {} && ($y < [lindex $band 0] || $y > [lindex $band 1])} {
    lappend wrong "$name outside the spine"
  }
  if {$name eq $clock_pin} {
    set clock_place [expr {$level eq "vaslui_slice" ? [um [expr {$x - $die_mid_x}]] : 0}]
  }
}
verdict pins [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
if {$level eq "vaslui_slice"} {
  verdict clock-pin [expr {abs($clock_place) < 0.05}] "clk [format %.3f $clock_place] um from the middle of the spine edge"
}

# scan chains
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches {net tail} {
  if {[string first / $tail] < 0} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $tail} {
        return 1
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $tail} {
        return 1
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $tail]} {
          return 1
        }
      }
    }
  }
  return 0
}

set on_chain {}
set chains_whole 0
foreach spec $scan_chains {
  lassign $spec head tail
  set net [[$block findBTerm $head] getNet]
  set length 0
  set broken ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      if {![reaches $net $tail]} {
        set broken "ends after $length flops short of $tail"
      }
      break
    }
    if {[llength $loads] > 1} {
      set broken "forks after $length flops"
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      set broken "loops at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $head
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  verdict chain [expr {$broken eq ""}] "$head to $tail, $length flops [expr {$broken eq "" ? "" : $broken}]"
  if {$broken eq ""} {
    incr chains_whole
  }
}
verdict chain-count [expr {$chains_whole == [llength $scan_chains]}] "$chains_whole whole chains of [llength $scan_chains]"
set off_chain 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDF* $master] && ![dict exists $on_chain $name]} {
    incr off_chain
  }
  if {[regexp {^DFF[HL]QN} $master]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      incr plain
    }
  }
}
verdict scan-flops [expr {$off_chain == 0 && $plain == 0}] \
  "[dict size $on_chain] scan flops on chains, $off_chain off them, $plain plain flops outside the exclusions"

# scan enable tree
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
verdict scan-enable [expr {$widest <= $scan_enable_fanout}] "widest net of the scan_en tree drives $widest pins, at most $scan_enable_fanout"

# routing layers
set tech [[ord::get_db] getTech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set planned [lindex [split $signal_layers -] 1]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $limit_level} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set planned_level [[$tech findLayer $planned] getRoutingLevel]
verdict layers [expr {$planned_level <= $limit_level && [llength $high] == 0}] \
  "signal routing $signal_layers, limit $limit_layer, [llength $high] signal pins above it [lrange $high 0 4]"

puts "$failures checks failed"
exit [expr {$failures > 0}]
