module brx_vit_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  start_context,
  input  logic [5:0]  start_row,
  input  logic [5:0]  start_payload_bits,
  output logic        busy,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,
  output logic        payload_write,
  output logic [1:0]  payload_context,
  output logic [55:0] payload_data
);

  logic       issue_active;
  logic [5:0] issue_row;
  logic [5:0] payload_bits;
  logic       sent_valid;
  logic [5:0] sent_row;
  logic       returned_valid;
  logic [5:0] returned_row;
  logic [5:0] state;

  // reads, one row a cycle from the last step down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_row <= '0;
      payload_context <= '0;
      payload_bits <= '0;
    end else if (start) begin
      issue_active <= 1'b1;
      issue_row <= start_row;
      payload_context <= start_context;
      payload_bits <= start_payload_bits;
    end else if (issue_active) begin
      issue_active <= (issue_row != 6'd0);
      issue_row <= issue_row - 6'd1;
    end
  end

  assign read_enable = issue_active;
  assign read_address = {payload_context, issue_row};

  // the row arrives two cycles after its request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      sent_row <= '0;
      returned_valid <= 1'b0;
      returned_row <= '0;
    end else begin
      sent_valid <= issue_active;
      sent_row <= issue_row;
      returned_valid <= sent_valid;
      returned_row <= sent_row;
    end
  end

  // state walk and payload
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      payload_data <= '0;
      payload_write <= 1'b0;
    end else begin
      payload_write <= returned_valid & (returned_row == 6'd0);
      if (start) begin
        state <= '0;
        payload_data <= '0;
      end else if (returned_valid) begin
        state <= {state[4:0], read_data[state]};
        if (returned_row < payload_bits) begin
          payload_data <= {state[5], payload_data[55:1]};
        end
      end
    end
  end

  assign busy = issue_active | sent_valid | returned_valid | payload_write;

endmodule
