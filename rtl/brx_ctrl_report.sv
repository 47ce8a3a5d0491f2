module brx_ctrl_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  cfg_payload_bits,

  // payload buffers
  input  logic        payload_write,
  input  logic [1:0]  payload_context,
  input  logic [55:0] payload_data,

  // report from the demodulator
  input  logic        report_valid,
  output logic        report_ready,
  input  logic [1:0]  report_context,
  input  logic [2:0]  report_status,
  input  logic        report_gmsk,
  input  logic [5:0]  report_channel,
  input  logic [31:0] report_tag,
  input  logic [8:0]  report_bin,
  input  logic [4:0]  report_hypothesis,
  input  logic [15:0] report_peak,
  input  logic [15:0] report_noise,
  input  logic [31:0] report_end_frame,

  // record words
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  input  logic        word_take
);

  logic [3:0][55:0] payload;
  logic [3:0][5:0]  payload_length;
  logic [55:0]      payload_mask;
  logic [1:0]       word_index;
  logic [55:0]      report_payload;
  logic [5:0]       report_length;

  always_comb begin
    for (int b = 0; b < 56; b++) begin
      payload_mask[55 - b] = (6'(b) < cfg_payload_bits);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= '0;
      payload_length <= '0;
      word_index <= '0;
      report_ready <= 1'b0;
    end else begin
      report_ready <= word_take & word_last;
      // only a decoded burst owns its context's buffer; a discard report
      // names context 0 and must leave that context's payload alone
      if (report_ready && report_status == 3'd0) begin
        payload[report_context] <= '0;
        payload_length[report_context] <= '0;
      end
      if (payload_write) begin
        payload[payload_context] <= payload_data & payload_mask;
        payload_length[payload_context] <= cfg_payload_bits;
      end
      if (word_take) begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  // report_ready follows the last word by a cycle, so the report is not
  // offered again in that cycle
  assign word_valid = report_valid & ~report_ready;
  assign word_last = (word_index == 2'd3);

  assign report_payload = (report_status == 3'd0) ? payload[report_context] : 56'd0;
  assign report_length = (report_status == 3'd0) ? payload_length[report_context] : 6'd0;

  always_comb begin
    case (word_index)
      2'd0: word_data = {4'h1, 1'b0, report_status, 8'd4, report_context, report_gmsk, report_channel,
                         report_bin, report_hypothesis, report_length, 19'd0};
      2'd1: word_data = {report_tag, report_end_frame};
      2'd2: word_data = {report_peak, report_noise, 32'd0};
      default: word_data = {report_payload, 8'd0};
    endcase
  end

endmodule
