`timescale 1ns / 1ps

module tb_ctrl;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             cmd_valid = 1'b0;
  logic             cmd_ready;
  logic [31:0]      cmd_data = '0;
  logic             msg_valid;
  logic             msg_ready = 1'b0;
  logic [63:0]      msg_data;
  logic             msg_last;
  logic [23:0]      cfg_threshold;
  logic             cfg_detect_enable;
  logic [15:0]      cfg_rate_step;
  logic [5:0]       cfg_payload_bits;
  logic [7:0]       cfg_sync_timeout;
  logic             sync_n = 1'b0;
  logic             stream_aligned = 1'b0;
  logic [3:0]       lane_in_reset = '0;
  logic [31:0]      time_frame = '0;
  logic [3:0][15:0] lane_error_count = '0;
  logic [3:0]       lane_error_clear;
  logic             lane_event_valid = 1'b0;
  logic [3:0]       lane_event_code = '0;
  logic [3:0]       lane_event_lanes = '0;
  logic [1:0][1:0]  snap_state = '0;
  logic [1:0][31:0] snap_tag = '0;
  logic [15:0]      dropped_triggers = '0;
  logic [3:0]       context_busy = '0;
  logic [19:0]      grid_cycles_last = '0;
  logic [19:0]      grid_cycles_max = '0;
  logic             wideband_start;
  logic             wideband_select;
  logic             wideband_accept = 1'b0;
  logic             wideband_refuse = 1'b0;
  logic [1:0]       wideband_busy = '0;
  logic [1:0]       wideband_done = '0;
  logic [1:0]       wideband_complete = '0;
  logic             snap_release;
  logic             snap_release_select;
  logic             dump_request;
  logic             dump_select;
  logic [8:0]       dump_address;
  logic             dump_grant;
  logic             dump_data_valid;
  logic [31:0]      dump_data;
  logic             report_valid = 1'b0;
  logic             report_ready;
  logic [1:0]       report_context = '0;
  logic [2:0]       report_status = '0;
  logic             report_gmsk = 1'b0;
  logic [5:0]       report_channel = '0;
  logic [31:0]      report_tag = '0;
  logic [8:0]       report_bin = '0;
  logic [4:0]       report_hypothesis = '0;
  logic [15:0]      report_peak = '0;
  logic [15:0]      report_noise = '0;
  logic [31:0]      report_end_frame = '0;
  logic             payload_write = 1'b0;
  logic [1:0]       payload_context = '0;
  logic [55:0]      payload_data = '0;

  always #4.1665 clk = ~clk;

  brx_ctrl dut (.*);

  integer records_log;
  integer config_log;
  integer errors = 0;
  integer ready_percent = 100;
  string  directory;

  // snapshot side: dump grants are refused at random, as acquisition would
  logic [1:0] grant_pipe = '0;
  logic [1:0][31:0] data_pipe;
  logic answer = 1'b1;

  logic grant_chance = 1'b0;

  always @(negedge clk) begin
    grant_chance = ($urandom_range(99) < 60);
  end

  assign dump_grant = dump_request & grant_chance;

  function automatic logic [31:0] snapshot_word(input integer snapshot, input integer address);
    logic [63:0] product;
    product = (64'(snapshot) * 64'h10000 + 64'(address)) * 64'd2654435761 + 64'h5A5A;
    return product[31:0];
  endfunction

  always @(posedge clk) begin
    grant_pipe <= {grant_pipe[0], dump_grant};
    data_pipe[0] <= snapshot_word(dump_select, dump_address);
    data_pipe[1] <= data_pipe[0];
    wideband_accept <= wideband_start & answer;
    wideband_refuse <= wideband_start & ~answer;
    if (wideband_start & answer) begin
      snap_state[wideband_select] <= 2'd3;
      wideband_busy[wideband_select] <= 1'b1;
    end
    if (snap_release) begin
      snap_state[snap_release_select] <= 2'd0;
    end
  end

  assign dump_data_valid = grant_pipe[1];
  assign dump_data = data_pipe[1];

  // message port monitor
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    if (msg_valid & msg_ready) begin
      $fdisplay(records_log, "M %016x %0d", msg_data, msg_last);
    end
    if (held_valid & ((msg_data != held_data) | (msg_last != held_last) | ~msg_valid)) begin
      $display("ERROR: msg changed while stalled at %0t", $time);
      errors++;
    end
    held_valid <= msg_valid & ~msg_ready;
    held_data <= msg_data;
    held_last <= msg_last;
    for (int n = 0; n < 4; n++) begin
      if (lane_error_clear[n]) begin
        $fdisplay(config_log, "L %0d", n);
      end
    end
    if (report_ready & ~report_valid) begin
      $display("ERROR: report_ready without report_valid at %0t", $time);
      errors++;
    end
  end

  always @(negedge clk) begin
    msg_ready = ($urandom_range(99) < ready_percent);
  end

  // report driver
  typedef struct {
    logic [1:0]  slot;
    logic [2:0]  status;
    logic        gmsk;
    logic [5:0]  channel;
    logic [31:0] tag;
    logic [8:0]  fft_bin;
    logic [4:0]  hypothesis;
    logic [15:0] peak;
    logic [15:0] noise;
    logic [31:0] end_frame;
  } report_t;

  report_t reports[$];

  always @(negedge clk) begin
    if (report_valid & report_ready_seen) begin
      report_valid = 1'b0;
    end
    if (!report_valid && reports.size() > 0) begin
      report_t next;
      next = reports.pop_front();
      report_valid = 1'b1;
      report_context = next.slot;
      report_status = next.status;
      report_gmsk = next.gmsk;
      report_channel = next.channel;
      report_tag = next.tag;
      report_bin = next.fft_bin;
      report_hypothesis = next.hypothesis;
      report_peak = next.peak;
      report_noise = next.noise;
      report_end_frame = next.end_frame;
    end
  end

  logic report_ready_seen = 1'b0;

  always @(posedge clk) begin
    report_ready_seen <= report_ready & report_valid;
  end

  // first cycle after reset
  initial begin
    @(posedge rst_n);
    #0.5;
    if (cmd_ready | msg_valid) begin
      $display("ERROR: cmd_ready or msg_valid high in the first cycle after reset");
      errors++;
    end
  end

  task automatic quiet_wait(input integer cycles);
    integer calm;
    calm = 0;
    while (calm < cycles) begin
      @(negedge clk);
      if (cmd_ready & ~msg_valid & ~report_valid & (reports.size() == 0) & ~dump_request) begin
        calm++;
      end else begin
        calm = 0;
      end
    end
  endtask

  initial begin
    string  op;
    integer a;
    integer b;
    integer c;
    integer d;
    integer e;
    integer f;
    integer g;
    integer h;
    integer i;
    integer j;
    integer code;
    integer stimulus;
    report_t item;
    logic [55:0] payload_value;

    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    records_log = $fopen({directory, "/records.log"}, "w");
    config_log = $fopen({directory, "/config.log"}, "w");
    if (stimulus == 0) begin
      $display("ERROR: no stimulus in %s", directory);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    forever begin
      code = $fscanf(stimulus, "%s", op);
      if ($test$plusargs("trace")) begin
        $display("%0t %s", $time, op);
        $fflush();
      end
      if (code != 1 || op == "END") begin
        break;
      end
      case (op)
        "WAIT": begin
          code = $fscanf(stimulus, "%d", a);
          repeat (a) @(negedge clk);
        end
        "SYNC": begin
          quiet_wait(20);
        end
        "SYNCREPORT": begin
          while (report_valid || reports.size() > 0) @(negedge clk);
        end
        "READY": begin
          code = $fscanf(stimulus, "%d", a);
          ready_percent = a;
        end
        "MISC": begin
          code = $fscanf(stimulus, "%d %d %d %d", a, b, c, d);
          sync_n = a[0];
          stream_aligned = b[0];
          lane_in_reset = 4'(c);
          context_busy = 4'(d);
        end
        "STAT": begin
          code = $fscanf(stimulus, "%h %h %h %h", a, b, c, d);
          time_frame = a;
          grid_cycles_last = 20'(b);
          grid_cycles_max = 20'(c);
          dropped_triggers = 16'(d);
        end
        "LERR": begin
          code = $fscanf(stimulus, "%h %h %h %h", a, b, c, d);
          lane_error_count = {16'(d), 16'(c), 16'(b), 16'(a)};
        end
        "CMD": begin
          code = $fscanf(stimulus, "%h", a);
          repeat ($urandom_range(2)) @(negedge clk);
          cmd_valid = 1'b1;
          cmd_data = a;
          @(posedge clk);
          while (!cmd_ready) @(posedge clk);
          @(negedge clk);
          cmd_valid = 1'b0;
        end
        "CFG": begin
          $fdisplay(config_log, "C %06x %0d %04x %0d %02x", cfg_threshold, cfg_detect_enable,
                    cfg_rate_step, cfg_payload_bits, cfg_sync_timeout);
        end
        "SNAP": begin
          code = $fscanf(stimulus, "%d %d %d %h", a, b, c, d);
          snap_state[a[0]] = 2'(b);
          wideband_busy[a[0]] = c[0];
          snap_tag[a[0]] = d;
        end
        "ANSWER": begin
          code = $fscanf(stimulus, "%d", a);
          answer = a[0];
        end
        "WBDONE": begin
          code = $fscanf(stimulus, "%d %d", a, b);
          wideband_done[a[0]] = 1'b1;
          wideband_complete[a[0]] = b[0];
          @(negedge clk);
          wideband_done = '0;
          wideband_complete = '0;
        end
        "PAY": begin
          code = $fscanf(stimulus, "%d %h", a, payload_value);
          payload_write = 1'b1;
          payload_context = 2'(a);
          payload_data = payload_value;
          @(negedge clk);
          payload_write = 1'b0;
        end
        "RPT": begin
          code = $fscanf(stimulus, "%d %d %d %d %h %d %d %h %h %h", a, b, c, d, e, f, g, h, i, j);
          item.slot = 2'(a);
          item.status = 3'(b);
          item.gmsk = c[0];
          item.channel = 6'(d);
          item.tag = e;
          item.fft_bin = 9'(f);
          item.hypothesis = 5'(g);
          item.peak = 16'(h);
          item.noise = 16'(i);
          item.end_frame = j;
          reports.push_back(item);
        end
        "EVT": begin
          code = $fscanf(stimulus, "%d %d %d %h", a, b, c, d);
          lane_event_valid = 1'b1;
          lane_event_code = 4'(a);
          lane_event_lanes = 4'(b);
          begin
            logic [3:0]  saved_reset;
            logic [31:0] saved_frame;
            saved_reset = lane_in_reset;
            saved_frame = time_frame;
            lane_in_reset = 4'(c);
            time_frame = d;
            @(negedge clk);
            lane_event_valid = 1'b0;
            lane_in_reset = saved_reset;
            time_frame = saved_frame;
          end
        end
        default: begin
          $display("ERROR: unknown operation %s", op);
          errors++;
        end
      endcase
    end

    repeat (20) @(negedge clk);
    $fclose(records_log);
    $fclose(config_log);
    $display("tb_ctrl: %0d testbench errors", errors);
    $finish;
  end

endmodule
