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
    LOAD,
    STEP,
    WRITE,
    TRACE
  } phase_t;

  phase_t     phase;
  logic [1:0] context_index;
  logic [5:0] index;
  logic [3:0] soft0;
  logic [3:0] soft1;
  logic       last;
  logic [5:0] payload_bits;

  // request and sequence
  assign step_ready = (phase == IDLE);

  logic trace_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      context_index <= '0;
      index <= '0;
      soft0 <= '0;
      soft1 <= '0;
      last <= 1'b0;
      payload_bits <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (step_valid) begin
            phase <= LOAD;
            context_index <= step_context;
            index <= step_index;
            soft0 <= step_soft0;
            soft1 <= step_soft1;
            last <= step_last;
            payload_bits <= step_payload_bits;
          end
        end
        LOAD: phase <= STEP;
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
  logic [63:0][7:0] start_metrics;
  logic [63:0][7:0] stored_metrics;
  logic [63:0][7:0] metrics;
  logic [63:0]      decisions;

  always_comb begin
    start_metrics = {64{METRIC_START}};
    start_metrics[0] = 8'd0;
  end

  brx_vit_acs u_acs (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (phase == LOAD),
    .step         (phase == STEP),
    .load_metrics ((index == 6'd0) ? start_metrics : stored_metrics),
    .soft0        (soft0),
    .soft1        (soft1),
    .metrics      (metrics),
    .decisions    (decisions)
  );

  brx_vit_store u_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (phase == WRITE),
    .write_context (context_index),
    .write_metrics (metrics),
    .read_context  (context_index),
    .read_metrics  (stored_metrics)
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
