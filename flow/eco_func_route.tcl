# Routing of the functional patch
# Runs under the flow's 'run' target in the variant 'eco_func', on the placed
# patch (6_func_place.odb, from flow/eco_func_place.tcl). The nets whose pins
# changed (BRX_TOUCHED), the new nets and the nets of the cells that the
# placement step added lose their wires and are routed again, with antenna
# repair, and fill goes back in. Every other wire stays as the start had it.
# Writes 6_1_fill.odb, from which the flow's final report and GDS stages go on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_func_place.odb 6_eco_in.sdc
set block [ord::get_db_block]

set touched {}
set file [open $::env(BRX_TOUCHED)]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} { lappend touched $name }
}
close $file
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend touched [$net getName]
  }
}
set touched [lsort -unique $touched]

# The incremental router takes a net as changed only when one of its pins is
# connected or moved in this session, and it routes a net only if the net was
# there when the session began or was made within it. A net that an earlier
# step made is therefore made again here under its own name, and every other
# net is marked by connecting one of its pins again.
log_cmd global_route -start_incremental
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] eq "NULL"} {
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    $net rename "${name}_old"
    set fresh [odb::dbNet_create $block $name]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm $bterms {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route: [llength $touched] nets to route, $destroyed wires removed"
log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 30

# routing as in the ECO rounds (flow/eco.tcl)
source $::env(BRX_FLOW)/lane_groups.tcl
set arguments {-verbose 1 -drc_report_iter_step 5}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set arguments [concat [list -output_drc $::env(REPORTS_DIR)/6_func_drc.rpt] $arguments]
log_cmd detailed_route {*}$arguments
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  log_cmd detailed_route {*}$arguments
}
::brx_route_lane_diodes $arguments
source $::env(BRX_FLOW)/eco_ndr.tcl
for {set round 0} {1} {incr round} {
  set open [::ndr_open_nets $block]
  puts "route: round $round: [llength $open] non-default-rule nets in pieces\
    [lmap net $open {$net getName}]"
  if {![llength $open]} break
  if {$round == 3} {
    puts "route: [llength $open] non-default-rule nets still in pieces after 3 rounds"
    break
  }
  log_cmd global_route -start_incremental
  foreach net $open { odb::dbWire_destroy [$net getWire] }
  log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 30
  log_cmd detailed_route {*}$arguments
}
# nets that the incremental router left without a wire get another round
proc ::route_open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open $net }
  }
  return $open
}
for {set round 0} {$round < 3} {incr round} {
  set open [::route_open_nets $block]
  puts "route: round $round: [llength $open] nets without a wire [lrange [lmap net $open {$net getName}] 0 19]"
  if {![llength $open]} break
  log_cmd global_route -start_incremental
  foreach net $open {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 30
  log_cmd detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/6_func_antennas.log
if {![design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/6_func_unrouted.odb
  error "route: the design has unrouted nets"
}

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
