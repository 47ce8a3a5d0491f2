# scan stitching
# the eight chains are cut from the placed scan flops in equal stripes along
# the die. Each chain runs down the west half of its stripe and back up the
# east half, in rows, so that it starts and ends beside the scan pins on the
# north edge. Within a row the flops of one clock tree are kept together, and
# a lockup latch is put wherever the chain passes from one tree to another.
set block [ord::get_db_block]
set chains 8
set row_height 25.0
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc ::scan_tree {net} {
  global scan_tree_of
  if {[info exists scan_tree_of([$net getName])]} { return $scan_tree_of([$net getName]) }
  set tree "port"
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set tree [$inst getName]
    set input ""
    if {[string match sg13g2_slgcp* $master]} { set input CLK }
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} { set input A }
    if {$input ne "" && [set upstream [$inst findITerm $input]] ne "NULL" && [$upstream getNet] ne "NULL"} {
      set tree [::scan_tree [$upstream getNet]]
    }
  }
  set scan_tree_of([$net getName]) $tree
  return $tree
}

proc ::scan_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops and their trees
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [::scan_centre $inst] x y
  lappend flops [list $inst $x $y [::scan_tree $clock_net]]
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
puts "scan: $total flops"

# rows of one half stripe, in snake order
proc ::scan_rows {flops row_height downward} {
  set rows {}
  foreach flop $flops {
    set row [expr {int(floor([lindex $flop 2] / $row_height))}]
    dict lappend rows $row $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {$downward} { set order [lreverse $order] }
  set result {}
  set eastward 1
  set tree ""
  foreach row $order {
    set members [lsort -real -index 1 [dict get $rows $row]]
    if {!$eastward} { set members [lreverse $members] }
    set eastward [expr {!$eastward}]
    set trees {}
    foreach flop $members {
      if {[lsearch -exact $trees [lindex $flop 3]] < 0} { lappend trees [lindex $flop 3] }
    }
    if {[lsearch -exact $trees $tree] > 0} {
      set trees [linsert [lsearch -all -inline -not -exact $trees $tree] 0 $tree]
    }
    foreach group $trees {
      foreach flop $members {
        if {[lindex $flop 3] eq $group} { lappend result $flop }
      }
      set tree $group
    }
  }
  return $result
}

# a synchronizer's first stage never drives a lockup latch: the latch's D
# is a functional load in every mode, so the stage would feed more than its
# second stage. Where a chain would change tree right after a first stage,
# the stage trades places with a flop of its own tree that is not one, found
# first earlier in its group, then anywhere in the chain.
proc ::scan_first_stage {flop} { string match *first_stage* [[lindex $flop 0] getName] }
proc ::scan_first_stage_hops {order} {
  for {set round 0} {$round < 20} {incr round} {
    set changed 0
    for {set index 1} {$index < [llength $order]} {incr index} {
      set previous [lindex $order [expr {$index - 1}]]
      set tree [lindex $previous 3]
      if {$tree eq [lindex $order $index 3] || ![::scan_first_stage $previous]} continue
      set found -1
      for {set other [expr {$index - 2}]} {$other >= 0 && [lindex $order $other 3] eq $tree} {incr other -1} {
        if {![::scan_first_stage [lindex $order $other]]} { set found $other; break }
      }
      if {$found >= 0} {
        set swap [lindex $order $found]
        set order [lreplace $order $found $found $previous]
        set order [lreplace $order [expr {$index - 1}] [expr {$index - 1}] $swap]
        set changed 1
        continue
      }
      for {set other 0} {$other < [llength $order]} {incr other} {
        set flop [lindex $order $other]
        if {$other != $index - 1 && [lindex $flop 3] eq $tree && ![::scan_first_stage $flop]} {
          set order [lreplace $order $other $other]
          if {$other < $index} { incr index -1 }
          set order [linsert $order $index $flop]
          set changed 1
          break
        }
      }
    }
    if {!$changed} { return $order }
  }
  error "scan: a first stage still drives a lockup latch after 20 rounds"
}

proc ::scan_first_stage_end {order} {
  set last [lindex $order end]
  if {![::scan_first_stage $last]} { return $order }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    if {[lindex $flop 3] eq [lindex $last 3] && ![::scan_first_stage $flop]} {
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  error "scan: no flop of the last flop's tree can end the chain"
}

# chain order
set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set stripe [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {$size / 2}]
  set order [concat [::scan_rows [lrange $stripe 0 [expr {$half - 1}]] $row_height 1] \
                    [::scan_rows [lrange $stripe $half end] $row_height 0]]

  # a chain never ends on a synchronizer's first stage, whose output would
  # then reach a port, and no first stage drives a lockup latch
  for {set round 0} {1} {incr round} {
    if {$round == 5} { error "scan: chain $chain keeps a first stage at its end or before a lockup latch" }
    set order [::scan_first_stage_end $order]
    set order [::scan_first_stage_hops $order]
    if {![::scan_first_stage [lindex $order end]]} break
  }
  lappend orders $order
}

# stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set report {}
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  # each chain starts behind a buffer at its port
  set port [$block findBTerm "scan_in\[$chain\]"]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input_buffer findITerm A] connect [$port getNet]
  [$input_buffer findITerm X] connect $previous_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $input_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 5000}]
  $input_buffer setPlacementStatus PLACED
  set previous ""
  set chain_latches 0
  foreach flop [lindex $orders $chain] {
    lassign $flop inst x y tree
    if {$previous ne "" && $tree ne [lindex $previous 3]} {
      if {[::scan_first_stage $previous]} { error "scan: [[lindex $previous 0] getName] would drive a lockup latch" }
      set name "scan_lockup_${chain}_$chain_latches"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[[lindex $previous 0] findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm Q] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[[lindex $previous 0] getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr chain_latches
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous_net [$output getNet]
    set previous $flop
  }

  # the port was tied low until the chain reached it
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[[lindex $previous 0] getLocation]
  $buffer setPlacementStatus PLACED

  set order [lindex $orders $chain]
  lappend report [format "chain %d flops %d latches %d first %s last %s" $chain [llength $order] \
    $chain_latches [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  incr latches $chain_latches
}
puts "scan: [llength $orders] chains, $latches lockup latches"
puts [join $report \n]
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $report \n]
close $file

# new cells on the grid, buffers on the enable and long hops
global_connect
detailed_placement

# shift paths get hold repair in the flow through the functional clocks, which
# reach every scan flop on the same trees as scan_clk
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# the planned core tree: trunk, taps, gate copies and SRAM branches
# (Floorplan, Planned core tree); the tree builder grows the leaf clusters
# under the taps, and flow/cts.tcl connects the SRAM branches after it
source $::env(BRX_FLOW)/core_tree.tcl
