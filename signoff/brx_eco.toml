include = ["signoff/brx.limits.toml", "signoff/brx.power.toml", "signoff/brx_eco.frozen.toml"]
# release 1.4: the functional ECO of the acquisition's reject rule on release 1.3's layout
# (eco-14), with the patched copy of the RTL and tests that eco/design.json describes
design = "eco/design.json"
# the block is large for the decks and the gate-level runs
patience = 4

[vars]
# the signed-off layout is the functional ECO's; "eco_synth" holds the patched RTL's synthesis
variant = "eco_func"

[files]
synth = "build/orfs/results/ihp-sg13g2/brx/eco_synth/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/brx/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/brx/$variant/6_final.gds"

# the clock network's power, Specification, Power
[[goal]]
figure = "clock_power_mw"
max = 19.0

# the ECO keeps release 1.3's setup margin at slow (signoff-15)
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.061

# the bench case of the new reject rule, from the patched copy's cases; the main bench
# holds the design check's twelve runs
[[extra_bench]]
top = "brx_tb"
files = ["build/eco/src/tb/brx_tb_pkg.sv", "build/eco/src/tb/brx_tb_transmitter.sv", "build/eco/src/tb/brx_tb.sv"]
plusargs = ["+case=acq_threshold +case_root=build/eco/src/tests/cases"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["flow/brx_func.sdc", "flow/brx_scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/brx_shift.sdc"]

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

# the [frozen] table, written by 'make patch' from the cells that the patch removes
[[rebuilt]]
committed = "signoff/brx_eco.frozen.toml"
built = "build/orfs/results/ihp-sg13g2/brx/eco_func_patch/brx_eco.frozen.toml"

# release 1.4's hand-over views, written by 'make eco_views'
[[rebuilt]]
committed = "eco/views/brx.lef"
built = "build/orfs/results/ihp-sg13g2/brx/$variant/brx.lef"

[[rebuilt]]
committed = "eco/views/brx_slow.lib"
built = "build/orfs/results/ihp-sg13g2/brx/$variant/brx_slow.lib"

[[rebuilt]]
committed = "eco/views/brx_fast.lib"
built = "build/orfs/results/ihp-sg13g2/brx/$variant/brx_fast.lib"

[[rebuilt]]
committed = "eco/views/brx_pins.csv"
built = "build/orfs/results/ihp-sg13g2/brx/$variant/brx_pins.csv"
