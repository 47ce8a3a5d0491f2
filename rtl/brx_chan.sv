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
  logic        sweep_start;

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
      end else if (sweep_start) begin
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

  // mixer and decimator
  logic        sample_valid;
  logic [31:0] sample_data;

  brx_chan_cic u_cic (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (~running & ~start_take),
    .take         (take),
    .group_data   (group_data),
    .group_odd    (group_index[0]),
    .group_last   (group_index[3:0] == 4'd15),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  // frame processing phases
  logic [1:0] phase;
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
  logic       sweep_busy;
  logic       energy_clearing;
  logic [5:0] energy_clear_index;

  assign sweep_start = clear_delay_pending & (phase != PHASE_BANK) & ~sweep_busy;
  assign cleared = ~clear_delay_pending & ~sweep_busy & ~clear_energy_pending & ~energy_clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_delay_pending <= 1'b1;
      clear_energy_pending <= 1'b1;
      energy_clearing <= 1'b0;
      energy_clear_index <= '0;
    end else begin
      if (alignment_lost && dirty) begin
        clear_delay_pending <= 1'b1;
      end else if (sweep_start) begin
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
  logic        branch_valid;
  logic [5:0]  branch_index;
  logic [31:0] branch_data;

  brx_chan_bank u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sweep_start  (sweep_start),
    .sweep_busy   (sweep_busy),
    .branch_valid (branch_valid),
    .branch_index (branch_index),
    .branch_data  (branch_data),
    .bank_done    (bank_done)
  );

  // FFT
  logic        fft_read_enable;
  logic [7:0]  fft_read_address;
  logic        fft_write_enable;
  logic [7:0]  fft_write_address;
  logic [31:0] fft_write_data;
  logic [31:0] buffer_read_data;

  brx_chan_fft u_fft (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (bank_done),
    .done          (fft_done),
    .read_enable   (fft_read_enable),
    .read_address  (fft_read_address),
    .read_data     (buffer_read_data),
    .write_enable  (fft_write_enable),
    .write_address (fft_write_address),
    .write_data    (fft_write_data)
  );

  // output: channel sample from address c, then its energy from 128 + c
  logic       output_reading;
  logic [6:0] output_step;
  logic [3:0] output_request;
  logic       output_odd_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_reading <= 1'b0;
      output_step <= '0;
      output_request <= '0;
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
      output_request <= {output_request[2:0], output_reading & ~output_step[0]};
    end
  end

  assign output_odd_frame = process_frame[0];

  logic [5:0]  read_channel;
  logic [5:0]  channel_1;
  logic [5:0]  channel_2;
  logic [5:0]  channel_3;
  logic [5:0]  channel_4;
  logic [15:0] sample_real_3;
  logic [15:0] sample_imag_3;
  logic [15:0] sample_real_4;
  logic [15:0] sample_imag_4;
  logic [15:0] sample_real_5;
  logic [15:0] sample_imag_5;
  logic [31:0] square_real;
  logic [31:0] square_imag;
  logic [32:0] square_sum;
  logic [23:0] energy_old_4;
  logic [23:0] energy_old_5;
  logic [23:0] power;
  logic signed [24:0] energy_step;
  logic [23:0] energy_new;

  assign read_channel = output_step[6:1];

  function automatic logic [15:0] negate(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7FFF;
    end
    return 16'(-$signed(value));
  endfunction

  always_ff @(posedge clk) begin
    if (output_reading && !output_step[0]) begin
      channel_1 <= read_channel;
    end

    // parity of the frame, then power
    if (output_request[1]) begin
      channel_2 <= channel_1;
      if (output_odd_frame && channel_1[0]) begin
        sample_real_3 <= negate(buffer_read_data[31:16]);
        sample_imag_3 <= negate(buffer_read_data[15:0]);
      end else begin
        sample_real_3 <= buffer_read_data[31:16];
        sample_imag_3 <= buffer_read_data[15:0];
      end
    end

    if (output_request[2]) begin
      channel_3 <= channel_2;
      sample_real_4 <= sample_real_3;
      sample_imag_4 <= sample_imag_3;
      square_real <= 32'($signed(sample_real_3) * $signed(sample_real_3));
      square_imag <= 32'($signed(sample_imag_3) * $signed(sample_imag_3));
      energy_old_4 <= buffer_read_data[23:0];
    end

    if (output_request[3]) begin
      channel_4 <= channel_3;
      sample_real_5 <= sample_real_4;
      sample_imag_5 <= sample_imag_4;
      energy_old_5 <= energy_old_4;
      power <= (square_sum[32:7] > 26'd16777215) ? 24'hFFFFFF : square_sum[30:7];
    end
  end

  assign square_sum = {1'b0, square_real} + {1'b0, square_imag};
  assign energy_step = ($signed({1'b0, power}) - $signed({1'b0, energy_old_5})) >>> 3;
  assign energy_new = energy_old_5 + energy_step[23:0];

  logic energy_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_stage <= 1'b0;
      chan_valid <= 1'b0;
      chan_index <= '0;
      chan_sample <= '0;
      chan_energy <= '0;
      chan_frame <= '0;
    end else begin
      energy_stage <= output_request[3];
      chan_valid <= energy_stage;
      if (energy_stage) begin
        chan_index <= channel_4;
        chan_sample <= {sample_real_5, sample_imag_5};
        chan_energy <= energy_new;
        chan_frame <= process_frame;
      end
    end
  end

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
      buffer_read_address = {output_step[0], 1'b0, read_channel};
    end else begin
      buffer_read_enable = fft_read_enable;
      buffer_read_address = fft_read_address;
    end

    if (branch_valid) begin
      buffer_write_enable = 1'b1;
      buffer_write_address = {2'b00, branch_index};
      buffer_write_data = branch_data;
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
      buffer_write_data = fft_write_data;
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
