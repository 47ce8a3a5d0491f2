module brx_demod_datapath (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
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
    SEEK,
    PASS,
    DUMP,
    MAGNITUDE,
    SCALE,
    PRODUCT0,
    PRODUCT0_WAIT,
    PRODUCT1,
    PRODUCT1_WAIT,
    PRODUCT2,
    PRODUCT2_WAIT,
    PRODUCT3,
    PRODUCT3_WAIT,
    ABSOLUTE,
    TRUST,
    MATCH,
    DECIDE
  } sequence_t;

  // state of one symbol phase of one context
  typedef struct packed {
    logic [20:0] accumulator_real;
    logic [20:0] accumulator_imag;
    logic [9:0]  previous_real;
    logic [9:0]  previous_imag;
    logic [15:0] psk_bits;
    logic [15:0] gmsk_bits;
    logic [15:0] psk_trust;
    logic [15:0] gmsk_trust;
  } phase_state_t;

  // state of one context apart from its phases
  typedef struct packed {
    logic [9:0] count;
    logic [3:0] symbol_shift;
    logic       soft_shift;
    logic [1:0] sync_state;
    logic [1:0] first_phase;
    logic [1:0] run;
    logic [1:0] data_phase;
    logic [6:0] symbols;
    logic [3:0] held_soft;
  } context_state_t;

  localparam phase_state_t PHASE_START = '{psk_trust: 16'hFFFF, default: '0};
  localparam context_state_t CONTEXT_START = '{sync_state: SEARCH, default: '0};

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

  // input registers, one per context
  logic [3:0]       pending;
  logic [3:0][31:0] sample;

  // work registers of the sample in hand
  sequence_t   sequence_state;
  logic [1:0]  current;
  logic [16:0] start_tag;
  logic [31:0] start_sample;
  logic [16:0] offset;
  logic [9:0]  sample_count;
  logic [9:0]  symbol_real;
  logic [9:0]  symbol_imag;
  logic [20:0] product_real;
  logic [20:0] dump_real;
  logic [20:0] dump_imag;
  logic [21:0] dump_magnitude;
  logic        first_dump;
  logic [3:0]  held_shift;
  logic [20:0] real_magnitude;
  logic [20:0] imag_magnitude;
  logic        psk_negative;
  logic        gmsk_bit;
  logic        psk_trusted;
  logic        gmsk_trusted;
  logic [3:0]  soft_decision;
  logic        psk_match;
  logic        gmsk_match;
  logic        data_step;
  logic        last_step;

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

  // The sixteen phase states form a ring that turns one place a cycle, so that
  // the one in process is always at place 0 and no state is read or written
  // through a multiplexer. The context states form a second ring that turns
  // with it whenever a context's last phase leaves place 0.
  phase_state_t [15:0]  phase_ring;
  context_state_t [3:0] context_ring;
  logic [3:0]           ring_head;
  logic [3:0]           fresh_phases;
  logic [3:0]           fresh_context;
  logic                 phase_fresh;
  logic                 context_fresh;
  logic                 rotate;
  logic                 rotate_context;
  logic                 context_write;
  phase_state_t         phase_head;
  phase_state_t         phase_next;
  context_state_t       context_head;
  context_state_t       context_next;

  logic working;
  logic seeking;
  logic at_start;
  logic last_phase;

  assign working = (sequence_state >= PASS);
  assign seeking = (sequence_state >= OFFSET) && (sequence_state <= SEEK);
  assign at_start = (ring_head == {current, 2'd0});
  assign last_phase = (ring_head[1:0] == 2'd3);

  // a context allocated since its last sample starts from the carrier pattern
  assign phase_head = phase_fresh ? PHASE_START : phase_ring[0];
  assign context_head = context_fresh ? CONTEXT_START : context_ring[0];

  logic phase_clk;
  logic context_tail_clk;
  logic context_head_clk;

  brx_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  brx_clock_gate u_context_tail_gate (
    .clk         (clk),
    .enable      (rotate_context),
    .test_enable (scan_en),
    .gated_clk   (context_tail_clk)
  );

  brx_clock_gate u_context_head_gate (
    .clk         (clk),
    .enable      (rotate_context | context_write),
    .test_enable (scan_en),
    .gated_clk   (context_head_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_ring <= '0;
    end else begin
      phase_ring <= {phase_next, phase_ring[15:1]};
    end
  end

  always_ff @(posedge context_tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_ring[3:1] <= '0;
    end else begin
      context_ring[3:1] <= {context_next, context_ring[3:2]};
    end
  end

  always_ff @(posedge context_head_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_ring[0] <= '0;
    end else begin
      context_ring[0] <= rotate_context ? context_ring[1] : context_next;
    end
  end

  // serial multiplier
  logic        multiply_start;
  logic        multiply_accumulate;
  logic [20:0] multiplicand;
  logic [16:0] multiplier;
  logic [4:0]  multiply_length;
  logic        multiply_signed;
  logic        multiply_busy;
  logic [20:0] multiply_product;
  logic [5:0]  rate_index;

  assign rate_index = {1'b0, hypothesis[current]} - 6'd16;

  // Each phase term takes its operand from the product of the term before,
  // in the cycle that starts the next multiplication, and the linear term is
  // added onto the chirp term, so the phase needs no register of its own.
  always_comb begin
    multiply_start = 1'b0;
    multiply_accumulate = 1'b0;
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
        multiplier = {1'b0, multiply_product[16:1]};
        multiply_length = 5'd16;
      end
      SLOPE: begin
        multiply_start = 1'b1;
        multiplicand = {5'd0, multiply_product[15:0]};
        multiplier = {11'd0, rate_index};
        multiply_length = 5'd6;
        multiply_signed = 1'b1;
      end
      LINEAR: begin
        multiply_start = 1'b1;
        multiply_accumulate = 1'b1;
        multiplicand = {5'd0, fft_bin[current], 7'd0};
        multiplier = {8'd0, offset[8:0]};
        multiply_length = 5'd9;
      end
      PRODUCT0: begin
        multiply_start = 1'b1;
        multiplicand = 21'(signed'(symbol_real));
        multiplier = {7'd0, phase_head.previous_real};
        multiply_length = 5'd10;
        multiply_signed = 1'b1;
      end
      PRODUCT1: begin
        multiply_start = 1'b1;
        multiply_accumulate = 1'b1;
        multiplicand = 21'(signed'(symbol_imag));
        multiplier = {7'd0, phase_head.previous_imag};
        multiply_length = 5'd10;
        multiply_signed = 1'b1;
      end
      PRODUCT2: begin
        multiply_start = 1'b1;
        multiplicand = 21'(signed'(symbol_imag));
        multiplier = {7'd0, phase_head.previous_real};
        multiply_length = 5'd10;
        multiply_signed = 1'b1;
      end
      PRODUCT3: begin
        multiply_start = 1'b1;
        multiply_accumulate = 1'b1;
        multiplicand = 21'd0 - 21'(signed'(symbol_real));
        multiplier = {7'd0, phase_head.previous_imag};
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
    .accumulate   (multiply_accumulate),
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
    .real_in (start_sample[31:16]),
    .imag_in (start_sample[15:0]),
    .phase   (multiply_product[15:0]),
    .busy    (rotate_busy),
    .x       (rotated_real),
    .y       (rotated_imag)
  );

  // integrate and dump, one phase at a time
  logic [20:0] sum_real;
  logic [20:0] sum_imag;
  logic [3:0]  new_shift;
  logic [3:0]  use_shift;
  logic [7:0]  mantissa;

  // the carrier pattern's zero accumulator is selected after the add, off its carry chain
  assign sum_real = phase_fresh ? 21'(signed'(rotated_real)) : phase_ring[0].accumulator_real + 21'(signed'(rotated_real));
  assign sum_imag = phase_fresh ? 21'(signed'(rotated_imag)) : phase_ring[0].accumulator_imag + 21'(signed'(rotated_imag));
  assign new_shift = level_shift(dump_magnitude);
  assign mantissa = 8'(dump_magnitude >> new_shift);
  assign use_shift = first_dump ? new_shift : held_shift;

  // decisions on the differential product
  logic [20:0] product_imag;
  logic        psk_bit;
  logic [15:0] psk_word;
  logic [15:0] gmsk_word;
  logic [15:0] psk_trust_word;
  logic [15:0] gmsk_trust_word;
  logic        mode_match;

  assign product_imag = multiply_product;
  assign psk_bit = product_real[20];
  assign psk_word = {phase_head.psk_bits[14:0], psk_bit};
  assign gmsk_word = {phase_head.gmsk_bits[14:0], gmsk_bit};
  assign psk_trust_word = {phase_head.psk_trust[14:0], psk_trusted};
  assign gmsk_trust_word = {phase_head.gmsk_trust[14:0], gmsk_trusted};
  assign mode_match = gmsk[current] ? gmsk_match : psk_match;

  // soft decision, positive for a 1
  logic [20:0] psk_value;
  logic        decision_negative;
  logic [20:0] decision_magnitude;
  logic [20:0] decision_shifted;
  logic [2:0]  soft_magnitude;

  assign psk_value = 21'd0 - product_real;
  assign decision_negative = gmsk[current] ? product_imag[20] : psk_negative;
  assign decision_magnitude = gmsk[current] ? imag_magnitude : real_magnitude;
  assign decision_shifted = context_head.soft_shift ? decision_magnitude >> 13 : decision_magnitude >> 12;
  assign soft_magnitude = (decision_shifted > 21'd7) ? 3'd7 : decision_shifted[2:0];

  logic [10:0] timeout_samples;
  logic [6:0]  data_symbols;

  assign timeout_samples = (cfg_sync_timeout == 8'd0) ? 11'd1024 : {1'b0, cfg_sync_timeout, 2'b00};
  assign data_symbols = {payload_bits[current], 1'b0} + 7'd12;

  // decision outcomes
  logic decided;
  logic decide;
  logic stall;
  logic synchronize;
  logic confirm_done;
  logic data_symbol;
  logic last_symbol;
  logic timed_out;

  logic request_valid;

  assign decided = (sequence_state == DECIDE) && (sample_count >= 10'd7);
  assign data_symbol = decided && data_step;
  assign stall = data_symbol && context_head.symbols[0] && request_valid;
  assign decide = decided && !stall;
  assign synchronize = decide && context_head.sync_state == SEARCH && (psk_match || gmsk_match);
  assign confirm_done = decide && context_head.sync_state == CONFIRM
                        && (!mode_match || context_head.run == 2'd2);
  assign last_symbol = data_symbol && !stall && last_step;
  assign timed_out = decide && context_head.sync_state == SEARCH && !psk_match && !gmsk_match
                     && ({1'b0, sample_count} + 11'd1 >= timeout_samples);

  // ring feedback
  always_comb begin
    phase_next = phase_ring[0];
    rotate = 1'b0;
    case (sequence_state)
      PASS: begin
        if (timing != ring_head[1:0]) begin
          phase_next = phase_head;
          phase_next.accumulator_real = sum_real;
          phase_next.accumulator_imag = sum_imag;
          rotate = 1'b1;
        end
      end
      DECIDE: begin
        phase_next = phase_head;
        phase_next.accumulator_real = '0;
        phase_next.accumulator_imag = '0;
        if (sample_count >= 10'd3) begin
          phase_next.previous_real = symbol_real;
          phase_next.previous_imag = symbol_imag;
        end
        if (sample_count >= 10'd7) begin
          phase_next.psk_bits = psk_word;
          phase_next.gmsk_bits = gmsk_word;
          phase_next.psk_trust = psk_trust_word;
          phase_next.gmsk_trust = gmsk_trust_word;
        end
        rotate = !stall;
      end
      default: begin
        rotate = seeking && !at_start;
      end
    endcase
  end

  assign rotate_context = rotate && last_phase;

  always_comb begin
    context_next = context_ring[0];
    context_write = 1'b0;
    if (sequence_state == SCALE) begin
      context_write = 1'b1;
      context_next = context_head;
      context_next.count = (context_head.count == 10'd1023) ? context_head.count : context_head.count + 10'd1;
      if (first_dump) begin
        context_next.symbol_shift = new_shift;
        context_next.soft_shift = (mantissa >= 8'd181);
      end
    end
    if (decide) begin
      context_write = 1'b1;
      if (synchronize) begin
        context_next.sync_state = CONFIRM;
        context_next.first_phase = timing;
        context_next.run = 2'd1;
      end
      if (context_head.sync_state == CONFIRM && mode_match) begin
        context_next.run = context_head.run + 2'd1;
      end
      if (confirm_done) begin
        context_next.sync_state = DATA;
        context_next.data_phase = context_head.first_phase + {1'b0, mode_match};
      end
      if (data_symbol) begin
        context_next.symbols = context_head.symbols + 7'd1;
        if (!context_head.symbols[0]) begin
          context_next.held_soft = soft_decision;
        end
      end
    end
  end

  // sequence of one sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_state <= IDLE;
      current <= '0;
      start_tag <= '0;
      start_sample <= '0;
      offset <= '0;
      sample_count <= '0;
      symbol_real <= '0;
      symbol_imag <= '0;
      product_real <= '0;
      dump_real <= '0;
      dump_imag <= '0;
      dump_magnitude <= '0;
      first_dump <= 1'b0;
      held_shift <= '0;
      real_magnitude <= '0;
      imag_magnitude <= '0;
      psk_negative <= 1'b0;
      gmsk_bit <= 1'b0;
      psk_trusted <= 1'b0;
      gmsk_trusted <= 1'b0;
      soft_decision <= '0;
      psk_match <= 1'b0;
      gmsk_match <= 1'b0;
      data_step <= 1'b0;
      last_step <= 1'b0;
      ring_head <= '0;
    end else begin
      if (rotate) begin
        ring_head <= ring_head + 4'd1;
      end

      case (sequence_state)
        IDLE: begin
          if (pending != 4'd0) begin
            current <= next_context;
            start_tag <= tag[next_context][16:0];
            start_sample <= sample[next_context];
            sequence_state <= OFFSET;
          end
        end
        OFFSET: begin
          offset <= frame - start_tag;
          sequence_state <= TRIANGLE;
        end
        TRIANGLE: sequence_state <= TRIANGLE_WAIT;
        TRIANGLE_WAIT: begin
          if (!multiply_busy) begin
            sequence_state <= RATE;
          end
        end
        RATE: sequence_state <= RATE_WAIT;
        RATE_WAIT: begin
          if (!multiply_busy) begin
            sequence_state <= SLOPE;
          end
        end
        SLOPE: sequence_state <= SLOPE_WAIT;
        SLOPE_WAIT: begin
          if (!multiply_busy) begin
            sequence_state <= LINEAR;
          end
        end
        LINEAR: sequence_state <= LINEAR_WAIT;
        LINEAR_WAIT: begin
          if (!multiply_busy) begin
            sequence_state <= ROTATE;
          end
        end
        ROTATE: sequence_state <= ROTATE_WAIT;
        ROTATE_WAIT: begin
          if (!rotate_busy) begin
            sequence_state <= SEEK;
          end
        end
        SEEK: begin
          if (at_start) begin
            sequence_state <= PASS;
          end
        end
        PASS: begin
          if (timing == ring_head[1:0]) begin
            sequence_state <= DUMP;
          end else if (last_phase) begin
            sequence_state <= IDLE;
          end
        end
        DUMP: begin
          dump_real <= sum_real;
          dump_imag <= sum_imag;
          sequence_state <= MAGNITUDE;
        end
        MAGNITUDE: begin
          dump_magnitude <= {1'b0, magnitude21(dump_real)} + {1'b0, magnitude21(dump_imag)};
          first_dump <= (context_head.count == 10'd3);
          held_shift <= context_head.symbol_shift;
          sequence_state <= SCALE;
        end
        SCALE: begin
          sample_count <= context_head.count;
          symbol_real <= saturate_symbol(21'($signed(dump_real) >>> use_shift));
          symbol_imag <= saturate_symbol(21'($signed(dump_imag) >>> use_shift));
          sequence_state <= (context_head.count < 10'd7) ? DECIDE : PRODUCT0;
        end
        PRODUCT0: sequence_state <= PRODUCT0_WAIT;
        PRODUCT0_WAIT: begin
          if (!multiply_busy) begin
            sequence_state <= PRODUCT1;
          end
        end
        PRODUCT1: sequence_state <= PRODUCT1_WAIT;
        PRODUCT1_WAIT: begin
          if (!multiply_busy) begin
            product_real <= multiply_product;
            sequence_state <= PRODUCT2;
          end
        end
        PRODUCT2: begin
          real_magnitude <= magnitude21(product_real);
          psk_negative <= psk_value[20];
          sequence_state <= PRODUCT2_WAIT;
        end
        PRODUCT2_WAIT: begin
          if (!multiply_busy) begin
            sequence_state <= PRODUCT3;
          end
        end
        PRODUCT3: sequence_state <= PRODUCT3_WAIT;
        PRODUCT3_WAIT: begin
          if (!multiply_busy) begin
            sequence_state <= ABSOLUTE;
          end
        end
        ABSOLUTE: begin
          imag_magnitude <= magnitude21(product_imag);
          gmsk_bit <= !product_imag[20] && (product_imag != 21'd0);
          sequence_state <= TRUST;
        end
        TRUST: begin
          psk_trusted <= real_magnitude > imag_magnitude;
          gmsk_trusted <= {imag_magnitude, 2'b00} > {2'b00, real_magnitude};
          soft_decision <= decision_negative ? 4'd0 - {1'b0, soft_magnitude} : {1'b0, soft_magnitude};
          sequence_state <= MATCH;
        end
        // the carrier pattern is selected after the word tests, off their borrow chains
        MATCH: begin
          if (phase_fresh) begin
            psk_match <= mismatch_ok({PHASE_START.psk_bits[14:0], psk_bit}, {PHASE_START.psk_trust[14:0], psk_trusted});
            gmsk_match <= mismatch_ok({PHASE_START.gmsk_bits[14:0], gmsk_bit}, {PHASE_START.gmsk_trust[14:0], gmsk_trusted});
          end else begin
            psk_match <= mismatch_ok({phase_ring[0].psk_bits[14:0], psk_bit}, {phase_ring[0].psk_trust[14:0], psk_trusted});
            gmsk_match <= mismatch_ok({phase_ring[0].gmsk_bits[14:0], gmsk_bit}, {phase_ring[0].gmsk_trust[14:0], gmsk_trusted});
          end
          data_step <= (context_head.sync_state == DATA) && (timing == context_head.data_phase);
          last_step <= (context_head.symbols + 7'd1 == data_symbols);
          sequence_state <= DECIDE;
        end
        default: begin
          if (!stall) begin
            sequence_state <= last_phase ? IDLE : PASS;
          end
        end
      endcase
    end
  end

  // context flags and the decoder request
  logic [1:0] request_context;
  logic [5:0] request_index;
  logic [3:0] request_soft0;
  logic [3:0] request_soft1;
  logic       request_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      sample <= '0;
      gmsk <= '0;
      fresh_phases <= '0;
      fresh_context <= '0;
      phase_fresh <= 1'b0;
      context_fresh <= 1'b0;
      request_valid <= 1'b0;
      request_context <= '0;
      request_index <= '0;
      request_soft0 <= '0;
      request_soft1 <= '0;
      request_last <= 1'b0;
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

      if (sequence_state == SCALE) begin
        fresh_context[current] <= 1'b0;
      end
      if (working && rotate_context) begin
        fresh_phases[current] <= 1'b0;
      end

      // Registered working && fresh_*[current], to keep the index and the
      // allocation off the head selects. This holds because a context that is
      // cleared is free: it has no sample pending and is not the one in
      // process, which is asserted below.
      if (sequence_state == SEEK && at_start) begin
        phase_fresh <= fresh_phases[current];
        context_fresh <= fresh_context[current];
      end
      if (sequence_state == SCALE) begin
        context_fresh <= 1'b0;
      end
      if (working && rotate_context) begin
        phase_fresh <= 1'b0;
        context_fresh <= 1'b0;
      end

      if (synchronize) begin
        gmsk[current] <= !psk_match;
      end

      if (step_valid && step_ready) begin
        request_valid <= 1'b0;
      end
      if (data_symbol && !stall && context_head.symbols[0]) begin
        request_valid <= 1'b1;
        request_context <= current;
        request_index <= context_head.symbols[6:1];
        request_soft0 <= context_head.held_soft;
        request_soft1 <= soft_decision;
        request_last <= last_symbol;
      end

      for (int index = 0; index < 4; index++) begin
        if (clear[index]) begin
          pending[index] <= 1'b0;
          gmsk[index] <= 1'b0;
          fresh_phases[index] <= 1'b1;
          fresh_context[index] <= 1'b1;
          if (request_context == 2'(index)) begin
            request_valid <= 1'b0;
          end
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

  assign step_valid = request_valid;
  assign step_context = request_context;
  assign step_index = request_index;
  assign step_soft0 = request_soft0;
  assign step_soft1 = request_soft1;
  assign step_last = request_last;
  assign step_payload_bits = payload_bits[request_context];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int index = 0; index < 4; index++) begin
        if (clear[index]) begin
          assert (!pending[index] && (sequence_state == IDLE || current != 2'(index)))
            else $error("brx_demod_datapath: context allocated while it has a sample pending or in process");
        end
      end
    end
  end

endmodule
