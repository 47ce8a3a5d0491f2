module brx (
  // core clock, reset and streams
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [63:0] msg_data,
  output logic        msg_last,

  // scan
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // lanes from the PHY
  input  logic        rx_clk0,
  input  logic [9:0]  lane0_data,
  input  logic        lane0_rst_n,
  input  logic        rx_clk1,
  input  logic [9:0]  lane1_data,
  input  logic        lane1_rst_n,
  input  logic        rx_clk2,
  input  logic [9:0]  lane2_data,
  input  logic        lane2_rst_n,
  input  logic        rx_clk3,
  input  logic [9:0]  lane3_data,
  input  logic        lane3_rst_n,
  output logic        sync_n
);

  localparam int ACQ_PIPES = 2;

  // scan chains are stitched after synthesis
  assign scan_out = 8'h00;

  // core clock and reset
  logic core_clk_root;
  logic core_rst_n;

  brx_clock_mux u_core_clk_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .select_scan    (test_mode),
    .clk            (core_clk_root)
  );

  brx_reset_sync u_core_reset_sync (
    .clk        (core_clk_root),
    .raw_rst_n  (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  // lane receivers
  logic [3:0]      lane_clk_pin;
  logic [3:0][9:0] lane_data_pin;
  logic [3:0]      lane_rst_pin_n;
  logic [3:0]      lane_head_valid;
  logic [3:0][2:0] lane_head_kind;
  logic [3:0][7:0] lane_head_data;
  logic [3:0]      lane_pop;
  logic [3:0]      lane_in_reset;

  assign lane_clk_pin = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign lane_data_pin = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_rst_pin_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};

  brx_lane #(.LANE(0)) u_lane0 (
    .rx_clk      (lane_clk_pin[0]),
    .lane_data   (lane_data_pin[0]),
    .lane_rst_n  (lane_rst_pin_n[0]),
    .rst_n       (rst_n),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .head_valid  (lane_head_valid[0]),
    .head_kind   (lane_head_kind[0]),
    .head_data   (lane_head_data[0]),
    .pop         (lane_pop[0]),
    .in_reset    (lane_in_reset[0])
  );

  brx_lane #(.LANE(1)) u_lane1 (
    .rx_clk      (lane_clk_pin[1]),
    .lane_data   (lane_data_pin[1]),
    .lane_rst_n  (lane_rst_pin_n[1]),
    .rst_n       (rst_n),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .head_valid  (lane_head_valid[1]),
    .head_kind   (lane_head_kind[1]),
    .head_data   (lane_head_data[1]),
    .pop         (lane_pop[1]),
    .in_reset    (lane_in_reset[1])
  );

  brx_lane #(.LANE(2)) u_lane2 (
    .rx_clk      (lane_clk_pin[2]),
    .lane_data   (lane_data_pin[2]),
    .lane_rst_n  (lane_rst_pin_n[2]),
    .rst_n       (rst_n),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .head_valid  (lane_head_valid[2]),
    .head_kind   (lane_head_kind[2]),
    .head_data   (lane_head_data[2]),
    .pop         (lane_pop[2]),
    .in_reset    (lane_in_reset[2])
  );

  brx_lane #(.LANE(3)) u_lane3 (
    .rx_clk      (lane_clk_pin[3]),
    .lane_data   (lane_data_pin[3]),
    .lane_rst_n  (lane_rst_pin_n[3]),
    .rst_n       (rst_n),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n),
    .head_valid  (lane_head_valid[3]),
    .head_kind   (lane_head_kind[3]),
    .head_data   (lane_head_data[3]),
    .pop         (lane_pop[3]),
    .in_reset    (lane_in_reset[3])
  );

  // deskew and time base
  logic            group_valid;
  logic [31:0]     group_data;
  logic            group_frame_start;
  logic            group_multiframe_start;
  logic            stream_aligned;
  logic [31:0]     time_frame;
  logic [31:0]     aligned_groups;
  logic [3:0][15:0] lane_error_count;
  logic [3:0]      lane_error_clear;
  logic            lane_event_valid;
  logic [3:0]      lane_event_code;
  logic [3:0]      lane_event_lanes;

  brx_deskew u_deskew (
    .clk                    (core_clk_root),
    .rst_n                  (core_rst_n),
    .head_valid             (lane_head_valid),
    .head_kind              (lane_head_kind),
    .head_data              (lane_head_data),
    .lane_in_reset          (lane_in_reset),
    .pop                    (lane_pop),
    .sync_n                 (sync_n),
    .group_valid            (group_valid),
    .group_data             (group_data),
    .group_frame_start      (group_frame_start),
    .group_multiframe_start (group_multiframe_start),
    .stream_aligned         (stream_aligned),
    .time_frame             (time_frame),
    .aligned_groups         (aligned_groups),
    .error_count            (lane_error_count),
    .error_clear            (lane_error_clear),
    .event_valid            (lane_event_valid),
    .event_code             (lane_event_code),
    .event_lanes            (lane_event_lanes)
  );

  // channelizer
  logic        chan_valid;
  logic [5:0]  chan_index;
  logic [31:0] chan_sample;
  logic [23:0] chan_energy;
  logic [31:0] chan_frame;
  logic        chan_break;

  brx_chan u_chan (
    .clk               (core_clk_root),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .group_valid       (group_valid),
    .group_data        (group_data),
    .group_frame_start (group_frame_start),
    .stream_aligned    (stream_aligned),
    .time_frame        (time_frame),
    .chan_valid        (chan_valid),
    .chan_index        (chan_index),
    .chan_sample       (chan_sample),
    .chan_energy       (chan_energy),
    .chan_frame        (chan_frame),
    .chan_break        (chan_break)
  );

  // energy detector and snapshots
  logic [23:0]     cfg_threshold;
  logic            cfg_detect_enable;
  logic [1:0]      snap_full;
  logic [1:0][5:0] snap_channel;
  logic [1:0][31:0] snap_tag;
  logic            acq_read_select;
  logic            acq_read_enable;
  logic [8:0]      acq_read_address;
  logic [31:0]     acq_read_data;
  logic [1:0]      acq_snap_done;
  logic            owned_clear_valid;
  logic [5:0]      owned_clear_channel;
  logic            wideband_start;
  logic            wideband_select;
  logic [1:0]      wideband_busy;
  logic            wideband_accept;
  logic            wideband_refuse;
  logic [1:0]      wideband_done;
  logic [1:0]      wideband_complete;
  logic            snap_release;
  logic            snap_release_select;
  logic            dump_request;
  logic            dump_select;
  logic [8:0]      dump_address;
  logic            dump_grant;
  logic            dump_data_valid;
  logic [31:0]     dump_data;
  logic [1:0][1:0] snap_state;
  logic [15:0]     dropped_triggers;

  brx_edet u_edet (
    .clk                    (core_clk_root),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .cfg_threshold          (cfg_threshold),
    .cfg_detect_enable      (cfg_detect_enable),
    .chan_valid             (chan_valid),
    .chan_index             (chan_index),
    .chan_sample            (chan_sample),
    .chan_energy            (chan_energy),
    .chan_frame             (chan_frame),
    .chan_break             (chan_break),
    .group_valid            (group_valid),
    .group_data             (group_data),
    .group_multiframe_start (group_multiframe_start),
    .stream_aligned         (stream_aligned),
    .aligned_groups         (aligned_groups),
    .snap_full              (snap_full),
    .snap_channel           (snap_channel),
    .snap_tag               (snap_tag),
    .acq_read_select        (acq_read_select),
    .acq_read_enable        (acq_read_enable),
    .acq_read_address       (acq_read_address),
    .acq_read_data          (acq_read_data),
    .acq_snap_done          (acq_snap_done),
    .owned_clear_valid      (owned_clear_valid),
    .owned_clear_channel    (owned_clear_channel),
    .wideband_start         (wideband_start),
    .wideband_select        (wideband_select),
    .wideband_accept        (wideband_accept),
    .wideband_refuse        (wideband_refuse),
    .wideband_busy          (wideband_busy),
    .wideband_done          (wideband_done),
    .wideband_complete      (wideband_complete),
    .snap_release           (snap_release),
    .snap_release_select    (snap_release_select),
    .dump_request           (dump_request),
    .dump_select            (dump_select),
    .dump_address           (dump_address),
    .dump_grant             (dump_grant),
    .dump_data_valid        (dump_data_valid),
    .dump_data              (dump_data),
    .snap_state             (snap_state),
    .dropped_triggers       (dropped_triggers)
  );

  // acquisition
  logic [15:0] cfg_rate_step;
  logic        acq_result_valid;
  logic [5:0]  acq_result_channel;
  logic [31:0] acq_result_tag;
  logic [8:0]  acq_result_bin;
  logic [4:0]  acq_result_hypothesis;
  logic [15:0] acq_result_peak;
  logic [15:0] acq_result_noise;
  logic        acq_result_reject;
  logic        frame_tick;
  logic [19:0] grid_cycles_last;
  logic [19:0] grid_cycles_max;

  assign frame_tick = chan_valid & (chan_index == 6'd0);

  brx_acq #(.PIPES(ACQ_PIPES)) u_acq (
    .clk               (core_clk_root),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_rate_step     (cfg_rate_step),
    .frame_tick        (frame_tick),
    .snap_full         (snap_full),
    .snap_channel      (snap_channel),
    .snap_tag          (snap_tag),
    .read_select       (acq_read_select),
    .read_enable       (acq_read_enable),
    .read_address      (acq_read_address),
    .read_data         (acq_read_data),
    .snap_done         (acq_snap_done),
    .result_valid      (acq_result_valid),
    .result_channel    (acq_result_channel),
    .result_tag        (acq_result_tag),
    .result_bin        (acq_result_bin),
    .result_hypothesis (acq_result_hypothesis),
    .result_peak       (acq_result_peak),
    .result_noise      (acq_result_noise),
    .result_reject     (acq_result_reject),
    .grid_cycles_last  (grid_cycles_last),
    .grid_cycles_max   (grid_cycles_max)
  );

  // demodulator and Viterbi decoder
  logic [5:0]  cfg_payload_bits;
  logic [7:0]  cfg_sync_timeout;
  logic        report_valid;
  logic        report_ready;
  logic [1:0]  report_context;
  logic [2:0]  report_status;
  logic        report_gmsk;
  logic [5:0]  report_channel;
  logic [31:0] report_tag;
  logic [8:0]  report_bin;
  logic [4:0]  report_hypothesis;
  logic [15:0] report_peak;
  logic [15:0] report_noise;
  logic [31:0] report_end_frame;
  logic        payload_write;
  logic [1:0]  payload_context;
  logic [55:0] payload_data;
  logic [3:0]  context_busy;

  brx_demod u_demod (
    .clk                 (core_clk_root),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_payload_bits    (cfg_payload_bits),
    .cfg_sync_timeout    (cfg_sync_timeout),
    .cfg_rate_step       (cfg_rate_step),
    .chan_valid          (chan_valid),
    .chan_index          (chan_index),
    .chan_sample         (chan_sample),
    .chan_frame          (chan_frame),
    .chan_break          (chan_break),
    .acq_valid           (acq_result_valid),
    .acq_channel         (acq_result_channel),
    .acq_tag             (acq_result_tag),
    .acq_bin             (acq_result_bin),
    .acq_hypothesis      (acq_result_hypothesis),
    .acq_peak            (acq_result_peak),
    .acq_noise           (acq_result_noise),
    .acq_reject          (acq_result_reject),
    .owned_clear_valid   (owned_clear_valid),
    .owned_clear_channel (owned_clear_channel),
    .report_valid        (report_valid),
    .report_ready        (report_ready),
    .report_context      (report_context),
    .report_status       (report_status),
    .report_gmsk         (report_gmsk),
    .report_channel      (report_channel),
    .report_tag          (report_tag),
    .report_bin          (report_bin),
    .report_hypothesis   (report_hypothesis),
    .report_peak         (report_peak),
    .report_noise        (report_noise),
    .report_end_frame    (report_end_frame),
    .payload_write       (payload_write),
    .payload_context     (payload_context),
    .payload_data        (payload_data),
    .context_busy        (context_busy)
  );

  // command and message
  brx_ctrl u_ctrl (
    .clk                  (core_clk_root),
    .rst_n                (core_rst_n),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_data             (cmd_data),
    .msg_valid            (msg_valid),
    .msg_ready            (msg_ready),
    .msg_data             (msg_data),
    .msg_last             (msg_last),
    .cfg_threshold        (cfg_threshold),
    .cfg_detect_enable    (cfg_detect_enable),
    .cfg_rate_step        (cfg_rate_step),
    .cfg_payload_bits     (cfg_payload_bits),
    .cfg_sync_timeout     (cfg_sync_timeout),
    .sync_n               (sync_n),
    .stream_aligned       (stream_aligned),
    .lane_in_reset        (lane_in_reset),
    .time_frame           (time_frame),
    .lane_error_count     (lane_error_count),
    .lane_error_clear     (lane_error_clear),
    .lane_event_valid     (lane_event_valid),
    .lane_event_code      (lane_event_code),
    .lane_event_lanes     (lane_event_lanes),
    .snap_state           (snap_state),
    .snap_tag             (snap_tag),
    .dropped_triggers     (dropped_triggers),
    .context_busy         (context_busy),
    .grid_cycles_last     (grid_cycles_last),
    .grid_cycles_max      (grid_cycles_max),
    .wideband_start       (wideband_start),
    .wideband_select      (wideband_select),
    .wideband_accept      (wideband_accept),
    .wideband_refuse      (wideband_refuse),
    .wideband_busy        (wideband_busy),
    .wideband_done        (wideband_done),
    .wideband_complete    (wideband_complete),
    .snap_release         (snap_release),
    .snap_release_select  (snap_release_select),
    .dump_request         (dump_request),
    .dump_select          (dump_select),
    .dump_address         (dump_address),
    .dump_grant           (dump_grant),
    .dump_data_valid      (dump_data_valid),
    .dump_data            (dump_data),
    .report_valid         (report_valid),
    .report_ready         (report_ready),
    .report_context       (report_context),
    .report_status        (report_status),
    .report_gmsk          (report_gmsk),
    .report_channel       (report_channel),
    .report_tag           (report_tag),
    .report_bin           (report_bin),
    .report_hypothesis    (report_hypothesis),
    .report_peak          (report_peak),
    .report_noise         (report_noise),
    .report_end_frame     (report_end_frame),
    .payload_write        (payload_write),
    .payload_context      (payload_context),
    .payload_data         (payload_data)
  );

endmodule
