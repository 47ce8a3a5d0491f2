`timescale 1ns / 1ps

module tb_edet;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [23:0]      cfg_threshold = '0;
  logic             cfg_detect_enable = 1'b0;
  logic             chan_valid = 1'b0;
  logic [5:0]       chan_index = '0;
  logic [31:0]      chan_sample = '0;
  logic [23:0]      chan_energy = '0;
  logic [31:0]      chan_frame = '0;
  logic             chan_break = 1'b0;
  logic             group_valid = 1'b0;
  logic [31:0]      group_data = '0;
  logic             group_multiframe_start = 1'b0;
  logic             stream_aligned = 1'b0;
  logic [31:0]      aligned_groups = '0;
  logic [1:0]       snap_full;
  logic [1:0][5:0]  snap_channel;
  logic [1:0][31:0] snap_tag;
  logic             acq_read_select = 1'b0;
  logic             acq_read_enable = 1'b0;
  logic [8:0]       acq_read_address = '0;
  logic [31:0]      acq_read_data;
  logic [1:0]       acq_snap_done = '0;
  logic             owned_clear_valid = 1'b0;
  logic [5:0]       owned_clear_channel = '0;
  logic             wideband_start = 1'b0;
  logic             wideband_select = 1'b0;
  logic             wideband_accept;
  logic             wideband_refuse;
  logic [1:0]       wideband_busy;
  logic [1:0]       wideband_done;
  logic [1:0]       wideband_complete;
  logic             snap_release = 1'b0;
  logic             snap_release_select = 1'b0;
  logic             dump_request;
  logic             dump_select;
  logic [8:0]       dump_address;
  logic             dump_grant;
  logic             dump_data_valid;
  logic [31:0]      dump_data;
  logic [1:0][1:0]  snap_state;
  logic [15:0]      dropped_triggers;

  always #4.1665 clk = ~clk;

  brx_edet dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .cfg_threshold          (cfg_threshold),
    .cfg_detect_enable      (cfg_detect_enable),
    .chan_valid             (chan_valid),
    .chan_index             (chan_index),
    .chan_sample            (chan_sample),
    .chan_energy            (chan_energy),
    .chan_frame             (chan_frame),
    .chan_break             (chan_break),
    .group_valid            (group_valid),
    .group_data             (group_data),
    .group_multiframe_start (group_multiframe_start),
    .stream_aligned         (stream_aligned),
    .aligned_groups         (aligned_groups),
    .snap_full              (snap_full),
    .snap_channel           (snap_channel),
    .snap_tag               (snap_tag),
    .acq_read_select        (acq_read_select),
    .acq_read_enable        (acq_read_enable),
    .acq_read_address       (acq_read_address),
    .acq_read_data          (acq_read_data),
    .acq_snap_done          (acq_snap_done),
    .owned_clear_valid      (owned_clear_valid),
    .owned_clear_channel    (owned_clear_channel),
    .wideband_start         (wideband_start),
    .wideband_select        (wideband_select),
    .wideband_accept        (wideband_accept),
    .wideband_refuse        (wideband_refuse),
    .wideband_busy          (wideband_busy),
    .wideband_done          (wideband_done),
    .wideband_complete      (wideband_complete),
    .snap_release           (snap_release),
    .snap_release_select    (snap_release_select),
    .dump_request           (dump_request),
    .dump_select            (dump_select),
    .dump_address           (dump_address),
    .dump_grant             (dump_grant),
    .dump_data_valid        (dump_data_valid),
    .dump_data              (dump_data),
    .snap_state             (snap_state),
    .dropped_triggers       (dropped_triggers)
  );

  integer stimulus;
  integer states_log;
  integer reads_log;
  integer dumps_log;
  integer wideband_log;
  integer errors = 0;
  string  directory;

  // dump requester
  logic       dump_active = 1'b0;
  logic [8:0] dump_left = '0;
  logic       dump_start = 1'b0;
  logic       dump_start_select;
  logic [8:0] dump_start_first;
  logic [8:0] dump_start_count;

  assign dump_request = dump_active;

  always @(posedge clk) begin
    if (dump_start) begin
      dump_active <= 1'b1;
      dump_select <= dump_start_select;
      dump_address <= dump_start_first;
      dump_left <= dump_start_count;
    end else if (dump_active & dump_grant) begin
      dump_address <= dump_address + 9'd1;
      dump_left <= dump_left - 9'd1;
      if (dump_left == 9'd1) begin
        dump_active <= 1'b0;
      end
    end
  end

  // monitors
  logic read_delayed;
  logic read_select_delayed;
  logic read_valid;
  logic read_select;

  always @(posedge clk) begin
    read_delayed <= acq_read_enable;
    read_select_delayed <= acq_read_select;
    read_valid <= read_delayed;
    read_select <= read_select_delayed;
    if (read_valid) begin
      $fdisplay(reads_log, "R %0d %08x", read_select, acq_read_data);
    end
    if (dump_data_valid) begin
      $fdisplay(dumps_log, "D %08x", dump_data);
    end
    if (wideband_accept) begin
      $fdisplay(wideband_log, "A");
    end
    if (wideband_refuse) begin
      $fdisplay(wideband_log, "R");
    end
    for (int s = 0; s < 2; s++) begin
      if (wideband_done[s]) begin
        $fdisplay(wideband_log, "D %0d %0d", s, wideband_complete[s]);
      end
    end
    if (dump_grant && acq_read_enable && (acq_read_select == dump_select)) begin
      $display("ERROR: dump granted against an acquisition read at %0t", $time);
      errors++;
    end
    if (dump_grant && !dump_request) begin
      $display("ERROR: grant without request at %0t", $time);
      errors++;
    end
  end

  task automatic clear_pulses();
    chan_valid = 1'b0;
    chan_break = 1'b0;
    group_valid = 1'b0;
    group_multiframe_start = 1'b0;
    acq_read_enable = 1'b0;
    acq_snap_done = '0;
    owned_clear_valid = 1'b0;
    wideband_start = 1'b0;
    snap_release = 1'b0;
    dump_start = 1'b0;
  endtask

  initial begin
    string op;
    integer a;
    integer b;
    integer c;
    integer d;
    integer count;
    integer code;

    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    states_log = $fopen({directory, "/states.log"}, "w");
    reads_log = $fopen({directory, "/reads.log"}, "w");
    dumps_log = $fopen({directory, "/dumps.log"}, "w");
    wideband_log = $fopen({directory, "/wideband.log"}, "w");
    if (stimulus == 0) begin
      $display("ERROR: no stimulus in %s", directory);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    forever begin
      code = $fscanf(stimulus, "%s", op);
      if (code != 1 || op == "END") begin
        break;
      end
      case (op)
        "W": begin
          code = $fscanf(stimulus, "%d", count);
          repeat (count) begin
            @(negedge clk);
            clear_pulses();
          end
        end
        "CFG": begin
          code = $fscanf(stimulus, "%d %d", a, b);
          cfg_threshold = 24'(a);
          cfg_detect_enable = b[0];
        end
        "ALN": begin
          code = $fscanf(stimulus, "%d", a);
          stream_aligned = a[0];
        end
        "CH": begin
          code = $fscanf(stimulus, "%d %d %h %h", a, b, c, d);
          chan_valid = 1'b1;
          chan_index = 6'(a);
          chan_energy = 24'(b);
          chan_sample = c;
          chan_frame = d;
        end
        "RD": begin
          code = $fscanf(stimulus, "%d %d", a, b);
          acq_read_enable = 1'b1;
          acq_read_select = a[0];
          acq_read_address = 9'(b);
        end
        "DUMP": begin
          code = $fscanf(stimulus, "%d %d %d", a, b, c);
          dump_start = 1'b1;
          dump_start_select = a[0];
          dump_start_first = 9'(b);
          dump_start_count = 9'(c);
        end
        "DONE": begin
          code = $fscanf(stimulus, "%d", a);
          acq_snap_done[a[0]] = 1'b1;
        end
        "CLR": begin
          code = $fscanf(stimulus, "%d", a);
          owned_clear_valid = 1'b1;
          owned_clear_channel = 6'(a);
        end
        "BRK": begin
          chan_break = 1'b1;
        end
        "WB": begin
          code = $fscanf(stimulus, "%d", a);
          wideband_start = 1'b1;
          wideband_select = a[0];
        end
        "REL": begin
          code = $fscanf(stimulus, "%d", a);
          snap_release = 1'b1;
          snap_release_select = a[0];
        end
        "GRP": begin
          code = $fscanf(stimulus, "%h %d %h", a, b, c);
          group_valid = 1'b1;
          group_data = a;
          group_multiframe_start = b[0];
          aligned_groups = c;
        end
        "LOG": begin
          code = $fscanf(stimulus, "%d", a);
          $fdisplay(states_log, "S %0d %0d %0d %08x %0d %0d %0d %0d %08x %0d %0d %0d", a,
                    snap_state[0], snap_channel[0], snap_tag[0], snap_full[0], wideband_busy[0],
                    snap_state[1], snap_channel[1], snap_tag[1], snap_full[1], wideband_busy[1],
                    dropped_triggers);
        end
        default: begin
          $display("ERROR: unknown operation %s", op);
          errors++;
        end
      endcase
    end

    repeat (10) @(negedge clk);
    $fclose(states_log);
    $fclose(reads_log);
    $fclose(dumps_log);
    $fclose(wideband_log);
    $display("tb_edet: %0d testbench errors", errors);
    $finish;
  end

endmodule
