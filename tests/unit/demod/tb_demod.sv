module tb_demod;

  localparam int FRAME_CYCLES = 1536;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [5:0]  cfg_payload_bits;
  logic [7:0]  cfg_sync_timeout;
  logic [15:0] cfg_rate_step;
  logic        chan_valid = 1'b0;
  logic [5:0]  chan_index = '0;
  logic [31:0] chan_sample = '0;
  logic [31:0] chan_frame = '0;
  logic        chan_break = 1'b0;
  logic        acq_valid = 1'b0;
  logic [5:0]  acq_channel = '0;
  logic [31:0] acq_tag = '0;
  logic [8:0]  acq_bin = '0;
  logic [4:0]  acq_hypothesis = '0;
  logic [15:0] acq_peak = '0;
  logic [15:0] acq_noise = '0;
  logic        acq_reject = 1'b0;
  logic        owned_clear_valid;
  logic [5:0]  owned_clear_channel;
  logic        report_valid;
  logic        report_ready = 1'b0;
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

  always #4 clk = ~clk;

  brx_demod dut (.*, .scan_en(1'b0));

  // ready toggles from an LFSR, high three cycles in four, unless the frame holds it low
  logic [15:0] lfsr = 16'hACE1;
  logic        hold_ready = 1'b0;

  always_ff @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    report_ready <= |lfsr[1:0] && !hold_ready;
  end

  // record every output transfer
  integer log;

  always_ff @(posedge clk) begin
    if (rst_n && owned_clear_valid) begin
      $fdisplay(log, "C %0h", owned_clear_channel);
    end
    if (rst_n && payload_write) begin
      $fdisplay(log, "P %0h %0h", payload_context, payload_data);
    end
    if (rst_n && report_valid && report_ready) begin
      $fdisplay(log, "R %0h %0h %0h %0h %0h %0h %0h %0h %0h %0h", report_context, report_status, report_gmsk,
                report_channel, report_tag, report_bin, report_hypothesis, report_peak, report_noise,
                report_end_frame);
    end
  end

  string       stimulus_name;
  string       log_name;
  integer      stimulus;
  integer      fields;
  logic [31:0] frame;
  logic [31:0] break_flag;
  logic [31:0] hold_flag;
  logic [31:0] acq_flag;
  logic [31:0] word [0:6];
  logic [31:0] samples [0:63];

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "tb_demod: +stimulus= and +log= are needed");
    end
    stimulus = $fopen(stimulus_name, "r");
    log = $fopen(log_name, "w");
    if (stimulus == 0 || log == 0) begin
      $fatal(1, "tb_demod: cannot open the stimulus or the log");
    end
    fields = $fscanf(stimulus, "%h %h %h", cfg_payload_bits, cfg_sync_timeout, cfg_rate_step);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    while ($fscanf(stimulus, "%h %h %h %h", frame, break_flag, hold_flag, acq_flag) == 4) begin
      for (int index = 0; index < 7; index++) begin
        fields = $fscanf(stimulus, "%h", word[index]);
      end
      for (int channel = 0; channel < 64; channel++) begin
        fields = $fscanf(stimulus, "%h", samples[channel]);
      end

      hold_ready <= hold_flag[0];
      if (break_flag[0]) begin
        chan_break <= 1'b1;
        @(posedge clk);
        chan_break <= 1'b0;
      end
      repeat (10) @(posedge clk);

      // a result flagged 2 comes in the cycle after the tick
      for (int channel = 0; channel < 64; channel++) begin
        chan_valid <= 1'b1;
        chan_index <= 6'(channel);
        chan_sample <= samples[channel];
        chan_frame <= frame;
        acq_valid <= (channel == 0) && acq_flag == 32'd1;
        acq_channel <= word[0][5:0];
        acq_tag <= word[1];
        acq_bin <= word[2][8:0];
        acq_hypothesis <= word[3][4:0];
        acq_peak <= word[4][15:0];
        acq_noise <= word[5][15:0];
        acq_reject <= word[6][0];
        @(posedge clk);
        chan_valid <= 1'b0;
        acq_valid <= (channel == 0) && acq_flag == 32'd2;
        @(posedge clk);
      end
      repeat (FRAME_CYCLES - 128 - 11) @(posedge clk);
    end

    repeat (4 * FRAME_CYCLES) @(posedge clk);
    $fclose(log);
    $finish;
  end

endmodule
