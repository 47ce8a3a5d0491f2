# Draw commands for ImageMagick that mark cells on the die
# BRX_ODB: the database; BRX_CELLS: a file of instance names, one a line, or
# BRX_PATTERN; BRX_COLOR; BRX_MVG: the file to append to; BRX_FRAME=1 also
# draws the die and the macros first. Render with
#   convert -size 1800x400 xc:white -draw "$(cat FILE.mvg)" OUT.png
read_db $::env(BRX_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width 1800.0
set scale [expr {$width / ([$die xMax] - [$die xMin])}]
set height [expr {round(([$die yMax] - [$die yMin]) * $scale)}]

proc point {x y} {
  global die scale height
  return [list [expr {round(($x - [$die xMin]) * $scale)}] [expr {$height - round(($y - [$die yMin]) * $scale)}]]
}

set file [open $::env(BRX_MVG) a]
if {[info exists ::env(BRX_FRAME)]} {
  puts $file "fill none stroke black stroke-width 2"
  puts $file "rectangle [join [point [$die xMin] [$die yMax]] ,] [join [point [$die xMax] [$die yMin]] ,]"
  puts $file "fill #d0d0d0 stroke #808080 stroke-width 1"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $file "rectangle [join [point [$box xMin] [$box yMax]] ,] [join [point [$box xMax] [$box yMin]] ,]"
  }
}

set names {}
if {[info exists ::env(BRX_CELLS)]} {
  set list [open $::env(BRX_CELLS)]
  foreach name [split [read $list] "\n"] {
    if {$name ne ""} { lappend names $name }
  }
  close $list
} else {
  foreach inst [$block getInsts] {
    if {[string match $::env(BRX_PATTERN) [$inst getName]]} { lappend names [$inst getName] }
  }
}
puts $file "fill $::env(BRX_COLOR) stroke none"
set drawn 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  lassign [point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
  puts $file "circle $x,$y [expr {$x + 2}],$y"
  incr drawn
}
close $file
puts "picture: $drawn cells drawn, [expr {round($width)}] x $height"
