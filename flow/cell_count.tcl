# cells by unit, without synthesis buffers and tie cells
read_db $::env(BRX_ODB)
set block [ord::get_db_block]
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_tie* $master]} continue
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [join [lrange $path 0 end-1] /] : "(top)"}]
  if {[[$inst getMaster] isBlock]} { set unit "$unit (macros)" }
  dict incr counts $unit
  if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
  dict set areas $unit [expr {[dict get $areas $unit] + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}
set total 0
puts [format "%-24s %8s %12s" unit cells "area um2"]
foreach unit [lsort [dict keys $counts]] {
  puts [format "%-24s %8d %12.0f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total [dict get $counts $unit]
}
puts [format "%-24s %8d" total $total]
