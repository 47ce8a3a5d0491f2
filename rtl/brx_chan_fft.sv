module brx_chan_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  // pass sequence: 64 reads, then wait for the last write of the pass
  logic       active;
  logic [2:0] pass;
  logic [6:0] step;
  logic [4:0] butterfly;
  logic       reading;

  assign butterfly = step[5:1];
  assign reading = active & ~step[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass <= '0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        pass <= '0;
        step <= '0;
      end else if (active) begin
        if (step == 7'd69) begin
          step <= '0;
          pass <= pass + 3'd1;
          if (pass == 3'd5) begin
            active <= 1'b0;
            done <= 1'b1;
          end
        end else begin
          step <= step + 7'd1;
        end
      end
    end
  end

  // pass s reads half s mod 2 and writes the other half
  assign read_enable = reading;
  assign read_address = {1'b0, pass[0], step[0], butterfly};

  // twiddle exponent e = j with the low s bits cleared
  logic [4:0] exponent;
  logic [5:0] stride;
  logic [5:0] low_mask;

  always_comb begin
    case (pass)
      3'd0: stride = 6'd1;
      3'd1: stride = 6'd2;
      3'd2: stride = 6'd4;
      3'd3: stride = 6'd8;
      3'd4: stride = 6'd16;
      default: stride = 6'd32;
    endcase
  end

  assign low_mask = stride - 6'd1;
  assign exponent = butterfly & ~low_mask[4:0];

  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;

  brx_chan_twiddles u_twiddles (
    .exponent     (exponent),
    .twiddle_real (twiddle_real),
    .twiddle_imag (twiddle_imag)
  );

  // control pipeline, cycle of the read of a is 0
  logic       issue_a;
  logic [2:0] a_request;
  logic [3:0] b_request;
  logic [6:0] target;
  logic [6:0] target_1;
  logic [6:0] target_2;
  logic [6:0] target_3;
  logic [6:0] target_4;
  logic [5:0] offset_1;
  logic [5:0] offset_2;
  logic [5:0] offset_3;
  logic [5:0] offset_4;
  logic       destination_1;
  logic       destination_2;
  logic       destination_3;
  logic       destination_4;
  logic [15:0] twiddle_real_1;
  logic [15:0] twiddle_imag_1;
  logic [15:0] twiddle_real_2;
  logic [15:0] twiddle_imag_2;

  assign issue_a = reading & ~step[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_request <= '0;
      b_request <= '0;
    end else begin
      a_request <= {a_request[1:0], issue_a};
      b_request <= {b_request[2:0], a_request[0]};
    end
  end

  logic write_first;
  logic write_second;

  // a_request[1]: a is at the RAM output; b_request[1]: b is, so the butterfly starts;
  // b_request[3] is its product stage and the first write follows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_first <= 1'b0;
      write_second <= 1'b0;
    end else begin
      write_first <= b_request[3];
      write_second <= write_first;
    end
  end

  logic gated_clk;

  brx_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | (|a_request) | (|b_request) | write_first | write_second),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign target = {2'b00, butterfly} + {2'b00, exponent};

  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [16:0] sum_real_2;
  logic signed [16:0] sum_imag_2;
  logic signed [32:0] product_rr;
  logic signed [32:0] product_ii;
  logic signed [32:0] product_ri;
  logic signed [32:0] product_ir;
  logic signed [33:0] rotated_real;
  logic signed [33:0] rotated_imag;
  logic signed [18:0] scaled_real;
  logic signed [18:0] scaled_imag;
  logic [15:0] upper_real;
  logic [15:0] upper_imag;
  logic [15:0] lower_real;
  logic [15:0] lower_imag;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // a butterfly enters every second cycle, so each stage register is loaded
  // in the one cycle in which the stage before still holds the same butterfly
  always_ff @(posedge gated_clk) begin
    if (issue_a) begin
      target_1 <= target;
      offset_1 <= stride;
      destination_1 <= ~pass[0];
      twiddle_real_1 <= twiddle_real;
      twiddle_imag_1 <= twiddle_imag;
    end

    if (a_request[1]) begin
      a_real <= read_data[31:16];
      a_imag <= read_data[15:0];
      target_2 <= target_1;
      offset_2 <= offset_1;
      destination_2 <= destination_1;
      twiddle_real_2 <= twiddle_real_1;
      twiddle_imag_2 <= twiddle_imag_1;
    end

    // sum and difference
    if (b_request[1]) begin
      sum_real <= a_real + $signed(read_data[31:16]);
      sum_imag <= a_imag + $signed(read_data[15:0]);
      difference_real <= a_real - $signed(read_data[31:16]);
      difference_imag <= a_imag - $signed(read_data[15:0]);
      target_3 <= target_2;
      offset_3 <= offset_2;
      destination_3 <= destination_2;
    end

    // products
    if (b_request[2]) begin
      product_rr <= difference_real * $signed(twiddle_real_2);
      product_ii <= difference_imag * $signed(twiddle_imag_2);
      product_ri <= difference_real * $signed(twiddle_imag_2);
      product_ir <= difference_imag * $signed(twiddle_real_2);
      sum_real_2 <= sum_real;
      sum_imag_2 <= sum_imag;
    end

    // round, scale by one half and saturate
    if (b_request[3]) begin
      upper_real <= 16'((sum_real_2 + 17'sd1) >>> 1);
      upper_imag <= 16'((sum_imag_2 + 17'sd1) >>> 1);
      lower_real <= saturate(scaled_real);
      lower_imag <= saturate(scaled_imag);
      target_4 <= target_3;
      offset_4 <= offset_3;
      destination_4 <= destination_3;
    end
  end

  assign rotated_real = product_rr - product_ii + 34'sd16384;
  assign rotated_imag = product_ri + product_ir + 34'sd16384;
  assign scaled_real = rotated_real[33:15];
  assign scaled_imag = rotated_imag[33:15];

  // writes of y(j + e) and y(j + e + S) on two cycles
  always_comb begin
    write_enable = write_first | write_second;
    if (write_second) begin
      write_address = {1'b0, destination_4, 6'(target_4 + {1'b0, offset_4})};
      write_data = {lower_real, lower_imag};
    end else begin
      write_address = {1'b0, destination_4, target_4[5:0]};
      write_data = {upper_real, upper_imag};
    end
  end

endmodule
