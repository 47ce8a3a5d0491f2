module brx_vit_store (
  input  logic            clk,
  input  logic            scan_en,
  input  logic [2:0]      shift,
  input  logic [7:0]      shift_in,
  output logic [2:0][7:0] shift_out
);

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic             gated_clk;
    logic [63:0][7:0] metrics;

    brx_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift[slot]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      metrics <= {shift_in, metrics[63:1]};
    end

    assign shift_out[slot] = metrics[0];
  end

endmodule
