# plain flops to their scan twins (QN only, as the plain ones), enables on scan_en
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[block] getInsts] {
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge size vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  # the twin has two more pins, so it replaces the flop under the same name
  set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops"
