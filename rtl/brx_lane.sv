module brx_lane #(
  parameter int LANE = 0
) (
  input  logic       rx_clk,
  input  logic [9:0] lane_data,
  input  logic       lane_rst_n,
  input  logic       rst_n,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       head_valid,
  output logic [2:0] head_kind,
  output logic [7:0] head_data,
  input  logic       pop,
  output logic       in_reset
);

  import brx_pkg::*;

  localparam int ENTRIES = 16;
  localparam logic [1:0] LINK_CREDITS = 2'd2;

  // lane clock and reset
  logic rx_clk_root;
  logic rx_rst_n;
  logic lane_enable_n;

  assign lane_enable_n = lane_rst_n & rst_n;

  brx_clock_mux u_clk_mux (
    .functional_clk (rx_clk),
    .scan_clk       (scan_clk),
    .select_scan    (test_mode),
    .clk            (rx_clk_root)
  );

  brx_reset_sync u_reset_sync (
    .clk        (rx_clk_root),
    .raw_rst_n  (lane_enable_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rx_rst_n)
  );

  // capture on the ungated root branch
  logic [9:0] captured;

  always_ff @(posedge rx_clk_root) begin
    captured <= lane_data;
  end

  // decode
  logic       disparity;
  logic [7:0] decoded_octet;
  logic       decoded_control;
  logic       code_error;
  logic       disparity_error;
  logic       next_disparity;

  brx_lane_decode u_decode (
    .code            (captured),
    .disparity       (disparity),
    .octet           (decoded_octet),
    .control         (decoded_control),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .next_disparity  (next_disparity)
  );

  // kind and restoration of replaced octets
  logic [7:0] last_octet;
  logic [2:0] kind;
  logic [7:0] octet;

  always_comb begin
    kind = KIND_DATA;
    octet = decoded_octet;
    if (code_error || disparity_error) begin
      kind = KIND_ERROR;
      octet = last_octet;
    end else if (decoded_control) begin
      case (decoded_octet)
        8'hBC: kind = KIND_K28_5;
        8'h1C: kind = KIND_K28_0;
        8'h9C: kind = KIND_K28_4;
        8'h7C: begin
          kind = KIND_K28_3;
          octet = last_octet;
        end
        8'hFC: begin
          kind = KIND_K28_7;
          octet = last_octet;
        end
        default: kind = KIND_CONTROL;
      endcase
    end
  end

  always_ff @(posedge rx_clk_root or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      disparity <= 1'b0;
      last_octet <= 8'h00;
    end else begin
      disparity <= next_disparity;
      if (kind == KIND_DATA) begin
        last_octet <= decoded_octet;
      end
    end
  end

  // write pointer and full check against the synchronized read pointer
  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] read_gray_rx;
  logic [4:0] read_binary_rx;
  logic [4:0] write_fill;
  logic       full;
  logic       overflow;
  logic       write;
  logic [4:0] write_next;

  brx_sync2 #(.BITS(5)) u_read_sync (
    .clk      (rx_clk_root),
    .rst_n    (rx_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_rx)
  );

  always_comb begin
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      read_binary_rx[bit_index] = ^(read_gray_rx >> bit_index);
    end
  end

  assign write_fill = write_binary - read_binary_rx;
  assign full = write_fill == 5'd16;
  assign write = !full;
  assign write_next = write_binary + 5'd1;

  always_ff @(posedge rx_clk_root or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
      overflow <= 1'b0;
    end else begin
      overflow <= full || (overflow && !write);
      if (write) begin
        write_binary <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
    end
  end

  // buffer entries, one clock gate each
  logic [10:0] entry_in;
  logic [ENTRIES-1:0][10:0] entries;

  // a character that finds room after a drop is written as an error
  assign entry_in = overflow ? {KIND_ERROR, last_octet} : {kind, octet};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    brx_clock_gate u_gate (
      .clk         (rx_clk_root),
      .enable      (write && write_binary[3:0] == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [10:0] value;

    always_ff @(posedge entry_clk) begin
      value <= entry_in;
    end

    assign entries[entry] = value;
  end

  // core side clear through a synchronizer
  logic lane_enable_core;
  logic clear;

  brx_sync2 u_reset_core_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (lane_enable_n),
    .sync_out (lane_enable_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear <= 1'b1;
    end else begin
      clear <= !lane_enable_core;
    end
  end

  assign in_reset = clear;

  // read pointer, send register and link credits
  logic [4:0] write_gray_core;
  logic [4:0] write_binary_core;
  logic [4:0] read_binary;
  logic [4:0] read_next;
  logic       not_empty;
  logic       pop_taken;
  logic [1:0] credits;
  logic       send;

  brx_sync2 #(.BITS(5)) u_write_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  always_comb begin
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      write_binary_core[bit_index] = ^(write_gray_core >> bit_index);
    end
  end

  // the deskew unit is a register stage away in each direction, so a character
  // is sent against a credit for a slot in its queue and pop returns the credit
  assign not_empty = write_binary_core != read_binary;
  assign send = not_empty && (credits != 2'd0 || pop_taken);
  assign read_next = read_binary + 5'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      head_valid <= 1'b0;
      pop_taken <= 1'b0;
      credits <= LINK_CREDITS;
    end else if (clear) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      head_valid <= 1'b0;
      pop_taken <= 1'b0;
      credits <= LINK_CREDITS;
    end else begin
      pop_taken <= pop;
      head_valid <= send;
      credits <= credits + 2'(pop_taken) - 2'(send);
      if (send) begin
        read_binary <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  // entries are stable here, the synchronized write pointer trails their write
  always_ff @(posedge core_clk) begin
    if (send) begin
      {head_kind, head_data} <= entries[read_binary[3:0]];
    end
  end

endmodule
