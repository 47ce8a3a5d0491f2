module brx_vit_acs (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            shift,
  input  logic            step,
  input  logic [7:0]      shift_in,
  input  logic [3:0][3:0] branch,
  output logic [63:0][7:0] metrics,
  output logic [63:0]     decisions
);

  function automatic logic [1:0] code_bits(input int state, input int bit_in);
    int window;
    window = bit_in * 64 + state;
    code_bits[1] = ^(window & 'o171);
    code_bits[0] = ^(window & 'o133);
  endfunction

  logic gated_clk;

  brx_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift | step),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // add, compare, select
  logic [63:0][7:0] next_metrics;
  logic [63:0]      next_decisions;

  for (genvar state = 0; state < 64; state++) begin : g_state
    localparam int LOW = (state * 2) % 64;
    localparam int INPUT = state / 32;
    localparam logic [1:0] CODE_ZERO = code_bits(LOW, INPUT);
    localparam logic [1:0] CODE_ONE = code_bits(LOW + 1, INPUT);

    logic [7:0] candidate0;
    logic [7:0] candidate1;
    logic [7:0] difference;

    assign candidate0 = metrics[LOW] + 8'(branch[CODE_ZERO]);
    assign candidate1 = metrics[LOW + 1] + 8'(branch[CODE_ONE]);
    assign difference = candidate1 - candidate0;
    assign next_decisions[state] = difference[7];
    assign next_metrics[state] = difference[7] ? candidate1 : candidate0;
  end

  // the metrics also form a shift register for the exchange with the store
  always_ff @(posedge gated_clk) begin
    metrics <= shift ? {shift_in, metrics[63:1]} : next_metrics;
    decisions <= next_decisions;
  end

endmodule
