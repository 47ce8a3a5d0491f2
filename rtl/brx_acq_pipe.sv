module brx_acq_pipe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               source_snapshot,
  input  logic               radix2,
  input  logic [15:0]        rate,
  input  logic [15:0]        triangle,
  input  logic [31:0]        snapshot_data,
  input  logic               input_valid,
  input  logic [1:0]         input_index,
  input  logic               input_last,
  input  logic signed [15:0] twiddle_real,
  input  logic signed [15:0] twiddle_imag,
  input  logic               read_enable,
  input  logic [8:0]         read_address,
  output logic [31:0]        read_data,
  input  logic               write_enable,
  input  logic [8:0]         write_address
);

  // dechirp
  logic [15:0]        rate_held;
  logic [15:0]        phase;
  logic signed [15:0] dechirp_real;
  logic signed [15:0] dechirp_imag;
  logic signed [15:0] chirp_real;
  logic signed [15:0] chirp_imag;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [15:0] dechirped_real;
  logic signed [15:0] dechirped_imag;

  always_ff @(posedge clk) begin
    rate_held <= rate;
    phase <= rate_held * triangle;
  end

  brx_acq_phasor u_chirp (
    .angle     (phase[15:7]),
    .real_part (dechirp_real),
    .imag_part (dechirp_imag)
  );

  always_ff @(posedge clk) begin
    chirp_real <= dechirp_real;
    chirp_imag <= dechirp_imag;
    sample_real <= snapshot_data[31:16];
    sample_imag <= snapshot_data[15:0];
  end

  brx_acq_rotator #(.INPUT_BITS(16)) u_dechirp (
    .clk              (clk),
    .in_real          (sample_real),
    .in_imag          (sample_imag),
    .coefficient_real (chirp_real),
    .coefficient_imag (chirp_imag),
    .out_real         (dechirped_real),
    .out_imag         (dechirped_imag)
  );

  // group capture
  logic signed [15:0] source_real;
  logic signed [15:0] source_imag;
  logic signed [15:0] capture_real [3];
  logic signed [15:0] capture_imag [3];
  logic signed [15:0] hold_real [4];
  logic signed [15:0] hold_imag [4];
  logic [1:0]         output_index;

  assign source_real = source_snapshot ? dechirped_real : read_data[31:16];
  assign source_imag = source_snapshot ? dechirped_imag : read_data[15:0];

  always_ff @(posedge clk) begin
    if (input_valid && !input_last) begin
      capture_real[input_index] <= source_real;
      capture_imag[input_index] <= source_imag;
    end
    if (input_valid && input_last) begin
      hold_real[0] <= capture_real[0];
      hold_imag[0] <= capture_imag[0];
      hold_real[1] <= capture_real[1];
      hold_imag[1] <= capture_imag[1];
      hold_real[2] <= capture_real[2];
      hold_imag[2] <= capture_imag[2];
      hold_real[3] <= source_real;
      hold_imag[3] <= source_imag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) output_index <= 2'd0;
    else if (input_valid && input_last) output_index <= 2'd0;
    else output_index <= output_index + 2'd1;
  end

  // butterfly
  logic signed [17:0] x0_real;
  logic signed [17:0] x1_real;
  logic signed [17:0] x2_real;
  logic signed [17:0] x3_real;
  logic signed [17:0] x0_imag;
  logic signed [17:0] x1_imag;
  logic signed [17:0] x2_imag;
  logic signed [17:0] x3_imag;
  logic signed [17:0] sum_real;
  logic signed [17:0] sum_imag;
  logic signed [16:0] butterfly_real;
  logic signed [16:0] butterfly_imag;

  assign x0_real = 18'(hold_real[0]);
  assign x1_real = 18'(hold_real[1]);
  assign x2_real = 18'(hold_real[2]);
  assign x3_real = 18'(hold_real[3]);
  assign x0_imag = 18'(hold_imag[0]);
  assign x1_imag = 18'(hold_imag[1]);
  assign x2_imag = 18'(hold_imag[2]);
  assign x3_imag = 18'(hold_imag[3]);

  always_comb begin
    // the radix-2 pair is held in places 0 and 3
    if (radix2) begin
      if (output_index[0]) begin
        sum_real = x0_real - x3_real;
        sum_imag = x0_imag - x3_imag;
      end else begin
        sum_real = x0_real + x3_real;
        sum_imag = x0_imag + x3_imag;
      end
    end else begin
      case (output_index)
        2'd0: begin
          sum_real = x0_real + x1_real + x2_real + x3_real;
          sum_imag = x0_imag + x1_imag + x2_imag + x3_imag;
        end
        2'd1: begin
          sum_real = x0_real + x1_imag - x2_real - x3_imag;
          sum_imag = x0_imag - x1_real - x2_imag + x3_real;
        end
        2'd2: begin
          sum_real = x0_real - x1_real + x2_real - x3_real;
          sum_imag = x0_imag - x1_imag + x2_imag - x3_imag;
        end
        default: begin
          sum_real = x0_real - x1_imag - x2_real + x3_imag;
          sum_imag = x0_imag + x1_real - x2_imag - x3_real;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (radix2) begin
      butterfly_real <= 17'((sum_real + 18'sd1) >>> 1);
      butterfly_imag <= 17'((sum_imag + 18'sd1) >>> 1);
    end else begin
      butterfly_real <= 17'((sum_real + 18'sd2) >>> 2);
      butterfly_imag <= 17'((sum_imag + 18'sd2) >>> 2);
    end
  end

  // twiddle, or two plain stages in the radix-2 pass
  logic signed [15:0] rotated_real;
  logic signed [15:0] rotated_imag;
  logic signed [16:0] delayed_real;
  logic signed [16:0] delayed_imag;
  logic signed [15:0] bypass_real;
  logic signed [15:0] bypass_imag;

  brx_acq_rotator #(.INPUT_BITS(17)) u_twiddle (
    .clk              (clk),
    .in_real          (butterfly_real),
    .in_imag          (butterfly_imag),
    .coefficient_real (twiddle_real),
    .coefficient_imag (twiddle_imag),
    .out_real         (rotated_real),
    .out_imag         (rotated_imag)
  );

  always_ff @(posedge clk) begin
    delayed_real <= butterfly_real;
    delayed_imag <= butterfly_imag;
    bypass_real <= (delayed_real > 17'sd32767) ? 16'sd32767 : delayed_real[15:0];
    bypass_imag <= (delayed_imag > 17'sd32767) ? 16'sd32767 : delayed_imag[15:0];
  end

  // work RAM
  logic [31:0] write_data;

  assign write_data = radix2 ? {bypass_real, bypass_imag} : {rotated_real, rotated_imag};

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
