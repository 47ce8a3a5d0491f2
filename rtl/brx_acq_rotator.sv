module brx_acq_rotator (
  input  logic               clk,
  input  logic               bypass,
  input  logic signed [15:0] multiplicand_real,
  input  logic signed [15:0] multiplicand_imag,
  input  logic signed [17:0] multiplicand_real_triple,
  input  logic signed [17:0] multiplicand_imag_triple,
  input  logic               multiplicand_real_negate,
  input  logic               multiplicand_imag_negate,
  input  logic signed [17:0] multiplier_real,
  input  logic signed [17:0] multiplier_imag,
  input  logic               multiplier_real_negate,
  input  logic               multiplier_imag_negate,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  localparam int ROW_BITS = 18;
  localparam int SUM_BITS = 34;
  localparam int SCALED_BITS = SUM_BITS - 15;

  // every row carries its sign bit inverted, which leaves -2^17 per row in
  // the constant, together with the rounding half
  localparam logic [SUM_BITS-1:0] ROW_OFFSET = SUM_BITS'(2 * (8 ** 6 - 1) / 7) << (ROW_BITS - 1);
  localparam logic [SUM_BITS-1:0] CONSTANT = SUM_BITS'(1 << 14) - ROW_OFFSET;

  // radix-8 digit k of the multiplier times the multiplicand, shifted to its
  // place; the digit's sign and the negate flag invert the row, and the
  // missing +1 is added separately
  function automatic logic [SUM_BITS-1:0] partial(input logic signed [15:0] multiplicand,
                                                 input logic signed [17:0] triple,
                                                 input logic [18:0] multiplier_bits,
                                                 input logic negate, input int k);
    logic [3:0]          quad;
    logic [2:0]          size;
    logic [ROW_BITS-1:0] row;
    quad = multiplier_bits[3*k +: 4];
    size = quad[2:0] ^ {3{quad[3]}};
    case (size)
      3'd1, 3'd2: row = ROW_BITS'(multiplicand);
      3'd3, 3'd4: row = ROW_BITS'(multiplicand) << 1;
      3'd5, 3'd6: row = ROW_BITS'(triple);
      3'd7: row = ROW_BITS'(multiplicand) << 2;
      default: row = '0;
    endcase
    row = row ^ {ROW_BITS{quad[3] ^ negate}};
    row[ROW_BITS-1] = !row[ROW_BITS-1];
    partial = SUM_BITS'(row) << (3 * k);
  endfunction

  function automatic logic [SUM_BITS-1:0] carry(input logic [18:0] multiplier_bits,
                                               input logic negate, input int k);
    carry = SUM_BITS'(multiplier_bits[3*k+3] ^ negate) << (3 * k);
  endfunction

  // (a + jb)(c + jd) with a c - b d and a d + b c as sums of partial products
  logic [18:0]                   bits_real;
  logic [18:0]                   bits_imag;
  logic                          negate_rr;
  logic                          negate_ii;
  logic                          negate_ri;
  logic                          negate_ir;
  logic [SUM_BITS-1:0]           sum_real;
  logic [SUM_BITS-1:0]           sum_imag;
  logic signed [SCALED_BITS-1:0] scaled_real;
  logic signed [SCALED_BITS-1:0] scaled_imag;

  assign bits_real = {multiplier_real, 1'b0};
  assign bits_imag = {multiplier_imag, 1'b0};
  assign negate_rr = multiplicand_real_negate ^ multiplier_real_negate;
  assign negate_ii = !(multiplicand_imag_negate ^ multiplier_imag_negate);
  assign negate_ri = multiplicand_real_negate ^ multiplier_imag_negate;
  assign negate_ir = multiplicand_imag_negate ^ multiplier_real_negate;

  always_comb begin
    sum_real = CONSTANT;
    sum_imag = CONSTANT;
    for (int k = 0; k < 6; k++) begin
      sum_real = sum_real
               + partial(multiplicand_real, multiplicand_real_triple, bits_real, negate_rr, k)
               + partial(multiplicand_imag, multiplicand_imag_triple, bits_imag, negate_ii, k)
               + carry(bits_real, negate_rr, k) + carry(bits_imag, negate_ii, k);
      sum_imag = sum_imag
               + partial(multiplicand_real, multiplicand_real_triple, bits_imag, negate_ri, k)
               + partial(multiplicand_imag, multiplicand_imag_triple, bits_real, negate_ir, k)
               + carry(bits_imag, negate_ri, k) + carry(bits_real, negate_ir, k);
    end
  end

  // the radix-2 pass skips the products but keeps the saturation
  always_ff @(posedge clk) begin
    if (bypass) begin
      scaled_real <= SCALED_BITS'(multiplier_real);
      scaled_imag <= SCALED_BITS'(multiplier_imag);
    end else begin
      scaled_real <= sum_real[SUM_BITS-1:15];
      scaled_imag <= sum_imag[SUM_BITS-1:15];
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_real > 32767) out_real <= 16'sd32767;
    else if (scaled_real < -32768) out_real <= -16'sd32768;
    else out_real <= scaled_real[15:0];

    if (scaled_imag > 32767) out_imag <= 16'sd32767;
    else if (scaled_imag < -32768) out_imag <= -16'sd32768;
    else out_imag <= scaled_imag[15:0];
  end

endmodule
