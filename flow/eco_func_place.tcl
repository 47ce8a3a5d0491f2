# Placement of the functional patch
# Runs under the flow's 'run' target in the variant 'eco_func', on the
# patched database (6_eco_in.odb, from flow/eco_func_patch.tcl). The new
# cells start at the centre of the pins that they connect to and are
# legalized with every start cell locked. Slew, capacitance and hold are
# then repaired on the new and changed nets only, under the start's
# extracted parasitics (BRX_SPEF_DIR, without the nets whose pins changed)
# with placement estimates for the new and changed nets. Writes
# 6_func_place.odb, and stops unless setup and hold hold in both modes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]
log_cmd remove_fillers

set touched {}
set file [open $::env(BRX_TOUCHED)]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} { lappend touched $name }
}
close $file

set new {}
set start {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new $inst
  } else {
    lappend start $inst
  }
}
puts "place: [llength $new] new cells"

# starting places
# Each new cell goes to the mean of the placed pins on its nets, in rounds,
# so that cells between new cells follow them.
set position [dict create]
foreach round {0 1 2 3 4 5 6 7} {
  foreach inst $new {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $position [$cell getName]]} {
          lassign [dict get $position [$cell getName]] x y
        } elseif {[$cell getPlacementStatus] ni {NONE UNPLACED}} {
          lassign [$other getAvgXY] ok x y
        } else {
          continue
        }
        incr sx $x
        incr sy $y
        incr count
      }
    }
    if {$count} { dict set position [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]] }
  }
}
foreach inst $new {
  if {![dict exists $position [$inst getName]]} { error "place: [$inst getName] connects to nothing placed" }
  $inst setLocation {*}[dict get $position [$inst getName]]
  $inst setPlacementStatus PLACED
}

# only the new cells move
source $::env(BRX_FLOW)/lane_groups.tcl
::brx_join_lane_groups
foreach inst $start {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
log_cmd detailed_placement
set moved 0
foreach inst $new {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] nx ny
  set moved [expr {max($moved, abs($nx - $x) + abs($ny - $y))}]
}
puts [format "place: largest legalizing move %.1f um" [ord::dbu_to_microns $moved]]

# both modes, extracted parasitics of the start, estimates for the new nets
source $::env(BRX_FLOW)/eco_modes.tcl
proc ::place_parasitics {} {
  log_cmd estimate_parasitics -placement
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    log_cmd read_spef -corner $corner $::env(BRX_SPEF_DIR)/$file
  }
}
::place_parasitics

# scan hops whose nets changed
set hops {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { lappend hops [get_pins "[[$iterm getInst] getName]/SCD"] }
  }
}

proc ::place_report {title} {
  puts "place: $title"
  foreach side {max min} {
    puts -nonewline "place:   worst $side "
    report_worst_slack -$side -digits 3
  }
  report_checks -path_delay min_max -through [get_cells eco_func_*] -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -to $::hops -format end -group_path_count 5 -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10
}
::place_report "patch placed"

# repair on the new and changed nets only
set open [dict create]
foreach name $touched { dict set open $name 1 }
foreach net [$block getNets] {
  if {[string match eco_func_net_* [$net getName]]} { dict set open [$net getName] 1 }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $open [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch true
    lappend held_nets $net
  }
}
foreach inst $start { $inst setDoNotTouch true }
repair_design_helper
set ::env(HOLD_SLACK_MARGIN) 0.05
repair_timing -hold -hold_margin 0.05 -verbose
# repair estimates every net again, so the extraction is read once more
# before the report (Design review, C7)
::place_parasitics
::place_report "after repair"
foreach net $held_nets { $net setDoNotTouch false }
foreach inst $start { $inst setDoNotTouch false }

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} { error "place: [$inst getName] left unplaced" }
}
log_cmd detailed_placement
foreach inst $start {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
orfs_write_db $::env(RESULTS_DIR)/6_func_place.odb

# routing goes ahead only when timing holds
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "place: worst setup %.3f ns, worst hold %.3f ns" $setup $hold]
if {$setup < 0 || $hold < 0} { error "place: the placed patch misses timing" }
