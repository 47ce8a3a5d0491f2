module brx_chan_cic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        take,
  input  logic [31:0] group_data,
  input  logic        group_odd,
  input  logic        group_last,
  output logic        sample_valid,
  output logic [31:0] sample_data
);

  localparam int WIDTH = 27;

  logic signed [WIDTH-1:0] even_sample;
  logic signed [WIDTH-1:0] odd_sample;
  logic signed [WIDTH-1:0] input_i;
  logic signed [WIDTH-1:0] input_q;

  logic [WIDTH-1:0] integrator_i1;
  logic [WIDTH-1:0] integrator_i2;
  logic [WIDTH-1:0] integrator_i3;
  logic [WIDTH-1:0] integrator_q1;
  logic [WIDTH-1:0] integrator_q2;
  logic [WIDTH-1:0] integrator_q3;
  logic [WIDTH-1:0] comb_i0;
  logic [WIDTH-1:0] comb_i1;
  logic [WIDTH-1:0] comb_i2;
  logic [WIDTH-1:0] comb_q0;
  logic [WIDTH-1:0] comb_q1;
  logic [WIDTH-1:0] comb_q2;

  logic             comb_step;
  logic [WIDTH-1:0] difference_i1;
  logic [WIDTH-1:0] difference_i2;
  logic [WIDTH-1:0] difference_i3;
  logic [WIDTH-1:0] difference_q1;
  logic [WIDTH-1:0] difference_q2;
  logic [WIDTH-1:0] difference_q3;
  logic [WIDTH-1:0] rounded_i;
  logic [WIDTH-1:0] rounded_q;

  logic gated_clk;

  // mix by exp(-j pi n / 2): the even sample feeds I, the odd sample feeds Q
  assign even_sample = WIDTH'($signed(group_data[31:20]));
  assign odd_sample = WIDTH'($signed(group_data[15:4]));
  assign input_i = group_odd ? -even_sample : even_sample;
  assign input_q = group_odd ? odd_sample : -odd_sample;

  brx_clock_gate u_gate (
    .clk         (clk),
    .enable      (take | comb_step | clear),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // integrators, two input samples per group
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_i1 <= '0;
      integrator_i2 <= '0;
      integrator_i3 <= '0;
      integrator_q1 <= '0;
      integrator_q2 <= '0;
      integrator_q3 <= '0;
    end else if (clear) begin
      integrator_i1 <= '0;
      integrator_i2 <= '0;
      integrator_i3 <= '0;
      integrator_q1 <= '0;
      integrator_q2 <= '0;
      integrator_q3 <= '0;
    end else if (take) begin
      integrator_i1 <= integrator_i1 + input_i;
      integrator_i2 <= integrator_i2 + (integrator_i1 << 1) + (input_i << 1);
      integrator_i3 <= integrator_i3 + (integrator_i2 << 1) + integrator_i1 + (integrator_i1 << 1) + input_i + (input_i << 1);
      integrator_q1 <= integrator_q1 + input_q;
      integrator_q2 <= integrator_q2 + (integrator_q1 << 1) + input_q;
      integrator_q3 <= integrator_q3 + (integrator_q2 << 1) + integrator_q1 + (integrator_q1 << 1) + input_q;
    end
  end

  // combs at the decimated rate
  assign difference_i1 = integrator_i3 - comb_i0;
  assign difference_i2 = difference_i1 - comb_i1;
  assign difference_i3 = difference_i2 - comb_i2;
  assign difference_q1 = integrator_q3 - comb_q0;
  assign difference_q2 = difference_q1 - comb_q1;
  assign difference_q3 = difference_q2 - comb_q2;
  assign rounded_i = difference_i3 + WIDTH'(512);
  assign rounded_q = difference_q3 + WIDTH'(512);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_i0 <= '0;
      comb_i1 <= '0;
      comb_i2 <= '0;
      comb_q0 <= '0;
      comb_q1 <= '0;
      comb_q2 <= '0;
    end else if (clear) begin
      comb_i0 <= '0;
      comb_i1 <= '0;
      comb_i2 <= '0;
      comb_q0 <= '0;
      comb_q1 <= '0;
      comb_q2 <= '0;
    end else if (comb_step) begin
      comb_i0 <= integrator_i3;
      comb_i1 <= difference_i1;
      comb_i2 <= difference_i2;
      comb_q0 <= integrator_q3;
      comb_q1 <= difference_q1;
      comb_q2 <= difference_q2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_step <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      comb_step <= take & group_last & ~clear;
      sample_valid <= comb_step & ~clear;
    end
  end

  // the rounded result fits 16 bits, so bits 25 to 10 are the sample
  always_ff @(posedge clk) begin
    if (comb_step) begin
      sample_data <= {rounded_i[25:10], rounded_q[25:10]};
    end
  end

endmodule
