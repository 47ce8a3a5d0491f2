# run from the project's root: BRX_ODB=placed.odb [BRX_FLOW=flow] openroad -exit -no_init scripts/check_floorplan.tcl

read_db $::env(BRX_ODB)
set flow [expr {[info exists ::env(BRX_FLOW)] ? $::env(BRX_FLOW) : "flow"}]
source $flow/rows.tcl

set misses 0
proc check {ok what} {
  global misses
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr misses
  }
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set centre [expr {$die_width / 2.0}]

# outline and utilization
set aspect [expr {$die_width / $die_height}]
check [expr {abs($aspect - 4.5) < 0.01}] [format "outline %.1f x %.1f um, %.3f:1 against 4.5:1" $die_width $die_height $aspect]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set row_bound [expr {$die_width <= [north_row_length] + 2.0 * [um [$core xMin]] + 1.0}]
check [expr {$utilization <= 75.0}] [format "utilization %.1f%% at placement, at most 75%%" $utilization]
check [expr {$utilization >= 50.0 || $row_bound}] \
  [format "utilization %.1f%% at placement, at least the starting 53%% less 3 points unless the north row sets the width" $utilization]

# macro rows
set north [concat [north_row_west] [north_row_east]]
set south [concat [south_row_west] [south_row_east]]
check [expr {[llength $north] + [llength $south] == 9}] "nine SRAM macros in two rows"
foreach inst $north {
  set box [$inst getBBox]
  check [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] eq "FIRM"}] \
    "[$inst getName] fixed in R0, pins facing south"
  check [expr {abs([um [$box yMax]] - [um [$core yMax]]) < 4.0}] "[$inst getName] along the north edge of the core"
}
foreach inst $south {
  set box [$inst getBBox]
  check [expr {[$inst getOrient] eq "MX" && [$inst getPlacementStatus] eq "FIRM"}] \
    "[$inst getName] fixed in MX, pins facing north"
  check [expr {[um [$box yMin]] - [um [$core yMin]] >= [lane_band]}] \
    [format "[$inst getName] above a lane band of %.1f um" [expr {[um [$box yMin]] - [um [$core yMin]]}]]
}
foreach inst [concat $north $south] {
  set box [$inst getBBox]
  check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "[$inst getName] inside the core"
}

# channels and gap
proc gaps {row} {
  set widths {}
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lappend widths [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
  }
  return $widths
}
set north_gaps [gaps $north]
set gap [lindex $north_gaps [expr {[llength [north_row_west]] - 1}]]
set gap_centre [expr {[um [[[lindex [north_row_west] end] getBBox] xMax]] + $gap / 2.0}]
check [expr {abs($gap - [pin_gap]) < 5.0}] [format "north pin gap %.1f um against %.0f" $gap [pin_gap]]
check [expr {$gap_centre >= $centre - 1.0 && $gap_centre - $centre <= [pin_gap_shift_max]}] \
  [format "north pin gap %.1f um east of the centre, at most %.0f" [expr {$gap_centre - $centre}] [pin_gap_shift_max]]
foreach width [lreplace $north_gaps [expr {[llength [north_row_west]] - 1}] [expr {[llength [north_row_west]] - 1}]] {
  check [expr {$width >= [row_channel] - 1.0}] [format "north row channel %.1f um, at least %.0f" $width [row_channel]]
}
set south_gaps [gaps $south]
set channel [lindex $south_gaps [expr {[llength [south_row_west]] - 1}]]
set channel_centre [expr {[um [[[lindex [south_row_west] end] getBBox] xMax]] + $channel / 2.0}]
check [expr {abs($channel - [centre_channel]) < 5.0 && abs($channel_centre - $centre) < 5.0}] \
  [format "south centre channel %.1f um at %.1f um from the centre" $channel [expr {$channel_centre - $centre}]]
foreach width [lrange $south_gaps [llength [south_row_west]] end] {
  check [expr {$width >= [row_channel] - 1.0}] [format "south row channel %.1f um, at least %.0f" $width [row_channel]]
}

# keep-outs
# no cell within 4 um of a macro's pin edge, 10 um of its other edges, or in a row channel
set intruders 0
set macros [concat $north $south]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set pin_edge_r0 [expr {[$macro getOrient] eq "R0"}]
    set x0 [expr {[$mbox xMin] - [ord::microns_to_dbu 9.9]}]
    set x1 [expr {[$mbox xMax] + [ord::microns_to_dbu 9.9]}]
    set y0 [expr {[$mbox yMin] - [ord::microns_to_dbu [expr {$pin_edge_r0 ? 3.9 : 9.9}]]}]
    set y1 [expr {[$mbox yMax] + [ord::microns_to_dbu [expr {$pin_edge_r0 ? 9.9 : 3.9}]]}]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 5} { puts "      [$inst getName] inside the keep-out of [$macro getName]" }
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells in macro keep-outs and channels"

# lane band under the south row
# outside the lane spans it holds no logic of other units
set band_y1 [[[lindex $south 0] getBBox] yMin]
set row_x0 [[[lindex $south 0] getBBox] xMin]
set row_x1 [[[lindex $south end] getBBox] xMax]
set spans [lmap span [list [lane_span 0] [lane_span 1] [lane_span 2] [lane_span 3]] {
  lmap x $span { ord::microns_to_dbu $x }
}]
set strays 0
set in_spans 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match u_lane* $name] || [[$inst getMaster] isBlock]} continue
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_fill* $master]} continue
  lassign [$inst getLocation] x y
  if {$y >= $band_y1 || $x < $row_x0 || $x >= $row_x1} continue
  set inside 0
  foreach span $spans { if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { set inside 1 } }
  if {$inside} { incr in_spans; continue }
  if {$strays < 5} { puts "      $name in the lane band under the south row" }
  incr strays
}
check [expr {$strays == 0}] "$strays cells of other units in the lane band under the south row outside the lane spans ($in_spans inside them)"

# lane regions
foreach lane {0 1 2 3} {
  set region [$block findRegion lane$lane]
  if {$region eq "NULL"} continue
  set box [lindex [$region getBoundaries] 0]
  set region_centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  check [expr {abs($region_centre - $die_width * (2 * $lane + 1) / 8.0) < 1.0 && [um [$box yMax]] <= [um [$core yMin]] + [lane_band]}] \
    [format "region lane$lane centred at %.1f um in the lane band" $region_centre]
}

# cells of each lane inside its region
# a lane's cells are those of its group and the cells that the flow added
# after the regions were made (tree, hold and repair buffers, lockup latches
# and their ties), found by connection because they may be in no group
set lanes {lane0 lane1 lane2 lane3}

# connected sets of ungrouped cells
# supply nets and nets of over 64 pins join no cells. Lockup latches are
# left out, because each links a lane's tree to the core.
array set parent {}
proc root {name} {
  global parent
  while {$parent($name) ne $name} {
    set parent($name) $parent($parent($name))
    set name $parent($name)
  }
  return $name
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isFiller]} continue
  if {[string match scan_lockup_* [$inst getName]]} continue
  set parent([$inst getName]) [$inst getName]
}
set touches {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] > 64} continue
  set members {}
  set groups {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists parent($name)]} {
      lappend members $name
    } elseif {[$inst getGroup] ne "NULL"} {
      lappend groups [[$inst getGroup] getName]
    } elseif {![string match scan_lockup_* $name]} {
      lappend groups other
    }
  }
  if {[llength $members] == 0} continue
  set first [root [lindex $members 0]]
  foreach name [lrange $members 1 end] {
    set next [root $name]
    if {$next ne $first} { set parent($next) $first }
  }
  if {[llength $groups]} { dict lappend touches $first {*}$groups }
}
set reach {}
dict for {name groups} $touches { dict lappend reach [root $name] {*}$groups }

# lane of every cell
# a set belongs to a lane when the only grouped cells that it reaches are
# that lane's. A lockup latch and its tie follow the cell that drives its D
# pin.
set lane_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    if {[$group getName] in $lanes} { dict set lane_of $name [$group getName] }
    continue
  }
  if {![info exists parent($name)]} continue
  set root [root $name]
  if {![dict exists $reach $root]} continue
  set groups [lsort -unique [dict get $reach $root]]
  if {[llength $groups] == 1 && [lindex $groups 0] in $lanes} {
    dict set lane_of $name [lindex $groups 0]
  }
}
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} continue
  set data [$latch findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  foreach iterm [[$data getNet] getITerms] {
    set driver [[$iterm getInst] getName]
    if {![$iterm isOutputSignal] || ![dict exists $lane_of $driver]} continue
    foreach name [list [$latch getName] "[$latch getName]_tie"] {
      if {[$block findInst $name] ne "NULL" && ![dict exists $lane_of $name]} {
        dict set lane_of $name [dict get $lane_of $driver]
      }
    }
  }
}

# the flow joins the cells that it adds to their lane's group at the tree
# stage, so on a placed database only the groups' own cells are checked
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}

foreach lane $lanes {
  set region [$block findRegion $lane]
  if {$region eq "NULL"} {
    check 0 "region $lane exists"
    continue
  }
  set boxes [$region getBoundaries]
  set cells 0
  set ungrouped 0
  set outside {}
  dict for {name owner} $lane_of {
    if {$owner ne $lane} continue
    set inst [$block findInst $name]
    if {[[$inst getMaster] isFiller]} continue
    if {[$inst getGroup] eq "NULL"} {
      incr ungrouped
      if {!$tree_built} continue
    }
    incr cells
    if {[$inst getPlacementStatus] eq "UNPLACED"} {
      lappend outside [list $name 1e9]
      continue
    }
    set ibox [$inst getBBox]
    set distance 1e9
    foreach box $boxes {
      set dx [expr {max([$box xMin] - [$ibox xMin], [$ibox xMax] - [$box xMax], 0)}]
      set dy [expr {max([$box yMin] - [$ibox yMin], [$ibox yMax] - [$box yMax], 0)}]
      set distance [expr {min($distance, [um [expr {max($dx, $dy)}]])}]
    }
    if {$distance > 0.0} { lappend outside [list $name $distance] }
  }
  if {$tree_built} {
    set what [format "%s: %d cells, %d of them in no group, %d outside region %s" $lane $cells $ungrouped [llength $outside] $lane]
  } else {
    set what [format "%s: %d cells of its group, %d outside region %s; %d cells in no group are not checked before the tree stage" \
      $lane $cells [llength $outside] $lane $ungrouped]
  }
  if {[llength $outside]} {
    set outside [lsort -real -decreasing -index 1 $outside]
    set farthest [lindex $outside 0 1]
    set names [lmap pair [lrange $outside 0 4] { lindex $pair 0 }]
    append what [expr {$farthest >= 1e9 ? ", some unplaced" : [format " by up to %.1f um" $farthest]}]
    append what " ([join $names {, }][expr {[llength $outside] > 5 ? {, ...} : {}}])"
  }
  check [expr {$cells > 0 && [llength $outside] == 0}] $what
}

# pins
set lane_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    check 0 "$name placed"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set layer [[$box getTechLayer] getName]
  set south [expr {$y < 2.0}]
  set north [expr {$y > $die_height - 2.0}]
  if {[regexp {^(?:lane(\d)_data|rx_clk(\d)|lane(\d)_rst_n)} $name -> a b c]} {
    set lane "$a$b$c"
    dict lappend lane_pins $lane $x
    check $south "$name on the south edge"
  } elseif {$name eq "sync_n"} {
    check [expr {$south && abs($x - $centre) < 5.0}] [format "sync_n on the south edge at %.1f um from the centre" [expr {$x - $centre}]]
  } else {
    check [expr {$north && abs($x - $gap_centre) < [pin_gap] / 2.0}] [format "$name on the north edge over the pin gap (%.1f um)" $x]
  }
  check [expr {$layer in {Metal2 Metal3 Metal4 Metal5}}] "$name on $layer"
}
dict for {lane xs} $lane_pins {
  set mean [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set target [expr {$die_width * (2 * $lane + 1) / 8.0}]
  check [expr {abs($mean - $target) < 5.0}] [format "lane $lane group centred at %.1f um against %.1f" $mean $target]
}

# scan flops
# lockup latches are latches, not flops, and stay plain: each holds a chain
# for half a cycle where it passes from one clock tree to another
set scan_flops 0
set plain_flops {}
set lockup_latches 0
set other_latches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match {sg13g2_dl[hl]*} $master]} {
    if {[string match scan_lockup_* [$inst getName]] && $master eq "sg13g2_dllrq_1"} {
      incr lockup_latches
    } else {
      lappend other_latches [$inst getName]
    }
  }
}
proc first_names {names} {
  if {[llength $names] == 0} { return "" }
  return " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? {, ...} : {}}])"
}
check [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops and [llength $plain_flops] plain flops[first_names $plain_flops]"
check [expr {[llength $other_latches] == 0}] \
  "[llength $other_latches] latches besides the $lockup_latches lockup latches of the chains[first_names $other_latches]"

# scan chains
# the count is set twice in the flow, at scan replacement and at stitching,
# and the block has one scan_in and one scan_out pin for each chain
set chains 8
proc setting {file pattern} {
  if {![file readable $file]} { return "none" }
  set channel [open $file]
  set matches [regexp -all -inline -line $pattern [read $channel]]
  close $channel
  if {[llength $matches] != 2} { return "none" }
  return [lindex $matches 1]
}
set replace_chains [setting $flow/scan.tcl {^\s*set_dft_config\s.*-max_chains\s+(\d+)}]
set stitch_chains [setting $flow/cts_scan.tcl {^\s*set\s+chains\s+(\d+)\s*$}]
check [expr {$replace_chains eq $chains && $stitch_chains eq $chains}] \
  "flow sets $replace_chains chains at scan replacement ($flow/scan.tcl) and stitches $stitch_chains ($flow/cts_scan.tcl), against $chains"
set scan_inputs 0
set scan_outputs 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} { incr scan_inputs }
  if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { incr scan_outputs }
}
check [expr {$scan_inputs == $chains && $scan_outputs == $chains}] \
  "$scan_inputs scan_in and $scan_outputs scan_out pins, against $chains chains"

# routing layers and grid
set config [read [open $flow/config.mk]]
set layers [read [open $flow/layers.tcl]]
check [regexp {MAX_ROUTING_LAYER = Metal5\s} $config] "flow routes signals up to Metal5"
check [regexp {set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5} $layers] "global router limited to Metal2 to Metal5"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set layers {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] { if {![$wire isVia]} { dict set layers [[$wire getTechLayer] getName] 1 } }
    }
    check [expr {![dict exists $layers TopMetal2]}] "[$net getName] grid has nothing on TopMetal2"
    check [dict exists $layers TopMetal1] "[$net getName] grid has TopMetal1 straps"
    set pins 0
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { if {[[$box getTechLayer] getName] eq "TopMetal1"} { incr pins } }
      }
    }
    check [expr {$pins > 0}] "[$net getName] has $pins block pins on TopMetal1"
  }
}
foreach macro $macros {
  set open {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} { lappend open [$mterm getName] }
  }
  check [expr {[llength $open] == 0}] "[$macro getName] supply pins connected $open"
}

puts "$misses misses"
if {$misses > 0} { exit 1 }
