# run from the project's root:
# env BRX_ODB=... openroad -exit -no_init -no_splash scripts/report_utilization.tcl

proc fail {message} {
  puts "error: $message"
  puts "RESULT FAIL"
  exit 1
}

if {![info exists ::env(BRX_ODB)] || ![file exists $::env(BRX_ODB)]} { fail "BRX_ODB is not set or names no file" }
set aspect_target [expr {[info exists ::env(BRX_ASPECT)] ? $::env(BRX_ASPECT) : 4.5}]
read_db $::env(BRX_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail "$::env(BRX_ODB) holds no placed block" }

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$die_height <= 0 || $core_area <= 0} { fail "empty die or core area" }
set aspect [expr {$die_width / $die_height}]

# cells by kind
# fill and decap cells are spacers and count as free area. Clock buffers
# drive a net that the tree builder marked as a clock, and its dummy loads
# hang on such a net with their outputs open, so they are counted apart.
set counts [dict create instances 0 flops 0 scan 0 latches 0 gates 0 clock_buffers 0 clock_loads 0 fill 0 tap 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr counts instances
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    dict incr counts fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} { dict incr counts tap }
  if {[string match sg13g2_slgcp* $name]} {
    dict incr counts gates
  } elseif {[$master isSequential] && [string match sg13g2_dl* $name]} {
    dict incr counts latches
  } elseif {[$master isSequential]} {
    dict incr counts flops
    if {[string match sg13g2_sdf* $name]} { dict incr counts scan }
  } elseif {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]} {
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict incr counts clock_buffers
    } elseif {$net eq "NULL" && [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} {
      dict incr counts clock_loads
    }
  }
}
set free_area [expr {$core_area - $macro_area}]
set placement_utilization [expr {100.0 * $cell_area / $free_area}]
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "%-30s %10s %10s %12s %8s" "" "width um" "height um" "area um2" aspect]
puts [format "%-30s %10.2f %10.2f %12.0f %8.3f" die $die_width $die_height [expr {$die_width * $die_height}] $aspect]
puts [format "%-30s %10.2f %10.2f %12.0f %8.3f" core $core_width $core_height $core_area [expr {$core_width / $core_height}]]
puts ""
puts [format "%-30s %12.0f um2" "standard cells" $cell_area]
puts [format "%-30s %12.0f um2" "macros" $macro_area]
puts [format "%-30s %12.1f %%" "utilization net of macros" $placement_utilization]
puts [format "%-30s %12.1f %%" "utilization of the core" $core_utilization]
puts ""
foreach {key label} {instances instances macros macros flops flops scan "scan flops" latches latches
                     gates "clock gates" clock_buffers "clock buffers" clock_loads "clock dummy loads"
                     fill "fill and decap" tap "tap cells"} {
  puts [format "%-30s %12d" $label [dict get $counts $key]]
}
puts ""

# limits
# the floorplan sets the starting utilization of the whole core at 53% and
# gives no bound after placement, so both utilizations are information.
set aspect_ok [expr {abs($aspect / $aspect_target - 1.0) <= 0.01}]
puts [format "aspect %.3f:1 against %.1f:1 within 1%%: %s" $aspect $aspect_target [expr {$aspect_ok ? "pass" : "FAIL"}]]
puts [format "utilization of the core %.1f%% against the starting 53%%: information" $core_utilization]
if {!$aspect_ok} {
  puts "RESULT FAIL"
  exit 1
}
puts "RESULT PASS"
