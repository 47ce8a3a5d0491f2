module brx_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic clear_n;
  logic first_stage;
  logic second_stage;

  // the PHY holds the lane resets low during chip scan, so the clear is
  // released in test mode and the domain takes the tester's reset instead
  assign clear_n = raw_rst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n = test_mode ? test_rst_n : second_stage;

endmodule
