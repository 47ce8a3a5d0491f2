include = ["signoff/brx.limits.toml", "signoff/brx.power.toml"]
design = "design.json"
# the block is large for the decks and the gate-level runs; the rtl check's proof from its first
# read of the RTL takes 12.5 min alone and 43 to 49 min beside the other checks, and in a run
# with every check loaded it went past 58 min at 8 (signoff-19) and past 60 min at 4, and made a
# second, optimised read that proved less
patience = 16

[vars]
# the layout signed off is the mend step's, after the two ECO rounds; "base" is the routed database
# before it, whose extraction the ECO round reads
variant = "eco_mend"

[files]
synth = "build/orfs/results/ihp-sg13g2/brx/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/brx/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/brx/$variant/6_final.gds"

# the ECO round on the routed database changes sizes and buffers only
[frozen]
start = "build/orfs/results/ihp-sg13g2/brx/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
# the mend step (flow/eco_mend.tcl) sizes up the leaf buffers whose clock
# pins exceed 0.14 ns of slew at typical or arrive after 2.65 ns at slow on
# the second round's layout; a change of any flow input can change which, and
# this check then names them. The ECO round's capacitance repair
# (flow/eco.tcl) put the buffer eco_heavy_035753 behind the placement buffer
# that drives scan_clk to the clock muxes of lanes 2 and 3, which was over
# its capacitance limit; the check counts the buffer and both muxes. The mend
# step's first session puts chains of sg13g2_buf_2 (mend_sram_pad_*) between
# each SRAM branch cell and the SRAM clock pins (flow/eco_mend_pad.tcl), so
# the chains are added cells and each of the nine macros has a new driver
except = ["clkbuf_leaf_49_core_tap_9_net", "clkbuf_leaf_40_core_tap_10_net", "core_leaf_lane2_0",
  "eco_heavy_035753", "u_lane2.u_clk_mux.u_cell", "u_lane3.u_clk_mux.u_cell",
  "*mend_sram_pad_*", "u_acq.g_pipe*.u_pipe.u_work.g_512x32.u_macro", "u_acq.u_peak.g_tile*.u_tile.g_512x32.u_macro",
  "u_chan.u_bank.u_delay_line.g_512x32.u_macro", "u_chan.u_fft_buffer.g_256x32.u_macro",
  "u_demod.u_vit.u_path_memory.g_256x64.u_macro", "u_edet.u_snapshot_a.g_512x32.u_macro",
  "u_edet.u_snapshot_b.g_512x32.u_macro"]
reason = "the ECO rounds repair slew, capacitance, setup and hold by sizing and buffering, on the routed database, which buffered scan_clk's branch to the clock muxes of lanes 2 and 3 for the capacitance limit; the mend step pads the nine SRAM macros' clock pins back to the core registers for the core tree's skew limit, sizes up two leaf buffers of core_tap_9 and core_tap_10 for the typical corner's clock slew limit and lane 2's first padded leaf for the core tree's insertion limit at slow"

# the clock network's power, Specification, Power
[[goal]]
figure = "clock_power_mw"
max = 19.0

[[mode]]
name = "func"
sdc = ["flow/brx_func.sdc", "flow/brx_scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/brx_shift.sdc"]

# the acquisition threshold case, beyond the twelve runs of the bench
[[extra_bench]]
top = "brx_tb"
files = ["tb/brx_tb_pkg.sv", "tb/brx_tb_transmitter.sv", "tb/brx_tb.sv"]
plusargs = ["+case=acq_threshold"]
timescale = "1ns/1ps"

# quick realignments late in a frame, beyond the twelve runs of the bench
[[extra_bench]]
top = "brx_tb"
files = ["tb/brx_tb_pkg.sv", "tb/brx_tb_transmitter.sv", "tb/brx_tb.sv"]
plusargs = ["+case=realign_quick"]
timescale = "1ns/1ps"

# the kit's extra rules take over an hour on this die, and a release of a
# block of this size leaves them out too
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched by location after placement, and scan_out was tied low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*/write_gray", "u_lane*/write_binary[4]", "u_lane*/read_gray"]
reason = "Gray pointers of the lane elastic buffers, one bit changing per write or read; the top bit of a Gray pointer equals the top bit of its binary count, and synthesis keeps write_binary[4] for both"

[[crossing]]
scheme = "qualified"
from = ["u_lane*/g_entry*value"]
reason = "elastic buffer entries, read only after the synchronized write pointer has passed them"

[[timing.port]]
name = "msg_ready"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "cmd_ready"
modes = ["func"]
output_ns = [0.0, 3.8]

# scan ports in functional mode (flow/brx_scan_ports.sdc)
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# hand-over views, written by 'make views'
[[rebuilt]]
committed = "views/brx.lef"
built = "build/orfs/results/ihp-sg13g2/brx/eco_mend/brx.lef"

[[rebuilt]]
committed = "views/brx_slow.lib"
built = "build/orfs/results/ihp-sg13g2/brx/eco_mend/brx_slow.lib"

[[rebuilt]]
committed = "views/brx_fast.lib"
built = "build/orfs/results/ihp-sg13g2/brx/eco_mend/brx_fast.lib"

[[rebuilt]]
committed = "views/brx_pins.csv"
built = "build/orfs/results/ihp-sg13g2/brx/eco_mend/brx_pins.csv"
