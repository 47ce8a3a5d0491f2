# die from the outline and the starting utilization
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    # synthesis buffers are removed before placement, and each flop is
    # counted at the area of the scan twin that replaces it
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
      set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

# core margin
set margin 10.08
source $::env(BRX_FLOW)/rows.tcl

# height from the area at the starting utilization, width from the outline
set core_area [expr {($cell_area + $macro_area) / $::env(BRX_UTILIZATION)}]
set aspect $::env(BRX_ASPECT)
set height [expr {(11.0 * $margin + sqrt(121.0 * $margin ** 2 - 18.0 * (4.0 * $margin ** 2 - $core_area))) / (2.0 * $aspect)}]
set width [expr {$aspect * $height}]

# the north row must fit with its pin gap
set row_width [expr {[north_row_length] + 2.0 * $margin}]
if {$row_width > $width} {
  set width $row_width
  set height [expr {$width / $aspect}]
}
set width [expr {ceil($width / 0.48) * 0.48}]
set height [expr {round($width / $aspect / 0.42) * 0.42}]
puts [format "outline: derived from the netlist %.2f x %.2f um" $width $height]

# the outline is frozen with the RTL (Floorplan, Outline): the derivation
# above is printed for comparison, and the die keeps the frozen figures,
# so that every pin stays where the chip expects it
set width 4479.36
set height 995.40

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%, row %.1f um" \
  $cell_area $macro_area $core_area [expr {100.0 * $::env(BRX_UTILIZATION)}] $row_width]
puts [format "outline: frozen die %.2f x %.2f um, utilization %.1f%%" $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]]
