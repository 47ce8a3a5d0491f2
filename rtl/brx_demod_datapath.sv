module brx_demod_datapath (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     cfg_rate_step,
  input  logic [7:0]      cfg_sync_timeout,
  input  logic [3:0]      capture,
  input  logic [31:0]     chan_sample,
  input  logic [3:0]      clear,
  input  logic [16:0]     frame,
  input  logic [3:0][31:0] tag,
  input  logic [3:0][8:0] fft_bin,
  input  logic [3:0][4:0] hypothesis,
  input  logic [3:0][5:0] payload_bits,
  output logic            idle,
  output logic            processed,
  output logic [1:0]      processed_context,
  output logic            end_valid,
  output logic [1:0]      end_context,
  output logic            end_timeout,
  output logic [3:0]      gmsk,
  output logic            step_valid,
  input  logic            step_ready,
  output logic [1:0]      step_context,
  output logic [5:0]      step_index,
  output logic [3:0]      step_soft0,
  output logic [3:0]      step_soft1,
  output logic            step_last,
  output logic [5:0]      step_payload_bits
);

  localparam logic [15:0] SYNC_WORD = 16'hF948;
  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] CONFIRM = 2'd1;
  localparam logic [1:0] DATA = 2'd2;

  typedef enum logic [4:0] {
    IDLE,
    OFFSET,
    TRIANGLE,
    TRIANGLE_WAIT,
    RATE,
    RATE_WAIT,
    SLOPE,
    SLOPE_WAIT,
    LINEAR,
    LINEAR_WAIT,
    ROTATE,
    ROTATE_WAIT,
    DUMP,
    PRODUCT0,
    PRODUCT0_WAIT,
    PRODUCT1,
    PRODUCT1_WAIT,
    PRODUCT2,
    PRODUCT2_WAIT,
    PRODUCT3,
    PRODUCT3_WAIT,
    DECIDE
  } sequence_t;

  function automatic logic [3:0] level_shift(input logic [21:0] magnitude);
    level_shift = 4'd0;
    for (int position = 8; position < 22; position++) begin
      if (magnitude[position]) begin
        level_shift = 4'(position - 7);
      end
    end
  endfunction

  function automatic logic [9:0] saturate_symbol(input logic [20:0] value);
    if ($signed(value) > 21'sd511) begin
      saturate_symbol = 10'sd511;
    end else if ($signed(value) < -21'sd511) begin
      saturate_symbol = -10'sd511;
    end else begin
      saturate_symbol = value[9:0];
    end
  endfunction

  function automatic logic [20:0] magnitude21(input logic [20:0] value);
    magnitude21 = value[20] ? 21'd0 - value : value;
  endfunction

  function automatic logic mismatch_ok(input logic [15:0] bits, input logic [15:0] trusted);
    logic [15:0] wrong;
    wrong = (bits ^ SYNC_WORD) | ~trusted;
    mismatch_ok = ((wrong & (wrong - 16'd1)) == 16'd0);
  endfunction

  // context state
  logic [3:0]            pending;
  logic [3:0][31:0]      sample;
  logic [3:0][9:0]       count;
  logic [3:0][3:0][20:0] accumulator_real;
  logic [3:0][3:0][20:0] accumulator_imag;
  logic [3:0][3:0][9:0]  previous_real;
  logic [3:0][3:0][9:0]  previous_imag;
  logic [3:0][3:0][15:0] psk_bits;
  logic [3:0][3:0][15:0] gmsk_bits;
  logic [3:0][3:0][15:0] psk_trust;
  logic [3:0][3:0][15:0] gmsk_trust;
  logic [3:0][3:0]       symbol_shift;
  logic [3:0]            soft_shift;
  logic [3:0][1:0]       sync_state;
  logic [3:0][1:0]       first_phase;
  logic [3:0][1:0]       run;
  logic [3:0][1:0]       data_phase;
  logic [3:0][6:0]       symbols;
  logic [3:0][3:0]       held_soft;
  logic [3:0]            request_valid;
  logic [3:0][5:0]       request_index;
  logic [3:0][3:0]       request_soft0;
  logic [3:0][3:0]       request_soft1;
  logic [3:0]            request_last;

  // work registers of the sample in hand
  sequence_t   sequence_state;
  logic [1:0]  current;
  logic [16:0] offset;
  logic [15:0] triangle;
  logic [15:0] rate_product;
  logic [15:0] slope_phase;
  logic [15:0] phase;
  logic [9:0]  sample_count;
  logic [9:0]  symbol_real;
  logic [9:0]  symbol_imag;
  logic [9:0]  old_real;
  logic [9:0]  old_imag;
  logic [20:0] product_real;
  logic [20:0] product_imag;

  logic [1:0] timing;
  assign timing = offset[1:0];

  // lowest waiting context
  logic [1:0] next_context;

  always_comb begin
    next_context = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (pending[index]) begin
        next_context = 2'(index);
      end
    end
  end

  // serial multiplier operands
  logic        multiply_start;
  logic [20:0] multiplicand;
  logic [16:0] multiplier;
  logic [4:0]  multiply_length;
  logic        multiply_signed;
  logic        multiply_busy;
  logic [20:0] multiply_product;
  logic [5:0]  rate_index;

  assign rate_index = {1'b0, hypothesis[current]} - 6'd16;

  always_comb begin
    multiply_start = 1'b0;
    multiplicand = '0;
    multiplier = '0;
    multiply_length = 5'd0;
    multiply_signed = 1'b0;
    case (sequence_state)
      TRIANGLE: begin
        multiply_start = 1'b1;
        multiplicand = {4'd0, offset};
        multiplier = offset - 17'd1;
        multiply_length = 5'd17;
      end
      RATE: begin
        multiply_start = 1'b1;
        multiplicand = {5'd0, cfg_rate_step};
        multiplier = {1'b0, triangle};
        multiply_length = 5'd16;
      end
      SLOPE: begin
        multiply_start = 1'b1;
        multiplicand = {5'd0, rate_product};
        multiplier = {11'd0, rate_index};
        multiply_length = 5'd6;
        multiply_signed = 1'b1;
      end
      LINEAR: begin
        multiply_start = 1'b1;
        multiplicand = {12'd0, fft_bin[current]};
        multiplier = {8'd0, offset[8:0]};
        multiply_length = 5'd9;
      end
      PRODUCT0: begin
        multiply_start = 1'b1;
        multiplicand = 21'(signed'(symbol_real));
        multiplier = {7'd0, old_real};
        multiply_length = 5'd10;
        multiply_signed = 1'b1;
      end
      PRODUCT1: begin
        multiply_start = 1'b1;
        multiplicand = 21'(signed'(symbol_imag));
        multiplier = {7'd0, old_imag};
        multiply_length = 5'd10;
        multiply_signed = 1'b1;
      end
      PRODUCT2: begin
        multiply_start = 1'b1;
        multiplicand = 21'(signed'(symbol_imag));
        multiplier = {7'd0, old_real};
        multiply_length = 5'd10;
        multiply_signed = 1'b1;
      end
      PRODUCT3: begin
        multiply_start = 1'b1;
        multiplicand = 21'(signed'(symbol_real));
        multiplier = {7'd0, old_imag};
        multiply_length = 5'd10;
        multiply_signed = 1'b1;
      end
      default: begin
      end
    endcase
  end

  brx_demod_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .length       (multiply_length),
    .signed_top   (multiply_signed),
    .busy         (multiply_busy),
    .product      (multiply_product)
  );

  // derotation
  logic        rotate_busy;
  logic [18:0] rotated_real;
  logic [18:0] rotated_imag;

  brx_demod_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (sequence_state == ROTATE),
    .real_in (sample[current][31:16]),
    .imag_in (sample[current][15:0]),
    .phase   (phase),
    .busy    (rotate_busy),
    .x       (rotated_real),
    .y       (rotated_imag)
  );

  // integrate and dump
  logic [20:0] dump_real;
  logic [20:0] dump_imag;
  logic [21:0] dump_magnitude;
  logic [3:0]  new_shift;
  logic [3:0]  use_shift;
  logic [7:0]  mantissa;

  assign dump_real = accumulator_real[current][timing] + 21'(signed'(rotated_real));
  assign dump_imag = accumulator_imag[current][timing] + 21'(signed'(rotated_imag));
  assign dump_magnitude = {1'b0, magnitude21(dump_real)} + {1'b0, magnitude21(dump_imag)};
  assign new_shift = level_shift(dump_magnitude);
  assign mantissa = 8'(dump_magnitude >> new_shift);
  assign use_shift = (sample_count == 10'd3) ? new_shift : symbol_shift[current];

  // decisions on the differential product
  logic [20:0] real_magnitude;
  logic [20:0] imag_magnitude;
  logic        psk_bit;
  logic        gmsk_bit;
  logic        psk_trusted;
  logic        gmsk_trusted;
  logic [15:0] psk_word;
  logic [15:0] gmsk_word;
  logic [15:0] psk_trust_word;
  logic [15:0] gmsk_trust_word;
  logic        psk_match;
  logic        gmsk_match;
  logic        mode_match;

  assign real_magnitude = magnitude21(product_real);
  assign imag_magnitude = magnitude21(product_imag);
  assign psk_bit = product_real[20];
  assign gmsk_bit = !product_imag[20] && (product_imag != 21'd0);
  assign psk_trusted = real_magnitude > imag_magnitude;
  assign gmsk_trusted = {imag_magnitude, 2'b00} > {2'b00, real_magnitude};
  assign psk_word = {psk_bits[current][timing][14:0], psk_bit};
  assign gmsk_word = {gmsk_bits[current][timing][14:0], gmsk_bit};
  assign psk_trust_word = {psk_trust[current][timing][14:0], psk_trusted};
  assign gmsk_trust_word = {gmsk_trust[current][timing][14:0], gmsk_trusted};
  assign psk_match = mismatch_ok(psk_word, psk_trust_word);
  assign gmsk_match = mismatch_ok(gmsk_word, gmsk_trust_word);
  assign mode_match = gmsk[current] ? gmsk_match : psk_match;

  // soft decision, positive for a 1
  logic [20:0] decision_value;
  logic [20:0] decision_magnitude;
  logic [20:0] decision_shifted;
  logic [2:0]  soft_magnitude;
  logic [3:0]  soft_decision;

  assign decision_value = gmsk[current] ? product_imag : 21'd0 - product_real;
  assign decision_magnitude = magnitude21(decision_value);
  assign decision_shifted = soft_shift[current] ? decision_magnitude >> 13 : decision_magnitude >> 12;
  assign soft_magnitude = (decision_shifted > 21'd7) ? 3'd7 : decision_shifted[2:0];
  assign soft_decision = decision_value[20] ? 4'd0 - {1'b0, soft_magnitude} : {1'b0, soft_magnitude};

  logic [10:0] timeout_samples;
  logic [6:0]  data_symbols;

  assign timeout_samples = (cfg_sync_timeout == 8'd0) ? 11'd1024 : {1'b0, cfg_sync_timeout, 2'b00};
  assign data_symbols = {payload_bits[current], 1'b0} + 7'd12;

  // sequence of one sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_state <= IDLE;
      current <= '0;
      offset <= '0;
      triangle <= '0;
      rate_product <= '0;
      slope_phase <= '0;
      phase <= '0;
      sample_count <= '0;
      symbol_real <= '0;
      symbol_imag <= '0;
      old_real <= '0;
      old_imag <= '0;
      product_real <= '0;
      product_imag <= '0;
    end else begin
      case (sequence_state)
        IDLE: begin
          if (pending != 4'd0) begin
            current <= next_context;
            sequence_state <= OFFSET;
          end
        end
        OFFSET: begin
          offset <= frame - tag[current][16:0];
          sample_count <= count[current];
          sequence_state <= TRIANGLE;
        end
        TRIANGLE: sequence_state <= TRIANGLE_WAIT;
        TRIANGLE_WAIT: begin
          if (!multiply_busy) begin
            triangle <= multiply_product[16:1];
            sequence_state <= RATE;
          end
        end
        RATE: sequence_state <= RATE_WAIT;
        RATE_WAIT: begin
          if (!multiply_busy) begin
            rate_product <= multiply_product[15:0];
            sequence_state <= SLOPE;
          end
        end
        SLOPE: sequence_state <= SLOPE_WAIT;
        SLOPE_WAIT: begin
          if (!multiply_busy) begin
            slope_phase <= multiply_product[15:0];
            sequence_state <= LINEAR;
          end
        end
        LINEAR: sequence_state <= LINEAR_WAIT;
        LINEAR_WAIT: begin
          if (!multiply_busy) begin
            phase <= {multiply_product[8:0], 7'd0} + slope_phase;
            sequence_state <= ROTATE;
          end
        end
        ROTATE: sequence_state <= ROTATE_WAIT;
        ROTATE_WAIT: begin
          if (!rotate_busy) begin
            sequence_state <= DUMP;
          end
        end
        DUMP: begin
          symbol_real <= saturate_symbol(21'($signed(dump_real) >>> use_shift));
          symbol_imag <= saturate_symbol(21'($signed(dump_imag) >>> use_shift));
          old_real <= previous_real[current][timing];
          old_imag <= previous_imag[current][timing];
          sequence_state <= (sample_count < 10'd7) ? IDLE : PRODUCT0;
        end
        PRODUCT0: sequence_state <= PRODUCT0_WAIT;
        PRODUCT0_WAIT: begin
          if (!multiply_busy) begin
            product_real <= multiply_product;
            sequence_state <= PRODUCT1;
          end
        end
        PRODUCT1: sequence_state <= PRODUCT1_WAIT;
        PRODUCT1_WAIT: begin
          if (!multiply_busy) begin
            product_real <= product_real + multiply_product;
            sequence_state <= PRODUCT2;
          end
        end
        PRODUCT2: sequence_state <= PRODUCT2_WAIT;
        PRODUCT2_WAIT: begin
          if (!multiply_busy) begin
            product_imag <= multiply_product;
            sequence_state <= PRODUCT3;
          end
        end
        PRODUCT3: sequence_state <= PRODUCT3_WAIT;
        PRODUCT3_WAIT: begin
          if (!multiply_busy) begin
            product_imag <= product_imag - multiply_product;
            sequence_state <= DECIDE;
          end
        end
        default: sequence_state <= IDLE;
      endcase
    end
  end

  // context updates
  logic decide;
  logic dump;
  logic synchronize;
  logic confirm_done;
  logic data_symbol;
  logic last_symbol;
  logic timed_out;

  assign decide = (sequence_state == DECIDE);
  assign dump = (sequence_state == DUMP);
  assign synchronize = decide && sync_state[current] == SEARCH && (psk_match || gmsk_match);
  assign confirm_done = decide && sync_state[current] == CONFIRM && (!mode_match || run[current] == 2'd2);
  assign data_symbol = decide && sync_state[current] == DATA && timing == data_phase[current];
  assign last_symbol = data_symbol && (symbols[current] + 7'd1 == data_symbols);
  assign timed_out = decide && sync_state[current] == SEARCH && !psk_match && !gmsk_match
                     && ({1'b0, sample_count} + 11'd1 >= timeout_samples);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      sample <= '0;
      count <= '0;
      accumulator_real <= '0;
      accumulator_imag <= '0;
      previous_real <= '0;
      previous_imag <= '0;
      psk_bits <= '0;
      gmsk_bits <= '0;
      psk_trust <= '0;
      gmsk_trust <= '0;
      symbol_shift <= '0;
      soft_shift <= '0;
      sync_state <= '0;
      gmsk <= '0;
      first_phase <= '0;
      run <= '0;
      data_phase <= '0;
      symbols <= '0;
      held_soft <= '0;
      request_valid <= '0;
      request_index <= '0;
      request_soft0 <= '0;
      request_soft1 <= '0;
      request_last <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (capture[index]) begin
          pending[index] <= 1'b1;
          sample[index] <= chan_sample;
        end
      end
      if (sequence_state == IDLE && pending != 4'd0) begin
        pending[next_context] <= 1'b0;
      end

      if (step_valid && step_ready) begin
        request_valid[step_context] <= 1'b0;
      end

      if (dump) begin
        count[current] <= (sample_count == 10'd1023) ? sample_count : sample_count + 10'd1;
        for (int index = 0; index < 4; index++) begin
          accumulator_real[current][index] <= accumulator_real[current][index] + 21'(signed'(rotated_real));
          accumulator_imag[current][index] <= accumulator_imag[current][index] + 21'(signed'(rotated_imag));
        end
        accumulator_real[current][timing] <= '0;
        accumulator_imag[current][timing] <= '0;
        if (sample_count == 10'd3) begin
          symbol_shift[current] <= new_shift;
          soft_shift[current] <= (mantissa >= 8'd181);
        end
        if (sample_count >= 10'd3) begin
          previous_real[current][timing] <= saturate_symbol(21'($signed(dump_real) >>> use_shift));
          previous_imag[current][timing] <= saturate_symbol(21'($signed(dump_imag) >>> use_shift));
        end
      end

      if (decide) begin
        psk_bits[current][timing] <= psk_word;
        gmsk_bits[current][timing] <= gmsk_word;
        psk_trust[current][timing] <= psk_trust_word;
        gmsk_trust[current][timing] <= gmsk_trust_word;
      end

      if (synchronize) begin
        sync_state[current] <= CONFIRM;
        gmsk[current] <= !psk_match;
        first_phase[current] <= timing;
        run[current] <= 2'd1;
      end

      if (decide && sync_state[current] == CONFIRM && mode_match) begin
        run[current] <= run[current] + 2'd1;
      end

      if (confirm_done) begin
        sync_state[current] <= DATA;
        data_phase[current] <= first_phase[current] + {1'b0, mode_match};
      end

      if (data_symbol) begin
        symbols[current] <= symbols[current] + 7'd1;
        if (symbols[current][0]) begin
          request_valid[current] <= 1'b1;
          request_index[current] <= symbols[current][6:1];
          request_soft0[current] <= held_soft[current];
          request_soft1[current] <= soft_decision;
          request_last[current] <= last_symbol;
        end else begin
          held_soft[current] <= soft_decision;
        end
      end

      for (int index = 0; index < 4; index++) begin
        if (clear[index]) begin
          pending[index] <= 1'b0;
          count[index] <= '0;
          accumulator_real[index] <= '0;
          accumulator_imag[index] <= '0;
          psk_bits[index] <= '0;
          gmsk_bits[index] <= '0;
          psk_trust[index] <= {4{16'hFFFF}};
          gmsk_trust[index] <= '0;
          sync_state[index] <= SEARCH;
          gmsk[index] <= 1'b0;
          symbols[index] <= '0;
          request_valid[index] <= 1'b0;
        end
      end
    end
  end

  assign idle = (sequence_state == IDLE) && (pending == 4'd0);
  assign processed = (sequence_state == OFFSET);
  assign processed_context = current;
  assign end_valid = last_symbol || timed_out;
  assign end_context = current;
  assign end_timeout = timed_out;

  // decoder requests, lowest context first
  always_comb begin
    step_valid = (request_valid != 4'd0);
    step_context = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (request_valid[index]) begin
        step_context = 2'(index);
      end
    end
    step_index = request_index[step_context];
    step_soft0 = request_soft0[step_context];
    step_soft1 = request_soft1[step_context];
    step_last = request_last[step_context];
    step_payload_bits = payload_bits[step_context];
  end

endmodule
