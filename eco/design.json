{
  "top": "brx",
  "files": [
    "build/eco/src/rtl/brx_pkg.sv",
    "build/eco/src/rtl/brx_sram_sp.sv",
    "build/eco/src/rtl/brx_sram_tp.sv",
    "build/eco/src/rtl/brx_clock_gate.sv",
    "build/eco/src/rtl/brx_clock_mux.sv",
    "build/eco/src/rtl/brx_sync2.sv",
    "build/eco/src/rtl/brx_reset_sync.sv",
    "build/eco/src/rtl/brx_lane_decode.sv",
    "build/eco/src/rtl/brx_lane.sv",
    "build/eco/src/rtl/brx_deskew.sv",
    "build/eco/src/rtl/brx_chan_coefficients.sv",
    "build/eco/src/rtl/brx_chan_twiddles.sv",
    "build/eco/src/rtl/brx_chan_cic.sv",
    "build/eco/src/rtl/brx_chan_bank.sv",
    "build/eco/src/rtl/brx_chan_fft.sv",
    "build/eco/src/rtl/brx_chan.sv",
    "build/eco/src/rtl/brx_edet_trigger.sv",
    "build/eco/src/rtl/brx_edet_queue.sv",
    "build/eco/src/rtl/brx_edet.sv",
    "build/eco/src/rtl/brx_acq_sine_rom.sv",
    "build/eco/src/rtl/brx_acq_phasor.sv",
    "build/eco/src/rtl/brx_acq_rotator.sv",
    "build/eco/src/rtl/brx_acq_pipe.sv",
    "build/eco/src/rtl/brx_acq_sequencer.sv",
    "build/eco/src/rtl/brx_acq_peak.sv",
    "build/eco/src/rtl/brx_acq.sv",
    "build/eco/src/rtl/brx_demod_multiplier.sv",
    "build/eco/src/rtl/brx_demod_cordic.sv",
    "build/eco/src/rtl/brx_demod_datapath.sv",
    "build/eco/src/rtl/brx_vit_acs.sv",
    "build/eco/src/rtl/brx_vit_store.sv",
    "build/eco/src/rtl/brx_vit_traceback.sv",
    "build/eco/src/rtl/brx_vit.sv",
    "build/eco/src/rtl/brx_demod.sv",
    "build/eco/src/rtl/brx_ctrl_command.sv",
    "build/eco/src/rtl/brx_ctrl_regs.sv",
    "build/eco/src/rtl/brx_ctrl_events.sv",
    "build/eco/src/rtl/brx_ctrl_report.sv",
    "build/eco/src/rtl/brx_ctrl.sv",
    "build/eco/src/rtl/brx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rx_clk0",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "build/eco/src/tb/brx_tb_pkg.sv",
      "build/eco/src/tb/brx_tb_transmitter.sv",
      "build/eco/src/tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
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
  "model": "build/eco/src/model/brx_model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/brx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grid_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
