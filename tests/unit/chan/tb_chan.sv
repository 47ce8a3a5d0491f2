`timescale 1ns / 1ps

module tb_chan;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        group_valid = 1'b0;
  logic [31:0] group_data = '0;
  logic        group_frame_start = 1'b0;
  logic        stream_aligned = 1'b0;
  logic [31:0] time_frame = '0;
  logic        chan_valid;
  logic [5:0]  chan_index;
  logic [31:0] chan_sample;
  logic [23:0] chan_energy;
  logic [31:0] chan_frame;
  logic        chan_break;

  always #4.1665 clk = ~clk;

  brx_chan dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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

  string stimulus_file;
  string expected_file;
  int    stimulus;
  int    expected;
  int    cycle = 0;
  int    outputs = 0;
  int    mismatches = 0;
  int    missing = 0;
  int    frame_end_cycle = -1;
  int    first_latency_min = 1 << 30;
  int    first_latency_max = 0;
  int    last_latency_max = 0;
  int    previous_frame_end = -1;
  int    frame_gap_min = 1 << 30;
  int    gap_cycles = 0;
  int    gap_max = 0;

  // compare every output event with the next expected line
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (chan_valid && chan_break) begin
        $display("ERROR cycle %0d: chan_valid and chan_break together", cycle);
        mismatches = mismatches + 1;
      end
      if (chan_valid || chan_break) begin
        int kind;
        int index;
        logic [31:0] sample;
        logic [23:0] energy;
        logic [31:0] frame;
        if ($fscanf(expected, "%h %h %h %h %h\n", kind, index, sample, energy, frame) != 5) begin
          missing = missing + 1;
          if (missing <= 5) begin
            $display("ERROR cycle %0d: output beyond the expected stream", cycle);
          end
        end else begin
          outputs = outputs + 1;
          if (chan_break != (kind == 1) || (chan_valid && (chan_index != 6'(index) ||
              chan_sample != sample || chan_energy != energy || chan_frame != frame))) begin
            mismatches = mismatches + 1;
            if (mismatches <= 10) begin
              $display("MISMATCH cycle %0d: got break %0d channel %0d sample %08h energy %06h frame %0d, expected kind %0d channel %0d sample %08h energy %06h frame %0d",
                       cycle, chan_break, chan_index, chan_sample, chan_energy, chan_frame,
                       kind, index, sample, energy, frame);
            end
          end
        end
        if (chan_valid && chan_index == 6'd0 && frame_end_cycle >= 0) begin
          if (cycle - frame_end_cycle < first_latency_min) first_latency_min = cycle - frame_end_cycle;
          if (cycle - frame_end_cycle > first_latency_max) first_latency_max = cycle - frame_end_cycle;
        end
        if (chan_valid && chan_index == 6'd63 && frame_end_cycle >= 0) begin
          if (cycle - frame_end_cycle > last_latency_max) last_latency_max = cycle - frame_end_cycle;
        end
      end
    end
  end

  // two outputs of one frame are never closer than two cycles apart
  logic previous_valid = 1'b0;

  always @(posedge clk) begin
    if (chan_valid && previous_valid) begin
      $display("ERROR cycle %0d: channel outputs in consecutive cycles", cycle);
      mismatches = mismatches + 1;
    end
    previous_valid <= chan_valid;
  end

  initial begin
    int reset_n;
    int valid;
    int start;
    int aligned;
    int last;
    int data;
    int frame;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $display("FAIL: +stimulus= and +expected= are required");
      $finish;
    end
    stimulus = $fopen(stimulus_file, "r");
    expected = $fopen(expected_file, "r");
    if (stimulus == 0 || expected == 0) begin
      $display("FAIL: cannot open the vector files");
      $finish;
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(stimulus, "%h %h %h %h %h %h %h\n", reset_n, valid, start, aligned, last, data, frame) == 7) begin
      rst_n = reset_n[0];
      group_valid = valid[0];
      group_frame_start = start[0];
      stream_aligned = aligned[0];
      group_data = data;
      time_frame = frame;
      if (last[0]) begin
        if (previous_frame_end >= 0 && cycle - previous_frame_end < frame_gap_min) begin
          frame_gap_min = cycle - previous_frame_end;
        end
        previous_frame_end = cycle;
        frame_end_cycle = cycle;
      end
      if (valid[0] || !aligned[0]) begin
        gap_cycles = 0;
      end else begin
        gap_cycles = gap_cycles + 1;
        if (stream_aligned && gap_cycles > gap_max) gap_max = gap_cycles;
      end
      @(negedge clk);
    end
    group_valid = 1'b0;
    repeat (3000) @(negedge clk);

    begin
      int kind;
      int index;
      logic [31:0] sample;
      logic [23:0] energy;
      logic [31:0] frame_tag;
      while ($fscanf(expected, "%h %h %h %h %h\n", kind, index, sample, energy, frame_tag) == 5) begin
        missing = missing + 1;
      end
    end

    $display("FIGURE chan_outputs %0d", outputs);
    $display("FIGURE first_channel_latency_min %0d", first_latency_min);
    $display("FIGURE first_channel_latency_max %0d", first_latency_max);
    $display("FIGURE last_channel_latency_max %0d", last_latency_max);
    $display("FIGURE frame_end_spacing_min %0d", frame_gap_min);
    $display("FIGURE longest_hold %0d", gap_max);
    if (mismatches == 0 && missing == 0 && outputs > 0) begin
      $display("PASS: %0d outputs match the model", outputs);
    end else begin
      $display("FAIL: %0d mismatches, %0d missing or extra outputs", mismatches, missing);
    end
    $finish;
  end

endmodule
