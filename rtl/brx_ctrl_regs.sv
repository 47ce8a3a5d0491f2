module brx_ctrl_regs (
  input  logic             clk,
  input  logic             rst_n,

  // register access
  input  logic             write_enable,
  input  logic [7:0]       write_address,
  input  logic [31:0]      write_data,
  input  logic [7:0]       read_address,
  output logic [31:0]      read_value,

  // configuration
  output logic [23:0]      cfg_threshold,
  output logic             cfg_detect_enable,
  output logic [15:0]      cfg_rate_step,
  output logic [5:0]       cfg_payload_bits,
  output logic [7:0]       cfg_sync_timeout,

  // state of the other units
  input  logic             sync_n,
  input  logic             stream_aligned,
  input  logic [3:0]       lane_in_reset,
  input  logic [31:0]      time_frame,
  input  logic [3:0][15:0] lane_error_count,
  output logic [3:0]       lane_error_clear,
  input  logic [1:0][1:0]  snap_state,
  input  logic [15:0]      dropped_triggers,
  input  logic [3:0]       context_busy,
  input  logic [19:0]      grid_cycles_last,
  input  logic [19:0]      grid_cycles_max
);

  localparam logic [31:0] ID_VALUE = 32'h4252_5801;

  logic [5:0] payload_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_detect_enable <= 1'b0;
      cfg_threshold <= 24'h00_4000;
      payload_bits <= 6'd32;
      cfg_rate_step <= 16'h0010;
      cfg_sync_timeout <= 8'hC0;
      lane_error_clear <= '0;
    end else begin
      lane_error_clear <= '0;
      if (write_enable) begin
        case (write_address)
          8'h01: cfg_detect_enable <= write_data[0];
          8'h02: cfg_threshold <= write_data[23:0];
          8'h03: payload_bits <= write_data[5:0];
          8'h04: cfg_rate_step <= write_data[15:0];
          8'h05: cfg_sync_timeout <= write_data[7:0];
          8'h10: lane_error_clear[0] <= 1'b1;
          8'h11: lane_error_clear[1] <= 1'b1;
          8'h12: lane_error_clear[2] <= 1'b1;
          8'h13: lane_error_clear[3] <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  assign cfg_payload_bits = ((payload_bits >= 6'd8) && (payload_bits <= 6'd56)) ? payload_bits : 6'd56;

  always_comb begin
    // a clear reaches the deskew counter a cycle after its write, so a read
    // in that cycle returns the cleared value
    case (read_address)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = {31'd0, cfg_detect_enable};
      8'h02: read_value = {8'd0, cfg_threshold};
      8'h03: read_value = {26'd0, payload_bits};
      8'h04: read_value = {16'd0, cfg_rate_step};
      8'h05: read_value = {24'd0, cfg_sync_timeout};
      8'h08: read_value = {16'd0, context_busy, snap_state[1], snap_state[0], lane_in_reset, 2'd0, sync_n, stream_aligned};
      8'h09: read_value = time_frame;
      8'h0A: read_value = {12'd0, grid_cycles_last};
      8'h0B: read_value = {12'd0, grid_cycles_max};
      8'h0C: read_value = {16'd0, dropped_triggers};
      8'h10: read_value = lane_error_clear[0] ? 32'd0 : {16'd0, lane_error_count[0]};
      8'h11: read_value = lane_error_clear[1] ? 32'd0 : {16'd0, lane_error_count[1]};
      8'h12: read_value = lane_error_clear[2] ? 32'd0 : {16'd0, lane_error_count[2]};
      8'h13: read_value = lane_error_clear[3] ? 32'd0 : {16'd0, lane_error_count[3]};
      default: read_value = 32'd0;
    endcase
  end

endmodule
