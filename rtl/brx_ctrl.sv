module brx_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  // command and message streams
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [31:0]      cmd_data,
  output logic             msg_valid,
  input  logic             msg_ready,
  output logic [63:0]      msg_data,
  output logic             msg_last,

  // configuration
  output logic [23:0]      cfg_threshold,
  output logic             cfg_detect_enable,
  output logic [15:0]      cfg_rate_step,
  output logic [5:0]       cfg_payload_bits,
  output logic [7:0]       cfg_sync_timeout,

  // link state and lane events
  input  logic             sync_n,
  input  logic             stream_aligned,
  input  logic [3:0]       lane_in_reset,
  input  logic [31:0]      time_frame,
  input  logic [3:0][15:0] lane_error_count,
  output logic [3:0]       lane_error_clear,
  input  logic             lane_event_valid,
  input  logic [3:0]       lane_event_code,
  input  logic [3:0]       lane_event_lanes,

  // unit state
  input  logic [1:0][1:0]  snap_state,
  input  logic [1:0][31:0] snap_tag,
  input  logic [15:0]      dropped_triggers,
  input  logic [3:0]       context_busy,
  input  logic [19:0]      grid_cycles_last,
  input  logic [19:0]      grid_cycles_max,

  // snapshots
  output logic             wideband_start,
  output logic             wideband_select,
  input  logic             wideband_accept,
  input  logic             wideband_refuse,
  input  logic [1:0]       wideband_busy,
  input  logic [1:0]       wideband_done,
  input  logic [1:0]       wideband_complete,
  output logic             snap_release,
  output logic             snap_release_select,
  output logic             dump_request,
  output logic             dump_select,
  output logic [8:0]       dump_address,
  input  logic             dump_grant,
  input  logic             dump_data_valid,
  input  logic [31:0]      dump_data,

  // burst reports
  input  logic             report_valid,
  output logic             report_ready,
  input  logic [1:0]       report_context,
  input  logic [2:0]       report_status,
  input  logic             report_gmsk,
  input  logic [5:0]       report_channel,
  input  logic [31:0]      report_tag,
  input  logic [8:0]       report_bin,
  input  logic [4:0]       report_hypothesis,
  input  logic [15:0]      report_peak,
  input  logic [15:0]      report_noise,
  input  logic [31:0]      report_end_frame,
  input  logic             payload_write,
  input  logic [1:0]       payload_context,
  input  logic [55:0]      payload_data
);

  localparam int BURST = 0;
  localparam int LANE = 1;
  localparam int COMMAND = 2;

  // both streams stay closed in the first cycle after reset
  logic enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= 1'b1;
    end
  end

  // registers
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  read_address;
  logic [31:0] read_value;

  brx_ctrl_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .read_address      (read_address),
    .read_value        (read_value),
    .cfg_threshold     (cfg_threshold),
    .cfg_detect_enable (cfg_detect_enable),
    .cfg_rate_step     (cfg_rate_step),
    .cfg_payload_bits  (cfg_payload_bits),
    .cfg_sync_timeout  (cfg_sync_timeout),
    .sync_n            (sync_n),
    .stream_aligned    (stream_aligned),
    .lane_in_reset     (lane_in_reset),
    .time_frame        (time_frame),
    .lane_error_count  (lane_error_count),
    .lane_error_clear  (lane_error_clear),
    .snap_state        (snap_state),
    .dropped_triggers  (dropped_triggers),
    .context_busy      (context_busy),
    .grid_cycles_last  (grid_cycles_last),
    .grid_cycles_max   (grid_cycles_max)
  );

  // record sources
  logic [2:0]       source_valid;
  logic [2:0][63:0] source_data;
  logic [2:0]       source_last;
  logic [2:0]       source_take;

  brx_ctrl_report u_report (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_payload_bits  (cfg_payload_bits),
    .payload_write     (payload_write),
    .payload_context   (payload_context),
    .payload_data      (payload_data),
    .report_valid      (report_valid),
    .report_ready      (report_ready),
    .report_context    (report_context),
    .report_status     (report_status),
    .report_gmsk       (report_gmsk),
    .report_channel    (report_channel),
    .report_tag        (report_tag),
    .report_bin        (report_bin),
    .report_hypothesis (report_hypothesis),
    .report_peak       (report_peak),
    .report_noise      (report_noise),
    .report_end_frame  (report_end_frame),
    .word_valid        (source_valid[BURST]),
    .word_data         (source_data[BURST]),
    .word_last         (source_last[BURST]),
    .word_take         (source_take[BURST])
  );

  brx_ctrl_events u_events (
    .clk           (clk),
    .rst_n         (rst_n),
    .event_valid   (lane_event_valid),
    .event_code    (lane_event_code),
    .event_lanes   (lane_event_lanes),
    .lane_in_reset (lane_in_reset),
    .time_frame    (time_frame),
    .word_valid    (source_valid[LANE]),
    .word_data     (source_data[LANE]),
    .word_take     (source_take[LANE])
  );

  assign source_last[LANE] = 1'b1;

  brx_ctrl_command u_command (
    .clk                 (clk),
    .rst_n               (rst_n),
    .enable              (enable),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .read_address        (read_address),
    .read_value          (read_value),
    .snap_state          (snap_state),
    .snap_tag            (snap_tag),
    .wideband_start      (wideband_start),
    .wideband_select     (wideband_select),
    .wideband_accept     (wideband_accept),
    .wideband_refuse     (wideband_refuse),
    .wideband_busy       (wideband_busy),
    .wideband_done       (wideband_done),
    .wideband_complete   (wideband_complete),
    .snap_release        (snap_release),
    .snap_release_select (snap_release_select),
    .dump_request        (dump_request),
    .dump_select         (dump_select),
    .dump_address        (dump_address),
    .dump_grant          (dump_grant),
    .dump_data_valid     (dump_data_valid),
    .dump_data           (dump_data),
    .word_valid          (source_valid[COMMAND]),
    .word_data           (source_data[COMMAND]),
    .word_last           (source_last[COMMAND]),
    .word_take           (source_take[COMMAND])
  );

  // arbiter, round robin at record boundaries
  logic       in_record;
  logic [1:0] current;
  logic [1:0] last_served;
  logic [1:0] chosen;
  logic       chosen_valid;
  logic [1:0] candidate;
  logic [1:0] selected;
  logic       load;
  logic       take;

  always_comb begin
    chosen = 2'd0;
    chosen_valid = 1'b0;
    for (int step = 3; step >= 1; step--) begin
      candidate = 2'((int'(last_served) + step) % 3);
      if (source_valid[candidate]) begin
        chosen = candidate;
        chosen_valid = 1'b1;
      end
    end
  end

  assign selected = in_record ? current : chosen;
  assign load = enable & (~msg_valid | msg_ready);
  assign take = load & (in_record ? source_valid[current] : chosen_valid);

  always_comb begin
    source_take = '0;
    source_take[selected] = take;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      current <= 2'd0;
      last_served <= 2'd2;
      msg_valid <= 1'b0;
      msg_data <= '0;
      msg_last <= 1'b0;
    end else begin
      if (take) begin
        msg_valid <= 1'b1;
        msg_data <= source_data[selected];
        msg_last <= source_last[selected];
        current <= selected;
        in_record <= ~source_last[selected];
        if (source_last[selected]) begin
          last_served <= selected;
        end
      end else if (msg_ready) begin
        msg_valid <= 1'b0;
      end
    end
  end

endmodule
