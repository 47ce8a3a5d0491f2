module brx_chan_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  output logic        active,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        operand_load,
  output logic        operand_turn,
  output logic [16:0] difference_real,
  output logic [16:0] difference_imag,
  output logic [15:0] twiddle_0,
  output logic [15:0] twiddle_1,
  output logic        accumulate_real,
  output logic        accumulate_imag,
  output logic        write_enable,
  output logic        write_lower,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  // pass sequence: 64 reads, then wait for the last write of the pass
  logic [2:0] pass;
  logic [6:0] step;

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
        if (step == 7'd70) begin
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
  assign read_enable = active & ~step[6];
  assign read_address = {1'b0, pass[0], step[0], step[5:1]};

  // butterfly events, counted from the read of b in cycle 1:
  // a at the RAM output (2), operands and sum write (3), turn (4),
  // partial products (4, 5), real part (6), imaginary part (7), difference write (8)
  logic [6:0] event_chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_chain <= '0;
    end else begin
      event_chain <= {event_chain[5:0], read_enable & step[0]};
    end
  end

  assign operand_load = event_chain[1];
  assign operand_turn = event_chain[2];
  assign accumulate_real = event_chain[4];
  assign accumulate_imag = event_chain[5];
  assign write_lower = event_chain[6];
  assign write_enable = event_chain[1] | event_chain[6];

  // stride and the butterfly of each stage, from the step
  logic [4:0] low_mask;
  logic [5:0] stride;
  logic [4:0] twiddle_butterfly;
  logic [4:0] write_butterfly;
  logic [4:0] twiddle_exponent;
  logic [4:0] write_exponent;
  logic [5:0] target;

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

  assign low_mask = 5'(stride - 6'd1);
  assign twiddle_butterfly = 5'(step[6:1] - (step[0] ? 6'd1 : 6'd2));
  assign write_butterfly = 5'(step[6:1] - (step[0] ? 6'd1 : 6'd4));
  assign twiddle_exponent = twiddle_butterfly & ~low_mask;
  assign write_exponent = write_butterfly & ~low_mask;
  assign target = {1'b0, write_butterfly} + {1'b0, write_exponent};

  assign write_address = {1'b0, ~pass[0], 6'(target + (write_lower ? stride : 6'd0))};

  // operands: (a - b) times W on two cycles, real part as dr Wr + di (-Wi),
  // imaginary part as dr Wi + di Wr
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;
  logic        a_clk;
  logic [15:0] a_real;
  logic [15:0] a_imag;

  brx_chan_twiddles u_twiddles (
    .exponent     (twiddle_exponent),
    .twiddle_real (twiddle_real),
    .twiddle_imag (twiddle_imag)
  );

  assign twiddle_0 = step[0] ? twiddle_real : twiddle_imag;
  assign twiddle_1 = step[0] ? -twiddle_imag : twiddle_real;

  brx_clock_gate u_gate (
    .clk         (clk),
    .enable      (event_chain[0]),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_real <= read_data[31:16];
    a_imag <= read_data[15:0];
  end

  assign difference_real = 17'($signed(a_real)) - 17'($signed(read_data[31:16]));
  assign difference_imag = 17'($signed(a_imag)) - 17'($signed(read_data[15:0]));

  // sum (a + b + 1) / 2, written while b is at the RAM output; the difference write
  // comes on the other parity of cycles
  logic [17:0] sum_real;
  logic [17:0] sum_imag;

  assign sum_real = 18'($signed(a_real)) + 18'($signed(read_data[31:16])) + 18'd1;
  assign sum_imag = 18'($signed(a_imag)) + 18'($signed(read_data[15:0])) + 18'd1;
  assign write_data = {sum_real[16:1], sum_imag[16:1]};

endmodule
