`timescale 1ns / 1ps

module tb_acq;

  parameter int PIPES = 2;
  parameter int MAX_CASES = 64;

  logic             clk;
  logic             rst_n;
  logic [15:0]      cfg_rate_step;
  logic             frame_tick;
  logic [1:0]       snap_full;
  logic [1:0][5:0]  snap_channel;
  logic [1:0][31:0] snap_tag;
  logic             read_select;
  logic             read_enable;
  logic [8:0]       read_address;
  logic [31:0]      read_data;
  logic [1:0]       snap_done;
  logic             result_valid;
  logic [5:0]       result_channel;
  logic [31:0]      result_tag;
  logic [8:0]       result_bin;
  logic [4:0]       result_hypothesis;
  logic [15:0]      result_peak;
  logic [15:0]      result_noise;
  logic             result_reject;
  logic [19:0]      grid_cycles_last;
  logic [19:0]      grid_cycles_max;

  brx_acq #(.PIPES(PIPES)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .cfg_rate_step     (cfg_rate_step),
    .frame_tick        (frame_tick),
    .snap_full         (snap_full),
    .snap_channel      (snap_channel),
    .snap_tag          (snap_tag),
    .read_select       (read_select),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .snap_done         (snap_done),
    .result_valid      (result_valid),
    .result_channel    (result_channel),
    .result_tag        (result_tag),
    .result_bin        (result_bin),
    .result_hypothesis (result_hypothesis),
    .result_peak       (result_peak),
    .result_noise      (result_noise),
    .result_reject     (result_reject),
    .grid_cycles_last  (grid_cycles_last),
    .grid_cycles_max   (grid_cycles_max)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  // snapshot read port with two cycles of latency
  logic [31:0] snapshot_a [512];
  logic [31:0] snapshot_b [512];
  logic [31:0] read_stage;

  always_ff @(posedge clk) begin
    if (!read_enable) read_stage <= 32'hDEAD_BEEF;
    else if (read_select) read_stage <= snapshot_b[read_address];
    else read_stage <= snapshot_a[read_address];
    read_data <= read_stage;
  end

  // frame ticks
  int cycle;
  int tick_number;
  int tick_cycle;
  int frame_period;

  initial begin
    cycle = 0;
    tick_number = 0;
    tick_cycle = -1;
    if (!$value$plusargs("frame_period=%d", frame_period)) frame_period = 1536;
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    frame_tick <= rst_n && ((cycle % frame_period) == frame_period - 1);
    if (frame_tick) begin
      tick_number <= tick_number + 1;
      tick_cycle <= cycle;
    end
  end

  // grid start and result timing
  logic read_seen;
  int   start_tick;
  int   start_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
    end else begin
      if (read_enable && !read_seen) begin
        read_seen <= 1'b1;
        start_tick <= tick_number;
        start_cycle <= tick_cycle;
        if (tick_cycle != cycle - 1) begin
          $display("FAIL first snapshot read at cycle %0d, not after a tick", cycle);
          errors++;
        end
      end
      if (result_valid) begin
        read_seen <= 1'b0;
        if (tick_number - start_tick != 48 || tick_cycle != cycle - 1) begin
          $display("FAIL result %0d ticks after the start, at cycle %0d", tick_number - start_tick, cycle);
          errors++;
        end
      end
    end
  end

  // checks
  int errors;
  int expected_rate [MAX_CASES];
  int expected_bin [MAX_CASES];
  int expected_hypothesis [MAX_CASES];
  int expected_peak [MAX_CASES];
  int expected_noise [MAX_CASES];
  int expected_reject [MAX_CASES];
  int expected_cycles [MAX_CASES];
  int cases;
  int worst;
  string directory;
  int corrupt;

  task automatic load(input int slot, input int index);
    if (slot == 0) $readmemh($sformatf("%s/snapshot_%0d.hex", directory, index), snapshot_a);
    else $readmemh($sformatf("%s/snapshot_%0d.hex", directory, index), snapshot_b);
  endtask

  task automatic expect_result(input int slot, input int index);
    while (!result_valid) @(posedge clk);
    if (snap_done != 2'(1 << slot)) begin
      $display("FAIL case %0d snap_done %b", index, snap_done);
      errors++;
    end
    if (result_bin != 9'(expected_bin[index]) || result_hypothesis != 5'(expected_hypothesis[index])
        || result_peak != 16'(expected_peak[index]) || result_noise != 16'(expected_noise[index])
        || result_reject != 1'(expected_reject[index]) || result_channel != 6'(index)
        || result_tag != 32'(1000 + index)) begin
      $display("MISMATCH case %0d: bin %0d hypothesis %0d peak %0d noise %0d reject %0d, model %0d %0d %0d %0d %0d",
               index, result_bin, result_hypothesis, result_peak, result_noise, result_reject,
               expected_bin[index], expected_hypothesis[index], expected_peak[index],
               expected_noise[index], expected_reject[index]);
      errors++;
    end else begin
      $display("case %0d: bin %0d hypothesis %0d peak %0d noise %0d reject %0d match", index,
               result_bin, result_hypothesis, result_peak, result_noise, result_reject);
    end
    @(posedge clk);
    if (grid_cycles_last != 20'(expected_cycles[index])) begin
      $display("FAIL grid cycles %0d, model %0d", grid_cycles_last, expected_cycles[index]);
      errors++;
    end
    if (grid_cycles_last > worst) worst = grid_cycles_last;
    snap_full[slot] = 1'b0;
  endtask

  initial begin
    int file;
    errors = 0;
    worst = 0;
    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    file = $fopen($sformatf("%s/expected.txt", directory), "r");
    if (file == 0) $fatal(1, "no expected.txt in %s", directory);
    void'($fscanf(file, "%d", cases));
    if (cases < 2 || cases > MAX_CASES) $fatal(1, "%0d cases in expected.txt", cases);
    for (int i = 0; i < cases; i++) begin
      void'($fscanf(file, "%d %d %d %d %d %d %d", expected_rate[i], expected_bin[i], expected_hypothesis[i],
                    expected_peak[i], expected_noise[i], expected_reject[i], expected_cycles[i]));
    end
    $fclose(file);

    rst_n = 1'b0;
    snap_full = 2'b00;
    snap_channel = '0;
    snap_tag = '0;
    cfg_rate_step = 16'd16;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // one snapshot at a time, alternating A and B
    for (int i = 0; i < cases; i++) begin
      int slot;
      slot = i % 2;
      load(slot, i);
      @(negedge clk);
      cfg_rate_step = 16'(expected_rate[i] + corrupt);
      snap_channel[slot] = 6'(i);
      snap_tag[slot] = 32'(1000 + i);
      snap_full[slot] = 1'b1;
      expect_result(slot, i);
    end

    // both full, B holds the older tag and goes first
    load(0, 1);
    load(1, 0);
    @(negedge clk);
    cfg_rate_step = 16'd16;
    snap_channel[0] = 6'd1;
    snap_tag[0] = 32'd1001;
    snap_channel[1] = 6'd0;
    snap_tag[1] = 32'd1000;
    snap_full = 2'b11;
    expect_result(1, 0);
    expect_result(0, 1);

    $display("FIGURE grid_cycles %0d pipes %0d", worst, PIPES);
    $display("grid_cycles_max %0d", grid_cycles_max);
    if (grid_cycles_max != 20'(worst)) errors++;
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
