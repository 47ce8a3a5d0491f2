{
  "top": "brx",
  "files": [
    "rtl/brx_pkg.sv",
    "rtl/brx_sram_sp.sv",
    "rtl/brx_sram_tp.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_clock_mux.sv",
    "rtl/brx_sync2.sv",
    "rtl/brx_reset_sync.sv",
    "rtl/brx_lane_decode.sv",
    "rtl/brx_lane.sv",
    "rtl/brx_deskew.sv",
    "rtl/brx_chan_coefficients.sv",
    "rtl/brx_chan_twiddles.sv",
    "rtl/brx_chan_cic.sv",
    "rtl/brx_chan_bank.sv",
    "rtl/brx_chan_fft.sv",
    "rtl/brx_chan.sv",
    "rtl/brx_edet_trigger.sv",
    "rtl/brx_edet_queue.sv",
    "rtl/brx_edet.sv",
    "rtl/brx_acq_sine_rom.sv",
    "rtl/brx_acq_phasor.sv",
    "rtl/brx_acq_rotator.sv",
    "rtl/brx_acq_pipe.sv",
    "rtl/brx_acq_sequencer.sv",
    "rtl/brx_acq_peak.sv",
    "rtl/brx_acq.sv",
    "rtl/brx_demod_multiplier.sv",
    "rtl/brx_demod_cordic.sv",
    "rtl/brx_demod_datapath.sv",
    "rtl/brx_vit_acs.sv",
    "rtl/brx_vit_store.sv",
    "rtl/brx_vit_traceback.sv",
    "rtl/brx_vit.sv",
    "rtl/brx_demod.sv",
    "rtl/brx_ctrl_command.sv",
    "rtl/brx_ctrl_regs.sv",
    "rtl/brx_ctrl_events.sv",
    "rtl/brx_ctrl_report.sv",
    "rtl/brx_ctrl.sv",
    "rtl/brx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "rx_clk0", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "rx_clk1", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "rx_clk2", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "rx_clk3", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "brx_tb",
    "files": ["tb/brx_tb_pkg.sv", "tb/brx_tb_transmitter.sv", "tb/brx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=sweep_minus",
      "+case=sweep_plus_2",
      "+case=sweep_minus_2",
      "+case=sweep_plus_3",
      "+case=sweep_plus_4",
      "+case=sweep_minus_4",
      "+case=reset_core",
      "+case=reset_lane0",
      "+case=reset_lane2",
      "+case=psk_gmsk_edge",
      "+case=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/brx_model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/brx_func.sdc"]},
  "goal": {"figure": "bench_grid_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
