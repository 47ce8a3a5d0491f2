module brx_acq_peak #(
  parameter int PIPES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   stream_read,
  input  logic                   stream_write,
  input  logic                   stream_candidate,
  input  logic [8:0]             stream_bin,
  input  logic [5:0]             stream_row,
  input  logic [1:0]             stream_pipe,
  input  logic [PIPES-1:0][31:0] pipe_data,
  output logic [8:0]             peak_bin,
  output logic [4:0]             peak_hypothesis,
  output logic [15:0]            peak_magnitude,
  output logic [19:0]            peak_neighbourhood,
  output logic [29:0]            noise_sum
);

  // stream control, one entry per cycle after the read request
  logic [6:1]      read_delay;
  logic [6:1]      write_delay;
  logic [6:1]      candidate_delay;
  logic [8:0]      bin_delay [6:1];
  logic [5:0]      row_delay [6:1];
  logic [1:0]      pipe_delay [2:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      write_delay <= '0;
      candidate_delay <= '0;
      for (int i = 1; i <= 6; i++) begin
        bin_delay[i] <= 9'd0;
        row_delay[i] <= 6'd0;
      end
      pipe_delay[1] <= 2'd0;
      pipe_delay[2] <= 2'd0;
    end else begin
      read_delay <= {read_delay[5:1], stream_read};
      write_delay <= {write_delay[5:1], stream_write};
      candidate_delay <= {candidate_delay[5:1], stream_candidate};
      bin_delay[1] <= stream_bin;
      row_delay[1] <= stream_row;
      pipe_delay[1] <= stream_pipe;
      pipe_delay[2] <= pipe_delay[1];
      for (int i = 2; i <= 6; i++) begin
        bin_delay[i] <= bin_delay[i-1];
        row_delay[i] <= row_delay[i-1];
      end
    end
  end

  // tiles
  logic        tile_read [2];
  logic        tile_write [2];
  logic [31:0] tile_write_data;
  logic [31:0] tile_read_data [2];
  logic [15:0] older;
  logic [15:0] middle;
  logic [15:0] newest;

  assign tile_write_data = {middle, newest};

  for (genvar t = 0; t < 2; t++) begin : g_tile
    assign tile_read[t] = read_delay[3] && (row_delay[3][0] == 1'(t));
    assign tile_write[t] = write_delay[5] && (row_delay[5][0] != 1'(t));

    brx_sram_sp #(.WORDS(512), .BITS(32)) u_tile (
      .clk        (clk),
      .enable     (tile_read[t] || tile_write[t]),
      .write      (tile_write[t]),
      .address    (tile_write[t] ? bin_delay[5] : bin_delay[3]),
      .write_data (tile_write_data),
      .read_data  (tile_read_data[t])
    );

    // the stream lengths keep a tile's reads and writes apart
    always_ff @(posedge clk) begin
      if (rst_n) assert (!(tile_read[t] && tile_write[t]))
        else $error("brx_acq_peak: tile %0d read and written in one cycle", t);
    end
  end

  // magnitude
  logic [31:0]        selected;
  logic [31:0]        tile_word;
  logic signed [15:0] selected_real;
  logic signed [15:0] selected_imag;
  logic [16:0]        abs_real;
  logic [16:0]        abs_imag;
  logic [16:0]        high;
  logic [16:0]        low;
  logic [18:0]        low_times_three;
  logic [15:0]        magnitude;

  always_ff @(posedge clk) begin
    selected <= pipe_data[pipe_delay[2]];
  end

  // the tiles are read three cycles after the work RAM, in step with the magnitude
  assign tile_word = row_delay[5][0] ? tile_read_data[1] : tile_read_data[0];
  assign selected_real = selected[31:16];
  assign selected_imag = selected[15:0];

  always_ff @(posedge clk) begin
    abs_real <= selected_real[15] ? -17'(selected_real) : 17'(selected_real);
    abs_imag <= selected_imag[15] ? -17'(selected_imag) : 17'(selected_imag);
  end

  assign high = (abs_real > abs_imag) ? abs_real : abs_imag;
  assign low = (abs_real > abs_imag) ? abs_imag : abs_real;
  assign low_times_three = {low, 1'b0} + {2'b00, low};

  always_ff @(posedge clk) begin
    magnitude <= 16'(high + 17'(low_times_three[18:3]));
  end

  // column of rows h-2, h-1 and h; rows outside the grid are zero
  logic [17:0] column_sum;
  logic [15:0] window_middle [2];
  logic [17:0] window_sum [3];
  logic [8:0]  candidate_bin;
  logic [19:0] neighbourhood;
  logic        best_valid;

  assign older = (row_delay[5] == 6'd0) ? 16'd0 : tile_word[31:16];
  assign middle = (row_delay[5] == 6'd0) ? 16'd0 : tile_word[15:0];
  assign newest = row_delay[5][5] ? 16'd0 : magnitude;
  assign column_sum = 18'(older) + 18'(middle) + 18'(newest);

  always_ff @(posedge clk) begin
    window_middle[0] <= middle;
    window_middle[1] <= window_middle[0];
    window_sum[0] <= column_sum;
    window_sum[1] <= window_sum[0];
    window_sum[2] <= window_sum[1];
    candidate_bin <= bin_delay[6];
  end

  assign neighbourhood = 20'(window_sum[0]) + 20'(window_sum[1]) + 20'(window_sum[2]);

  // running maximum, strictly greater replaces
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      peak_bin <= 9'd0;
      peak_hypothesis <= 5'd0;
      peak_magnitude <= 16'd0;
      peak_neighbourhood <= 20'd0;
      noise_sum <= 30'd0;
    end else if (start) begin
      best_valid <= 1'b0;
      noise_sum <= 30'd0;
    end else begin
      if (candidate_delay[6] && (!best_valid || window_middle[1] > peak_magnitude)) begin
        best_valid <= 1'b1;
        peak_bin <= candidate_bin;
        peak_hypothesis <= 5'(row_delay[6] - 6'd1);
        peak_magnitude <= window_middle[1];
        peak_neighbourhood <= neighbourhood;
      end
      if (write_delay[5]) noise_sum <= noise_sum + 30'(newest);
    end
  end

endmodule
