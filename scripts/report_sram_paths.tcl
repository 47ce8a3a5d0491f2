# run from the project's root, one corner a session:
# env BRX_ODB=... BRX_SDC="flow/brx_func.sdc flow/brx_scan_ports.sdc" BRX_CORNER=slow|fast \
#   [BRX_SPEF=...] [BRX_MEND_LIST=...] openroad -exit -no_init -no_splash scripts/report_sram_paths.tcl
# For each SRAM macro: the cell that drives its clock pins, the worst slack
# of the paths out of its data outputs (read) and into its inputs (write),
# setup at slow and hold at fast, the number of its inputs under 0.01 ns
# ("short"), and the arrival of its clock pins. Without
# a SPEF, clock wires are estimated on Metal4, as the tree stage does. With
# BRX_MEND_LIST, the SRAM clock chains that the list names are put in first
# (flow/eco_mend_pad.tcl), their new nets unextracted. A report, with no
# verdict.

proc fail {message} {
  puts "error: $message"
  exit 1
}
foreach name {BRX_ODB BRX_SDC BRX_CORNER} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $::env(BRX_CORNER) {
  slow { lassign {slow_1p08V_125C slow_1p08V_125C max} cell_corner sram_corner path_type }
  fast { lassign {fast_1p32V_m40C fast_1p32V_m55C min} cell_corner sram_corner path_type }
  default { fail "BRX_CORNER is $::env(BRX_CORNER), not slow or fast" }
}
read_db $::env(BRX_ODB)
read_liberty $kit/lib/sg13g2_stdcell_$cell_corner.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach master [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]] {
  read_liberty $sram/lib/${master}_$sram_corner.lib
}
set ::clock_tree_built 1
foreach sdc $::env(BRX_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
if {[info exists ::env(BRX_SPEF)]} {
  read_spef $::env(BRX_SPEF)
  set parasitics "extracted ($::env(BRX_SPEF))"
} else {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on Metal4"
}
if {[info exists ::env(BRX_MEND_LIST)]} {
  source [file join [file dirname [info script]] .. flow eco_mend_pad.tcl]
  set branches [::mend_sram_branches]
  set in [open $::env(BRX_MEND_LIST)]
  set chains 0
  foreach line [split [read $in] "\n"] {
    if {[lindex $line 0] ne "pad"} continue
    lassign $line kind name count
    if {![dict exists $branches $name]} { fail "the list pads $name, which drives no SRAM clock pin" }
    ::mend_pad_branch $name [dict get $branches $name] 0 $count
    incr chains
  }
  close $in
  append parasitics ", $chains SRAM clock chains of $::env(BRX_MEND_LIST) put in, unextracted"
}

set property [expr {$path_type eq "max" ? "slack_max" : "slack_min"}]
puts "corner $::env(BRX_CORNER), [expr {$path_type eq "max" ? "setup" : "hold"}] slack, parasitics $parasitics"
puts [format "%-48s %-24s %8s %8s %6s  %s" macro "clock driver" read write short "clock pins (ns)"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  set read ""
  set write ""
  set clocks {}
  set driver ""
  set short 0
  foreach pin [get_pins $name/*] {
    set pin_name [get_name $pin]
    if {[string match *BIST* $pin_name]} continue
    if {[get_property $pin is_register_clock]} {
      lappend clocks [format "%s %.3f" $pin_name [get_property $pin arrival_max_rise]]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} { set driver [[[$net getFirstOutput] getInst] getName] }
      continue
    }
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} continue
    if {[get_property $pin direction] eq "output"} {
      if {$read eq "" || $slack < $read} { set read $slack }
    } else {
      if {$write eq "" || $slack < $write} { set write $slack }
      if {$slack < 0.01} { incr short }
    }
  }
  set read [expr {$read eq "" ? "-" : [format %.3f $read]}]
  set write [expr {$write eq "" ? "-" : [format %.3f $write]}]
  puts [format "%-48s %-24s %8s %8s %6d  %s" $name $driver $read $write $short [join $clocks ", "]]
}
puts [format "worst %s slack %.3f ns" [expr {$path_type eq "max" ? "setup" : "hold"}] [sta::worst_slack -$path_type]]
