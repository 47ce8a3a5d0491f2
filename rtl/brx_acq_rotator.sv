module brx_acq_rotator #(
  parameter int INPUT_BITS = 16
) (
  input  logic                         clk,
  input  logic signed [INPUT_BITS-1:0] in_real,
  input  logic signed [INPUT_BITS-1:0] in_imag,
  input  logic signed [15:0]           coefficient_real,
  input  logic signed [15:0]           coefficient_imag,
  output logic signed [15:0]           out_real,
  output logic signed [15:0]           out_imag
);

  localparam int PRODUCT_BITS = INPUT_BITS + 16;

  logic signed [PRODUCT_BITS-1:0] product_rr;
  logic signed [PRODUCT_BITS-1:0] product_ii;
  logic signed [PRODUCT_BITS-1:0] product_ri;
  logic signed [PRODUCT_BITS-1:0] product_ir;
  logic signed [PRODUCT_BITS:0]   sum_real;
  logic signed [PRODUCT_BITS:0]   sum_imag;
  logic signed [PRODUCT_BITS-15:0] scaled_real;
  logic signed [PRODUCT_BITS-15:0] scaled_imag;

  // products
  always_ff @(posedge clk) begin
    product_rr <= in_real * coefficient_real;
    product_ii <= in_imag * coefficient_imag;
    product_ri <= in_real * coefficient_imag;
    product_ir <= in_imag * coefficient_real;
  end

  // round half up and saturate
  assign sum_real = product_rr - product_ii + (1 <<< 14);
  assign sum_imag = product_ri + product_ir + (1 <<< 14);
  assign scaled_real = sum_real[PRODUCT_BITS:15];
  assign scaled_imag = sum_imag[PRODUCT_BITS:15];

  always_ff @(posedge clk) begin
    if (scaled_real > 32767) out_real <= 16'sd32767;
    else if (scaled_real < -32768) out_real <= -16'sd32768;
    else out_real <= scaled_real[15:0];

    if (scaled_imag > 32767) out_imag <= 16'sd32767;
    else if (scaled_imag < -32768) out_imag <= -16'sd32768;
    else out_imag <= scaled_imag[15:0];
  end

endmodule
