module brx_edet_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [5:0] push_channel,
  input  logic       pop,
  input  logic       flush,
  output logic       empty,
  output logic       full,
  output logic [5:0] head
);

  logic [15:0][5:0] entries;
  logic [3:0]       read_pointer;
  logic [3:0]       write_pointer;
  logic [4:0]       count;

  assign empty = (count == 5'd0);
  assign full = (count == 5'd16);
  assign head = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push & ~full) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop & ~empty) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + {4'd0, push & ~full} - {4'd0, pop & ~empty};
      if (push & ~full) begin
        entries[write_pointer] <= push_channel;
      end
    end
  end

endmodule
