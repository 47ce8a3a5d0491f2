# run from the project's root: BRX_ODB=placed.odb BRX_OUT=copy.odb openroad -exit -no_init tests/floorplan/plain_flop.tcl

read_db $::env(BRX_ODB)
set block [ord::get_db_block]

# first scan flop in no group that has a plain twin in the kit
set flop ""
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $name] || [$inst getGroup] ne "NULL"} continue
  set plain [[ord::get_db] findMaster [string replace $name 7 7]]
  if {$plain ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "error: no scan flop with a plain twin outside the groups"
  exit 1
}

# the plain flop takes the scan flop's name, place and nets, and SCD and SCE go
set name [$flop getName]
set location [$flop getLocation]
set orient [$flop getOrient]
set status [$flop getPlacementStatus]
set nets {}
foreach iterm [$flop getITerms] {
  if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
}
set scan_master [[$flop getMaster] getName]
odb::dbInst_destroy $flop
set flop [odb::dbInst_create $block $plain $name]
dict for {pin net} $nets {
  if {$pin in {SCD SCE}} continue
  set iterm [$flop findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "error: [$plain getName] has no pin $pin"
    exit 1
  }
  $iterm connect $net
}
$flop setOrient $orient
$flop setLocation {*}$location
$flop setPlacementStatus $status
puts "plain flop: $name from $scan_master to [$plain getName]"
write_db $::env(BRX_OUT)
