set block [ord::get_db_block]

# tree stage wire estimate
# the kit estimates clock wires at 2.49 ohm/um, three times what global
# routing gives the trunk nets on Metal4 and Metal5 (about 0.8 ohm/um). The
# builder's latency balancing then pads the short branches for wire delay
# that the routed tree does not have, so the tree stage estimates its clock
# wires on Metal4.
set_wire_rc -clock -layer Metal4

proc ::core_tree_microns {value} { ord::dbu_to_microns $value }

proc ::core_tree_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# buffers that are marked as timing buffers are passed through by the tree
# builder, which builds no tree on their nets. The trunk and branch buffers
# are marked, the taps are not, so the builder grows its leaf clusters under
# each tap and leaves the trunk as it is.
proc ::core_tree_buffer {name input x y timing {master sg13g2_buf_16}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$timing} { $inst setSourceType TIMING }
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  ::core_tree_place $inst $x $y
  return $output
}

# buffers spread evenly along a path of corner points, the last one at its end
proc ::core_tree_chain {name input path count timing_last} {
  set segments {}
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$step == 0} continue
    lappend segments [list $x0 $y0 $x1 $y1 $step]
    set length [expr {$length + $step}]
  }
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set target [expr {$length * $index / $count}]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 step
      if {$target <= $step} break
      set target [expr {$target - $step}]
    }
    set fraction [expr {min(1.0, $target / $step)}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set last [expr {$index == $count}]
    set timing [expr {!$last || $timing_last}]
    set net [::core_tree_buffer [expr {$last ? $name : "${name}_$index"}] $net $x $y $timing]
    if {$timing} { lappend ::core_tree_trunk_nets $net }
  }
  return $net
}

proc ::core_tree_centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [::core_tree_microns [expr {round($sx / [llength $iterms])}]] \
       [::core_tree_microns [expr {round($sy / [llength $iterms])}]]
}

# root and trunk line
set muxes [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_core_clk_mux*]
if {[llength $muxes] != 1} { error "core tree: [llength $muxes] cells match u_core_clk_mux*" }
set mux [$block findInst [lindex $muxes 0]]
set root_net [[$mux findITerm X] getNet]
set die [$block getDieArea]
set width [::core_tree_microns [$die dx]]
set centre_x [expr {$width / 2.0}]
set middle [expr {[::core_tree_microns [$die dy]] / 2.0}]
set south_left 1e9
set south_right 0.0
set north_bottom 1e9
set south_top 0.0
set south_bottom 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[::core_tree_microns [$box yMin]] > $middle} {
    set north_bottom [expr {min($north_bottom, [::core_tree_microns [$box yMin]])}]
  } else {
    set south_top [expr {max($south_top, [::core_tree_microns [$box yMax]])}]
    set south_bottom [expr {min($south_bottom, [::core_tree_microns [$box yMin]])}]
    set south_left [expr {min($south_left, [::core_tree_microns [$box xMin]])}]
    set south_right [expr {max($south_right, [::core_tree_microns [$box xMax]])}]
  }
}
set trunk_y [expr {($north_bottom + $south_top) / 2.0}]

# sinks
set registers {}
set gates {}
set srams {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    lappend srams $iterm
  } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend registers $iterm
  }
}
puts "core tree: [llength $registers] registers, [llength $gates] clock gates and [llength $srams] SRAM clock pins on [$root_net getName]"

foreach iterm $registers { $iterm disconnect }
foreach gate $gates { [$gate findITerm CLK] disconnect }
lassign [$mux getLocation] mux_x mux_y
set drop [::core_tree_buffer core_trunk_root $root_net [::core_tree_microns $mux_x] \
  [expr {[::core_tree_microns $mux_y] - 10.0}] 1]
set centre [::core_tree_buffer core_trunk_centre $drop $centre_x $trunk_y 1]
set ::core_tree_trunk_nets [list $drop $centre]

# binary trunk
# each node drives the centres of the two halves of its span. Segments over
# the longest length get repeaters, the same number on every branch of a
# level, so the stage count stays equal.
set trunk_levels 4
set longest_segment 1200.0
set nodes [list [list $centre_x $centre 2]]
set nodes_by_stage [list [list $centre_x $trunk_y $centre 2]]
set span $width
for {set level 1} {$level <= $trunk_levels} {incr level} {
  set offset [expr {$span / 4.0}]
  set repeaters [expr {int(ceil($offset / $longest_segment)) - 1}]
  set children {}
  set index 0
  foreach node $nodes {
    lassign $node x net stage
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $offset}]
      if {$level == $trunk_levels} {
        set name "core_tap_$index"
      } else {
        set name "core_trunk_${level}_$index"
      }
      set child [::core_tree_chain $name $net [list $x $trunk_y $child_x $trunk_y] \
        [expr {$repeaters + 1}] [expr {$level < $trunk_levels}]]
      set child_stage [expr {$stage + $repeaters + 1}]
      lappend children [list $child_x $child $child_stage]
      lappend nodes_by_stage [list $child_x $trunk_y $child $child_stage]
      incr index
    }
  }
  set nodes $children
  set span [expr {$span / 2.0}]
}
set taps $nodes
set tap_stage [lindex $taps 0 2]
set pitch [expr {$width / [llength $taps]}]
puts [format "core tree: %d taps at a pitch of %.1f um on y = %.1f um, %d buffers from the mux to a tap" \
  [llength $taps] $pitch $trunk_y $tap_stage]

# lane band branches
# the lane regions and the deskew span hold core_clk registers under the
# south row. Each gets a tap of its own inside its region, at the same stage
# as the trunk taps, so that the builder's leaf buffers join the region. A
# branch drops straight from the nearest trunk node where no macro of the
# south row is in the way, and otherwise passes the row through the centre
# channel.
set band_taps {}
set band_leaves {}
set band_registers {}
foreach iterm $registers {
  set group [[$iterm getInst] getGroup]
  if {$group ne "NULL" && [regexp {^(lane[0-3]|deskew)$} [$group getName]]} {
    dict lappend band_registers [$group getName] $iterm
  }
}
dict for {group_name members} $band_registers {
  lassign [::core_tree_centre $members] target_x target_y
  set region [lindex [[[$block findGroup $group_name] getRegion] getBoundaries] 0]
  set drop_x ""
  foreach x [list $target_x [expr {$south_left - 12.0}] [expr {$south_right + 12.0}]] {
    if {$x < [::core_tree_microns [$region xMin]] || $x > [::core_tree_microns [$region xMax]]} continue
    if {$x > $south_left - 10.0 && $x < $south_right + 10.0} continue
    if {$drop_x eq "" || abs($x - $target_x) < abs($drop_x - $target_x)} { set drop_x $x }
  }
  if {$drop_x eq ""} {
    lassign [lindex $nodes_by_stage 0] start_x start_y start_net start_stage
    set channel_bottom [expr {$south_bottom + 6.0}]
    set net [::core_tree_chain "core_band_$group_name" $start_net \
      [list $start_x $start_y $start_x $channel_bottom] [expr {$tap_stage - $start_stage - 1}] 1]
    set tap [::core_tree_buffer "core_tap_$group_name" $net $target_x $target_y 0]
    set route "through the centre channel"
  } else {
    set best ""
    foreach node $nodes_by_stage {
      lassign $node x y net stage
      if {$stage > $tap_stage - 2} continue
      if {$best eq "" || abs($x - $drop_x) < abs([lindex $best 0] - $drop_x)} { set best $node }
    }
    lassign $best start_x start_y start_net start_stage
    set path [list $start_x $start_y $drop_x $start_y $drop_x $target_y $target_x $target_y]
    set tap [::core_tree_chain "core_tap_$group_name" $start_net $path [expr {$tap_stage - $start_stage}] 0]
    set route [format "straight down at x = %.1f" $drop_x]
  }
  set group [$block findGroup $group_name]
  $group addInst [[$tap getFirstOutput] getInst]
  dict set band_taps $group_name $tap

  # a region of up to 64 registers gets its leaf buffers here, in groups of
  # eight by x. The builder's own buffers belong to no group when they are
  # first legalized, so they leave the region and come back to its edge,
  # which put 0.3 ns of detours into lane 2 under the FFT buffer.
  if {[llength $members] <= 64} {
    [[$tap getFirstOutput] getInst] setSourceType TIMING
    set members [lsort -real -index 1 [lmap iterm $members { list $iterm [lindex [::core_tree_centre [list $iterm]] 0] }]]
    set count [expr {([llength $members] + 7) / 8}]
    set size [expr {([llength $members] + $count - 1) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      set leaf [lmap member [lrange $members [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] { lindex $member 0 }]
      set net [::core_tree_buffer "core_leaf_${group_name}_$index" $tap {*}[::core_tree_centre $leaf] 1 sg13g2_buf_4]
      $group addInst [[$net getFirstOutput] getInst]
      foreach iterm $leaf { dict set band_leaves $iterm $net }
    }
  }
  puts [format "core tree: %s tap at (%.1f, %.1f) from the trunk at x = %.1f, %s" $group_name \
    $target_x $target_y $start_x $route]
}

proc ::core_tree_destination {iterm taps band_taps pitch} {
  set group [[$iterm getInst] getGroup]
  if {$group ne "NULL" && [dict exists $band_taps [$group getName]]} {
    return [dict get $band_taps [$group getName]]
  }
  lassign [$iterm getAvgXY] ok x y
  set index [expr {int([::core_tree_microns $x] / $pitch)}]
  set index [expr {max(0, min([llength $taps] - 1, $index))}]
  return [lindex $taps $index 1]
}

# registers to their taps
foreach iterm $registers {
  if {[dict exists $band_leaves $iterm]} {
    $iterm connect [dict get $band_leaves $iterm]
  } else {
    $iterm connect [::core_tree_destination $iterm $taps $band_taps $pitch]
  }
}

# sram branches
# SRAM clock pins stay off the tree while the builder balances it, because
# its latency balancing would pad them back to the registers. Once the tree
# is built, ::core_tree_connect_srams hangs each macro's pins on a buffer of
# its own at the pin edge, driven from the trunk node one stage above the
# taps. The pins then run ahead of the registers by the tap and the leaf
# levels below it, which the read path gains and address and control give
# up from their 5 ns of slack.
proc ::core_tree_sram_source {pins nodes_by_stage stage} {
  lassign [::core_tree_centre $pins] x y
  set best ""
  foreach node $nodes_by_stage {
    if {[lindex $node 3] != $stage} continue
    if {$best eq "" || abs([lindex $node 0] - $x) < abs([lindex $best 0] - $x)} { set best $node }
  }
  return [[lindex $best 2] getName]
}

# beyond the 4 um halo and the 15.12 um strip of read registers
proc ::core_tree_pin_side {pins} {
  set box [[[lindex $pins 0] getInst] getBBox]
  lassign [::core_tree_centre $pins] x y
  set bottom [::core_tree_microns [$box yMin]]
  set top [::core_tree_microns [$box yMax]]
  list $x [expr {abs($y - $bottom) < abs($y - $top) ? $bottom - 22.0 : $top + 22.0}]
}

set ::core_tree_srams {}
proc ::core_tree_hold_sram {gate pins nodes_by_stage stage} {
  set names [lmap iterm $pins { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend ::core_tree_srams [list $gate $names [::core_tree_sram_source $pins $nodes_by_stage $stage] \
    [::core_tree_pin_side $pins]]
  foreach iterm $pins { $iterm disconnect }
}

set sram_pins {}
foreach iterm $srams { dict lappend sram_pins [[$iterm getInst] getName] $iterm }
dict for {name pins} $sram_pins {
  ::core_tree_hold_sram "" $pins $nodes_by_stage [expr {$tap_stage - 1}]
}

proc ::core_tree_connect_srams {} {
  set block [ord::get_db_block]
  set index 0
  foreach sram $::core_tree_srams {
    lassign $sram gate pins source location
    if {$gate eq ""} {
      set net [::core_tree_buffer "core_sram_$index" [$block findNet $source] {*}$location 1 sg13g2_buf_4]
    } else {
      set original [$block findInst $gate]
      set copy [odb::dbInst_create $block [$original getMaster] "${gate}_sram_$index"]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect [$block findNet $source]
      set net [odb::dbNet_create $block "${gate}_sram_${index}_clk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      ::core_tree_place $copy {*}$location
    }
    foreach pin $pins {
      [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] connect $net
    }
    incr index
  }
  puts "core tree: $index SRAM branches connected"

  # cells made through the database after an estimate leave the estimator
  # inconsistent, and the next insert_buffer stops with EST-0104
  estimate_parasitics -placement
}

# clock gates
# a gate whose registers lie under several taps is cloned, one copy for each
# tap, so that no gated branch spans more than a tap's own column. SRAM pins
# behind a gate get a copy of their own on the SRAM branch. Each copy is
# clocked from the trunk node that drives its tap, so that the gate's own
# delay takes the place of the tap and the builder's upper levels.
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set destinations {}
  set gated_srams {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      dict lappend gated_srams [$inst getName] $iterm
    } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      error "core tree: clock gate [$inst getName] sits behind clock gate [$gate getName]"
    } else {
      dict lappend destinations [::core_tree_destination $iterm $taps $band_taps $pitch] $iterm
    }
  }
  if {[dict size $destinations] == 0} {
    error "core tree: clock gate [$gate getName] clocks SRAMs alone"
  }
  dict for {name pins} $gated_srams {
    ::core_tree_hold_sram [$gate getName] $pins $nodes_by_stage [expr {$tap_stage - 1}]
  }
  set largest ""
  dict for {destination members} $destinations {
    if {$largest eq "" || [llength $members] > [llength [dict get $destinations $largest]]} {
      set largest $destination
    }
  }
  dict for {destination members} $destinations {
    if {$destination eq $largest} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$clones"]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gate getName]_copy_${clones}_clk"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr clones
    }
    set feed [[[[$destination getFirstOutput] getInst] findITerm A] getNet]
    [$copy findITerm CLK] connect $feed
    ::core_tree_place $copy {*}[::core_tree_centre $members]
  }
}
puts "core tree: [llength $gates] clock gates, $clones copies, [llength $::core_tree_srams] SRAM branches held back"

# trunk rule
# the trunk and its branches carry the longest clock wires of the block and
# are routed at twice the width and spacing on Metal3 to Metal5
create_ndr -name core_trunk \
  -width {Metal1:Metal2 *1 Metal3:Metal5 *2 TopMetal1:TopMetal2 *1} \
  -spacing {Metal1:Metal2 *1 Metal3:Metal5 *2 TopMetal1:TopMetal2 *1}
foreach net $::core_tree_trunk_nets {
  assign_ndr -ndr core_trunk -net [$net getName]
}
