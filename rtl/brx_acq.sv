module brx_acq #(
  parameter int PIPES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      cfg_rate_step,
  input  logic             frame_tick,
  input  logic [1:0]       snap_full,
  input  logic [1:0][5:0]  snap_channel,
  input  logic [1:0][31:0] snap_tag,
  output logic             read_select,
  output logic             read_enable,
  output logic [8:0]       read_address,
  input  logic [31:0]      read_data,
  output logic [1:0]       snap_done,
  output logic             result_valid,
  output logic [5:0]       result_channel,
  output logic [31:0]      result_tag,
  output logic [8:0]       result_bin,
  output logic [4:0]       result_hypothesis,
  output logic [15:0]      result_peak,
  output logic [15:0]      result_noise,
  output logic             result_reject,
  output logic [19:0]      grid_cycles_last,
  output logic [19:0]      grid_cycles_max
);

  localparam int RESULT_FRAMES = 48;

  logic [8:0]  peak_bin;
  logic [4:0]  peak_hypothesis;
  logic [15:0] peak_magnitude;
  logic [19:0] peak_neighbourhood;
  logic [29:0] noise_sum;
  logic [15:0] noise;
  logic [32:0] noise_sum_times_five;
  logic        peak_strong;
  logic        neighbourhood_strong;
  logic        busy;
  logic        finish;

  // grid start
  logic [1:0]  eligible;
  logic [1:0]  waiting_release;
  logic [31:0] tag_difference;
  logic        pick_b;
  logic        engaged;
  logic        start;
  logic        deliver;
  logic [5:0]  tick_count;
  logic        finished;

  assign eligible = snap_full & ~waiting_release;
  assign tag_difference = snap_tag[1] - snap_tag[0];
  assign pick_b = eligible[1] && (!eligible[0] || tag_difference[31]);
  assign start = frame_tick && !engaged && (eligible != 2'b00);
  assign deliver = frame_tick && engaged && (tick_count == 6'(RESULT_FRAMES - 1));

  // reject rule against the grid's magnitude sum S: accepted when the peak
  // exceeds 5 S / 16,384 + 2 or its neighbourhood exceeds 20 S / 16,384 + 4
  assign noise = noise_sum[29:14];
  assign noise_sum_times_five = {1'b0, noise_sum, 2'b00} + {3'b000, noise_sum};
  assign peak_strong = {3'b000, peak_magnitude, 14'd0} > noise_sum_times_five + 33'd32768;
  assign neighbourhood_strong = {1'b0, peak_neighbourhood, 12'd0} > noise_sum_times_five + 33'd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engaged <= 1'b0;
      tick_count <= 6'd0;
      read_select <= 1'b0;
      waiting_release <= 2'b00;
      snap_done <= 2'b00;
      result_valid <= 1'b0;
      result_channel <= 6'd0;
      result_tag <= 32'd0;
      result_bin <= 9'd0;
      result_hypothesis <= 5'd0;
      result_peak <= 16'd0;
      result_noise <= 16'd0;
      result_reject <= 1'b0;
    end else begin
      snap_done <= 2'b00;
      result_valid <= 1'b0;
      waiting_release <= waiting_release & snap_full;
      if (start) begin
        engaged <= 1'b1;
        tick_count <= 6'd0;
        read_select <= pick_b;
        result_channel <= snap_channel[pick_b];
        result_tag <= snap_tag[pick_b];
      end else if (deliver) begin
        engaged <= 1'b0;
        snap_done[read_select] <= 1'b1;
        waiting_release[read_select] <= 1'b1;
        result_valid <= 1'b1;
        result_bin <= peak_bin;
        result_hypothesis <= peak_hypothesis;
        result_peak <= peak_magnitude;
        result_noise <= noise;
        result_reject <= !(peak_strong || neighbourhood_strong);
      end else if (engaged && frame_tick) begin
        tick_count <= tick_count + 6'd1;
      end
    end
  end

  // a grid that outlasts its 48 frames is a design error
  always_ff @(posedge clk) begin
    if (rst_n && deliver) assert (finished)
      else $error("brx_acq: grid not finished at frame %0d after its start", RESULT_FRAMES);
  end

  // busy cycles
  logic [19:0] busy_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
      busy_count <= 20'd0;
      grid_cycles_last <= 20'd0;
      grid_cycles_max <= 20'd0;
    end else begin
      if (start) begin
        finished <= 1'b0;
        busy_count <= 20'd0;
      end else if (busy && busy_count != 20'hFFFFF) begin
        busy_count <= busy_count + 20'd1;
      end
      if (finish) begin
        finished <= 1'b1;
        grid_cycles_last <= busy_count;
        if (busy_count > grid_cycles_max) grid_cycles_max <= busy_count;
      end
    end
  end

  // sequencer
  logic [PIPES-1:0]       pipe_active;
  logic [PIPES-1:0][15:0] pipe_rate;
  logic                   chirp_advance;
  logic                   source_snapshot;
  logic                   radix2;
  logic                   group_load;
  logic [14:0]            twiddle_real;
  logic [16:0]            twiddle_real_triple;
  logic                   twiddle_real_negative;
  logic [14:0]            twiddle_imag;
  logic [16:0]            twiddle_imag_triple;
  logic                   twiddle_imag_negative;
  logic [PIPES-1:0]       ram_read_enable;
  logic [8:0]             ram_read_address;
  logic                   ram_write_enable;
  logic [8:0]             ram_write_address;
  logic                   stream_read;
  logic                   stream_write;
  logic                   stream_candidate;
  logic [8:0]             stream_bin;
  logic [5:0]             stream_row;
  logic [1:0]             stream_pipe;

  brx_acq_sequencer #(.PIPES(PIPES)) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .rate_step         (cfg_rate_step),
    .busy              (busy),
    .finish            (finish),
    .pipe_active       (pipe_active),
    .pipe_rate         (pipe_rate),
    .snapshot_read     (read_enable),
    .snapshot_address  (read_address),
    .chirp_advance     (chirp_advance),
    .source_snapshot   (source_snapshot),
    .radix2            (radix2),
    .group_load        (group_load),
    .twiddle_real          (twiddle_real),
    .twiddle_real_triple   (twiddle_real_triple),
    .twiddle_real_negative (twiddle_real_negative),
    .twiddle_imag          (twiddle_imag),
    .twiddle_imag_triple   (twiddle_imag_triple),
    .twiddle_imag_negative (twiddle_imag_negative),
    .ram_read_enable   (ram_read_enable),
    .ram_read_address  (ram_read_address),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .stream_read       (stream_read),
    .stream_write      (stream_write),
    .stream_candidate  (stream_candidate),
    .stream_bin        (stream_bin),
    .stream_row        (stream_row),
    .stream_pipe       (stream_pipe)
  );

  // snapshot sample and its triple, shared by the pipes' dechirp
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [17:0] sample_real_triple;
  logic signed [17:0] sample_imag_triple;

  always_ff @(posedge clk) begin
    sample_real <= read_data[31:16];
    sample_imag <= read_data[15:0];
    sample_real_triple <= {read_data[31], read_data[31:16], 1'b0} + 18'($signed(read_data[31:16]));
    sample_imag_triple <= {read_data[15], read_data[15:0], 1'b0} + 18'($signed(read_data[15:0]));
  end

  // pipes, each on its own gated clock
  logic [PIPES-1:0][31:0] pipe_data;

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic pipe_clk;

    brx_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pipe_active[p]),
      .test_enable (scan_en),
      .gated_clk   (pipe_clk)
    );

    brx_acq_pipe u_pipe (
      .clk             (pipe_clk),
      .rst_n           (rst_n),
      .source_snapshot (source_snapshot),
      .radix2          (radix2),
      .rate            (pipe_rate[p]),
      .chirp_advance   (chirp_advance),
      .sample_real        (sample_real),
      .sample_imag        (sample_imag),
      .sample_real_triple (sample_real_triple),
      .sample_imag_triple (sample_imag_triple),
      .group_load      (group_load),
      .twiddle_real          (twiddle_real),
      .twiddle_real_triple   (twiddle_real_triple),
      .twiddle_real_negative (twiddle_real_negative),
      .twiddle_imag          (twiddle_imag),
      .twiddle_imag_triple   (twiddle_imag_triple),
      .twiddle_imag_negative (twiddle_imag_negative),
      .read_enable     (ram_read_enable[p]),
      .read_address    (ram_read_address),
      .read_data       (pipe_data[p]),
      .write_enable    (ram_write_enable),
      .write_address   (ram_write_address)
    );
  end

  // magnitudes and peak search
  brx_acq_peak #(.PIPES(PIPES)) u_peak (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .stream_read        (stream_read),
    .stream_write       (stream_write),
    .stream_candidate   (stream_candidate),
    .stream_bin         (stream_bin),
    .stream_row         (stream_row),
    .stream_pipe        (stream_pipe),
    .pipe_data          (pipe_data),
    .peak_bin           (peak_bin),
    .peak_hypothesis    (peak_hypothesis),
    .peak_magnitude     (peak_magnitude),
    .peak_neighbourhood (peak_neighbourhood),
    .noise_sum          (noise_sum)
  );

endmodule
