# ECO round on the routed database
# Runs under the flow's 'run' target in the variant 'eco'. It reads the routed
# database and the flow's constraints, the extracted parasitics of each
# corner (BRX_SPEF_DIR, written by the sign-off extraction of the routed
# database), repairs slew, capacitance, setup and hold in both modes at both
# corners, routes the changed nets again and writes 6_1_fill.odb, from which
# the flow's final report and GDS stages go on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]

proc ::eco_report {title} {
  puts "eco: $title"
  foreach side {max min} {
    puts -nonewline "eco:   worst $side "
    report_worst_slack -$side -digits 3
  }
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 5
}

# both modes at once
# The flow's constraints are the functional mode's. Here test_mode and
# scan_en are left free and scan_clk is added at the clock ports, so that
# each tree carries its functional clock and scan_clk, and the tester's port
# budgets are added to the functional ones. The two sets of clocks exclude
# each other, so that repair sees the paths of both modes and no path between
# them.
set ::clock_tree_built 1
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
# with test_mode free, rst_n would also reach every reset tree through the
# test-mode reset muxes, under the 4.0 ns bound that the functional mode sets
# on its way to the reset synchronizers alone; the shift mode holds it high
set_case_analysis 1 [get_ports rst_n]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_clock_groups -logically_exclusive \
  -group [get_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}] -group [get_clocks scan_clk]
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in* cmd_valid cmd_data* msg_ready lane*_data*}]
set_input_delay {*}$tester -max 10.0 -add_delay $tester_inputs
set_input_delay {*}$tester -min 0.0 -add_delay $tester_inputs
# sync_n keeps its functional bound, which has no clock, and no tester budget
set tester_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ne "sync_n"} { lappend tester_outputs $port }
}
set_output_delay {*}$tester -max 10.0 -add_delay $tester_outputs
set_output_delay {*}$tester -min 0.0 -add_delay $tester_outputs

# a scan hop is a path of scan_clk alone: with scan_en low the functional
# clocks time no setup at a scan data pin, and with scan_en free here a lane
# tree's lockup latch would otherwise reach core flops under the lanes'
# 4.0 ns crossing bound. Hold at the scan data pins stays in both sets.
set scan_data_pins {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_data_pins [get_pins [$inst getName]/SCD]
  }
}
set_false_path -setup -from [get_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}] -to $scan_data_pins

# extracted parasitics
proc ::eco_read_spef {} {
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    log_cmd read_spef -corner $corner $::env(BRX_SPEF_DIR)/$file
  }
}
::eco_read_spef
::eco_report "routed database, extracted"

# what each cell is and where it stands, to find the nets that repair touches
proc ::eco_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

log_cmd remove_fillers
set before [::eco_state $block]
log_cmd global_route -start_incremental

# Placement estimates go under the extracted parasitics, for the nets that
# repair makes: without them a new net has no wire at all. In eco-3 a
# buffer that repair put 380 um from an SRAM address pin read 0.13 ns of
# slew here and 0.81 ns at sign-off, and the test_mode and scan_en fanout
# buffers were left at sg13g2_buf_1 under a 2.81 ns slew. The extracted
# parasitics then replace the estimates of every routed net, and repair
# estimates again only the nets that it changes. The estimates follow the
# edits above, or repair stops with EST-0104 (inconsistent parasitics state).
log_cmd estimate_parasitics -placement
::eco_read_spef

repair_design_helper
::eco_report "after repair_design"

# nets over the fanout limit that repair leaves
# The acquisition rotators, kept as modules (Design review, L4), hold
# constants of their own, and a tie cell or an inverter of one drives up to
# 82 pins there (route-5). repair_design skips constant nets, and the kit's
# fanout limit of 8 holds for them too. The loads of every signal net still
# over 8 (antenna diodes aside) are split by location into groups of at most
# eight, each behind an sg13g2_buf_2 at its centre, level by level, until the
# driver has at most eight.
proc ::eco_split_fanout {limit} {
  set block [ord::get_db_block]
  set buffers 0
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    puts "eco: [$net getName] drives [llength $loads] loads from [[$driver getInst] getName]"
    incr split
    while {[llength $loads] > $limit} {
      set placed {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        lappend placed [list $iterm $x $y]
      }
      set placed [lsort -integer -index 1 $placed]
      set groups [expr {([llength $placed] + $limit - 1) / $limit}]
      set size [expr {([llength $placed] + $groups - 1) / $groups}]
      set next {}
      for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set pins {}
        set sx 0
        set sy 0
        foreach member $members {
          lassign $member iterm x y
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          incr sx $x
          incr sy $y
        }
        set name "eco_fanout_$buffers"
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
          -location [list [ord::dbu_to_microns [expr {$sx / [llength $members]}]] \
                          [ord::dbu_to_microns [expr {$sy / [llength $members]}]]] \
          -buffer_name $name -net_name "${name}_net"
        # insert_buffer may add a number to the names given, so the buffer
        # is found as the new driver of the group's first load
        set buffer ""
        foreach iterm [[[lindex $members 0 0] getNet] getITerms] {
          if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq "" || [$buffer getName] eq [[$driver getInst] getName]} {
          error "eco: no buffer found for the loads of [$net getName]"
        }
        lappend next [$buffer findITerm A]
        incr buffers
      }
      set loads $next
    }
  }
  puts "eco: $split nets over $limit loads split with $buffers buffers"
}
::eco_split_fanout 8
::eco_report "after the fanout split"

# drivers still over their capacitance limit
# repair_design left two in eco-3, among them u_peak.magnitude[14], a flop
# whose Q runs 1 mm to a gate (306.9 fF at sign-off against 300). Each gets
# an sg13g2_buf_8 halfway between it and its loads' centre, and the buffer
# drives them all.
proc ::eco_split_heavy {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name port]} continue
    if {[info exists done($name/$port)]} continue
    set done($name/$port) 1
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name over its capacitance limit" }
    set net [[$inst findITerm $port] getNet]
    lassign [[$inst findITerm $port] getAvgXY] ok dx dy
    set pins {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] ok x y
      incr sx $x
      incr sy $y
    }
    if {![llength $pins]} continue
    set x [expr {($dx + $sx / [llength $pins]) / 2}]
    set y [expr {($dy + $sy / [llength $pins]) / 2}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "eco_heavy_$count" -net_name "eco_heavy_${count}_net"
    puts "eco: $name/$port over its capacitance limit, [llength $pins] loads behind a buffer"
    incr count
  }
  puts "eco: $count drivers over their capacitance limit given a buffer"
}
::eco_split_heavy
::eco_report "after the capacitance buffers"

# SRAM inputs over their slew limit
# repair_design reported eight data inputs of the delay line over the
# macro's 0.595 ns limit at slow and left them (eco-2, up to 0.814 ns): each
# is driven by a small buffer that repair put far from the macro, over a
# wire of about 0.1 pF. Each SRAM input over 0.5 ns gets a stronger driver:
# a buffer driving it is sized up to sg13g2_buf_8, and any other driver gets
# an sg13g2_buf_8 beside the pin.
set strong 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.5} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver ne "" && [regexp {^sg13g2_buf_[124]$} [[$driver getMaster] getName]]} {
      log_cmd replace_cell [$driver getName] sg13g2_buf_8
    } else {
      lassign [$iterm getAvgXY] ok x y
      set box [$macro getBBox]
      set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - [ord::microns_to_dbu 6.0] : [$box yMax] + [ord::microns_to_dbu 6.0]}]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "eco_sram_slew_$strong" -net_name "eco_sram_slew_${strong}_net"
    }
    puts [format "eco: %s/%s at %.3f ns gets a stronger driver" [$macro getName] [[$iterm getMTerm] getName] $slew]
    incr strong
  }
}
puts "eco: $strong SRAM inputs over 0.5 ns given a stronger driver"
::eco_report "after the SRAM input drivers"
# margins for what rerouting changes: the rerouted nets' wires differ from
# their estimates (eco-3 read +0.022 ns of setup here and -0.126 ns at
# sign-off), and a hold margin of 0.03 ns left none at sign-off
set ::env(SETUP_SLACK_MARGIN) 0.05
set ::env(HOLD_SLACK_MARGIN) 0.05
repair_timing_helper
::eco_report "after repair_timing"

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
source $::env(BRX_FLOW)/lane_groups.tcl
::brx_join_lane_groups
log_cmd detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# wires of every net whose pins changed or moved
set after [::eco_state $block]
set touched {}
dict for {name entry} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
  foreach {pin net} [lindex $entry 3] { dict set touched $net 1 }
  if {[dict exists $before $name]} {
    foreach {pin net} [lindex [dict get $before $name] 3] { dict set touched $net 1 }
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    foreach {pin net} [lindex $entry 3] { dict set touched $net 1 }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set changed 0
dict for {name entry} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $entry} { incr changed }
}
set removed 0
dict for {name entry} $before {
  if {![dict exists $after $name]} { incr removed }
}
puts "eco: $changed cells new, resized or moved, $removed removed"
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"

log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed routing of the changed nets, with the flow's settings
set arguments {-verbose 1 -drc_report_iter_step 5}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set arguments [concat [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt] $arguments]
log_cmd detailed_route {*}$arguments
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  log_cmd detailed_route {*}$arguments
}
# diodes of lane nets back into their lanes (flow/lane_groups.tcl)
::brx_route_lane_diodes $arguments

# non-default-rule nets that routing left in pieces are routed again whole
# (flow/eco_ndr.tcl)
source $::env(BRX_FLOW)/eco_ndr.tcl
for {set round 0} {1} {incr round} {
  set open [::ndr_open_nets $block]
  puts "eco: round $round: [llength $open] non-default-rule nets in pieces\
    [lmap net $open {$net getName}]"
  if {![llength $open]} break
  if {$round == 3} {
    # left for sign-off's routing and LVS checks to report
    puts "eco: [llength $open] non-default-rule nets still in pieces after 3 rounds"
    break
  }
  log_cmd global_route -start_incremental
  foreach net $open { odb::dbWire_destroy [$net getWire] }
  log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 30
  log_cmd detailed_route {*}$arguments
  if {[check_antennas]} {
    repair_antennas
    log_cmd detailed_route {*}$arguments
    ::brx_route_lane_diodes $arguments
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

# fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
