# Mend step on the second ECO round's layout
# Runs under the flow's 'run' target in the variant 'eco_mend'. It reads the
# round's layout and the list that flow/eco_mend_find.tcl wrote from its
# sign-off extraction (BRX_MEND_LIST), sizes up the cells that the list
# names, puts the chains of sg13g2_buf_2 that it names in front of SRAM
# clock pins (flow/eco_mend_pad.tcl) and one or two sg13g2_dlygate4sd3_1 in
# front of each hold pin that it names, places only those cells, routes
# their nets again and writes 6_1_fill.odb, from which the flow's final
# report and GDS stages go on. Every other cell and wire stays as the round
# left it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]

set lines {}
set file [open $::env(BRX_MEND_LIST)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} { lappend lines $line }
}
close $file

source $::env(BRX_FLOW)/eco_mend_pad.tcl
set branches [::mend_sram_branches]
log_cmd remove_fillers
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
log_cmd global_route -start_incremental
set touched {}
set mended {}
set holds [dict create]
set count 0
foreach line [lsort -unique $lines] {
  switch [lindex $line 0] {
    resize {
      lassign $line kind name master
      # the list gives the timer's names, in which a bracket of a module's
      # name is not escaped as it is in the database
      set cell [get_cells -quiet $name]
      if {[llength $cell] != 1} { error "mend: no instance $name" }
      set inst [sta::sta_to_db_inst $cell]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend touched [$net getName] }
      }
      log_cmd replace_cell $name $master
      lappend mended [$inst getName]
      puts "mend: $name sized to $master"
    }
    hold {
      # taken below, once for each pin
      set name [lindex $line 1]
      set cells [expr {[llength $line] > 2 ? [lindex $line 2] : 1}]
      if {![dict exists $holds $name] || [dict get $holds $name] < $cells} { dict set holds $name $cells }
    }
    pad {
      lassign $line kind name chain
      if {![dict exists $branches $name]} { error "mend: $name drives no SRAM clock pin" }
      set pins [dict get $branches $name]
      lappend touched [[[[ord::get_db_block] findInst $name] getFirstOutput] getNet] getName]
      foreach buffer [::mend_pad_branch $name $pins 0 $chain] {
        lappend touched "${buffer}_net"
        lappend mended $buffer
      }
      puts "mend: [llength $pins] SRAM clock pins of $name behind $chain buffers"
    }
    default { error "mend: cannot read the line '$line'" }
  }
}
# a hold pin gets the largest number of delay cells that a session asked
# for, in a chain in front of the pin
dict for {name cells} $holds {
  set pin [get_pins $name]
  if {[llength $pin] != 1} { error "mend: no pin $name" }
  set iterm [sta::sta_to_db_pin $pin]
  lappend touched [[$iterm getNet] getName]
  # the cells stand 6 um off the edge of an SRAM whose pin they drive, as
  # the ECO round's SRAM input buffers do (flow/eco.tcl), and beside the
  # pin otherwise
  lassign [$iterm getAvgXY] ok x y
  set macro [$iterm getInst]
  if {[[$macro getMaster] isBlock]} {
    set box [$macro getBBox]
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - [ord::microns_to_dbu 6.0] : [$box yMax] + [ord::microns_to_dbu 6.0]}]
  }
  for {set cell 0} {$cell < $cells} {incr cell} {
    set buffer "mend_hold_$count"
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name "${buffer}_net"
    lappend touched "${buffer}_net"
    lappend mended $buffer
    puts "mend: $name behind $buffer"
    incr count
  }
}
puts "mend: [llength $mended] cells sized or added"

# only the mended cells move: the resized ones and every cell that the
# step added (insert_buffer appends a number to the name that it is given)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $mended} continue
  if {![dict exists $existing [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
source $::env(BRX_FLOW)/lane_groups.tcl
::brx_join_lane_groups
log_cmd detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set destroyed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "mend: [llength [lsort -unique $touched]] nets touched, $destroyed wires removed"
log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 30

# routing as in the ECO round (flow/eco.tcl)
set arguments {-verbose 1 -drc_report_iter_step 5}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set arguments [concat [list -output_drc $::env(REPORTS_DIR)/6_mend_drc.rpt] $arguments]
log_cmd detailed_route {*}$arguments
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  log_cmd detailed_route {*}$arguments
}
::brx_route_lane_diodes $arguments
source $::env(BRX_FLOW)/eco_ndr.tcl
for {set round 0} {1} {incr round} {
  set open [::ndr_open_nets $block]
  puts "mend: round $round: [llength $open] non-default-rule nets in pieces\
    [lmap net $open {$net getName}]"
  if {![llength $open]} break
  if {$round == 3} {
    puts "mend: [llength $open] non-default-rule nets still in pieces after 3 rounds"
    break
  }
  log_cmd global_route -start_incremental
  foreach net $open { odb::dbWire_destroy [$net getWire] }
  log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 30
  log_cmd detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/6_mend_antennas.log
if {![design_is_routed]} { error "mend: the design has unrouted nets" }

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
