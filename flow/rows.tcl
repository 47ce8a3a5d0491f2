# macro rows along the long edges, west to east
proc brx_macros {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $unit/* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  set block [ord::get_db_block]
  return [lmap name $found { $block findInst $name }]
}

proc brx_one {insts what} {
  if {[llength $insts] != 1} { utl::error FLW 901 "expected one $what, found [llength $insts]" }
  return [lindex $insts 0]
}

proc brx_two {insts what} {
  if {[llength $insts] != 2} { utl::error FLW 902 "expected two $what, found [llength $insts]" }
  return $insts
}

# north row: path memory, magnitude tiles 1 and 0, pin gap, work RAMs
proc north_row_west {} {
  lassign [brx_two [brx_macros u_acq RM_IHPSG13_1P_512x32_c2_bm_bist] "magnitude tiles"] tile0 tile1
  set path [brx_one [brx_macros u_demod RM_IHPSG13_1P_256x64_c2_bm_bist] "path memory"]
  return [list $path $tile1 $tile0]
}

proc north_row_east {} {
  return [brx_macros u_acq RM_IHPSG13_2P_512x32_c2_bm_bist]
}

# south row: delay line, centre channel, FFT buffer, snapshots A and B
proc south_row_west {} {
  return [list [brx_one [brx_macros u_chan RM_IHPSG13_1P_512x32_c2_bm_bist] "delay line"]]
}

proc south_row_east {} {
  set fft [brx_one [brx_macros u_chan RM_IHPSG13_2P_256x32_c2_bm_bist] "FFT buffer"]
  return [list $fft {*}[brx_two [brx_macros u_edet RM_IHPSG13_1P_512x32_c2_bm_bist] snapshots]]
}

proc macro_width {inst} { return [ord::dbu_to_microns [[$inst getMaster] getWidth]] }
proc macro_height {inst} { return [ord::dbu_to_microns [[$inst getMaster] getHeight]] }

proc row_length {insts channel} {
  set length [expr {$channel * ([llength $insts] - 1)}]
  foreach inst $insts { set length [expr {$length + [macro_width $inst]}] }
  return $length
}

# row geometry in um
proc row_channel {} { return 40.0 }
proc centre_channel {} { return 50.0 }
proc pin_gap {} { return 250.0 }
proc pin_gap_shift_max {} { return 150.0 }
proc lane_band {} { return 120.0 }

# shortest core width that holds the north row, its gap shifted east as far as allowed
proc north_row_length {} {
  set west [row_length [north_row_west] [row_channel]]
  set east [row_length [north_row_east] [row_channel]]
  set shift [expr {min(($west - $east) / 2.0, [pin_gap_shift_max])}]
  return [expr {max($west + $east + [pin_gap], 2.0 * ($west + [pin_gap] / 2.0 - $shift))}]
}

# the pin gap sits as near the die centre as the west half of the north row allows
proc pin_gap_centre {} {
  set block [ord::get_db_block]
  set centre [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2.0}]
  set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set gap_centre [expr {max($centre, $core_x0 + [row_length [north_row_west] [row_channel]] + [pin_gap] / 2.0)}]
  if {$gap_centre - $centre > [pin_gap_shift_max] + 0.01} {
    utl::error FLW 903 "pin gap [format %.1f [expr {$gap_centre - $centre}]] um east of the centre"
  }
  return $gap_centre
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# spans of the lane band, centred where each unit's pins or neighbours are
# and as wide as its cells need at the placement density, in the band less
# the south row's halo
proc band_span {prefix centre} {
  set block [ord::get_db_block]
  set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match $prefix/* [$inst getName]]} { lappend insts $inst }
  }
  set width [expr {max(100.0, min($die_width / 4.0 - 40.0, [cell_area $insts] / (0.6 * ([lane_band] - 10.0))))}]
  return [list [expr {$centre - $width / 2.0}] [expr {$centre + $width / 2.0}]]
}

proc lane_span {lane} {
  set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  return [band_span u_lane$lane [expr {$die_width * (2 * $lane + 1) / 8.0}]]
}

proc deskew_span {} {
  set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  return [band_span u_deskew [expr {$die_width / 2.0}]]
}
