# run from the project's root, at the typical corner:
# env BRX_ODB=... BRX_SDC=flow/brx_func.sdc [BRX_SPEF=...] \
#   openroad -exit -no_init -no_splash scripts/clock_power_estimate.tcl
# the sign-off power check gives the measured figure; this estimate takes the
# tools' default activity (every clock toggles each cycle, gated or not), so
# it compares trees at the tree stage and at global routing

proc fail {message} {
  puts "error: $message"
  puts "RESULT FAIL"
  exit 1
}

foreach name {BRX_ODB BRX_SDC} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {BRX_ODB BRX_SDC BRX_SPEF} {
  if {[info exists ::env($name)] && ![file exists $::env($name)]} { fail "$name names no file" }
}

# typical libraries
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_db $::env(BRX_ODB)
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [[$inst getMaster] getName] }
}
foreach macro [lsort -unique $macros] {
  read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
read_sdc $::env(BRX_SDC)
set_propagated_clock [all_clocks]

# parasitics
source $kit/setRC.tcl
if {[info exists ::env(BRX_SPEF)]} {
  read_spef $::env(BRX_SPEF)
  puts "parasitics: extracted"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# clock cells by master
# a clock cell drives a net of signal type CLOCK and is not a register. A
# buffer on a clock net with its output unconnected is a dummy load.
set count [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match sg13g2_*df* $name] || ([string match sg13g2_dl* $name] && ![string match sg13g2_dlygate* $name])} continue
  set clock 0
  set driven 0
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal]} { set clock 1 } else { set clocked 1 }
  }
  if {!$clock && $clocked && [string match sg13g2_buf* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set driven 1 }
    }
    if {!$driven} { set clock 1 }
  }
  if {!$clock} continue
  if {![dict exists $area $name]} { dict set area $name 0.0 }
  dict incr count $name
  dict set area $name [expr {[dict get $area $name] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {[dict size $count] == 0} { fail "no cell drives a clock net" }
set cells 0
set total_area 0.0
puts [format "%-22s %7s %11s" master cells "area um2"]
foreach name [lsort [dict keys $count]] {
  puts [format "%-22s %7d %11.1f" $name [dict get $count $name] [dict get $area $name]]
  incr cells [dict get $count $name]
  set total_area [expr {$total_area + [dict get $area $name]}]
}
puts [format "%-22s %7d %11.1f" total $cells $total_area]
puts ""

report_power
