`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real LANE_PERIOD = 25.0;
  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 400;
  localparam int RECORD_CYCLES = 60;
  localparam logic [31:0] READ_ID = 32'h0200_0000;

  // checks start three core cycles into reset, which allows for the two
  // stages of a synchronizer and an output register behind it
  localparam int SETTLE_CYCLES = 3;

  logic        core_clk;
  logic        rst_n;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [31:0] cmd_data;
  logic        msg_valid;
  logic        msg_ready;
  logic [63:0] msg_data;
  logic        msg_last;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [3:0]  rx_clk;
  logic [3:0][9:0] lane_data;
  logic [3:0]  lane_rst_n;
  logic        sync_n;

  brx dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .msg_valid   (msg_valid),
    .msg_ready   (msg_ready),
    .msg_data    (msg_data),
    .msg_last    (msg_last),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .rx_clk0     (rx_clk[0]),
    .lane0_data  (lane_data[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .rx_clk1     (rx_clk[1]),
    .lane1_data  (lane_data[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .rx_clk2     (rx_clk[2]),
    .lane2_data  (lane_data[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .rx_clk3     (rx_clk[3]),
    .lane3_data  (lane_data[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .sync_n      (sync_n)
  );

  // clocks
  // the lane clocks start at unrelated phases, as recovered clocks do
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      rx_clk[lane] = 1'b0;
      #(3.1 * lane + 1.7);
      forever #(LANE_PERIOD / 2.0) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // sampled outputs
  int   core_cycles;
  int   cmd_ready_unknown;
  int   msg_valid_unknown;
  int   msg_last_unknown;
  int   msg_data_unknown;
  int   sync_n_unknown;
  int   msg_valid_high;
  int   records;
  logic [63:0] record_word;
  int   cmd_ready_high;
  int   sync_n_high;
  logic checking;

  task automatic report_unknown(input string name, input string value, inout int count);
    if (count < 3) $display("FAIL %s is %s at %0t ps, core cycle %0d", name, value, $time, core_cycles);
    count++;
  endtask

  // the outputs are sampled half a core cycle after each rising edge, where
  // they hold what the next rising edge of the receiver will take
  always @(negedge core_clk) begin
    core_cycles++;
    if (checking) begin
      if ($isunknown(cmd_ready)) report_unknown("cmd_ready", $sformatf("%b", cmd_ready), cmd_ready_unknown);
      if ($isunknown(msg_valid)) report_unknown("msg_valid", $sformatf("%b", msg_valid), msg_valid_unknown);
      if ($isunknown(msg_last)) report_unknown("msg_last", $sformatf("%b", msg_last), msg_last_unknown);
      if ($isunknown(sync_n)) report_unknown("sync_n", $sformatf("%b", sync_n), sync_n_unknown);
      if (msg_valid !== 1'b0 && $isunknown(msg_data)) report_unknown("msg_data", $sformatf("%h", msg_data), msg_data_unknown);
      if (msg_valid === 1'b1) msg_valid_high++;
      if (msg_valid === 1'b1 && msg_ready === 1'b1) begin
        records++;
        record_word = msg_data;
      end
      if (cmd_ready === 1'b1) cmd_ready_high++;
      if (sync_n === 1'b1) sync_n_high++;
    end
  end

  // reset and idle run
  initial begin
    rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    scan_in = 8'h00;
    cmd_valid = 1'b0;
    cmd_data = 32'h0;
    msg_ready = 1'b0;
    lane_data = '0;
    checking = 1'b0;
    core_cycles = 0;

    wait (core_cycles >= SETTLE_CYCLES);
    checking = 1'b1;
    wait (core_cycles >= RESET_CYCLES);
    #1.3;
    rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    $display("reset released at %0t ps", $time);

    wait (core_cycles >= RESET_CYCLES + RUN_CYCLES);

    // one register read, so that a record passes the message port
    msg_ready = 1'b1;
    while (cmd_ready !== 1'b1) @(negedge core_clk);
    cmd_valid = 1'b1;
    cmd_data = READ_ID;
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_data = 32'h0;
    wait (core_cycles >= RESET_CYCLES + RUN_CYCLES + RECORD_CYCLES);
    $display("core cycles checked %0d", core_cycles - SETTLE_CYCLES);
    $display("record words after the ID read: %0d, last %h", records, record_word);
    $display("cmd_ready high in %0d cycles, msg_valid high in %0d, sync_n high in %0d",
             cmd_ready_high, msg_valid_high, sync_n_high);
    $display("unknown samples: cmd_ready %0d, msg_valid %0d, msg_last %0d, sync_n %0d, msg_data while msg_valid %0d",
             cmd_ready_unknown, msg_valid_unknown, msg_last_unknown, sync_n_unknown, msg_data_unknown);
    $display("scan_out not checked: it carries shift data only");
    if (records == 0) $display("FAIL no record left the message port");
    if (records != 0 && cmd_ready_unknown + msg_valid_unknown + msg_last_unknown + sync_n_unknown + msg_data_unknown == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  end

endmodule
