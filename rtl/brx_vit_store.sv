module brx_vit_store (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write,
  input  logic [1:0]       write_context,
  input  logic [63:0][7:0] write_metrics,
  input  logic [1:0]       read_context,
  output logic [63:0][7:0] read_metrics
);

  logic [3:0][63:0][7:0] slot;

  for (genvar context_index = 0; context_index < 4; context_index++) begin : g_slot
    logic             gated_clk;
    logic [63:0][7:0] metrics;

    brx_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_context == 2'(context_index))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      metrics <= write_metrics;
    end

    assign slot[context_index] = metrics;
  end

  assign read_metrics = slot[read_context];

endmodule
