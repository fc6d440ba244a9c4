proc fail {message} {
  puts "FLOW-CHECK FAILED: $message"
  exit 1
}

# an sdc line that matches nothing is only a warning to the timer
proc check_sdc_clean {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} {
      fail "constraints $sdc: $line"
    }
  }
}

proc check_constrained {} {
  with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp {^Warning: There (is|are) } $line] || [regexp -nocase {^\[?error} $line]} {
      fail "timing setup is not clean: $line"
    }
  }
}

proc check_macros {orients} {
  set block [block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {![$inst isPlaced]} {
      fail "macro $name is not placed"
    }
    if {[$inst getOrient] ni $orients} {
      fail "macro $name has orientation [$inst getOrient], not one of $orients"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      fail "macro $name at [microns $x] [microns $y] is off the manufacturing grid"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x < $ox1 && $ox0 < [$box xMax] && $y < $oy1 && $oy0 < [$box yMax]} {
        fail "macro $name overlaps $other"
      }
    }
    lappend boxes $name $x $y [$box xMax] [$box yMax]
  }
  puts "macros: [expr {[llength $boxes] / 5}] legal"
}

proc check_supplies {} {
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    with_output_to_variable messages {
      set status [catch {check_power_grid -net $net} result]
    }
    puts -nonewline $messages
    if {$status || [regexp -nocase {warning|error} $messages]} {
      fail "power grid of $net: $result"
    }
  }
}

proc check_legal {} {
  with_output_to_variable messages {
    set status [catch {check_placement -verbose} result]
  }
  puts -nonewline $messages
  if {$status} {
    fail "placement is not legal: $result"
  }
}

# every bump pad must cover an M9 strap of its own net
proc check_bumps {bumps} {
  set block [block]
  set layer [[[ord::get_db] getTech] findLayer M9]
  foreach bump $bumps {
    lassign $bump name net x y pad
    set half [expr {$pad / 2}]
    set found 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[microns [$box xMin]] < $x + $half && [microns [$box xMax]] > $x - $half
            && [microns [$box yMin]] < $y + $half && [microns [$box yMax]] > $y - $half} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      fail "bump $name ($net at $x $y) has no M9 strap of its net under its pad"
    }
  }
  puts "bumps: [llength $bumps] over straps of their nets"
}
