module brx_demod_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        accumulate,
  input  logic [20:0] multiplicand,
  input  logic [16:0] multiplier,
  input  logic [4:0]  length,
  input  logic        signed_top,
  output logic        busy,
  output logic [20:0] product
);

  logic [20:0] shifted;
  logic [16:0] remaining;
  logic [4:0]  count;
  logic        negative_top;

  // shift and add, one multiplier bit a cycle, product modulo 2^21
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= '0;
      remaining <= '0;
      count <= '0;
      negative_top <= 1'b0;
      product <= '0;
    end else if (start) begin
      shifted <= multiplicand;
      remaining <= multiplier;
      count <= length;
      negative_top <= signed_top;
      if (!accumulate) begin
        product <= '0;
      end
    end else if (count != 5'd0) begin
      if (remaining[0]) begin
        if (negative_top && count == 5'd1) begin
          product <= product - shifted;
        end else begin
          product <= product + shifted;
        end
      end
      shifted <= shifted << 1;
      remaining <= remaining >> 1;
      count <= count - 5'd1;
    end
  end

  assign busy = (count != 5'd0);

endmodule
