# Functional patch of the routed start database
# Reads the start (BRX_START_ODB) and the cones that flow/eco_func_cone.tcl
# wrote from the new synthesis (BRX_PATCH). Registers that the new netlist no
# longer has leave their scan chain and the layout, the cones go in as new
# cells, unplaced, and every gate left without a load is swept. Writes the
# patched database (BRX_PATCHED_ODB), the names of the nets whose pins
# changed (BRX_TOUCHED), of the start cells removed (BRX_REMOVED) and the
# scan chains as they now run (BRX_CHAINS).
read_db $::env(BRX_START_ODB)
source $::env(BRX_PATCH)
set block [ord::get_db_block]

proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]
}

proc diode {iterm} {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

set touched [dict create]
set removed_cells {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
}

# registers that the new netlist no longer has
# Only flops are compared: lockup latches and the tree's clock gate copies
# are the flow's own.
set kept [dict create]
foreach name $patch_registers { dict set kept $name 1 }
set removed {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {![dict exists $kept [$inst getName]]} { lappend removed $inst }
}
foreach name $patch_registers {
  if {[$block findInst $name] eq "NULL"} { error "patch: register $name of the new netlist is not in the start" }
}

# scan chains close over each removed flop
# The flop's scan input net takes over every load of its output, so the
# chain runs on through the hop and any functional load is swept below.
set removed_names {}
foreach inst $removed {
  set name [$inst getName]
  lappend removed_names $name
  set scan_in [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$scan_in eq "NULL"} { error "patch: removed flop $name is on no scan chain" }
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  if {$output ne "NULL"} {
    if {[llength [$output getBTerms]]} { error "patch: removed flop $name drives a port" }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  odb::dbInst_destroy $inst
  lappend removed_cells $name
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
  puts "patch: removed $name"
}
puts "patch: [llength $removed] flops removed"

# cones of the changed registers
proc outside_net {ref} {
  set block [ord::get_db_block]
  switch [lindex $ref 0] {
    port {
      set bterm [$block findBTerm [lindex $ref 1]]
      if {$bterm eq "NULL"} { error "patch: no port [lindex $ref 1]" }
      return [$bterm getNet]
    }
    pin {
      set inst [$block findInst [lindex $ref 1]]
      if {$inst eq "NULL"} { error "patch: no instance [lindex $ref 1] in the start" }
      set net [[$inst findITerm [lindex $ref 2]] getNet]
      if {$net eq "NULL"} { error "patch: [lindex $ref 1]/[lindex $ref 2] drives no net" }
      return $net
    }
  }
  error "patch: cannot read $ref"
}

set new_nets [dict create]
proc patch_net {ref} {
  if {[lindex $ref 0] ne "net"} {
    set net [outside_net $ref]
    touch $net
    return $net
  }
  set name [lindex $ref 1]
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] "eco_func_net_[dict size $::new_nets]"]
  }
  return [dict get $::new_nets $name]
}

set added 0
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "patch: no master $master_name" }
  set inst [odb::dbInst_create $block $master "eco_func_$added"]
  foreach entry $pins {
    lassign $entry pin ref
    [$inst findITerm $pin] connect [patch_net $ref]
  }
  incr added
}
foreach root $patch_roots {
  lassign $root name pin ref
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "patch: no register $name in the start" }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $ref]
  puts "patch: $name/$pin driven by the new cone"
}
puts "patch: $added cells and [dict size $new_nets] nets added"

# dead gates
# A gate is dead when no pin but an antenna diode reads its outputs. Its
# outputs' diodes and nets go with it, and the drivers of its inputs are
# looked at again. The search starts at the drivers of the nets that lost
# pins above, so a cell that the start already left without a load (one
# clock padding buffer on the trunk) stays.
set work {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![sequential [$iterm getInst]]} { lappend work [$iterm getInst] }
  }
}
set swept 0
set diodes 0
while {[llength $work]} {
  set next {}
  foreach inst $work {
    if {[catch {$inst getName}]} continue
    set outputs {}
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend outputs $net
      if {[llength [$net getBTerms]]} { set live 1 }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![diode $load]} { set live 1 }
      }
    }
    if {$live || ![llength $outputs]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
      touch $net
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend next [$other getInst] }
      }
    }
    foreach net $outputs {
      foreach load [$net getITerms] {
        if {[diode $load]} {
          lappend removed_cells [[$load getInst] getName]
          odb::dbInst_destroy [$load getInst]
          incr diodes
        }
      }
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
  }
  set work [lsort -unique $next]
}
puts "patch: $swept dead gates and $diodes of their antenna diodes swept"

# nets left with neither driver nor load
set empty 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "patch: $empty empty nets removed"

# scan chains, traced from each scan_in buffer through buffers and lockup
# latches to the scan_out buffer
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} { return [list flop $inst] }
    if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} { return [list latch $inst] }
    if {[string match scan_out_buffer_* [$inst getName]]} { return [list end $inst] }
  }
  # hold buffers on a hop
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [diode $iterm]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [chain_next [$out getNet]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}
set file [open $::env(BRX_CHAINS) w]
for {set chain 0} {[$block findInst "scan_in_buffer_$chain"] ne "NULL"} {incr chain} {
  set net [[[$block findInst "scan_in_buffer_$chain"] findITerm X] getNet]
  set flops {}
  set latches 0
  while 1 {
    set found [chain_next $net]
    if {$found eq ""} { error "patch: chain $chain breaks after [llength $flops] flops" }
    lassign $found kind inst
    if {$kind eq "end"} break
    if {$kind eq "flop"} { lappend flops [$inst getName] } else { incr latches }
    set net [[$inst findITerm Q] getNet]
  }
  puts $file [format "chain %d flops %d latches %d first %s last %s" $chain [llength $flops] $latches \
    [lindex $flops 0] [lindex $flops end]]
}
close $file

set file [open $::env(BRX_REMOVED) w]
puts $file [join [lsort $removed_cells] \n]
close $file

set file [open $::env(BRX_TOUCHED) w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "patch: [dict size $touched] nets whose pins changed"
write_db $::env(BRX_PATCHED_ODB)
