# SRAM clock padding of the mend step
# The core tree hangs each macro's clock pins on a cell of their own at the
# tap stage of the trunk (flow/core_tree.tcl), so that the builder builds no
# branch for them, and the pins then arrive ahead of the registers. The mend
# step brings them within the tree's skew limit: the branch that drives a
# macro's clock pins gets a chain of sg13g2_buf_2 between its cell and the
# pins, at that cell. flow/eco_mend_find.tcl chooses the length of each
# chain and lists it as "pad CELL COUNT"; the find sessions after it and
# flow/eco_mend.tcl insert the same chains by these procedures.

# the branches that drive SRAM clock pins, which are register clock pins of
# macros: a dictionary from the name of each driving cell to the SRAM clock
# pins (STA pins) on its output, in the order of the cells' names
proc ::mend_sram_branches {} {
  set branches [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "mend pad: [get_full_name $pin] has no net" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "mend pad: [get_full_name $pin] has no driver" }
    dict lappend branches [[$driver getInst] getName] $pin
  }
  set sorted [dict create]
  foreach name [lsort [dict keys $branches]] { dict set sorted $name [dict get $branches $name] }
  return $sorted
}

# the name of a branch's padding cell, from the branch cell's name
proc ::mend_pad_name {driver index} {
  return "mend_sram_pad_[regsub -all {[^A-Za-z0-9_]} $driver _]_$index"
}

# inserts the chain's buffers first to first + count - 1 between the branch
# cell DRIVER and the SRAM clock pins PINS, each new buffer nearest the
# pins, at the branch cell's place; returns the names given, which
# insert_buffer prefixes with the pins' module and suffixes with a number
proc ::mend_pad_branch {driver pins first count} {
  set inst [[ord::get_db_block] findInst $driver]
  if {$inst eq "NULL"} { error "mend pad: no instance $driver" }
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set names {}
  for {set index $first} {$index < $first + $count} {incr index} {
    set name [::mend_pad_name $driver $index]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location \
      -buffer_name $name -net_name "${name}_net"
    lappend names $name
  }
  return $names
}
