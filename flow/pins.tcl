source $::env(BRX_FLOW)/rows.tcl

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set pin_layer Metal4
set pin_pitch 1.44

# bits of a port, lowest first
proc bits {port} {
  set names [lmap pin [get_ports $port] { get_name $pin }]
  return [lsort -dictionary $names]
}

# pins west to east at an even pitch about a centre
proc pin_field {names centre y} {
  upvar pin_layer pin_layer pin_pitch pin_pitch
  set x [expr {$centre - $pin_pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {round($x / 0.48) * 0.48}] $y] \
      -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
}

# lane groups on the south edge at the PHY's lane pitch
foreach lane {0 1 2 3} {
  set data [bits lane${lane}_data*]
  set group [concat [lrange $data 0 4] rx_clk$lane [lrange $data 5 9] lane${lane}_rst_n]
  pin_field $group [expr {$die_width * (2 * $lane + 1) / 8.0}] 0.5
}
pin_field sync_n [expr {$die_width / 2.0}] 0.5

# north field over the gap of the north row, core clock at its centre
set west [concat [bits scan_in*] scan_clk scan_en test_mode [bits cmd_data*] cmd_valid cmd_ready rst_n]
set east [concat msg_valid msg_ready msg_last [bits msg_data*] [bits scan_out*]]
set centre [pin_gap_centre]
set west_centre [expr {$centre - $pin_pitch * (1 + [llength $west]) / 2.0}]
set east_centre [expr {$centre + $pin_pitch * (1 + [llength $east]) / 2.0}]
pin_field $west $west_centre [expr {$die_height - 0.5}]
pin_field core_clk $centre [expr {$die_height - 0.5}]
pin_field $east $east_centre [expr {$die_height - 0.5}]
