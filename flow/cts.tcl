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
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name "${name}_net"
      incr count
    }
    puts "clock fanout: [$net getName] split [llength $loads] loads into $groups groups"
  }
  puts "clock fanout: $count buffers inserted"
}
::brx_split_clock_fanout 8

# clock tree padding
# the builder's latency balancing is off, because it padded the register
# trees to its own estimate of the gated branches and overshot the latest
# arrival by 0.3 to 0.4 ns. Early branches are padded here instead, from the
# arrival at the slow corner, by chains of sg13g2_buf_2 in front of the
# highest cell whose registers are all early, so that no register arrives
# more than the given spread before the latest of its tree. The stop cells
# (the core trunk and the clock muxes) are never padded.
proc ::brx_pad_pins {pins location count} {
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_pad_$::brx_pad_count"
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location \
      -buffer_name $name -net_name "${name}_net"
    incr ::brx_pad_count
  }
  return $count
}

# buffers that bring the earliest register to the target without taking
# the latest past the tree's latest
proc ::brx_pad_size {low high target latest step} {
  set count [expr {int(ceil(($target - $low) / $step))}]
  set room [expr {int(floor(($latest + 0.02 - $high) / $step))}]
  return [expr {max(0, min($count, $room))}]
}

proc ::brx_clock_input {inst} {
  $inst findITerm [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc ::brx_pad_clock_tree {clock stop_pattern spread step} {
  set arrival [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict set arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [get_property $pin arrival_max_rise]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrival]]
  set target [expr {$latest - $spread}]

  # earliest and latest register below each tree cell
  set low [dict create]
  set high [dict create]
  set tops {}
  dict for {name value} $arrival {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    set net [$iterm getNet]
    set below ""
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[regexp $stop_pattern [$inst getName]]} break
      set below [$inst getName]
      if {![dict exists $low $below] || $value < [dict get $low $below]} { dict set low $below $value }
      if {![dict exists $high $below] || $value > [dict get $high $below]} { dict set high $below $value }
      set net [[::brx_clock_input $inst] getNet]
    }
    if {$below ne "" && $below ni $tops} { lappend tops $below }
  }

  # top down: a cell whose registers all fit under the latest once padded
  # is padded, and otherwise its early children and registers are
  set block [ord::get_db_block]
  set padded 0
  set buffers 0
  set front $tops
  while {[llength $front] > 0} {
    set next {}
    foreach cell $front {
      if {[dict get $low $cell] >= $target} continue
      set inst [$block findInst $cell]
      set count [::brx_pad_size [dict get $low $cell] [dict get $high $cell] $target $latest $step]
      lassign [$inst getLocation] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      if {$count > 0 && [dict get $low $cell] + $count * $step >= $target - $step / 2} {
        set input [::brx_clock_input $inst]
        incr buffers [::brx_pad_pins [sta::find_pin "$cell/[[$input getMTerm] getName]"] $location $count]
        incr padded
        continue
      }
      set early {}
      set early_low 1e9
      set early_high 0.0
      foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [[$iterm getInst] getName]
        set pin "$load/[[$iterm getMTerm] getName]"
        if {[dict exists $arrival $pin]} {
          if {[dict get $arrival $pin] < $target} {
            lappend early [sta::find_pin $pin]
            set early_low [expr {min($early_low, [dict get $arrival $pin])}]
            set early_high [expr {max($early_high, [dict get $arrival $pin])}]
          }
        } elseif {[dict exists $low $load]} {
          lappend next $load
        }
      }
      set count [::brx_pad_size $early_low $early_high $target $latest $step]
      if {[llength $early] > 0 && $count > 0} {
        incr buffers [::brx_pad_pins $early $location $count]
        incr padded
      }
    }
    set front $next
  }
  puts [format "clock padding: %s latest %.3f ns, %d branches padded with %d buffers up to %.3f ns" \
    $clock $latest $padded $buffers $target]
}

# a second pass pads what the first left short, since a chain's delay
# depends on the load that it drives
set ::brx_pad_count 0
set_propagated_clock [all_clocks]
foreach pass {1 2} {
  estimate_parasitics -placement
  ::brx_pad_clock_tree core_clk {^(core_trunk|core_band|u_core_clk_mux)} 0.30 0.15
  foreach lane {0 1 2 3} {
    ::brx_pad_clock_tree rx_clk$lane {^u_lane[0-3]/u_clk_mux} 0.25 0.15
  }
}
estimate_parasitics -placement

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
