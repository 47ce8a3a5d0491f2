module brx_chan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        group_valid,
  input  logic [31:0] group_data,
  input  logic        group_frame_start,
  input  logic        stream_aligned,
  input  logic [31:0] time_frame,
  output logic        chan_valid,
  output logic [5:0]  chan_index,
  output logic [31:0] chan_sample,
  output logic [23:0] chan_energy,
  output logic [31:0] chan_frame,
  output logic        chan_break
);

  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_BANK   = 2'd1;
  localparam logic [1:0] PHASE_FFT    = 2'd2;
  localparam logic [1:0] PHASE_OUTPUT = 2'd3;

  // group intake
  logic        aligned_delayed;
  logic        alignment_lost;
  logic        running;
  logic        dirty;
  logic        cleared;
  logic        start_take;
  logic        run_take;
  logic        take;
  logic [8:0]  group_count;
  logic [8:0]  group_index;
  logic        frame_done;
  logic [31:0] receive_frame;
  logic [31:0] process_frame;
  logic        restart;

  assign alignment_lost = aligned_delayed & ~stream_aligned;
  assign start_take = group_valid & stream_aligned & group_frame_start & ~running & cleared;
  assign run_take = group_valid & stream_aligned & running;
  assign take = start_take | run_take;
  assign group_index = start_take ? 9'd0 : group_count;
  assign frame_done = run_take & (group_count == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_delayed <= 1'b0;
      running <= 1'b0;
      dirty <= 1'b0;
      group_count <= '0;
      receive_frame <= '0;
      process_frame <= '0;
    end else begin
      aligned_delayed <= stream_aligned;
      if (alignment_lost) begin
        running <= 1'b0;
      end else if (start_take) begin
        running <= 1'b1;
      end
      if (take) begin
        dirty <= 1'b1;
        group_count <= group_index + 9'd1;
      end else if (restart) begin
        dirty <= 1'b0;
      end
      if (take && group_index == 9'd0) begin
        receive_frame <= time_frame;
      end
      if (frame_done) begin
        process_frame <= receive_frame;
      end
    end
  end

  // mixer and decimator; the clear waits while the bank phase runs, since the
  // bank starts only on the write of the frame's last decimated sample, which
  // can still be in the decimator when alignment is lost after the frame's
  // last group
  logic        sample_valid;
  logic        decimator_clear;
  logic [31:0] sample_data;

  brx_chan_cic u_cic (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (decimator_clear),
    .take         (take),
    .group_data   (group_data),
    .group_odd    (group_index[0]),
    .group_last   (group_index[3:0] == 4'd15),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  // frame processing phases
  logic [1:0] phase;

  assign decimator_clear = ~running & ~start_take & (phase != PHASE_BANK);
  logic       bank_done;
  logic       fft_done;
  logic       output_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (frame_done) begin
            phase <= PHASE_BANK;
          end
        end
        PHASE_BANK: begin
          if (bank_done) begin
            phase <= PHASE_FFT;
          end
        end
        PHASE_FFT: begin
          if (fft_done) begin
            phase <= PHASE_OUTPUT;
          end
        end
        default: begin
          if (output_done) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    assert (!(frame_done && phase != PHASE_IDLE))
      else $error("brx_chan: frame ended while the previous frame was in process");
    assert (!(group_valid && stream_aligned && group_frame_start && !running && !cleared))
      else $error("brx_chan: frame start skipped during the clear");
  end

  // clear after reset and after each loss of alignment
  logic       clear_delay_pending;
  logic       clear_energy_pending;
  logic       energy_clearing;
  logic [5:0] energy_clear_index;

  // the delay line restarts in one cycle, outside the bank phase; the energy
  // clear takes 64 cycles in the idle phase
  assign restart = clear_delay_pending & (phase != PHASE_BANK);
  assign cleared = ~clear_delay_pending & ~clear_energy_pending & ~energy_clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_delay_pending <= 1'b1;
      clear_energy_pending <= 1'b1;
      energy_clearing <= 1'b0;
      energy_clear_index <= '0;
    end else begin
      if (alignment_lost && dirty) begin
        clear_delay_pending <= 1'b1;
      end else if (restart) begin
        clear_delay_pending <= 1'b0;
      end

      if (alignment_lost && dirty) begin
        clear_energy_pending <= 1'b1;
      end else if (clear_energy_pending && phase == PHASE_IDLE && !energy_clearing) begin
        clear_energy_pending <= 1'b0;
        energy_clearing <= 1'b1;
        energy_clear_index <= '0;
      end

      if (energy_clearing) begin
        energy_clear_index <= energy_clear_index + 6'd1;
        if (energy_clear_index == 6'd63) begin
          energy_clearing <= 1'b0;
        end
      end
    end
  end

  // breaks in stream order, after the last complete frame has left; a second
  // loss of alignment can come while the first break still waits, so they are counted
  logic [1:0] breaks_pending;
  logic       break_now;

  assign break_now = (breaks_pending != 2'd0) & (phase == PHASE_IDLE) & ~chan_break;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      breaks_pending <= '0;
      chan_break <= 1'b0;
    end else begin
      chan_break <= break_now;
      if (alignment_lost && !break_now && breaks_pending != 2'd3) begin
        breaks_pending <= breaks_pending + 2'd1;
      end else if (break_now && !alignment_lost) begin
        breaks_pending <= breaks_pending - 2'd1;
      end
    end
  end

  // polyphase bank
  logic        bank_load;
  logic [31:0] bank_data;
  logic [15:0] coefficient;
  logic        bank_accumulate;
  logic        bank_first;
  logic        branch_valid;
  logic [5:0]  branch_index;

  brx_chan_bank u_bank (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .restart          (restart),
    .operand_load     (bank_load),
    .operand_data     (bank_data),
    .coefficient      (coefficient),
    .accumulate       (bank_accumulate),
    .accumulate_first (bank_first),
    .branch_valid     (branch_valid),
    .branch_index     (branch_index),
    .bank_done        (bank_done)
  );

  // FFT
  logic        fft_active;
  logic        fft_read_enable;
  logic [7:0]  fft_read_address;
  logic        fft_load;
  logic        fft_turn;
  logic [16:0] fft_difference_real;
  logic [16:0] fft_difference_imag;
  logic [15:0] fft_twiddle_0;
  logic [15:0] fft_twiddle_1;
  logic        fft_accumulate_real;
  logic        fft_accumulate_imag;
  logic        fft_write_enable;
  logic        fft_write_lower;
  logic [7:0]  fft_write_address;
  logic [31:0] fft_write_data;
  logic [31:0] buffer_read_data;

  brx_chan_fft u_fft (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (bank_done),
    .done              (fft_done),
    .active            (fft_active),
    .read_enable       (fft_read_enable),
    .read_address      (fft_read_address),
    .read_data         (buffer_read_data),
    .operand_load      (fft_load),
    .operand_turn      (fft_turn),
    .difference_real   (fft_difference_real),
    .difference_imag   (fft_difference_imag),
    .twiddle_0         (fft_twiddle_0),
    .twiddle_1         (fft_twiddle_1),
    .accumulate_real   (fft_accumulate_real),
    .accumulate_imag   (fft_accumulate_imag),
    .write_enable      (fft_write_enable),
    .write_lower       (fft_write_lower),
    .write_address     (fft_write_address),
    .write_data        (fft_write_data)
  );

  // output: channel sample from address c, then its energy from 128 + c
  logic       output_reading;
  logic [6:0] output_step;
  logic [5:0] output_request;
  logic       output_odd_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_reading <= 1'b0;
      output_step <= '0;
      output_request <= '0;
      output_odd_channel <= 1'b0;
    end else begin
      if (fft_done) begin
        output_reading <= 1'b1;
        output_step <= '0;
      end else if (output_reading) begin
        output_step <= output_step + 7'd1;
        if (output_step == 7'd127) begin
          output_reading <= 1'b0;
        end
      end
      output_request <= {output_request[4:0], output_reading & ~output_step[0]};
      if (fft_done) begin
        output_odd_channel <= 1'b0;
      end else if (output_request[1]) begin
        output_odd_channel <= ~output_odd_channel;
      end
    end
  end

  // parity of the frame
  logic [15:0] sample_real;
  logic [15:0] sample_imag;
  logic        negate_sample;

  function automatic logic [15:0] negate(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7FFF;
    end
    return 16'(-$signed(value));
  endfunction

  assign negate_sample = process_frame[0] & output_odd_channel;
  assign sample_real = negate_sample ? negate(buffer_read_data[31:16]) : buffer_read_data[31:16];
  assign sample_imag = negate_sample ? negate(buffer_read_data[15:0]) : buffer_read_data[15:0];

  // shared multipliers: bank taps, FFT twiddle products on two cycles per
  // butterfly, and the two squares of the energy
  logic               multiplicand_load;
  logic               multiplier_load;
  logic signed [16:0] multiplicand_0;
  logic signed [16:0] multiplicand_1;
  logic signed [15:0] multiplier_0;
  logic signed [15:0] multiplier_1;
  logic [15:0]        partial_ll_0;
  logic [15:0]        partial_ll_1;
  logic signed [16:0] partial_lh_0;
  logic signed [16:0] partial_lh_1;
  logic signed [17:0] partial_hl_0;
  logic signed [17:0] partial_hl_1;
  logic signed [16:0] partial_hh_0;
  logic signed [16:0] partial_hh_1;
  logic signed [31:0] product_0;
  logic signed [31:0] product_1;
  logic [31:0]        accumulator_0;
  logic [31:0]        accumulator_1;
  logic [31:0]        base_0;
  logic [31:0]        base_1;
  logic               accumulate_0;
  logic               accumulate_1;
  logic               energy_load;
  logic               energy_sum;
  logic               multiplicand_clk;
  logic               multiplier_clk;
  logic               accumulator_0_clk;
  logic               accumulator_1_clk;

  assign energy_load = output_request[1];
  assign energy_sum = output_request[4];
  assign multiplicand_load = bank_load | fft_load | energy_load;
  assign multiplier_load = multiplicand_load | fft_turn;
  assign accumulate_0 = bank_accumulate | fft_accumulate_real | energy_sum;
  assign accumulate_1 = bank_accumulate | fft_accumulate_imag;

  brx_clock_gate u_multiplicand_gate (
    .clk         (clk),
    .enable      (multiplicand_load),
    .test_enable (scan_en),
    .gated_clk   (multiplicand_clk)
  );

  brx_clock_gate u_multiplier_gate (
    .clk         (clk),
    .enable      (multiplier_load),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  brx_clock_gate u_accumulator_0_gate (
    .clk         (clk),
    .enable      (accumulate_0),
    .test_enable (scan_en),
    .gated_clk   (accumulator_0_clk)
  );

  brx_clock_gate u_accumulator_1_gate (
    .clk         (clk),
    .enable      (accumulate_1),
    .test_enable (scan_en),
    .gated_clk   (accumulator_1_clk)
  );

  always_ff @(posedge multiplicand_clk) begin
    if (bank_load) begin
      multiplicand_0 <= 17'($signed(bank_data[31:16]));
      multiplicand_1 <= 17'($signed(bank_data[15:0]));
    end else if (fft_load) begin
      multiplicand_0 <= fft_difference_real;
      multiplicand_1 <= fft_difference_imag;
    end else begin
      multiplicand_0 <= 17'($signed(sample_real));
      multiplicand_1 <= 17'($signed(sample_imag));
    end
  end

  always_ff @(posedge multiplier_clk) begin
    if (bank_load) begin
      multiplier_0 <= coefficient;
      multiplier_1 <= coefficient;
    end else if (fft_load || fft_turn) begin
      multiplier_0 <= fft_twiddle_0;
      multiplier_1 <= fft_twiddle_1;
    end else begin
      multiplier_0 <= sample_real;
      multiplier_1 <= sample_imag;
    end
  end

  // each multiply takes two cycles: the four byte products (low bytes unsigned),
  // then their sum, modulo 2^32 like a single product
  always_ff @(posedge clk) begin
    partial_ll_0 <= multiplicand_0[7:0] * multiplier_0[7:0];
    partial_ll_1 <= multiplicand_1[7:0] * multiplier_1[7:0];
    partial_lh_0 <= $signed({1'b0, multiplicand_0[7:0]}) * $signed(multiplier_0[15:8]);
    partial_lh_1 <= $signed({1'b0, multiplicand_1[7:0]}) * $signed(multiplier_1[15:8]);
    partial_hl_0 <= $signed(multiplicand_0[16:8]) * $signed({1'b0, multiplier_0[7:0]});
    partial_hl_1 <= $signed(multiplicand_1[16:8]) * $signed({1'b0, multiplier_1[7:0]});
    partial_hh_0 <= $signed(multiplicand_0[16:8]) * $signed(multiplier_0[15:8]);
    partial_hh_1 <= $signed(multiplicand_1[16:8]) * $signed(multiplier_1[15:8]);
  end

  // the FFT's rounding constant rides on the second product
  always_ff @(posedge clk) begin
    product_0 <= 32'(partial_ll_0) + (32'(partial_lh_0) <<< 8) + (32'(partial_hl_0) <<< 8) + (32'(partial_hh_0) <<< 16);
    product_1 <= 32'(partial_ll_1) + (32'(partial_lh_1) <<< 8) + (32'(partial_hl_1) <<< 8) + (32'(partial_hh_1) <<< 16)
      + $signed({17'd0, fft_active, 14'd0});
  end

  // the bank's rounding constant is the start of each sum
  assign base_0 = bank_accumulate ? (bank_first ? 32'd4096 : accumulator_0) : product_1;
  assign base_1 = bank_accumulate ? (bank_first ? 32'd4096 : accumulator_1) : product_0;

  always_ff @(posedge accumulator_0_clk) begin
    accumulator_0 <= base_0 + product_0;
  end

  always_ff @(posedge accumulator_1_clk) begin
    accumulator_1 <= base_1 + product_1;
  end

  // round, scale and saturate: 2^-13 for the bank, 2^-15 for the FFT
  logic signed [18:0] scaled_0;
  logic signed [18:0] scaled_1;
  logic [31:0]        result;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign scaled_0 = fft_active ? 19'($signed(accumulator_0[31:15])) : accumulator_0[31:13];
  assign scaled_1 = fft_active ? 19'($signed(accumulator_1[31:15])) : accumulator_1[31:13];
  assign result = {saturate(scaled_0), saturate(scaled_1)};

  // energy; the sum of squares is unsigned and reaches 2^31 only for I = Q = -32768
  logic [23:0]        energy_read;
  logic [23:0]        energy_old;
  logic [31:0]        sample_held;
  logic [23:0]        power;
  logic signed [24:0] energy_step;

  assign power = accumulator_0[31] ? 24'hFFFFFF : accumulator_0[30:7];
  assign energy_step = ($signed({1'b0, power}) - $signed({1'b0, energy_old})) >>> 3;

  // the squares are summed after the next channel's energy is read, so the
  // energy and the sample wait one more stage
  always_ff @(posedge clk) begin
    if (output_request[2]) begin
      energy_read <= buffer_read_data[23:0];
    end
    if (output_request[3]) begin
      sample_held <= {multiplicand_0[15:0], multiplicand_1[15:0]};
    end
    if (output_request[4]) begin
      energy_old <= energy_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_valid <= 1'b0;
      chan_index <= '0;
      chan_sample <= '0;
      chan_energy <= '0;
    end else begin
      chan_valid <= output_request[5];
      if (chan_valid) begin
        chan_index <= chan_index + 6'd1;
      end
      if (output_request[5]) begin
        chan_sample <= sample_held;
        chan_energy <= energy_old + energy_step[23:0];
      end
    end
  end

  // every frame leaves all 64 channels, so the index wraps to 0 between frames
  assign chan_frame = process_frame;
  assign output_done = chan_valid & (chan_index == 6'd63);

  // FFT buffer
  logic        buffer_read_enable;
  logic [7:0]  buffer_read_address;
  logic        buffer_write_enable;
  logic [7:0]  buffer_write_address;
  logic [31:0] buffer_write_data;

  always_comb begin
    if (output_reading) begin
      buffer_read_enable = 1'b1;
      buffer_read_address = {output_step[0], 1'b0, output_step[6:1]};
    end else begin
      buffer_read_enable = fft_read_enable;
      buffer_read_address = fft_read_address;
    end

    if (branch_valid) begin
      buffer_write_enable = 1'b1;
      buffer_write_address = {2'b00, branch_index};
      buffer_write_data = result;
    end else if (chan_valid) begin
      buffer_write_enable = 1'b1;
      buffer_write_address = {2'b10, chan_index};
      buffer_write_data = {8'd0, chan_energy};
    end else if (energy_clearing) begin
      buffer_write_enable = 1'b1;
      buffer_write_address = {2'b10, energy_clear_index};
      buffer_write_data = '0;
    end else begin
      buffer_write_enable = fft_write_enable;
      buffer_write_address = fft_write_address;
      buffer_write_data = fft_write_lower ? result : fft_write_data;
    end
  end

  brx_sram_tp #(.WORDS(256), .BITS(32)) u_fft_buffer (
    .clk           (clk),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data)
  );

endmodule
