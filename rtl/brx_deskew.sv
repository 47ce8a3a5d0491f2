module brx_deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       head_valid,
  input  logic [3:0][2:0]  head_kind,
  input  logic [3:0][7:0]  head_data,
  input  logic [3:0]       lane_in_reset,
  output logic [3:0]       pop,
  output logic             sync_n,
  output logic             group_valid,
  output logic [31:0]      group_data,
  output logic             group_frame_start,
  output logic             group_multiframe_start,
  output logic             stream_aligned,
  output logic [31:0]      time_frame,
  output logic [31:0]      aligned_groups,
  output logic [3:0][15:0] error_count,
  input  logic [3:0]       error_clear,
  output logic             event_valid,
  output logic [3:0]       event_code,
  output logic [3:0]       event_lanes
);

  import brx_pkg::*;

  localparam logic [1:0] STATE_SYNC = 2'd0;
  localparam logic [1:0] STATE_ALIGNMENT = 2'd1;
  localparam logic [1:0] STATE_ALIGNED = 2'd2;

  localparam int COUNT_BITS = 41;
  localparam logic [2:0] SYNC_K28_5 = 3'd4;
  localparam logic [3:0] HOLD_WINDOW = 4'd10;
  localparam logic [6:0] ALIGNMENT_LAST = 7'd127;

  localparam logic [3:0] EVENT_ALIGNED = 4'd1;
  localparam logic [3:0] EVENT_LOST = 4'd2;
  localparam logic [3:0] EVENT_ALL_RESET = 4'd3;
  localparam logic [3:0] EVENT_UNALIGNED = 4'd4;

  logic [1:0]                  state;
  logic [3:0][2:0]             k28_5_count;
  logic [3:0]                  code_group_sync;
  logic [3:0]                  started;
  logic [3:0][6:0]             position;
  logic                        window_open;
  logic [3:0][3:0]             window_count;
  logic [4:0]                  aligned_position;
  logic                        data_phase;
  logic [3:0][COUNT_BITS-1:0]  counts;
  logic [3:0]                  lane_aligned;
  logic                        time_started;
  logic [COUNT_BITS-1:0]       time_count;
  logic [31:0]                 aligned_group_count;
  logic                        all_reset_seen;
  logic                        all_reset_pending;

  // lane link capture
  logic [3:0]      link_valid;
  logic [3:0][2:0] link_kind;
  logic [3:0][7:0] link_data;
  logic [3:0]      link_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 4'b0000;
      link_reset <= 4'b1111;
    end else begin
      link_valid <= head_valid;
      link_reset <= lane_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    link_kind <= head_kind;
    link_data <= head_data;
  end

  // lane queues, an empty queue passes the captured character through
  logic [3:0]      front_valid;
  logic [3:0][2:0] front_kind;
  logic [3:0][7:0] front_data;
  logic [3:0]      take;

  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    logic [1:0]  count;
    logic [10:0] first;
    logic [10:0] second;
    logic        write;

    assign front_valid[lane] = count != 2'd0 || link_valid[lane];
    assign {front_kind[lane], front_data[lane]} = count != 2'd0 ? first : {link_kind[lane], link_data[lane]};
    assign write = link_valid[lane] && !(take[lane] && count == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 2'd0;
      end else if (link_reset[lane]) begin
        count <= 2'd0;
      end else begin
        count <= count + 2'(link_valid[lane]) - 2'(take[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (take[lane] && count != 2'd0) begin
        first <= second;
      end
      if (write && count == 2'(take[lane])) begin
        first <= {link_kind[lane], link_data[lane]};
      end
      if (write && count != 2'(take[lane])) begin
        second <= {link_kind[lane], link_data[lane]};
      end
    end

    // the lane sends only against a credit, so a full queue is never written
    always_ff @(posedge clk) begin
      assert (!(!link_reset[lane] && link_valid[lane] && count == 2'd2 && !take[lane]))
        else $error("brx_deskew: lane %0d queue overrun", lane);
    end
  end

  // pops return credits to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop <= 4'b0000;
    end else begin
      pop <= take;
    end
  end

  // lane heads
  logic [3:0] valid;
  logic       any_reset;
  logic       all_reset;

  assign valid = front_valid & ~link_reset;
  assign any_reset = |link_reset;
  assign all_reset = &link_reset;

  logic [3:0] is_error;
  logic [3:0] is_k28_5;
  logic [3:0] is_k28_0;
  logic [3:0] is_k28_3;
  logic [3:0] is_misplaced;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      is_error[lane] = front_kind[lane] == KIND_ERROR;
      is_k28_5[lane] = front_kind[lane] == KIND_K28_5;
      is_k28_0[lane] = front_kind[lane] == KIND_K28_0;
      is_k28_3[lane] = front_kind[lane] == KIND_K28_3;
      is_misplaced[lane] = front_kind[lane] == KIND_K28_5 || front_kind[lane] == KIND_K28_0 || front_kind[lane] == KIND_K28_4 || front_kind[lane] == KIND_CONTROL;
    end
  end

  // code group synchronization
  logic all_synchronized;

  always_comb begin
    all_synchronized = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      all_synchronized &= k28_5_count[lane] == SYNC_K28_5;
    end
  end

  // markers and hold window
  logic [3:0] marker;
  logic [3:0] late;
  logic       window;
  logic       align;
  logic       timeout;
  logic       window_keep;
  logic [3:0] ended;

  logic [3:0] multiframe_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      multiframe_last[lane] = position[lane] % 7'd32 == 7'd31;
      marker[lane] = state == STATE_ALIGNMENT && valid[lane] && is_k28_3[lane] && started[lane] && multiframe_last[lane];
      late[lane] = valid[lane] && !marker[lane] && window_count[lane] >= HOLD_WINDOW;
    end
  end

  assign window = window_open || |marker;
  assign align = &marker;
  assign timeout = window && !align && |late;
  assign window_keep = window && !align && !timeout;

  // aligned groups
  logic       group_pop;
  logic       multiframe_start;
  logic       multiframe_end;
  logic       data_group;
  logic [3:0] out_of_step;
  logic       group_emit;

  assign group_pop = state == STATE_ALIGNED && &valid;
  assign multiframe_start = aligned_position == 5'd0;
  assign multiframe_end = aligned_position == 5'd31;
  assign data_group = data_phase || (multiframe_start && !(|is_k28_0));
  assign out_of_step = is_k28_3 & {4{!multiframe_end}};
  assign group_emit = group_pop && !(|out_of_step) && data_group;

  // takes and error increments
  logic [3:0] increment;

  always_comb begin
    take = 4'b0000;
    increment = 4'b0000;
    ended = 4'b0000;
    case (state)
      STATE_SYNC: begin
        take = valid;
        increment = valid & is_error;
      end
      STATE_ALIGNMENT: begin
        if (align) begin
          take = 4'b1111;
        end else if (timeout) begin
          take = marker;
        end else begin
          take = valid & ~marker;
        end
        increment = take & is_error;
        for (int lane = 0; lane < 4; lane++) begin
          ended[lane] = take[lane] && !align && started[lane] && position[lane] == ALIGNMENT_LAST;
        end
      end
      STATE_ALIGNED: begin
        if (group_pop) begin
          take = 4'b1111;
          for (int lane = 0; lane < 4; lane++) begin
            increment[lane] = is_error[lane] || out_of_step[lane] || (data_group && (is_misplaced[lane] || (front_kind[lane] == KIND_K28_7 && multiframe_end)));
          end
        end
      end
      default: begin
        take = 4'b0000;
      end
    endcase
  end

  // state and sync_n
  logic [1:0] next_state;
  logic       event_found;
  logic [3:0] event_found_code;
  logic [3:0] event_found_lanes;

  always_comb begin
    next_state = state;
    event_found = 1'b0;
    event_found_code = EVENT_ALIGNED;
    event_found_lanes = 4'b1111;
    case (state)
      STATE_SYNC: begin
        if (!any_reset && all_synchronized) begin
          next_state = STATE_ALIGNMENT;
        end
      end
      STATE_ALIGNMENT: begin
        if (any_reset) begin
          next_state = STATE_SYNC;
        end else if (align) begin
          next_state = STATE_ALIGNED;
          event_found = 1'b1;
        end else if (|ended) begin
          next_state = STATE_SYNC;
          event_found = 1'b1;
          event_found_code = EVENT_UNALIGNED;
          event_found_lanes = ~marker;
        end
      end
      STATE_ALIGNED: begin
        if (any_reset) begin
          next_state = STATE_SYNC;
          event_found = 1'b1;
          event_found_code = EVENT_LOST;
          event_found_lanes = link_reset;
        end else if (group_pop && |out_of_step) begin
          next_state = STATE_SYNC;
          event_found = 1'b1;
          event_found_code = EVENT_LOST;
          event_found_lanes = out_of_step;
        end
      end
      default: begin
        next_state = STATE_SYNC;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_SYNC;
      sync_n <= 1'b0;
      stream_aligned <= 1'b0;
    end else begin
      state <= next_state;
      sync_n <= next_state != STATE_SYNC;
      if (next_state == STATE_SYNC) begin
        stream_aligned <= 1'b0;
      end else if (align) begin
        stream_aligned <= 1'b1;
      end
    end
  end

  // per-lane synchronization and alignment tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k28_5_count <= '0;
      code_group_sync <= '0;
      started <= '0;
      position <= '0;
      window_count <= '0;
      window_open <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (link_reset[lane]) begin
          code_group_sync[lane] <= 1'b0;
        end else if (state == STATE_SYNC && k28_5_count[lane] == SYNC_K28_5) begin
          code_group_sync[lane] <= 1'b1;
        end

        if (link_reset[lane] || state != STATE_SYNC) begin
          k28_5_count[lane] <= 3'd0;
        end else if (take[lane]) begin
          if (!is_k28_5[lane]) begin
            k28_5_count[lane] <= 3'd0;
          end else if (k28_5_count[lane] != SYNC_K28_5) begin
            k28_5_count[lane] <= k28_5_count[lane] + 3'd1;
          end
        end

        if (next_state != STATE_ALIGNMENT) begin
          started[lane] <= 1'b0;
          position[lane] <= 7'd0;
          window_count[lane] <= 4'd0;
        end else begin
          if (!window_keep) begin
            window_count[lane] <= 4'd0;
          end else if (take[lane]) begin
            window_count[lane] <= window_count[lane] + 4'd1;
          end
          if (state == STATE_ALIGNMENT && take[lane] && !align) begin
            if (started[lane]) begin
              position[lane] <= position[lane] + 7'd1;
            end else if (is_k28_0[lane]) begin
              started[lane] <= 1'b1;
              position[lane] <= 7'd1;
            end
          end
        end
      end
      window_open <= next_state == STATE_ALIGNMENT && state == STATE_ALIGNMENT && window_keep;
    end
  end

  // multiframe position and data phase after alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_position <= 5'd0;
      data_phase <= 1'b0;
      aligned_group_count <= 32'd0;
    end else if (align) begin
      aligned_position <= 5'd0;
      data_phase <= 1'b0;
      aligned_group_count <= 32'd0;
    end else if (group_pop && !(|out_of_step) && !any_reset) begin
      aligned_position <= aligned_position + 5'd1;
      if (data_group) begin
        data_phase <= 1'b1;
        aligned_group_count <= aligned_group_count + 32'd1;
      end
    end
  end

  // time base, the counter of the lowest aligned lane out of reset
  logic                       has_reference;
  logic [1:0]                 reference;
  logic [COUNT_BITS-1:0]      base;
  logic [3:0][COUNT_BITS-1:0] counts_next;
  logic [COUNT_BITS-1:0]      base_next;
  logic                       first_data;

  always_comb begin
    has_reference = 1'b0;
    reference = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (lane_aligned[lane] && !link_reset[lane]) begin
        has_reference = 1'b1;
        reference = 2'(lane);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      counts_next[lane] = counts[lane] + COUNT_BITS'(1);
    end
  end

  // the increment comes before the reference select to keep it off the select path
  assign base = has_reference ? counts[reference] : time_count;
  assign base_next = has_reference ? counts_next[reference] : time_count + COUNT_BITS'(1);
  assign first_data = group_emit && !time_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts <= '0;
      lane_aligned <= '0;
      time_started <= 1'b0;
      time_count <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (align) begin
          counts[lane] <= time_started ? base_next : '0;
        end else if ((time_started || first_data) && take[lane]) begin
          counts[lane] <= counts_next[lane];
        end
        if (link_reset[lane]) begin
          lane_aligned[lane] <= 1'b0;
        end else if (align) begin
          lane_aligned[lane] <= 1'b1;
        end
      end
      if (has_reference) begin
        time_count <= base;
      end
      if (first_data) begin
        time_started <= 1'b1;
      end
    end
  end

  assign time_frame = time_count[COUNT_BITS-1:9];

  // error counters, a clear wins over an error in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (error_clear[lane]) begin
          error_count[lane] <= 16'd0;
        end else if (code_group_sync[lane] && increment[lane] && error_count[lane] != 16'hFFFF) begin
          error_count[lane] <= error_count[lane] + 16'd1;
        end
      end
    end
  end

  // events, an all-reset event that meets another waits one cycle
  logic all_reset_rising;

  assign all_reset_rising = all_reset && !all_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_reset_seen <= 1'b1;
      all_reset_pending <= 1'b0;
      event_valid <= 1'b0;
      event_code <= 4'd0;
      event_lanes <= 4'd0;
    end else begin
      all_reset_seen <= all_reset;
      event_valid <= event_found || all_reset_rising || all_reset_pending;
      if (event_found) begin
        event_code <= event_found_code;
        event_lanes <= event_found_lanes;
        all_reset_pending <= all_reset_pending || all_reset_rising;
      end else begin
        event_code <= EVENT_ALL_RESET;
        event_lanes <= 4'b1111;
        all_reset_pending <= 1'b0;
      end
    end
  end

  // group outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_frame_start <= 1'b0;
      group_multiframe_start <= 1'b0;
      aligned_groups <= 32'd0;
    end else begin
      group_valid <= group_emit;
      if (group_emit) begin
        // time frame 0 is not marked, so the channelizer's clear after a core
        // reset (514 cycles) always ends before its first frame start
        group_frame_start <= (counts[0][8:0] == 9'd0) && (counts[0][COUNT_BITS-1:9] != '0);
        group_multiframe_start <= multiframe_start;
        aligned_groups <= aligned_group_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_emit) begin
      group_data <= {front_data[0], front_data[1], front_data[2], front_data[3]};
    end
  end

endmodule
