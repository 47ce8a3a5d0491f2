# What the mend step fixes on the second ECO round's layout
# One corner and one mode a session, as the sign-off times them: the kit's
# Liberty of the corner, the sign-off extraction of the layout, and the
# mode's constraints. Appends one line for each finding to BRX_MEND_LIST:
#   resize INSTANCE MASTER   a clock buffer whose register clock pins exceed
#                            the clock slew limit or the insertion limit,
#                            less a margin, at this corner, and the next
#                            size up; or a cell of a path under the setup
#                            margin, and the size that the session chose
#   hold PIN CELLS           a data pin whose hold slack at this corner is
#                            under the margin, and the number of delay cells
#                            that it takes
#   pad CELL COUNT           a branch that drives SRAM clock pins, and the
#                            number of sg13g2_buf_2 that go between it and
#                            the pins (flow/eco_mend_pad.tcl)
# BRX_MEND_CHECKS names what to look for: sram, slew, setup, insertion,
# hold, or several of them separated by commas. Every size and SRAM clock
# chain that the list already names is applied before timing, so that a
# later session times the cells as the step will leave them; a resized cell
# keeps its pins and therefore the extraction of its nets, and a chain's
# new nets have none.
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

source [file join [file dirname [info script]] eco_mend_pad.tcl]
set listed {}
set pads [dict create]
if {[file exists $::env(BRX_MEND_LIST)]} {
  set in [open $::env(BRX_MEND_LIST)]
  foreach line [split [read $in] "\n"] {
    switch [lindex $line 0] {
      resize {
        lassign $line kind name master
        lappend listed $name
        replace_cell $name $master
      }
      pad {
        lassign $line kind name count
        dict set pads $name $count
      }
    }
  }
  close $in
}
if {[dict size $pads]} {
  set branches [::mend_sram_branches]
  dict for {name count} $pads {
    if {![dict exists $branches $name]} { fail "the list pads $name, which drives no SRAM clock pin" }
    ::mend_pad_branch $name [dict get $branches $name] 0 $count
  }
}
if {[llength $listed] || [dict size $pads]} {
  puts "mend find: [llength $listed] sizes and [dict size $pads] SRAM clock chains of the list applied before timing"
}
set checks [split $::env(BRX_MEND_CHECKS) ,]
foreach check $checks {
  if {$check ni {sram slew setup insertion hold}} { fail "BRX_MEND_CHECKS names $check" }
}
set out [open $::env(BRX_MEND_LIST) a]
set found 0

# sram: the core tree's skew limit is 0.6 ns over every sink. Each branch
# whose SRAM clock pins arrive at this corner more than 0.40 ns before the
# latest register of core_clk gets sg13g2_buf_2 cells in front of its pins,
# one at a time with timing updated after each, until its earliest pin is
# within 0.40 ns, and no further than its latest pin reaching the latest
# register. The 0.20 ns left to the limit covers the routing of the chains
# and the mend step's other changes; the read paths keep what the SRAM pins
# still run ahead of their registers. The new nets have no extraction in
# this session, so their wires are not counted.
if {"sram" in $checks} {
  if {[get_clocks -quiet core_clk] eq ""} { fail "the sram check needs core_clk in the constraints" }
  if {[dict size $pads]} { fail "the list already names SRAM clock chains, and the sram check comes first" }
  set spread 0.40
  set latest 0.0
  foreach pin [all_registers -clock_pins -clock core_clk] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set target [expr {$latest - $spread}]
  puts [format "mend find: latest core register at %.3f ns at %s; SRAM clock pins are brought to %.3f ns or later" \
    $latest $::env(BRX_CORNER) $target]
  proc ::sram_range {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
  }
  dict for {name pins} [::mend_sram_branches] {
    lassign [::sram_range $pins] low high
    set before $low
    set count 0
    while {$low < $target} {
      ::mend_pad_branch $name $pins $count 1
      lassign [::sram_range $pins] next_low next_high
      if {$next_high > $latest} {
        fail [format "a chain of %d on %s takes its SRAM clock pins to %.3f ns, past the latest register" \
          [expr {$count + 1}] $name $next_high]
      }
      incr count
      lassign [list $next_low $next_high] low high
      if {$count == 12} break
    }
    if {$low < $target} {
      fail [format "%s: 12 buffers bring its SRAM clock pins to %.3f ns only" $name $low]
    }
    if {$count > 0} {
      puts $out [list pad $name $count]
      incr found
    }
    puts [format "mend find: %s drives %d SRAM clock pins at %.3f ns, %d buffers take them to %.3f to %.3f ns" \
      $name [llength $pins] $before $count $low $high]
  }
}

# the sign-off holds every clock pin to 0.15 ns of slew; the step acts from
# 0.14 ns, so that rerouting the mended net keeps it under
if {"slew" in $checks} {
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

# setup: while an endpoint's setup slack at this corner is under 0.05 ns,
# the cell of its worst path with the longest stage delay, among those that
# the kit has in a larger size of the same function, takes the next size
# up, one cell a path in each pass, and timing is updated before the next
# pass. The margin covers the rerouting of the resized cells' nets. A data
# path's points begin at its startpoint, so no clock network cell is among
# them: the other sessions size those.
proc ::mend_next_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} { return "" }
  set best ""
  foreach cell [get_lib_cells -quiet ${base}_*] {
    if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" [get_name $cell] -> other]} continue
    if {$other > $size && ($best eq "" || $other < $best)} { set best $other }
  }
  if {$best eq ""} { return "" }
  return ${base}_$best
}
if {"setup" in $checks} {
  set margin 0.05
  set before [sta::worst_slack -max]
  set sized [dict create]
  for {set pass 0} {$pass < 30} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1]
    if {![llength $paths]} break
    set moved [dict create]
    foreach path $paths {
      set best ""
      set best_delay 0.0
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set delay [expr {$arrival - $previous}]
          set cell [get_cells -of_objects $pin]
          set name [get_full_name $cell]
          set master [get_name [get_lib_cells -of_objects $cell]]
          if {$delay > $best_delay && ![dict exists $moved $name] && $name ni $listed
              && [::mend_next_size $master] ne ""} {
            set best $name
            set best_delay $delay
            set best_master [::mend_next_size $master]
            set best_slack [get_property $path slack]
            set best_end [get_full_name [get_property $path endpoint]]
          }
        }
        set previous $arrival
      }
      if {$best eq ""} continue
      replace_cell $best $best_master
      dict set moved $best 1
      dict set sized $best $best_master
      puts [format "mend find: pass %d: %s to %s (stage %.3f ns) on the path to %s at %.4f ns" \
        $pass $best $best_master $best_delay $best_end $best_slack]
    }
    if {![dict size $moved]} break
  }
  set left [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1]]
  set after [sta::worst_slack -max]
  dict for {name master} $sized {
    puts $out "resize $name $master"
    incr found
  }
  puts [format "mend find: setup at %s from %.4f ns to %.4f ns with %d cells sized up; %d endpoints still under 0 ns" \
    $::env(BRX_CORNER) $before $after [dict size $sized] $left]
}

# insertion: the trees' limit is 2.7 ns at slow, and the latest core
# registers hang on the padded leaves of a lane band. A leaf buffer whose
# register clock pins arrive after 2.65 ns is sized up one step, unless a
# session before has listed it.
if {"insertion" in $checks} {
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

# hold: every endpoint under the hold margin gets delay cells. The margin is
# 0.01 ns at a register. At an SRAM input it also holds what the routed
# wires of the SRAM clock chains add to the SRAM clock pins, which this
# session does not count: up to 0.166, 0.093 and 0.051 ns at slow, typical
# and fast on the layout of run signoff-18, so 0.20, 0.12 and 0.07 ns. An
# sg13g2_dlygate4sd3_1 there took 0.546 to 0.726, 0.344 to 0.442 and 0.235
# to 0.289 ns: a pin gets one cell, or two where it lies further under the
# margin than the shortest of these, and the session fails where two would
# not do, or where the cells would leave the pin's setup slack at this
# corner under 0.05 ns at their longest
if {"hold" in $checks} {
  switch $::env(BRX_CORNER) {
    slow { lassign {0.20 0.546 0.726} sram_margin cell_min cell_max }
    typ { lassign {0.12 0.344 0.442} sram_margin cell_min cell_max }
    fast { lassign {0.07 0.235 0.289} sram_margin cell_min cell_max }
  }
  # the endpoints first, since a query of the timer frees the paths found
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $sram_margin -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![dict exists $ends $name]} { dict set ends $name [list $pin [get_property $path slack]] }
  }
  dict for {name entry} $ends {
    lassign $entry pin slack
    if {[get_property $pin is_register_clock]} { fail "hold endpoint $name is a clock pin" }
    set on_sram 0
    if {![$pin is_top_level_port]} {
      set on_sram [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
    }
    set margin [expr {$on_sram ? $sram_margin : 0.01}]
    if {$slack >= $margin} continue
    set short [expr {$margin - $slack}]
    if {$short > 2 * $cell_min} { fail [format "%s is %.3f ns under the hold margin at %s, more than two delay cells give" $name $short $::env(BRX_CORNER)] }
    set cells [expr {$short > $cell_min ? 2 : 1}]
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup ne "INF" && $setup - $cells * $cell_max < 0.05} {
      fail [format "%d delay cells at %s would leave %.3f ns of setup slack at %s" $cells $name [expr {$setup - $cells * $cell_max}] $::env(BRX_CORNER)]
    }
    puts $out "hold $name $cells"
    puts [format "mend find: %s hold %.4f ns at %s, margin %.2f, %d cells" $name $slack $::env(BRX_CORNER) $margin $cells]
    incr found
  }
}
close $out
puts "mend find: $found findings at $::env(BRX_CORNER)"
puts "RESULT PASS"
