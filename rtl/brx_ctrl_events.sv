module brx_ctrl_events (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_valid,
  input  logic [3:0]  event_code,
  input  logic [3:0]  event_lanes,
  input  logic [3:0]  lane_in_reset,
  input  logic [31:0] time_frame,
  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_take
);

  logic [3:0][43:0] entries;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       count;
  logic             push;
  logic [43:0]      head;

  // an event that finds the queue full is lost
  assign push = event_valid & (count != 3'd4);
  assign head = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        entries[write_pointer] <= {event_code, event_lanes, lane_in_reset, time_frame};
        write_pointer <= write_pointer + 2'd1;
      end
      if (word_take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, word_take};
    end
  end

  assign word_valid = (count != 3'd0);
  assign word_data = {4'h4, head[43:40], 8'd1, head[39:36], head[35:32], 8'd0, head[31:0]};

endmodule
