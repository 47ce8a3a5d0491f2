module brx_demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  cfg_payload_bits,
  input  logic [7:0]  cfg_sync_timeout,
  input  logic [15:0] cfg_rate_step,
  input  logic        chan_valid,
  input  logic [5:0]  chan_index,
  input  logic [31:0] chan_sample,
  input  logic [31:0] chan_frame,
  input  logic        chan_break,
  input  logic        acq_valid,
  input  logic [5:0]  acq_channel,
  input  logic [31:0] acq_tag,
  input  logic [8:0]  acq_bin,
  input  logic [4:0]  acq_hypothesis,
  input  logic [15:0] acq_peak,
  input  logic [15:0] acq_noise,
  input  logic        acq_reject,
  output logic        owned_clear_valid,
  output logic [5:0]  owned_clear_channel,
  output logic        report_valid,
  input  logic        report_ready,
  output logic [1:0]  report_context,
  output logic [2:0]  report_status,
  output logic        report_gmsk,
  output logic [5:0]  report_channel,
  output logic [31:0] report_tag,
  output logic [8:0]  report_bin,
  output logic [4:0]  report_hypothesis,
  output logic [15:0] report_peak,
  output logic [15:0] report_noise,
  output logic [31:0] report_end_frame,
  output logic        payload_write,
  output logic [1:0]  payload_context,
  output logic [55:0] payload_data,
  output logic [3:0]  context_busy
);

  localparam logic [2:0] STATUS_DECODED = 3'd0;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd1;
  localparam logic [2:0] STATUS_INTERRUPTED = 3'd2;
  localparam logic [2:0] STATUS_DUPLICATE = 3'd3;
  localparam logic [2:0] STATUS_NO_CONTEXT = 3'd4;
  localparam logic [2:0] STATUS_REJECTED = 3'd5;
  localparam logic [2:0] DISCARD_ENTRY = 3'd4;

  logic frame_tick;
  assign frame_tick = chan_valid & (chan_index == 6'd0);

  // context registers
  logic [3:0]       busy;
  logic [3:0]       armed;
  logic [3:0]       tracking;
  logic [3:0]       ended;
  logic [3:0]       queued;
  logic [3:0]       done;
  logic [3:0][2:0]  status;
  logic [3:0][5:0]  channel;
  logic [3:0][31:0] tag;
  logic [3:0][8:0]  fft_bin;
  logic [3:0][4:0]  hypothesis;
  logic [3:0][15:0] peak;
  logic [3:0][15:0] noise;
  logic [3:0][31:0] end_frame;
  logic [3:0][5:0]  payload_bits;
  logic [31:0]      last_frame;

  assign context_busy = busy;

  // absolute frequencies and the duplicate test
  logic [13:0]      acq_frequency;
  logic [3:0]       duplicate;
  logic [3:0]       free_context;
  logic [1:0]       lowest_free;

  assign acq_frequency = {acq_channel, 8'd0} + 14'(signed'(acq_bin));

  always_comb begin
    lowest_free = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      logic [13:0] difference;
      difference = acq_frequency - ({channel[index], 8'd0} + 14'(signed'(fft_bin[index])));
      duplicate[index] = busy[index] && (difference <= 14'd16 || difference >= 14'd16368);
      free_context[index] = !busy[index];
      if (!busy[index]) begin
        lowest_free = 2'(index);
      end
    end
  end

  logic       allocate;
  logic       discard;
  logic [2:0] discard_status;

  always_comb begin
    allocate = 1'b0;
    discard = 1'b0;
    discard_status = STATUS_REJECTED;
    if (acq_valid) begin
      if (acq_reject) begin
        discard = 1'b1;
      end else if (duplicate != 4'd0) begin
        discard = 1'b1;
        discard_status = STATUS_DUPLICATE;
      end else if (free_context == 4'd0) begin
        discard = 1'b1;
        discard_status = STATUS_NO_CONTEXT;
      end else begin
        allocate = 1'b1;
      end
    end
  end

  logic [3:0] clear;
  assign clear = allocate ? (4'd1 << lowest_free) : 4'd0;

  // capture of each context's channel
  logic [3:0] capture;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      capture[index] = chan_valid && chan_index == channel[index] && !ended[index]
                       && (tracking[index] || (armed[index] && frame_tick));
    end
  end

  // shared datapath and decoder
  logic       datapath_idle;
  logic       processed;
  logic [1:0] processed_context;
  logic       end_valid;
  logic [1:0] end_context;
  logic       end_timeout;
  logic [3:0] gmsk;
  logic       step_valid;
  logic       step_ready;
  logic [1:0] step_context;
  logic [5:0] step_index;
  logic [3:0] step_soft0;
  logic [3:0] step_soft1;
  logic       step_last;
  logic [5:0] step_payload_bits;

  brx_demod_datapath u_datapath (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_rate_step     (cfg_rate_step),
    .cfg_sync_timeout  (cfg_sync_timeout),
    .capture           (capture),
    .chan_sample       (chan_sample),
    .clear             (clear),
    .frame             (last_frame[16:0]),
    .tag               (tag),
    .fft_bin           (fft_bin),
    .hypothesis        (hypothesis),
    .payload_bits      (payload_bits),
    .idle              (datapath_idle),
    .processed         (processed),
    .processed_context (processed_context),
    .end_valid         (end_valid),
    .end_context       (end_context),
    .end_timeout       (end_timeout),
    .gmsk              (gmsk),
    .step_valid        (step_valid),
    .step_ready        (step_ready),
    .step_context      (step_context),
    .step_index        (step_index),
    .step_soft0        (step_soft0),
    .step_soft1        (step_soft1),
    .step_last         (step_last),
    .step_payload_bits (step_payload_bits)
  );

  brx_vit u_vit (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .step_valid        (step_valid),
    .step_ready        (step_ready),
    .step_context      (step_context),
    .step_index        (step_index),
    .step_soft0        (step_soft0),
    .step_soft1        (step_soft1),
    .step_last         (step_last),
    .step_payload_bits (step_payload_bits),
    .payload_write     (payload_write),
    .payload_context   (payload_context),
    .payload_data      (payload_data)
  );

  // retirement and break sequencing
  logic [3:0] retire;
  logic [3:0] interrupt;
  logic       break_pending;
  logic       break_now;
  logic       discard_pending;
  logic       discard_held;
  logic       lost_pending;
  logic [5:0] lost_channel;

  assign break_now = break_pending && datapath_idle;

  // report queue, one push a cycle
  logic [4:0][2:0] queue;
  logic [2:0]      queue_count;
  logic            push;
  logic [2:0]      push_entry;
  logic            pop;
  logic [1:0]      retire_context;
  logic [1:0]      interrupt_context;

  always_comb begin
    retire_context = 2'd0;
    interrupt_context = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (retire[index]) begin
        retire_context = 2'(index);
      end
      if (interrupt[index]) begin
        interrupt_context = 2'(index);
      end
    end
  end

  always_comb begin
    push = 1'b1;
    push_entry = DISCARD_ENTRY;
    if (retire != 4'd0) begin
      push_entry = {1'b0, retire_context};
    end else if (interrupt != 4'd0) begin
      push_entry = {1'b0, interrupt_context};
    end else if (!discard_pending) begin
      push = 1'b0;
    end
  end

  // discard report register
  logic [2:0]  discard_status_held;
  logic [5:0]  discard_channel;
  logic [31:0] discard_tag;
  logic [8:0]  discard_bin;
  logic [4:0]  discard_hypothesis;
  logic [15:0] discard_peak;
  logic [15:0] discard_noise;
  logic [31:0] discard_frame;

  logic [2:0] head;
  assign head = queue[0];

  // head of the queue, one-hot with the discard report in bit 4
  logic [4:0] head_select;

  always_comb begin
    if (head == DISCARD_ENTRY) begin
      report_valid = (queue_count != 3'd0);
      report_context = 2'd0;
      report_status = discard_status_held;
      report_gmsk = 1'b0;
    end else begin
      report_valid = (queue_count != 3'd0) && (status[head[1:0]] != STATUS_DECODED || done[head[1:0]]);
      report_context = head[1:0];
      report_status = status[head[1:0]];
      report_gmsk = gmsk[head[1:0]];
    end
  end

  always_comb begin
    report_channel = head_select[4] ? discard_channel : '0;
    report_tag = head_select[4] ? discard_tag : '0;
    report_bin = head_select[4] ? discard_bin : '0;
    report_hypothesis = head_select[4] ? discard_hypothesis : '0;
    report_peak = head_select[4] ? discard_peak : '0;
    report_noise = head_select[4] ? discard_noise : '0;
    report_end_frame = head_select[4] ? discard_frame : '0;
    for (int index = 0; index < 4; index++) begin
      if (head_select[index]) begin
        report_channel = report_channel | channel[index];
        report_tag = report_tag | tag[index];
        report_bin = report_bin | fft_bin[index];
        report_hypothesis = report_hypothesis | hypothesis[index];
        report_peak = report_peak | peak[index];
        report_noise = report_noise | noise[index];
        report_end_frame = report_end_frame | end_frame[index];
      end
    end
  end

  assign pop = report_valid & report_ready;

  // the discard register is free unless it holds a report that is not leaving now
  logic discard_free;
  assign discard_free = !discard_held || (queue_count != 3'd0 && head == DISCARD_ENTRY && report_ready);

  logic [2:0] head_next;
  assign head_next = (push && queue_count == (pop ? 3'd1 : 3'd0)) ? push_entry : (pop ? queue[1] : queue[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= {5{DISCARD_ENTRY}};
      queue_count <= '0;
      head_select <= 5'b10000;
    end else begin
      head_select <= 5'(1) << head_next;
      if (pop) begin
        queue <= {DISCARD_ENTRY, queue[4:1]};
      end
      if (push && pop) begin
        queue[queue_count - 3'd1] <= push_entry;
      end else if (push) begin
        queue[queue_count] <= push_entry;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // channel releases follow the pushes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned_clear_valid <= 1'b0;
      owned_clear_channel <= '0;
    end else begin
      owned_clear_valid <= push || lost_pending;
      if (push) begin
        owned_clear_channel <= (push_entry == DISCARD_ENTRY) ? discard_channel : channel[push_entry[1:0]];
      end else if (lost_pending) begin
        owned_clear_channel <= lost_channel;
      end
    end
  end

  // context control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      armed <= '0;
      tracking <= '0;
      ended <= '0;
      queued <= '0;
      done <= '0;
      status <= '0;
      channel <= '0;
      tag <= '0;
      fft_bin <= '0;
      hypothesis <= '0;
      peak <= '0;
      noise <= '0;
      end_frame <= '0;
      payload_bits <= '0;
      last_frame <= '0;
      retire <= '0;
      interrupt <= '0;
      break_pending <= 1'b0;
      discard_pending <= 1'b0;
      discard_held <= 1'b0;
      lost_pending <= 1'b0;
      lost_channel <= '0;
      discard_status_held <= '0;
      discard_channel <= '0;
      discard_tag <= '0;
      discard_bin <= '0;
      discard_hypothesis <= '0;
      discard_peak <= '0;
      discard_noise <= '0;
      discard_frame <= '0;
    end else begin
      if (chan_valid) begin
        last_frame <= chan_frame;
      end

      if (processed) begin
        end_frame[processed_context] <= last_frame;
      end

      if (end_valid) begin
        ended[end_context] <= 1'b1;
        status[end_context] <= end_timeout ? STATUS_TIMEOUT : STATUS_DECODED;
      end

      if (payload_write) begin
        done[payload_context] <= 1'b1;
      end

      // the tick retires the contexts that ended in the frame before it
      if (frame_tick) begin
        retire <= busy & ended & ~queued;
        for (int index = 0; index < 4; index++) begin
          if (armed[index]) begin
            armed[index] <= 1'b0;
            tracking[index] <= 1'b1;
          end
        end
      end

      if (chan_break) begin
        break_pending <= 1'b1;
      end
      if (break_now) begin
        break_pending <= 1'b0;
        retire <= busy & ended & ~queued;
        interrupt <= busy & ~ended;
        for (int index = 0; index < 4; index++) begin
          if (busy[index] && !ended[index]) begin
            ended[index] <= 1'b1;
            status[index] <= STATUS_INTERRUPTED;
            armed[index] <= 1'b0;
            tracking[index] <= 1'b0;
          end
        end
      end

      if (push) begin
        if (push_entry == DISCARD_ENTRY) begin
          discard_pending <= 1'b0;
        end else begin
          queued[push_entry[1:0]] <= 1'b1;
          if (retire != 4'd0) begin
            retire[push_entry[1:0]] <= 1'b0;
          end else begin
            interrupt[push_entry[1:0]] <= 1'b0;
          end
        end
      end else if (lost_pending) begin
        lost_pending <= 1'b0;
      end

      if (pop) begin
        if (head == DISCARD_ENTRY) begin
          discard_held <= 1'b0;
        end else begin
          busy[head[1:0]] <= 1'b0;
          tracking[head[1:0]] <= 1'b0;
        end
      end

      if (allocate) begin
        busy[lowest_free] <= 1'b1;
        armed[lowest_free] <= 1'b1;
        tracking[lowest_free] <= 1'b0;
        ended[lowest_free] <= 1'b0;
        queued[lowest_free] <= 1'b0;
        done[lowest_free] <= 1'b0;
        status[lowest_free] <= STATUS_DECODED;
        payload_bits[lowest_free] <= (cfg_payload_bits >= 6'd8 && cfg_payload_bits <= 6'd56) ? cfg_payload_bits : 6'd56;
      end

      // Result fields are loaded into the lowest free context and the free
      // discard register before the duplicate search decides which one takes
      // the result, to keep that search off the wide enables. Neither is reported
      // while free.
      if (acq_valid && free_context != 4'd0) begin
        channel[lowest_free] <= acq_channel;
        tag[lowest_free] <= acq_tag;
        fft_bin[lowest_free] <= acq_bin;
        hypothesis[lowest_free] <= acq_hypothesis;
        peak[lowest_free] <= acq_peak;
        noise[lowest_free] <= acq_noise;
        end_frame[lowest_free] <= chan_frame;
      end
      if (acq_valid && discard_free) begin
        discard_channel <= acq_channel;
        discard_tag <= acq_tag;
        discard_bin <= acq_bin;
        discard_hypothesis <= acq_hypothesis;
        discard_peak <= acq_peak;
        discard_noise <= acq_noise;
        discard_frame <= chan_frame;
      end

      if (discard) begin
        if (discard_free) begin
          discard_held <= 1'b1;
          discard_pending <= 1'b1;
          discard_status_held <= discard_status;
        end else begin
          lost_pending <= 1'b1;
          lost_channel <= acq_channel;
        end
      end
    end
  end

  // a sample still waiting at a tick would be taken into the wrong frame
  always_ff @(posedge clk) begin
    if (rst_n && frame_tick) begin
      assert (datapath_idle)
        else $error("brx_demod: samples of the previous frame still in process at a frame tick");
    end
  end

endmodule
