module brx_edet (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // configuration
  input  logic [23:0]      cfg_threshold,
  input  logic             cfg_detect_enable,

  // channelizer
  input  logic             chan_valid,
  input  logic [5:0]       chan_index,
  input  logic [31:0]      chan_sample,
  input  logic [23:0]      chan_energy,
  input  logic [31:0]      chan_frame,
  input  logic             chan_break,

  // aligned groups
  input  logic             group_valid,
  input  logic [31:0]      group_data,
  input  logic             group_multiframe_start,
  input  logic             stream_aligned,
  input  logic [31:0]      aligned_groups,

  // acquisition
  output logic [1:0]       snap_full,
  output logic [1:0][5:0]  snap_channel,
  output logic [1:0][31:0] snap_tag,
  input  logic             acq_read_select,
  input  logic             acq_read_enable,
  input  logic [8:0]       acq_read_address,
  output logic [31:0]      acq_read_data,
  input  logic [1:0]       acq_snap_done,

  // demodulator
  input  logic             owned_clear_valid,
  input  logic [5:0]       owned_clear_channel,

  // command unit
  input  logic             wideband_start,
  input  logic             wideband_select,
  output logic             wideband_accept,
  output logic             wideband_refuse,
  output logic [1:0]       wideband_busy,
  output logic [1:0]       wideband_done,
  output logic [1:0]       wideband_complete,
  input  logic             snap_release,
  input  logic             snap_release_select,
  input  logic             dump_request,
  input  logic             dump_select,
  input  logic [8:0]       dump_address,
  output logic             dump_grant,
  output logic             dump_data_valid,
  output logic [31:0]      dump_data,
  output logic [1:0][1:0]  snap_state,
  output logic [15:0]      dropped_triggers
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] CAPTURING = 2'd1;
  localparam logic [1:0] FULL      = 2'd2;
  localparam logic [1:0] WIDEBAND  = 2'd3;

  localparam logic [1:0] PHASE_IDLE     = 2'd0;
  localparam logic [1:0] PHASE_WAITING  = 2'd1;
  localparam logic [1:0] PHASE_RUNNING  = 2'd2;
  localparam logic [1:0] PHASE_COMPLETE = 2'd3;

  // input stage
  logic        in_valid;
  logic [5:0]  in_index;
  logic [31:0] in_sample;
  logic [23:0] in_energy;
  logic [31:0] in_frame;
  logic        in_group_valid;
  logic [31:0] in_group_data;
  logic        in_multiframe_start;
  logic        in_aligned;
  logic [31:0] in_aligned_groups;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_group_valid <= 1'b0;
      in_multiframe_start <= 1'b0;
      in_aligned <= 1'b0;
    end else begin
      in_valid <= chan_valid;
      in_group_valid <= group_valid;
      in_multiframe_start <= group_valid & group_multiframe_start;
      in_aligned <= stream_aligned;
    end
  end

  always_ff @(posedge clk) begin
    in_index <= chan_index;
    in_sample <= chan_sample;
    in_energy <= chan_energy;
    in_frame <= chan_frame;
    in_group_data <= group_data;
    in_aligned_groups <= aligned_groups;
  end

  logic frame_start;

  assign frame_start = in_valid & (in_index == 6'd0);

  // step engine and held events
  logic        sweeping;
  logic        idle;
  logic [1:0]  done_held;
  logic [1:0]  release_held;
  logic        break_held;
  logic [63:0] clear_held;
  logic        start_held;
  logic        start_held_select;
  logic [1:0]  done_now;
  logic [1:0]  release_now;
  logic        break_now;
  logic [63:0] clear_now;
  logic        start_now;
  logic        start_select_now;

  assign idle = ~sweeping;

  always_comb begin
    done_now = done_held | acq_snap_done;
    release_now = release_held;
    if (snap_release) begin
      release_now[snap_release_select] = 1'b1;
    end
    break_now = break_held | chan_break;
    clear_now = clear_held;
    if (owned_clear_valid) begin
      clear_now[owned_clear_channel] = 1'b1;
    end
    start_now = start_held | wideband_start;
    start_select_now = wideband_start ? wideband_select : start_held_select;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_held <= '0;
      release_held <= '0;
      break_held <= 1'b0;
      clear_held <= '0;
      start_held <= 1'b0;
      start_held_select <= 1'b0;
    end else if (idle) begin
      done_held <= '0;
      release_held <= '0;
      break_held <= 1'b0;
      clear_held <= '0;
      start_held <= 1'b0;
    end else begin
      done_held <= done_now;
      release_held <= release_now;
      break_held <= break_now;
      clear_held <= clear_now;
      start_held <= start_now;
      start_held_select <= start_select_now;
    end
  end

  // triggers
  logic [63:0] kept;
  logic        break_apply;

  assign break_apply = idle & break_now;

  brx_edet_trigger u_trigger (
    .clk       (clk),
    .rst_n     (rst_n),
    .threshold (cfg_threshold),
    .enable    (cfg_detect_enable),
    .valid     (in_valid),
    .index     (in_index),
    .energy    (in_energy),
    .take      (frame_start & idle),
    .clear     (break_apply),
    .kept      (kept)
  );

  // pending queue
  logic [63:0] pending;
  logic [63:0] owned;
  logic [63:0] sweep_vector;
  logic [5:0]  sweep_channel;
  logic        sweep_any;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_empty;
  logic        queue_full;
  logic [5:0]  queue_head;

  always_comb begin
    sweep_channel = 6'd0;
    for (int c = 63; c >= 0; c--) begin
      if (sweep_vector[c]) begin
        sweep_channel = 6'(c);
      end
    end
  end

  assign sweep_any = |sweep_vector;
  assign queue_push = sweeping & sweep_any & ~queue_full;

  brx_edet_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (queue_push),
    .push_channel (sweep_channel),
    .pop          (queue_pop),
    .flush        (break_apply),
    .empty        (queue_empty),
    .full         (queue_full),
    .head         (queue_head)
  );

  // snapshot bookkeeping
  logic [1:0][1:0]  state;
  logic [1:0][1:0]  phase;
  logic [1:0][5:0]  channel;
  logic [1:0][31:0] tag;
  logic [1:0][8:0]  count;
  logic [1:0]       armed;
  logic [1:0]       free_at_start;
  logic [31:0]      step_frame;
  logic             allocate;
  logic             allocate_select;

  logic [1:0]       burst_write;
  logic [1:0]       group_write;
  logic [1:0]       write;
  logic [1:0]       last_write;
  logic [1:0]       abandon;
  logic [1:0]       abort;
  logic [1:0]       reserve;
  logic             start_refused;
  logic [1:0][1:0]  state_next;
  logic [1:0][1:0]  phase_next;
  logic [1:0]       free_next;
  logic [63:0]      abort_mask;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      burst_write[s] = in_valid & (state[s] == CAPTURING) & (in_index == channel[s]) & (armed[s] | frame_start);
      group_write[s] = in_group_valid & (state[s] == WIDEBAND)
                     & ((phase[s] == PHASE_RUNNING) | ((phase[s] == PHASE_WAITING) & in_multiframe_start));
      write[s] = burst_write[s] | group_write[s];
      last_write[s] = write[s] & (count[s] == 9'd511) & ((phase[s] == PHASE_RUNNING) | (state[s] == CAPTURING));
      abandon[s] = ~in_aligned & (state[s] == WIDEBAND)
                 & ((phase[s] == PHASE_WAITING) | (phase[s] == PHASE_RUNNING));
    end
  end

  // A break in the step's first cycle comes before the frame's captures, and
  // in any other cycle after the capture outputs already taken.
  always_comb begin
    abort_mask = '0;
    reserve = '0;
    start_refused = 1'b0;
    for (int s = 0; s < 2; s++) begin
      state_next[s] = state[s];
      phase_next[s] = phase[s];

      if (last_write[s] & (state[s] == CAPTURING)) begin
        state_next[s] = FULL;
      end
      if (last_write[s] & (state[s] == WIDEBAND)) begin
        phase_next[s] = PHASE_COMPLETE;
      end
      if (group_write[s] & (phase[s] == PHASE_WAITING)) begin
        phase_next[s] = PHASE_RUNNING;
      end
      if (abandon[s]) begin
        state_next[s] = FREE;
        phase_next[s] = PHASE_IDLE;
      end

      abort[s] = break_apply & (state[s] == CAPTURING) & ~(last_write[s] & ~frame_start);
      if (idle) begin
        if (done_now[s] & (state[s] == FULL)) begin
          state_next[s] = FREE;
        end
        if (release_now[s] & (state[s] == WIDEBAND) & (phase[s] == PHASE_COMPLETE)) begin
          state_next[s] = FREE;
          phase_next[s] = PHASE_IDLE;
        end
        if (abort[s]) begin
          state_next[s] = FREE;
          abort_mask[channel[s]] = 1'b1;
        end
      end
    end

    if (idle & start_now) begin
      if ((state_next[start_select_now] == FREE) & in_aligned) begin
        reserve[start_select_now] = 1'b1;
        state_next[start_select_now] = WIDEBAND;
        phase_next[start_select_now] = PHASE_WAITING;
      end else begin
        start_refused = 1'b1;
      end
    end

    for (int s = 0; s < 2; s++) begin
      free_next[s] = (state_next[s] == FREE);
    end
  end

  assign allocate = sweeping & ~sweep_any & ~queue_empty & (|free_at_start);
  assign allocate_select = ~free_at_start[0];
  assign queue_pop = allocate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      phase <= '0;
      channel <= '0;
      tag <= '0;
      count <= '0;
      armed <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        state[s] <= state_next[s];
        phase[s] <= phase_next[s];
        if (write[s]) begin
          count[s] <= count[s] + 9'd1;
        end
        if (burst_write[s] | frame_start) begin
          armed[s] <= 1'b1;
        end
        if (group_write[s] & (phase[s] == PHASE_WAITING)) begin
          tag[s] <= in_aligned_groups;
          count[s] <= 9'd1;
        end
        if (reserve[s]) begin
          count[s] <= 9'd0;
        end
        if (allocate & (allocate_select == s[0])) begin
          state[s] <= CAPTURING;
          channel[s] <= queue_head;
          tag[s] <= step_frame + 32'd1;
          count[s] <= 9'd0;
          armed[s] <= 1'b0;
        end
      end
    end
  end

  // flags and step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      owned <= '0;
      sweep_vector <= '0;
      sweeping <= 1'b0;
      free_at_start <= '0;
      step_frame <= '0;
      dropped_triggers <= '0;
    end else begin
      if (idle) begin
        owned <= owned & ~clear_now & ~abort_mask;
      end
      if (break_apply) begin
        pending <= '0;
      end

      if (frame_start & idle) begin
        sweeping <= 1'b1;
        sweep_vector <= break_apply ? 64'd0 : kept & ~pending & ~(owned & ~clear_now);
        free_at_start <= free_next;
        step_frame <= in_frame;
      end

      if (sweeping & sweep_any) begin
        sweep_vector[sweep_channel] <= 1'b0;
        if (queue_full) begin
          if (dropped_triggers != 16'hFFFF) begin
            dropped_triggers <= dropped_triggers + 16'd1;
          end
        end else begin
          pending[sweep_channel] <= 1'b1;
        end
      end

      if (sweeping & ~sweep_any) begin
        sweeping <= 1'b0;
      end
      if (allocate) begin
        pending[queue_head] <= 1'b0;
        owned[queue_head] <= 1'b1;
      end
    end
  end

  // outputs to acquisition and the command unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wideband_accept <= 1'b0;
      wideband_refuse <= 1'b0;
      wideband_done <= '0;
      wideband_complete <= '0;
    end else begin
      wideband_accept <= |reserve;
      wideband_refuse <= start_refused;
      for (int s = 0; s < 2; s++) begin
        wideband_done[s] <= abandon[s] | (last_write[s] & (state[s] == WIDEBAND));
        wideband_complete[s] <= ~abandon[s] & last_write[s] & (state[s] == WIDEBAND);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      snap_state[s] = state[s];
      snap_full[s] = (state[s] == FULL);
      wideband_busy[s] = (state[s] == WIDEBAND) & (phase[s] != PHASE_COMPLETE);
    end
  end

  assign snap_channel = channel;
  assign snap_tag = tag;

  // snapshot macros, a capture write first, then acquisition, then a dump
  logic [1:0]       acq_read;
  logic [1:0]       dump_read;
  logic [1:0][31:0] read_data;
  logic [1:0][8:0]  macro_address;
  logic [1:0][31:0] macro_write_data;
  logic             acq_select_delayed;
  logic             acq_select_read;
  logic             dump_select_delayed;
  logic             dump_select_read;
  logic             dump_grant_delayed;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      acq_read[s] = acq_read_enable & (acq_read_select == s[0]) & ~write[s];
      dump_read[s] = dump_request & (dump_select == s[0]) & ~write[s] & ~acq_read[s];
      if (write[s]) begin
        macro_address[s] = count[s];
      end else if (acq_read[s]) begin
        macro_address[s] = acq_read_address;
      end else begin
        macro_address[s] = dump_address;
      end
      macro_write_data[s] = burst_write[s] ? in_sample : in_group_data;
    end
  end

  assign dump_grant = |dump_read;

  brx_sram_sp #(.WORDS(512), .BITS(32)) u_snapshot_a (
    .clk        (clk),
    .enable     (write[0] | acq_read[0] | dump_read[0]),
    .write      (write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0]),
    .read_data  (read_data[0])
  );

  brx_sram_sp #(.WORDS(512), .BITS(32)) u_snapshot_b (
    .clk        (clk),
    .enable     (write[1] | acq_read[1] | dump_read[1]),
    .write      (write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1]),
    .read_data  (read_data[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_select_delayed <= 1'b0;
      acq_select_read <= 1'b0;
      dump_select_delayed <= 1'b0;
      dump_select_read <= 1'b0;
      dump_grant_delayed <= 1'b0;
      dump_data_valid <= 1'b0;
    end else begin
      acq_select_delayed <= acq_read_select;
      acq_select_read <= acq_select_delayed;
      dump_select_delayed <= dump_select;
      dump_select_read <= dump_select_delayed;
      dump_grant_delayed <= dump_grant;
      dump_data_valid <= dump_grant_delayed;
    end
  end

  assign acq_read_data = read_data[acq_select_read];
  assign dump_data = read_data[dump_select_read];

endmodule
