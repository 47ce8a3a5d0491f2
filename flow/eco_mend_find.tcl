# What the mend step fixes on the second ECO round's layout
# One corner and one mode a session, as the sign-off times them: the kit's
# Liberty of the corner, the sign-off extraction of the layout, and the
# mode's constraints. Appends one line for each finding to BRX_MEND_LIST:
#   resize INSTANCE MASTER   a clock buffer whose register clock pins exceed
#                            the clock slew limit or the insertion limit,
#                            less a margin, at this corner, and the next
#                            size up
#   hold PIN                 a data pin whose hold slack at this corner is
#                            under the margin
# BRX_MEND_CHECKS names what to look for: slew, insertion, hold or a list.
proc fail {message} {
  puts "mend find: $message"
  puts "RESULT FAIL"
  exit 1
}
foreach name {BRX_ODB BRX_SDC BRX_CORNER BRX_SPEF BRX_MEND_LIST BRX_MEND_CHECKS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(BRX_ODB) $::env(BRX_SPEF) $::env(BRX_SDC)] {
  if {![file exists $file]} { fail "$file names no file" }
}
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $::env(BRX_CORNER) {
  slow { lassign {slow_1p08V_125C slow_1p08V_125C} cell_corner sram_corner }
  typ { lassign {typ_1p20V_25C typ_1p20V_25C} cell_corner sram_corner }
  fast { lassign {fast_1p32V_m40C fast_1p32V_m55C} cell_corner sram_corner }
  default { fail "BRX_CORNER is $::env(BRX_CORNER), not slow, typ or fast" }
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
set ::clock_tree_built 1
foreach sdc $::env(BRX_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
read_spef $::env(BRX_SPEF)

set listed {}
if {[file exists $::env(BRX_MEND_LIST)]} {
  set in [open $::env(BRX_MEND_LIST)]
  foreach line [split [read $in] "\n"] {
    if {[lindex $line 0] eq "resize"} { lappend listed [lindex $line 1] }
  }
  close $in
}
set out [open $::env(BRX_MEND_LIST) a]
set found 0

# the sign-off holds every clock pin to 0.15 ns of slew; the step acts from
# 0.14 ns, so that rerouting the mended net keeps it under
if {"slew" in $::env(BRX_MEND_CHECKS)} {
  set next {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 0.14} continue
    set net [$pin net]
    if {$net eq "NULL"} { fail "[get_full_name $pin] has no net" }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { fail "the clock net of [get_full_name $pin] has [llength $driver] drivers" }
    set cell [get_cells -of_objects $driver]
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {![dict exists $next $master]} { fail "[get_full_name $pin] at [format %.3f $slew] ns is driven by $master, which the step does not size" }
    set name [get_full_name $cell]
    if {![dict exists $drivers $name] || $slew > [lindex [dict get $drivers $name] 1]} {
      dict set drivers $name [list [dict get $next $master] $slew]
    }
  }
  dict for {name entry} $drivers {
    lassign $entry master slew
    puts $out "resize $name $master"
    puts [format "mend find: %s clock pins up to %.3f ns at %s: %s to %s" $name $slew $::env(BRX_CORNER) $name $master]
    incr found
  }
}

# insertion: the trees' limit is 2.7 ns at slow, and the latest core
# registers hang on the padded leaves of a lane band. A leaf buffer whose
# register clock pins arrive after 2.65 ns is sized up one step, unless a
# session before has listed it.
if {"insertion" in $::env(BRX_MEND_CHECKS)} {
  set next {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival <= 2.65} continue
    set driver [get_pins -quiet -of_objects [$pin net] -filter "direction==output"]
    if {[llength $driver] != 1} { fail "the clock net of [get_full_name $pin] has [llength $driver] drivers" }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {$name in $listed} continue
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {![dict exists $next $master]} { fail "[get_full_name $pin] at [format %.3f $arrival] ns is driven by $master, which the step does not size" }
    if {![dict exists $drivers $name] || $arrival > [lindex [dict get $drivers $name] 1]} {
      dict set drivers $name [list [dict get $next $master] $arrival]
    }
  }
  dict for {name entry} $drivers {
    lassign $entry master arrival
    puts $out "resize $name $master"
    puts [format "mend find: %s clock pins up to %.3f ns at %s: %s to %s" $name $arrival $::env(BRX_CORNER) $name $master]
    incr found
  }
}

# hold: every endpoint under 0.01 ns of hold slack gets a delay cell
if {"hold" in $::env(BRX_MEND_CHECKS)} {
  foreach path [find_timing_paths -path_delay min -slack_max 0.01 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {[get_property $pin is_register_clock]} { fail "hold endpoint [get_full_name $pin] is a clock pin" }
    puts $out "hold [get_full_name $pin]"
    puts [format "mend find: %s hold %.4f ns at %s" [get_full_name $pin] $slack $::env(BRX_CORNER)]
    incr found
  }
}
close $out
puts "mend find: $found findings at $::env(BRX_CORNER)"
puts "RESULT PASS"
