# the global placer mishandles regions beside fixed macros (negative region
# utilization, then divergence), so the regions are made after it and after
# repair, and their cells are pulled inside for the detailed placer
source $::env(BRX_FLOW)/rows.tcl

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]

proc cells_of {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $prefix* [$inst getName]] && [$inst getGroup] eq "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc region {name insts x0 y0 x1 y1 {spread 0}} {
  set box [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  lassign $box box_x0 box_y0 box_x1 box_y1

  # cells pulled in at the nearest edge pile up there at full density, which
  # the router cannot pass, so a large region takes its cells in columns of
  # equal count by their placed x, each spread evenly by their placed y
  if {$spread} {
    set columns 16
    set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
    set count [llength $by_x]
    set column_width [expr {double($box_x1 - $box_x0) / $columns}]
    for {set column 0} {$column < $columns} {incr column} {
      set members [lrange $by_x [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
      set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $members]
      set rank 0
      foreach inst $members {
        set x [expr {int($box_x0 + $column_width * ($column + ($rank % 3) / 3.0))}]
        set y [expr {int($box_y0 + ($box_y1 - $box_y0) * ($rank + 0.5) / [llength $members])}]
        $inst setLocation $x $y
        incr rank
      }
    }
  }

  foreach inst $insts {
    $group addInst $inst
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {min(max($x, $box_x0), $box_x1 - [$master getWidth])}]
    set y [expr {min(max($y, $box_y0), $box_y1 - [$master getHeight])}]
    $inst setLocation $x $y
  }
  puts [format "region %s: %d cells, %.0f um2 in %.1f x %.1f um" $name [llength $insts] \
    [cell_area $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# read registers at the pin edge of each SRAM
# every DOUT bit goes straight into a register, found here by connection
set strip_depth 15.12
foreach macro [concat [north_row_west] [north_row_east] [south_row_west] [south_row_east]] {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $macro && [[$inst getMaster] isSequential]} { lappend registers $inst }
    }
  }
  set box [$macro getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {[$macro getOrient] eq "R0"} {
    set y1 [expr {[ord::dbu_to_microns [$box yMin]] - 4.0}]
    set y0 [expr {$y1 - $strip_depth}]
  } else {
    set y0 [expr {[ord::dbu_to_microns [$box yMax]] + 4.0}]
    set y1 [expr {$y0 + $strip_depth}]
  }
  # sorted by name, not by the objects' handles: a handle spells the cell's
  # heap address, so an order by handle changes with the address layout
  # (environment size, address-space randomization), and the detailed
  # placer's result follows the group's order (probe-1)
  set registers [lmap name [lsort -unique -dictionary [lmap inst $registers {$inst getName}]] {$block findInst $name}]
  region [string map {/ _ . _ \\ {} [ {} ] {}} [file rootname [file rootname [$macro getName]]]]_read $registers $x0 $y0 $x1 $y1
}

# lane band gaps
# the detailed placer ignores soft blockages, and moves the cells of other
# units out of the lane regions into the band's gaps, so there the global
# placer's soft blockages are made hard
# a soft keep-out over a lane's pin centre held that lane's span for the
# lane region, and is removed here
set lane_band_top [expr {$core_y0 + [lane_band]}]
set gaps {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] || [ord::dbu_to_microns [$box yMax]] > $lane_band_top} continue
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set lane_span_keep_out 0
  foreach lane {0 1 2 3} {
    set pin_centre [expr {$die_width * (2 * $lane + 1) / 8.0}]
    if {$pin_centre > $x0 && $pin_centre < $x1} { set lane_span_keep_out 1 }
  }
  if {$lane_span_keep_out} {
    odb::dbBlockage_destroy $blockage
  } else {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend gaps [list $x0 $x1]
  }
}

# lane regions at their pin groups, in the lane band below the south row
# repair has added cells since the floorplan, so a region is narrowed on
# both sides until it clears the gaps beside it and stays under its pins
set band_top [expr {$core_y0 + [lane_band] - 10.0}]
foreach lane {0 1 2 3} {
  lassign [lane_span $lane] x0 x1
  set trim 0.0
  foreach gap $gaps {
    lassign $gap gap_x0 gap_x1
    set trim [expr {max($trim, min($x1, $gap_x1) - max($x0, $gap_x0))}]
  }
  region lane$lane [cells_of u_lane$lane/] [expr {$x0 + $trim}] $core_y0 [expr {$x1 - $trim}] $band_top 1
}
