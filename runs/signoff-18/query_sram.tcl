# Query that wrote sram_clock_estimate_routed.txt and sram_hold_routed.txt of
# run signoff-18, from the project's root:
#   Q_CORNER=slow|typ|fast Q_ODB=DB Q_SPEF=SPEF Q_SDC=flow/brx_func.sdc \
#   Q_LIST=MEND_LIST|"" openroad -no_splash -no_init -threads 1 -exit runs/signoff-18/query_sram.tcl
# With Q_LIST, the list's sizes and SRAM clock chains are put in first, as the
# mend step's finding sessions do. Prints CLK lines (SRAM clock pin arrival),
# HOLD lines (SRAM inputs under 0.5 ns of hold) and a DLY line (delay of the
# mend step's delay cells).
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $::env(Q_CORNER) {
  slow { set cc slow_1p08V_125C; set sc slow_1p08V_125C }
  typ { set cc typ_1p20V_25C; set sc typ_1p20V_25C }
  fast { set cc fast_1p32V_m40C; set sc fast_1p32V_m55C }
}
read_db $::env(Q_ODB)
read_liberty $kit/lib/sg13g2_stdcell_$cc.lib
foreach m {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  if {[file exists $sram/${m}_$sc.lib]} { read_liberty $sram/${m}_$sc.lib } else { read_liberty $kit/lib/${m}_$sc.lib }
}
set ::clock_tree_built 1
foreach sdc $::env(Q_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
read_spef $::env(Q_SPEF)
source flow/eco_mend_pad.tcl
if {$::env(Q_LIST) ne ""} {
  set in [open $::env(Q_LIST)]
  foreach line [split [read $in] "\n"] {
    switch [lindex $line 0] {
      resize { replace_cell [lindex $line 1] [lindex $line 2] }
      pad { set pads([lindex $line 1]) [lindex $line 2] }
    }
  }
  close $in
  set br [::mend_sram_branches]
  foreach n [lsort [array names pads]] { ::mend_pad_branch $n [dict get $br $n] 0 $pads($n) }
}
foreach pin [all_registers -clock_pins -clock core_clk] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  puts [format "CLK %s %.4f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach inst [get_cells -hier *u_macro] {
  foreach p [get_pins -of_objects $inst -filter "direction == input"] {
    set s [get_property $p slack_min]
    if {$s ne "" && $s ne "INF" && $s < 0.5} { puts [format "HOLD %s %.4f" [get_full_name $p] $s] }
  }
}
set ds {}
foreach inst [get_cells -hier *mend_hold_*] {
  set a [get_pins [get_full_name $inst]/A]; set x [get_pins [get_full_name $inst]/X]
  set ra [get_property $a arrival_min_rise]; set rx [get_property $x arrival_min_rise]; if {$ra eq "" || $rx eq ""} continue
  lappend ds [expr {$rx - $ra}]
}
set ds [lsort -real $ds]
if {[llength $ds]} {
  puts [format "DLY n %d min %.3f median %.3f max %.3f" [llength $ds] [lindex $ds 0] [lindex $ds [expr {[llength $ds]/2}]] [lindex $ds end]]
}
