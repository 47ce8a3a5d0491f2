# Non-default-rule nets left in pieces by the ECO round's detailed routing
# The router's incremental passes rewrite parts of routed nets that carry a
# non-default rule. In eco-3 they rewrote 202 of the 389 such nets and left
# four core trunk nets in pieces, with no violation reported: a stretch of
# the old wire was dropped where the new one was meant to join it (for
# core_trunk_1_0_net, 70 um of Metal3 between x = 619.7 and 689.3 um). The
# routing and LVS checks of signoff-4 found them open. The ECO round finds
# such nets with ::ndr_open_nets and routes them again whole
# (flow/eco.tcl); sign-off's routing and LVS checks judge the result.
#
# ::ndr_net_pieces counts the parts of a net that its wire joins to its
# pins: shapes on one layer that touch are joined, and the boxes of a via
# are joined through its cut.
proc ::ndr_net_pieces {net} {
  # groups of boxes {layer x0 y0 x1 y1} that are joined already: each pin,
  # each wire segment, each via
  set groups {}
  set pins {}
  foreach iterm [$net getITerms] {
    set group {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend group [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    if {[llength $group]} {
      lappend pins [llength $groups]
      lappend groups $group
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set pshape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $itr $pshape]} {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        if {[odb::dbShape_isVia $shape]} {
          set via [odb::dbShape_getTechVia $shape]
          if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
          set vb [$via getBBox]
          set dx [expr {[odb::dbShape_xMin $shape] - [$vb xMin]}]
          set dy [expr {[odb::dbShape_yMin $shape] - [$vb yMin]}]
          set group {}
          foreach box [$via getBoxes] {
            lappend group [list [[$box getTechLayer] getName] \
              [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
              [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
          }
          lappend groups $group
        } else {
          lappend groups [list [list [[odb::dbShape_getTechLayer $shape] getName] \
            [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
            [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]]
        }
      }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $pshape
  }
  # union-find over the groups
  set boxes {}
  set owner {}
  set parent {}
  set g 0
  foreach group $groups {
    foreach box $group { lappend boxes $box; lappend owner $g }
    lappend parent $g
    incr g
  }
  set n [llength $boxes]
  for {set a 0} {$a < $n} {incr a} {
    lassign [lindex $boxes $a] la ax0 ay0 ax1 ay1
    for {set b [expr {$a + 1}]} {$b < $n} {incr b} {
      lassign [lindex $boxes $b] lb bx0 by0 bx1 by1
      if {$la ne $lb || $bx0 > $ax1 || $ax0 > $bx1 || $by0 > $ay1 || $ay0 > $by1} continue
      set ra [::ndr_root $parent [lindex $owner $a]]
      set rb [::ndr_root $parent [lindex $owner $b]]
      if {$ra != $rb} { lset parent $ra $rb }
    }
  }
  set roots {}
  foreach p $pins { dict set roots [::ndr_root $parent $p] 1 }
  return [dict size $roots]
}

proc ::ndr_root {parent k} {
  while {[lindex $parent $k] != $k} { set k [lindex $parent $k] }
  return $k
}

# the nets with a non-default rule whose pins their wire does not join
proc ::ndr_open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[::ndr_net_pieces $net] > 1} { lappend open $net }
  }
  return $open
}
