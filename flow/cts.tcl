# SRAM clock branches of the core tree, held back while the builder balanced
# the registers (flow/core_tree.tcl)
::core_tree_connect_srams

# a tree buffer drives at most eight loads, the kit's fanout limit. The
# builder leaves the roots of some compact gated branches driving all of
# their leaf buffers (32 under the channelizer's integrator clock, 16 under
# the demodulator's context tail clock). Such loads are split by location
# into groups of eight, each behind a buffer of its own at its centre.
proc ::brx_split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[string match sg13g2_antenna* [$master getName]]} continue
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list [$iterm getInst] [$iterm getMTerm] $x $y]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    if {![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set loads [lsort -integer -index 2 $loads]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set pins {}
      set sx 0
      set sy 0
      foreach member $members {
        lassign $member inst mterm x y
        lappend pins [get_pins [$inst getName]/[$mterm getName]]
        incr sx $x
        incr sy $y
      }
      set x [ord::dbu_to_microns [expr {$sx / [llength $members]}]]
      set y [ord::dbu_to_microns [expr {$sy / [llength $members]}]]
      set name "clock_split_${count}"
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name "${name}_net"
      incr count
    }
    puts "clock fanout: [$net getName] split [llength $loads] loads into $groups groups"
  }
  puts "clock fanout: $count buffers inserted"
}
::brx_split_clock_fanout 8

# tree buffers of a lane into its region
source $::env(BRX_FLOW)/lane_groups.tcl
::brx_join_lane_groups
detailed_placement

# port budgets count from the built tree, so the constraints are read again
# before timing repair
set ::clock_tree_built 1
source $::env(BRX_SDC)

# the scan enable stays free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
::brx_join_lane_groups
detailed_placement
