module brx_acq_sequencer #(
  parameter int PIPES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [15:0]        rate_step,
  output logic               busy,
  output logic               finish,
  output logic [PIPES-1:0]   pipe_active,
  output logic [PIPES-1:0][15:0] pipe_rate,

  // snapshot reads and the dechirp phase
  output logic               snapshot_read,
  output logic [8:0]         snapshot_address,
  output logic               chirp_advance,

  // pipes
  output logic               source_snapshot,
  output logic               radix2,
  output logic               group_load,
  output logic [14:0]        twiddle_real,
  output logic [16:0]        twiddle_real_triple,
  output logic               twiddle_real_negative,
  output logic [14:0]        twiddle_imag,
  output logic [16:0]        twiddle_imag_triple,
  output logic               twiddle_imag_negative,
  output logic [PIPES-1:0]   ram_read_enable,
  output logic [8:0]         ram_read_address,
  output logic               ram_write_enable,
  output logic [8:0]         ram_write_address,

  // peak search
  output logic               stream_read,
  output logic               stream_write,
  output logic               stream_candidate,
  output logic [8:0]         stream_bin,
  output logic [5:0]         stream_row,
  output logic [1:0]         stream_pipe
);

  localparam int HYPOTHESES = 32;
  localparam int ROUNDS = (HYPOTHESES + PIPES - 1) / PIPES;
  localparam int LAST_ROWS = HYPOTHESES - (ROUNDS - 1) * PIPES;

  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_PASS   = 2'd1;
  localparam logic [1:0] PHASE_STREAM = 2'd2;

  function automatic logic [8:0] pass_address(input logic [2:0] pass, input logic [8:0] count);
    case (pass)
      3'd0: pass_address = {count[1:0], count[8:2]};
      3'd1: pass_address = {count[8:7], count[1:0], count[6:2]};
      3'd2: pass_address = {count[8:5], count[1:0], count[4:2]};
      3'd3: pass_address = {count[8:3], count[1:0], count[2]};
      default: pass_address = count;
    endcase
  endfunction

  logic [1:0]  phase;
  logic [2:0]  pass;
  logic [5:0]  round_base;
  logic        last_round;
  logic [1:0]  stream_index;
  logic        flush;
  logic [9:0]  step;
  logic [9:0]  last_step;
  logic [3:0]  source_latency;
  logic [3:0]  write_latency;
  logic [5:0]  row;
  logic [1:0]  round_rows;
  logic [15:0] step_held;
  logic [15:0] round_rate;

  assign last_round = (round_base == 6'(PIPES * (ROUNDS - 1)));
  assign round_rows = last_round ? 2'(LAST_ROWS) : 2'(PIPES);
  assign row = round_base + 6'(stream_index);

  assign source_latency = (pass == 3'd0) ? 4'd5 : 4'd2;
  assign write_latency = source_latency + ((pass == 3'd4) ? 4'd5 : 4'd7);

  always_comb begin
    if (phase == PHASE_PASS) last_step = 10'd511 + 10'(write_latency);
    else if (flush) last_step = 10'd519;
    else last_step = 10'd517;
  end

  // phase control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      pass <= 3'd0;
      round_base <= 6'd0;
      stream_index <= 2'd0;
      flush <= 1'b0;
      step <= 10'd0;
      finish <= 1'b0;
      step_held <= 16'd0;
      round_rate <= 16'd0;
    end else begin
      finish <= 1'b0;
      if (start) begin
        phase <= PHASE_PASS;
        pass <= 3'd0;
        round_base <= 6'd0;
        stream_index <= 2'd0;
        flush <= 1'b0;
        step <= 10'd0;
        step_held <= rate_step;
        round_rate <= 16'd0 - (rate_step << 4);
      end else if (phase != PHASE_IDLE) begin
        if (step != last_step) begin
          step <= step + 10'd1;
        end else begin
          step <= 10'd0;
          if (phase == PHASE_PASS) begin
            if (pass == 3'd4) begin
              phase <= PHASE_STREAM;
              stream_index <= 2'd0;
            end else begin
              pass <= pass + 3'd1;
            end
          end else if (flush) begin
            phase <= PHASE_IDLE;
            flush <= 1'b0;
            finish <= 1'b1;
          end else if (stream_index != round_rows - 2'd1) begin
            stream_index <= stream_index + 2'd1;
          end else if (last_round) begin
            flush <= 1'b1;
          end else begin
            phase <= PHASE_PASS;
            pass <= 3'd0;
            round_base <= round_base + 6'(PIPES);
            round_rate <= round_rate + 16'(PIPES) * step_held;
          end
        end
      end
    end
  end

  assign busy = (phase != PHASE_IDLE);

  // rate of pipe p is (h - 16) * step with h = round_base + p
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      pipe_rate[p] = round_rate + 16'(p) * step_held;
    end
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      pipe_active[p] = busy && !flush && (round_base + 6'(p) < 6'(HYPOTHESES));
    end
  end

  // pass counters
  logic [9:0] next_input_count;
  logic       next_input_last;
  logic [9:0] twiddle_count;
  logic [9:0] write_count;
  logic       in_pass;

  assign in_pass = (phase == PHASE_PASS);
  assign next_input_count = step + 10'd1 - 10'(source_latency);
  assign next_input_last = radix2 ? next_input_count[0] : (next_input_count[1:0] == 2'd3);
  assign twiddle_count = step - 10'(source_latency) - 10'd2;
  assign write_count = step - 10'(write_latency);

  assign source_snapshot = (pass == 3'd0);
  assign radix2 = (pass == 3'd4);

  assign snapshot_read = in_pass && (pass == 3'd0) && !step[9];
  assign snapshot_address = pass_address(3'd0, step[8:0]);

  // the last input of a group loads the butterfly; the strobe is registered
  // from the next step, which is never an input across a pass boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) group_load <= 1'b0;
    else group_load <= in_pass && !next_input_count[9] && next_input_last;
  end

  assign ram_write_enable = in_pass && !write_count[9];
  assign ram_write_address = pass_address(pass, write_count[8:0]);

  // the dechirp phase of a read is needed two cycles after it
  logic [1:0] read_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_delay <= 2'b00;
    else read_delay <= {read_delay[0], snapshot_read};
  end

  assign chirp_advance = read_delay[1];

  // twiddle angle j * (i << 2s), with i << 2s taken from the group count,
  // which runs two cycles ahead for the step and angle registers
  logic [6:0] twiddle_step;
  logic [1:0] twiddle_digit;
  logic [8:0] twiddle_angle;
  logic [8:0] twiddle_angle_held;

  always_ff @(posedge clk) begin
    twiddle_step <= twiddle_count[8:2] << (2 * pass);
    twiddle_digit <= twiddle_count[1:0];
  end

  logic [14:0] phasor_real;
  logic [14:0] phasor_imag;
  logic        phasor_real_negative;
  logic        phasor_imag_negative;

  assign twiddle_angle = (twiddle_digit[0] ? 9'(twiddle_step) : 9'd0)
                       + (twiddle_digit[1] ? {1'b0, twiddle_step, 1'b0} : 9'd0);

  always_ff @(posedge clk) begin
    twiddle_angle_held <= twiddle_angle;
  end

  brx_acq_phasor u_twiddle (
    .angle          (twiddle_angle_held),
    .real_magnitude (phasor_real),
    .real_negative  (phasor_real_negative),
    .imag_magnitude (phasor_imag),
    .imag_negative  (phasor_imag_negative)
  );

  // the pipes take the twiddle as multiplicand, with its triple for the radix-8 digits
  always_ff @(posedge clk) begin
    twiddle_real <= phasor_real;
    twiddle_real_triple <= {1'b0, phasor_real, 1'b0} + {2'b00, phasor_real};
    twiddle_imag <= phasor_imag;
    twiddle_imag_triple <= {1'b0, phasor_imag, 1'b0} + {2'b00, phasor_imag};
  end

  // the signs leave a cycle ahead of the magnitudes, because every pipe
  // registers its own copy of them
  assign twiddle_real_negative = phasor_real_negative;
  assign twiddle_imag_negative = phasor_imag_negative;

  // row streams
  logic in_stream;
  logic [8:0] bin;

  assign in_stream = (phase == PHASE_STREAM);
  assign bin = step[8:0] - 9'd1;

  assign stream_read = in_stream && (step <= 10'd513);
  assign stream_write = in_stream && !flush && (step >= 10'd1) && (step <= 10'd512);
  assign stream_candidate = stream_read && (step >= 10'd2) && (stream_row != 6'd0);
  assign stream_bin = bin;
  assign stream_row = flush ? 6'd32 : row;
  assign stream_pipe = stream_index;

  assign ram_read_address = in_stream ? {bin[1:0], bin[3:2], bin[5:4], bin[7:6], bin[8]} : pass_address(pass, step[8:0]);

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      if (in_pass) ram_read_enable[p] = (pass != 3'd0) && !step[9];
      else ram_read_enable[p] = in_stream && !flush && (stream_index == 2'(p)) && (step <= 10'd513);
    end
  end

endmodule
