# core clock
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# lane clocks
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 25.0 [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 0.5 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$lane]
}

# functional mode
# test_mode low selects the functional clock at every clock mux and leaves
# each reset synchronizer on its raw reset. scan_en low leaves every clock
# gate to its functional enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# lane inputs, timed against the clock at the pin
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_clk$lane -max 10.0 [get_ports lane${lane}_data*]
  set_input_delay -clock rx_clk$lane -min 2.0 [get_ports lane${lane}_data*]
}

# command and message streams
source /opt/signoff/sdc.tcl
set payload_side [at_mean_arrival core_clk]
set stream_inputs [get_ports {cmd_valid cmd_data* msg_ready}]
set stream_outputs [get_ports {cmd_ready msg_valid msg_data* msg_last}]
set_input_delay {*}$payload_side -max 3.3 $stream_inputs
set_input_delay {*}$payload_side -min 0.0 $stream_inputs
set_output_delay {*}$payload_side -max 3.8 $stream_outputs
set_output_delay {*}$payload_side -min 0.0 $stream_outputs

# link synchronization request
# the PHY samples sync_n in its own clock domain, so the output is bounded
# like a crossing and has no hold check
set_max_delay 4.0 -ignore_clock_latency -to [get_ports sync_n]
set_false_path -hold -to [get_ports sync_n]

# raw resets into the reset synchronizers
# rst_n and laneN_rst_n are asserted asynchronously. While test_mode is low
# they reach the clear pins of the reset synchronizers, and through them the
# reset trees of their domains, and the synchronizer that takes each lane's
# reset to the core.
set raw_resets [get_ports {rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]
set_max_delay 4.0 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# lane crossings
# every path between a lane clock and core_clk is a crossing: a gray pointer
# into its synchronizer, or an elastic buffer word, which is read in core_clk
# only after the write pointer that covers it has passed the synchronizer and
# so is stable for at least two core cycles. The bound is the slowest bit
# that a gray pointer bus may have. The clocks name the crossings because the
# scan replacement renews every flop after this file is read.
foreach lane {0 1 2 3} {
  set_max_delay 4.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_max_delay 4.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
