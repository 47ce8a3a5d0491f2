# lane region membership of tree and repair cells
# The detailed placer keeps cells that belong to no group out of every
# region, so the tree buffers and hold buffers of a lane, which the tree
# builder and repair add after the regions are made, were legalized outside
# it. Lane 2's region lies under the FFT buffer, and its cells went above the
# south row, 200 um away. Ungrouped cells are joined by the nets between them
# (supply nets and nets of over 64 pins aside), and a connected set that
# touches one lane's group and no other cell joins that group. Lockup
# latches are left out of those sets, since they hang on the lane trees and
# feed the core, and join the region of the flop before them.
proc ::brx_join_lane_groups {} {
  set block [ord::get_db_block]
  array unset ::brx_parent
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {PLACED UNPLACED}} continue
    set ::brx_parent([$inst getName]) [$inst getName]
  }

  proc ::brx_root {name} {
    while {$::brx_parent($name) ne $name} {
      set ::brx_parent($name) $::brx_parent($::brx_parent($name))
      set name $::brx_parent($name)
    }
    return $name
  }

  # sets of ungrouped cells, and the groups and fixed cells that each touches
  set touches {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > 64} continue
    set members {}
    set groups {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[string match scan_lockup_* $name]} continue
      if {[info exists ::brx_parent($name)]} {
        lappend members $name
      } elseif {[$inst getGroup] ne "NULL"} {
        lappend groups [[$inst getGroup] getName]
      } else {
        lappend groups "outside"
      }
    }
    if {[llength $members] == 0} continue
    set first [::brx_root [lindex $members 0]]
    foreach name [lrange $members 1 end] {
      set root [::brx_root $name]
      if {$root ne $first} { set ::brx_parent($root) $first }
    }
    if {[llength $groups]} { dict lappend touches $first {*}$groups }
  }

  # the groups of each set, gathered at its root
  set reach {}
  dict for {name groups} $touches {
    dict lappend reach [::brx_root $name] {*}$groups
  }
  set joined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::brx_parent($name)]} continue
    set root [::brx_root $name]
    if {![dict exists $reach $root]} continue
    set groups [lsort -unique [dict get $reach $root]]
    if {[llength $groups] != 1 || ![string match lane* [lindex $groups 0]]} continue
    [$block findGroup [lindex $groups 0]] addInst $inst
    incr joined
  }

  # lockup latches and their ties with the flop before them
  foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]] || [$latch getGroup] ne "NULL"} continue
    if {[$latch getPlacementStatus] ni {PLACED UNPLACED}} continue
    set data [$latch findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    foreach iterm [[$data getNet] getITerms] {
      if {![$iterm isOutputSignal] || [[$iterm getInst] getGroup] eq "NULL"} continue
      set group [[$iterm getInst] getGroup]
      if {![string match lane* [$group getName]]} continue
      $group addInst $latch
      set tie [$block findInst "[$latch getName]_tie"]
      if {$tie ne "NULL" && [$tie getGroup] eq "NULL"} { $group addInst $tie; incr joined }
      incr joined
    }
  }
  puts "lane groups: $joined cells joined their lane's region"
  return $joined
}

# cells of a lane's group that stand outside its region
proc ::brx_lane_strays {} {
  set block [ord::get_db_block]
  set strays {}
  foreach group [$block getGroups] {
    if {![string match lane* [$group getName]] || [$group getRegion] eq "NULL"} continue
    set boxes [[$group getRegion] getBoundaries]
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set inside 0
      foreach region $boxes {
        if {[$box xMin] >= [$region xMin] && [$box xMax] <= [$region xMax] &&
            [$box yMin] >= [$region yMin] && [$box yMax] <= [$region yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} { lappend strays $inst }
    }
  }
  return $strays
}

# antenna diodes of lane nets after routing
# The router's antenna repair puts a diode beside the gate that it protects
# and legalizes it, and a diode of no group may not stand in a region, so
# the diodes of lane nets were pushed out of their lanes (seven in eco-2, one
# of them 203.7 um from lane 2). Here each joins its lane's group, goes back
# beside the gate on its net nearest to it, and is legalized with every
# other cell held, and the nets of the moved diodes are routed again with
# the given arguments. Repair of the new wires can add diodes of its own,
# which take the same way, up to three rounds.
proc ::brx_route_lane_diodes {route_arguments} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    ::brx_join_lane_groups
    set strays [::brx_lane_strays]
    set diodes {}
    foreach inst $strays {
      if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        lappend diodes $inst
      } else {
        puts "lane diodes: [$inst getName] ([[$inst getMaster] getName]) stands outside its lane's region"
      }
    }
    puts "lane diodes: round $round, [llength $diodes] diodes outside their lane's region"
    if {![llength $diodes]} { return }
    set nets {}
    foreach diode $diodes {
      set net [[$diode findITerm A] getNet]
      lassign [$diode getLocation] x y
      set best ""
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $diode || ![$iterm isInputSignal]} continue
        if {[string match sg13g2_antenna* [[$other getMaster] getName]]} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $ox $oy] }
      }
      if {$best ne ""} { $diode setLocation [lindex $best 1] [lindex $best 2] }
      dict set nets [$net getName] $net
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route {*}$route_arguments
    if {[check_antennas]} {
      repair_antennas
      detailed_route {*}$route_arguments
    }
  }
  set strays [::brx_lane_strays]
  if {[llength $strays]} { puts "lane diodes: [llength $strays] cells still outside their lane's region" }
}
