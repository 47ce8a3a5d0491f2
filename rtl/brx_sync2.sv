module brx_sync2 #(
  parameter int BITS = 1,
  parameter logic [BITS-1:0] RESET_VALUE = '0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [BITS-1:0] async_in,
  output logic [BITS-1:0] sync_out
);

  logic [BITS-1:0] first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      first_stage <= async_in;
      sync_out <= first_stage;
    end
  end

endmodule
