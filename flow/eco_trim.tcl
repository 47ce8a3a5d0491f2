# Core tree trim: picks the delay buffers that an ECO round takes out of the
# core_clk tree.
# The tree builder balances the core tree's branches with delay buffers
# (delaybuf_*_core_clk), sized on the tree stage's wire estimate. After
# routing, a few branches come out later than estimated, and their registers
# pass the 2.7 ns insertion limit at the slow corner (Floorplan, Stage count
# and insertion). This session reads a routed database with the sign-off
# extraction at the slow corner and the functional constraints, groups the
# core_clk registers by the lowest delay buffer on their clock path, and
# names that buffer for each group whose latest register arrives after
# BRX_TRIM_LIMIT. flow/eco.tcl then joins each named buffer's loads to its
# input net and removes it, which takes about 0.12 ns off the group.
# Both ECO rounds pick, each from its own input. The threshold of 2.65 ns
# leaves 0.05 ns for what the rounds move a group afterwards, derived from
# the recorded runs in the Floorplan chapter (Stage count and insertion).
# Without BRX_TRIM_OUT the table is only reported.
#   env BRX_ODB=... BRX_SPEF=... BRX_TRIM_OUT=... openroad -exit -no_init -no_splash -threads 1 flow/eco_trim.tcl
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set limit [expr {[info exists ::env(BRX_TRIM_LIMIT)] ? $::env(BRX_TRIM_LIMIT) : 2.65}]
read_db $::env(BRX_ODB)
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [[$inst getMaster] getName] }
}
foreach macro [lsort -unique $macros] { read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib }
read_sdc flow/brx_func.sdc
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
read_spef $::env(BRX_SPEF)

# each core_clk register with its latest arrival at the clock pin
set rows {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} { error "eco trim: no arrival at [get_full_name $pin]" }
  lappend rows [list [get_full_name $pin] $arrival]
}
puts "eco trim: [llength $rows] core_clk registers"

# the cells on a register's clock path, from the register up to the clock mux
proc ::clock_path_cells {pinname} {
  set pin [get_pins $pinname]
  set cells {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    lappend cells [get_full_name $cell]
    if {[string match u_core_clk_mux* [get_full_name $cell]]} break
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    set clock_input [lsearch -inline -regexp [lmap p $inputs {get_name $p}] {^(CLK|A|A0)$}]
    if {$clock_input ne ""} {
      set pin [get_pins [get_full_name $cell]/$clock_input]
    } else {
      set pin [lindex $inputs 0]
    }
  }
  return $cells
}

# groups by the lowest delay buffer
set groups {}
foreach row $rows {
  lassign $row name arrival
  set cells [::clock_path_cells $name]
  set buffer [lsearch -inline -glob $cells delaybuf_*_core_clk]
  set tap [lsearch -inline -glob $cells core_tap_*]
  dict lappend groups $buffer [list $arrival $tap]
}
set picked {}
set table {}
dict for {buffer members} $groups {
  set arrivals [lmap m $members {lindex $m 0}]
  lappend table [list $buffer [llength $members] [tcl::mathfunc::min {*}$arrivals] \
                   [tcl::mathfunc::max {*}$arrivals] [lindex $members 0 1]]
}
set table [lsort -real -decreasing -index 3 $table]
puts "eco trim: groups by lowest delay buffer, latest first (buffer, registers, earliest, latest, tap)"
foreach entry $table {
  lassign $entry buffer count earliest latest tap
  if {$latest <= $limit} {
    puts [format "eco trim: %-24s %5d %.3f %.3f %s" [expr {$buffer eq "" ? "(none)" : $buffer}] $count $earliest $latest $tap]
    continue
  }
  if {$buffer eq ""} {
    puts "eco trim: WARNING $count registers under $tap up to [format %.3f $latest] ns have no delay buffer to take out"
    continue
  }
  puts [format "eco trim: %-24s %5d %.3f %.3f %s  %s" $buffer $count $earliest $latest $tap \
          [expr {[info exists ::env(BRX_TRIM_OUT)] ? "picked" : "over"}]]
  lappend picked $buffer
}
puts [format "eco trim: %d of %d groups over %.3f ns picked" [llength $picked] [llength $table] $limit]

# the cells that each picked buffer drives (their clock input changes net)
foreach buffer $picked {
  set net [get_nets -of_objects [get_pins $buffer/X]]
  set loads [lmap p [get_pins -of_objects $net -filter "direction==input"] {get_full_name [get_cells -of_objects $p]}]
  puts "eco trim: $buffer drives [lsort $loads]"
}

if {[info exists ::env(BRX_TRIM_OUT)]} {
  set out [open $::env(BRX_TRIM_OUT) w]
  foreach buffer $picked { puts $out $buffer }
  close $out
}
