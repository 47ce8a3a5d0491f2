module brx_acq_pipe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               source_snapshot,
  input  logic               radix2,
  input  logic [15:0]        rate,
  input  logic               chirp_advance,
  input  logic signed [15:0] sample_real,
  input  logic signed [15:0] sample_imag,
  input  logic signed [17:0] sample_real_triple,
  input  logic signed [17:0] sample_imag_triple,
  input  logic               group_load,
  input  logic [14:0]        twiddle_real,
  input  logic [16:0]        twiddle_real_triple,
  input  logic               twiddle_real_negative,
  input  logic [14:0]        twiddle_imag,
  input  logic [16:0]        twiddle_imag_triple,
  input  logic               twiddle_imag_negative,
  input  logic               read_enable,
  input  logic [8:0]         read_address,
  output logic [31:0]        read_data,
  input  logic               write_enable,
  input  logic [8:0]         write_address
);

  // local copies of the shared controls and the twiddle signs
  // the copies lag by one or two cycles, which only fall on the first cycles
  // of a pass, before the pass's first input reaches them
  logic        radix2_local;
  logic        source_snapshot_local;
  logic        twiddle_real_negative_local;
  logic        twiddle_imag_negative_local;

  always_ff @(posedge clk) begin
    radix2_local <= radix2;
    source_snapshot_local <= source_snapshot;
    twiddle_real_negative_local <= twiddle_real_negative;
    twiddle_imag_negative_local <= twiddle_imag_negative;
  end

  // dechirp phase rate * n(n-1)/2 mod 2^16
  // the snapshot is read at n = 128 m + g with m counting fastest, so
  // phase(m, g) = rate*g(g-1)/2 + m*(128*rate*g - 64*rate) + m^2*8192*rate
  logic [1:0]  quarter;
  logic [15:0] group_phase;
  logic [15:0] group_slope;
  logic [15:0] phase;
  logic [2:0]  odd_rate;
  logic [15:0] phase_step;

  assign odd_rate = 3'({quarter, 1'b1} * rate[2:0]);
  assign phase_step = {group_slope[8:0], 7'd0} - {rate[9:0], 6'd0} + {odd_rate, 13'd0};

  always_ff @(posedge clk) begin
    if (!chirp_advance) begin
      quarter <= 2'd0;
      group_phase <= 16'd0;
      group_slope <= 16'd0;
      phase <= 16'd0;
    end else begin
      quarter <= quarter + 2'd1;
      if (quarter == 2'd3) begin
        group_phase <= group_phase + group_slope;
        group_slope <= group_slope + rate;
        phase <= group_phase + group_slope;
      end else begin
        phase <= phase + phase_step;
      end
    end
  end

  // dechirp
  logic [14:0]        chirp_real_magnitude;
  logic [14:0]        chirp_imag_magnitude;
  logic               chirp_real_negative;
  logic               chirp_imag_negative;
  logic [14:0]        chirp_real;
  logic [14:0]        chirp_imag;
  logic               chirp_real_sign;
  logic               chirp_imag_sign;
  logic signed [15:0] dechirped_real;
  logic signed [15:0] dechirped_imag;

  brx_acq_phasor u_chirp (
    .angle          (phase[15:7]),
    .real_magnitude (chirp_real_magnitude),
    .real_negative  (chirp_real_negative),
    .imag_magnitude (chirp_imag_magnitude),
    .imag_negative  (chirp_imag_negative)
  );

  always_ff @(posedge clk) begin
    chirp_real <= chirp_real_magnitude;
    chirp_imag <= chirp_imag_magnitude;
    chirp_real_sign <= chirp_real_negative;
    chirp_imag_sign <= chirp_imag_negative;
  end

  brx_acq_rotator u_dechirp (
    .clk                      (clk),
    .bypass                   (1'b0),
    .multiplicand_real        (sample_real),
    .multiplicand_imag        (sample_imag),
    .multiplicand_real_triple (sample_real_triple),
    .multiplicand_imag_triple (sample_imag_triple),
    .multiplicand_real_negate (1'b0),
    .multiplicand_imag_negate (1'b0),
    .multiplier_real          ({3'd0, chirp_real}),
    .multiplier_imag          ({3'd0, chirp_imag}),
    .multiplier_real_negate   (chirp_real_sign),
    .multiplier_imag_negate   (chirp_imag_sign),
    .out_real                 (dechirped_real),
    .out_imag                 (dechirped_imag)
  );

  // group capture
  logic signed [15:0] source_real;
  logic signed [15:0] source_imag;
  logic signed [15:0] capture_real [3];
  logic signed [15:0] capture_imag [3];
  logic signed [15:0] hold_real [4];
  logic signed [15:0] hold_imag [4];
  logic [1:0]         output_index;

  assign source_real = source_snapshot_local ? dechirped_real : read_data[31:16];
  assign source_imag = source_snapshot_local ? dechirped_imag : read_data[15:0];

  // inputs arrive without gaps in a pass, so the last three stay in a shift
  // register; the radix-2 pair is held in places 2 and 3, with 0 and 1 cleared
  always_ff @(posedge clk) begin
    capture_real[0] <= source_real;
    capture_imag[0] <= source_imag;
    capture_real[1] <= capture_real[0];
    capture_imag[1] <= capture_imag[0];
    capture_real[2] <= capture_real[1];
    capture_imag[2] <= capture_imag[1];
    if (group_load) begin
      hold_real[0] <= radix2_local ? 16'sd0 : capture_real[2];
      hold_imag[0] <= radix2_local ? 16'sd0 : capture_imag[2];
      hold_real[1] <= radix2_local ? 16'sd0 : capture_real[1];
      hold_imag[1] <= radix2_local ? 16'sd0 : capture_imag[1];
      hold_real[2] <= capture_real[0];
      hold_imag[2] <= capture_imag[0];
      hold_real[3] <= source_real;
      hold_imag[3] <= source_imag;
    end
  end

  // the butterfly index is registered from the next output index, so the
  // butterfly does not wait for radix2
  logic [1:0] next_output_index;
  logic [1:0] butterfly_index;

  assign next_output_index = group_load ? 2'd0 : output_index + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_index <= 2'd0;
      butterfly_index <= 2'd0;
    end else begin
      output_index <= next_output_index;
      butterfly_index <= radix2_local ? {next_output_index[0], 1'b0} : next_output_index;
    end
  end

  // butterfly from the pairs (x0, x2) and (x1, x3)
  logic signed [16:0] first_real;
  logic signed [16:0] first_imag;
  logic signed [16:0] second_real;
  logic signed [16:0] second_imag;
  logic signed [17:0] sum_real;
  logic signed [17:0] sum_imag;
  logic signed [16:0] butterfly_real;
  logic signed [16:0] butterfly_imag;

  always_comb begin
    if (butterfly_index[0]) begin
      first_real = 17'(hold_real[0]) - 17'(hold_real[2]);
      first_imag = 17'(hold_imag[0]) - 17'(hold_imag[2]);
      second_real = 17'(hold_real[1]) - 17'(hold_real[3]);
      second_imag = 17'(hold_imag[1]) - 17'(hold_imag[3]);
    end else begin
      first_real = 17'(hold_real[0]) + 17'(hold_real[2]);
      first_imag = 17'(hold_imag[0]) + 17'(hold_imag[2]);
      second_real = 17'(hold_real[1]) + 17'(hold_real[3]);
      second_imag = 17'(hold_imag[1]) + 17'(hold_imag[3]);
    end
    case (butterfly_index)
      2'd0: begin
        sum_real = 18'(first_real) + 18'(second_real);
        sum_imag = 18'(first_imag) + 18'(second_imag);
      end
      2'd1: begin
        sum_real = 18'(first_real) + 18'(second_imag);
        sum_imag = 18'(first_imag) - 18'(second_real);
      end
      2'd2: begin
        sum_real = 18'(first_real) - 18'(second_real);
        sum_imag = 18'(first_imag) - 18'(second_imag);
      end
      default: begin
        sum_real = 18'(first_real) - 18'(second_imag);
        sum_imag = 18'(first_imag) + 18'(second_real);
      end
    endcase
  end

  // the rounding constant is added in 19 bits, since a sum of 131,070 or
  // more plus 2 leaves the 18 bits of the sum
  always_ff @(posedge clk) begin
    if (radix2_local) begin
      butterfly_real <= 17'((19'(sum_real) + 19'sd1) >>> 1);
      butterfly_imag <= 17'((19'(sum_imag) + 19'sd1) >>> 1);
    end else begin
      butterfly_real <= 17'((19'(sum_real) + 19'sd2) >>> 2);
      butterfly_imag <= 17'((19'(sum_imag) + 19'sd2) >>> 2);
    end
  end

  // twiddle
  // the bypass takes a second copy of radix2 to split its fanout from the
  // butterfly's
  logic               bypass;
  logic signed [15:0] rotated_real;
  logic signed [15:0] rotated_imag;

  always_ff @(posedge clk) begin
    bypass <= radix2_local;
  end

  brx_acq_rotator u_twiddle (
    .clk                      (clk),
    .bypass                   (bypass),
    .multiplicand_real        ({1'b0, twiddle_real}),
    .multiplicand_imag        ({1'b0, twiddle_imag}),
    .multiplicand_real_triple ({1'b0, twiddle_real_triple}),
    .multiplicand_imag_triple ({1'b0, twiddle_imag_triple}),
    .multiplicand_real_negate (twiddle_real_negative_local),
    .multiplicand_imag_negate (twiddle_imag_negative_local),
    .multiplier_real          (18'(butterfly_real)),
    .multiplier_imag          (18'(butterfly_imag)),
    .multiplier_real_negate   (1'b0),
    .multiplier_imag_negate   (1'b0),
    .out_real                 (rotated_real),
    .out_imag                 (rotated_imag)
  );

  // work RAM
  logic [31:0] write_data;

  assign write_data = {rotated_real, rotated_imag};

  brx_sram_tp #(.WORDS(512), .BITS(32)) u_work (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
