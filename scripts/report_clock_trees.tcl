# run from the project's root, one corner and one mode per session because
# OpenROAD mixes the clock latencies of corners loaded together:
# env BRX_ODB=... BRX_SDC=flow/brx_func.sdc BRX_CORNER=slow|fast [BRX_SPEF=...] \
#   [BRX_CLOCK_LAYER=Metal4] openroad -exit -no_init -no_splash scripts/report_clock_trees.tcl
# without a SPEF, BRX_CLOCK_LAYER estimates clock wires on that layer, as the
# tree stage does
# with flow/brx_shift.sdc the same trees are reported for scan_clk, without limits.

proc fail {message} {
  puts "error: $message"
  puts "RESULT FAIL"
  exit 1
}

foreach name {BRX_ODB BRX_SDC BRX_CORNER} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {BRX_ODB BRX_SDC BRX_SPEF} {
  if {[info exists ::env($name)] && ![file exists $::env($name)]} { fail "$name names no file" }
}

# libraries of the corner
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $::env(BRX_CORNER) {
  slow { lassign {slow_1p08V_125C slow_1p08V_125C} cell_corner sram_corner }
  fast { lassign {fast_1p32V_m40C fast_1p32V_m55C} cell_corner sram_corner }
  default { fail "BRX_CORNER is $::env(BRX_CORNER), not slow or fast" }
}
read_db $::env(BRX_ODB)
read_liberty $kit/lib/sg13g2_stdcell_$cell_corner.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [[$inst getMaster] getName] }
}
foreach macro [lsort -unique $macros] {
  read_liberty $sram/lib/${macro}_$sram_corner.lib
}
read_sdc $::env(BRX_SDC)
set_propagated_clock [all_clocks]

# parasitics
source $kit/setRC.tcl
if {[info exists ::env(BRX_SPEF)]} {
  read_spef $::env(BRX_SPEF)
  set parasitics "extracted ($::env(BRX_SPEF))"
} elseif {[info exists ::env(BRX_CLOCK_LAYER)]} {
  set_wire_rc -clock -layer $::env(BRX_CLOCK_LAYER)
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on $::env(BRX_CLOCK_LAYER), no SPEF given"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}

# trees by mode
# each tree is rooted at its clock mux, so the shift mode reports scan_clk
# through the same roots
if {[get_clocks -quiet core_clk] ne ""} {
  set mode func
  set trees [list core core_clk u_core_clk_mux* 2.7 0.6]
  foreach lane {0 1 2 3} { lappend trees lane$lane rx_clk$lane u_lane$lane/u_clk_mux* 2.7 0.5 }
} elseif {[get_clocks -quiet scan_clk] ne ""} {
  set mode shift
  set trees [list core scan_clk u_core_clk_mux* - -]
  foreach lane {0 1 2 3} { lappend trees lane$lane scan_clk u_lane$lane/u_clk_mux* - - }
} else {
  fail "$::env(BRX_SDC) defines neither core_clk nor scan_clk"
}

# sinks of a tree
# the walk starts at the mux output and passes buffers, inverters and clock
# gates, which are nodes of the tree. Register and SRAM clock pins are the
# sinks, and any other load is listed, not counted.
proc tree_sinks {root} {
  set sinks {}
  set nodes 0
  set others {}
  set front {}
  foreach output [get_pins -of_objects $root -filter "direction==output"] { lappend front $output 0 }
  while {[llength $front] > 0} {
    set next {}
    foreach {driver inverted} $front {
      set net [$driver net]
      if {$net eq "NULL"} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $load is_register_clock]} {
          lappend sinks $load $inverted
        } elseif {[get_property $lib_cell is_buffer] || [string match sg13g2_slgcp* [get_name $lib_cell]]} {
          incr nodes
          foreach output [get_pins -of_objects $cell -filter "direction==output"] { lappend next $output $inverted }
        } elseif {[get_property $lib_cell is_inverter]} {
          incr nodes
          foreach output [get_pins -of_objects $cell -filter "direction==output"] { lappend next $output [expr {!$inverted}] }
        } else {
          lappend others [get_full_name $load]
        }
      }
    }
    set front $next
  }
  return [list $sinks $nodes $others]
}

# latency and skew
# latency is the late arrival of the source's rising edge at each sink, and
# skew is the largest minus the smallest latency over every sink of the tree,
# SRAM clock pins included. The skew over the registers alone and the SRAM
# pins' range are printed below the tree's line, since the SRAM pins hang on
# branches of their own (flow/core_tree.tcl, flow/eco_mend_pad.tcl). The
# sinks are taken one by one, because report_clock_skew measures pairs of
# registers on timed paths, not the tree.
puts "mode $mode, corner $::env(BRX_CORNER), parasitics $parasitics"
puts "min ns, insertion and skew over every sink of a tree, SRAM clock pins included"
puts ""
puts [format "%-6s %-9s %6s %6s %10s %10s %8s %8s" tree clock sinks nodes "min ns" "insertion" skew limits]
set misses 0
set total 0
foreach {tree clock root insertion_limit skew_limit} $trees {
  set cells [get_cells -quiet $root]
  if {[llength $cells] != 1} { fail "[llength $cells] cells match the root $root of the $tree tree" }
  lassign [tree_sinks $cells] sinks nodes others
  if {[llength $sinks] == 0} { fail "the $tree tree reaches no sink" }
  incr total [expr {[llength $sinks] / 2}]
  set registers [llength [all_registers -clock_pins -clock $clock]]
  if {$mode eq "func" && $registers != [llength $sinks] / 2} {
    fail "$clock clocks $registers registers, and the $tree tree reaches [expr {[llength $sinks] / 2}]"
  }
  set latencies {}
  set register_latencies {}
  set sram_latencies {}
  foreach {sink inverted} $sinks {
    set clocks [lmap reaching [get_property $sink clocks] { get_name $reaching }]
    if {$clocks ne $clock} { fail "[get_full_name $sink] is clocked by {$clocks}, not by $clock alone" }
    set latency [get_property $sink [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    lappend latencies $latency
    if {[string match RM_IHPSG13* [get_name [get_lib_cells -of_objects [get_cells -of_objects $sink]]]]} {
      lappend sram_latencies $latency
    } else {
      lappend register_latencies $latency
    }
  }
  set latest [tcl::mathfunc::max {*}$latencies]
  set earliest [tcl::mathfunc::min {*}$latencies]
  set skew [expr {$latest - $earliest}]
  if {$insertion_limit eq "-"} {
    set verdict "info"
  } elseif {$latest <= $insertion_limit && $skew <= $skew_limit} {
    set verdict "pass"
  } else {
    set verdict "FAIL"
    incr misses
  }
  puts [format "%-6s %-9s %6d %6d %10.3f %10.3f %8.3f %4s %4s  %s" $tree $clock [expr {[llength $sinks] / 2}] $nodes \
    $earliest $latest $skew $insertion_limit $skew_limit $verdict]
  if {[llength $sram_latencies] > 0} {
    if {[llength $register_latencies] > 0} {
      set register_earliest [tcl::mathfunc::min {*}$register_latencies]
      set register_latest [tcl::mathfunc::max {*}$register_latencies]
      puts [format "       registers alone: %d sinks at %.3f to %.3f ns, skew %.3f ns" [llength $register_latencies] \
        $register_earliest $register_latest [expr {$register_latest - $register_earliest}]]
    }
    puts [format "       SRAM clock pins: %d sinks at %.3f to %.3f ns" \
      [llength $sram_latencies] [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
  }
  foreach load [lrange $others 0 4] { puts "       other load $load" }
  if {[llength $others] > 5} { puts "       and [expr {[llength $others] - 5}] more other loads" }
}
if {$total != [llength [all_registers -clock_pins]]} {
  fail "the trees reach $total sinks of [llength [all_registers -clock_pins]] registers"
}

if {$misses > 0} {
  puts "$misses trees over their limits"
  puts "RESULT FAIL"
  exit 1
}
puts "RESULT PASS"
