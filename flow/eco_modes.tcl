# Both modes in one session, as the ECO rounds time them (flow/eco.tcl)
# Sourced by the functional ECO's scripts after load_design.
set block [ord::get_db_block]
# The flow's constraints are the functional mode's. Here test_mode and
# scan_en are left free and scan_clk is added at the clock ports, so that
# each tree carries its functional clock and scan_clk, and the tester's port
# budgets are added to the functional ones. The two sets of clocks exclude
# each other, so that repair sees the paths of both modes and no path between
# them.
set ::clock_tree_built 1
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
# with test_mode free, rst_n would also reach every reset tree through the
# test-mode reset muxes, under the 4.0 ns bound that the functional mode sets
# on its way to the reset synchronizers alone; the shift mode holds it high
set_case_analysis 1 [get_ports rst_n]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_clock_groups -logically_exclusive \
  -group [get_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}] -group [get_clocks scan_clk]
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in* cmd_valid cmd_data* msg_ready lane*_data*}]
set_input_delay {*}$tester -max 10.0 -add_delay $tester_inputs
set_input_delay {*}$tester -min 0.0 -add_delay $tester_inputs
# sync_n keeps its functional bound, which has no clock, and no tester budget
set tester_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ne "sync_n"} { lappend tester_outputs $port }
}
set_output_delay {*}$tester -max 10.0 -add_delay $tester_outputs
set_output_delay {*}$tester -min 0.0 -add_delay $tester_outputs

# a scan hop is a path of scan_clk alone: with scan_en low the functional
# clocks time no setup at a scan data pin, and with scan_en free here a lane
# tree's lockup latch would otherwise reach core flops under the lanes'
# 4.0 ns crossing bound. Hold at the scan data pins stays in both sets.
set scan_data_pins {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_data_pins [get_pins [$inst getName]/SCD]
  }
}
set_false_path -setup -from [get_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}] -to $scan_data_pins
