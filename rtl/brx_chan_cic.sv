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

  // the output of the order-3 CIC fits 26 bits, so the state wraps modulo 2^26
  localparam int WIDTH = 26;

  logic signed [12:0] mixed_i;
  logic signed [12:0] mixed_q;
  logic signed [12:0] previous_i;
  logic signed [12:0] previous_q;
  logic signed [14:0] filtered_i;
  logic signed [14:0] filtered_q;
  logic signed [14:0] input_i;
  logic signed [14:0] input_q;
  logic               input_valid;
  logic               input_last;

  logic [WIDTH-1:0] integrator_i1;
  logic [WIDTH-1:0] integrator_i2;
  logic [WIDTH-1:0] integrator_i3;
  logic [WIDTH-1:0] integrator_q1;
  logic [WIDTH-1:0] integrator_q2;
  logic [WIDTH-1:0] integrator_q3;
  logic [WIDTH-1:0] next_i1;
  logic [WIDTH-1:0] next_i2;
  logic [WIDTH-1:0] next_q1;
  logic [WIDTH-1:0] next_q2;

  logic             comb_clear;
  logic             comb_step_0;
  logic             comb_step_1;
  logic             comb_step_2;
  logic [WIDTH-1:0] comb_i [3];
  logic [WIDTH-1:0] comb_q [3];
  logic [WIDTH-1:0] operand_i;
  logic [WIDTH-1:0] operand_q;
  logic [WIDTH-1:0] stage_i;
  logic [WIDTH-1:0] stage_q;

  logic input_clk;
  logic integrator_clk;
  logic comb_clk;

  // mix by exp(-j pi n / 2): the even sample feeds I, the odd sample feeds Q
  assign mixed_i = group_odd ? -13'($signed(group_data[31:20])) : 13'($signed(group_data[31:20]));
  assign mixed_q = group_odd ? 13'($signed(group_data[15:4])) : -13'($signed(group_data[15:4]));

  // I is zero on odd samples and Q on even ones, so each runs at the group
  // rate through (3 + z^-1) or (1 + 3 z^-1) and a CIC of rate 16
  assign filtered_i = 15'(mixed_i) + (15'(mixed_i) <<< 1) + 15'(previous_i);
  assign filtered_q = 15'(mixed_q) + 15'(previous_q) + (15'(previous_q) <<< 1);

  brx_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take | clear),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (clear) begin
      previous_i <= '0;
      previous_q <= '0;
    end else begin
      previous_i <= mixed_i;
      previous_q <= mixed_q;
    end
  end

  always_ff @(posedge input_clk) begin
    input_i <= filtered_i;
    input_q <= filtered_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_valid <= take;
      input_last <= take & group_last;
    end
  end

  // integrators, a cycle behind the input; a clear overrides a group still in
  // the input register, which belongs to the frame being dropped
  brx_clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      (input_valid | clear),
    .test_enable (scan_en),
    .gated_clk   (integrator_clk)
  );

  assign next_i1 = integrator_i1 + WIDTH'(input_i);
  assign next_i2 = integrator_i2 + next_i1;
  assign next_q1 = integrator_q1 + WIDTH'(input_q);
  assign next_q2 = integrator_q2 + next_q1;

  always_ff @(posedge integrator_clk or negedge rst_n) begin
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
    end else begin
      integrator_i1 <= next_i1;
      integrator_i2 <= next_i2;
      integrator_i3 <= integrator_i3 + next_i2;
      integrator_q1 <= next_q1;
      integrator_q2 <= next_q2;
      integrator_q3 <= integrator_q3 + next_q2;
    end
  end

  // combs, one stage per cycle with the comb registers as a shift ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_clear <= 1'b0;
      comb_step_0 <= 1'b0;
      comb_step_1 <= 1'b0;
      comb_step_2 <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      comb_clear <= clear;
      comb_step_0 <= input_last & ~clear;
      comb_step_1 <= comb_step_0 & ~clear;
      comb_step_2 <= comb_step_1 & ~clear;
      sample_valid <= comb_step_2 & ~clear;
    end
  end

  brx_clock_gate u_comb_gate (
    .clk         (clk),
    .enable      (comb_step_0 | comb_step_1 | comb_step_2 | comb_clear),
    .test_enable (scan_en),
    .gated_clk   (comb_clk)
  );

  // a clear shifts zeros into the ring a cycle late, which is enough because
  // a clear always lasts far longer than four cycles
  always_comb begin
    if (comb_clear) begin
      operand_i = '0;
      operand_q = '0;
    end else if (comb_step_0) begin
      operand_i = integrator_i3;
      operand_q = integrator_q3;
    end else begin
      operand_i = stage_i;
      operand_q = stage_q;
    end
  end

  always_ff @(posedge comb_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_i <= '{default: '0};
      comb_q <= '{default: '0};
      stage_i <= '0;
      stage_q <= '0;
    end else begin
      comb_i <= '{comb_i[1], comb_i[2], operand_i};
      comb_q <= '{comb_q[1], comb_q[2], operand_q};
      stage_i <= operand_i - comb_i[0];
      stage_q <= operand_q - comb_q[0];
    end
  end

  // the stage registers hold c3 until the next comb step, and the rounded
  // result fits 16 bits
  assign sample_data = {stage_i[25:10] + 16'(stage_i[9]), stage_q[25:10] + 16'(stage_q[9])};

endmodule
