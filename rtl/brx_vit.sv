module brx_vit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step_valid,
  output logic        step_ready,
  input  logic [1:0]  step_context,
  input  logic [5:0]  step_index,
  input  logic [3:0]  step_soft0,
  input  logic [3:0]  step_soft1,
  input  logic        step_last,
  input  logic [5:0]  step_payload_bits,
  output logic        payload_write,
  output logic [1:0]  payload_context,
  output logic [55:0] payload_data
);

  localparam logic [7:0] METRIC_START = 8'd32;

  typedef enum logic [2:0] {
    IDLE,
    EXCHANGE,
    STEP,
    WRITE,
    TRACE
  } phase_t;

  phase_t     phase;
  logic [1:0] context_index;
  logic [5:0] index;
  logic [3:0][3:0] branch;
  logic       last;
  logic [5:0] payload_bits;
  logic [5:0] exchange_count;
  logic       swap;

  // the working metrics belong to one context and each store slot to one other
  logic [1:0]      resident;
  logic [2:0][1:0] slot_context;
  logic [2:0]      slot_hit;
  logic [2:0]      store_shift;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_hit[slot] = (slot_context[slot] == context_index);
    end
  end

  assign store_shift = (phase == EXCHANGE && swap) ? slot_hit : 3'd0;

  // bit costs, 0 to 7 because a soft decision never takes -8
  logic [2:0] cost0_zero;
  logic [2:0] cost0_one;
  logic [2:0] cost1_zero;
  logic [2:0] cost1_one;

  assign cost0_zero = step_soft0[3] ? 3'd0 : step_soft0[2:0];
  assign cost0_one = step_soft0[3] ? 3'd0 - step_soft0[2:0] : 3'd0;
  assign cost1_zero = step_soft1[3] ? 3'd0 : step_soft1[2:0];
  assign cost1_one = step_soft1[3] ? 3'd0 - step_soft1[2:0] : 3'd0;

  // branch metrics by expected {c0, c1}, taken with the request
  logic [3:0][3:0] step_branch;

  assign step_branch[0] = cost0_zero + cost1_zero;
  assign step_branch[1] = cost0_zero + cost1_one;
  assign step_branch[2] = cost0_one + cost1_zero;
  assign step_branch[3] = cost0_one + cost1_one;

  // request and sequence
  assign step_ready = (phase == IDLE);

  logic trace_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      context_index <= '0;
      index <= '0;
      branch <= '0;
      last <= 1'b0;
      payload_bits <= '0;
      exchange_count <= '0;
      swap <= 1'b0;
      resident <= 2'd0;
      slot_context <= {2'd3, 2'd2, 2'd1};
    end else begin
      case (phase)
        IDLE: begin
          if (step_valid) begin
            phase <= (step_context != resident || step_index == 6'd0) ? EXCHANGE : STEP;
            context_index <= step_context;
            index <= step_index;
            branch <= step_branch;
            last <= step_last;
            payload_bits <= step_payload_bits;
            exchange_count <= '0;
            swap <= (step_context != resident);
          end
        end
        EXCHANGE: begin
          exchange_count <= exchange_count + 6'd1;
          if (exchange_count == 6'd63) begin
            phase <= STEP;
            if (swap) begin
              resident <= context_index;
              for (int slot = 0; slot < 3; slot++) begin
                if (slot_hit[slot]) begin
                  slot_context[slot] <= resident;
                end
              end
            end
          end
        end
        STEP: phase <= WRITE;
        WRITE: phase <= last ? TRACE : IDLE;
        default: begin
          if (!trace_busy) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // metrics
  logic [63:0][7:0] metrics;
  logic [63:0]      decisions;
  logic [2:0][7:0]  slot_metric;
  logic [7:0]       stored_metric;
  logic [7:0]       shift_in;

  always_comb begin
    stored_metric = slot_metric[0];
    for (int slot = 1; slot < 3; slot++) begin
      if (slot_hit[slot]) begin
        stored_metric = slot_metric[slot];
      end
    end
  end

  // step 0 shifts in the start metrics, state 0 first
  always_comb begin
    if (index == 6'd0) begin
      shift_in = (exchange_count == 6'd0) ? 8'd0 : METRIC_START;
    end else begin
      shift_in = stored_metric;
    end
  end

  brx_vit_acs u_acs (
    .clk       (clk),
    .scan_en   (scan_en),
    .shift     (phase == EXCHANGE),
    .step      (phase == STEP),
    .shift_in  (shift_in),
    .branch    (branch),
    .metrics   (metrics),
    .decisions (decisions)
  );

  brx_vit_store u_store (
    .clk       (clk),
    .scan_en   (scan_en),
    .shift     (store_shift),
    .shift_in  (metrics[0]),
    .shift_out (slot_metric)
  );

  // traceback and path memory
  logic        trace_read;
  logic [7:0]  trace_address;
  logic [63:0] memory_data;

  brx_vit_traceback u_traceback (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              ((phase == WRITE) & last),
    .start_context      (context_index),
    .start_row          (index),
    .start_payload_bits (payload_bits),
    .busy               (trace_busy),
    .read_enable        (trace_read),
    .read_address       (trace_address),
    .read_data          (memory_data),
    .payload_write      (payload_write),
    .payload_context    (payload_context),
    .payload_data       (payload_data)
  );

  brx_sram_sp #(.WORDS(256), .BITS(64)) u_path_memory (
    .clk        (clk),
    .enable     ((phase == WRITE) | trace_read),
    .write      (phase == WRITE),
    .address    ((phase == WRITE) ? {context_index, index} : trace_address),
    .write_data (decisions),
    .read_data  (memory_data)
  );

endmodule
