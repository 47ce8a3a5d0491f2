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
  localparam int ROWS = 14;
  localparam int LOW_BITS = 6;
  localparam int HIGH_BITS = SUM_BITS - LOW_BITS;
  localparam int LEVELS = 6;

  // rows and the count left after each level of 3:2 compressors
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) count = 2 * (count / 3) + count % 3;
    rows_after = count;
  endfunction

  function automatic logic [1:0][SUM_BITS-1:0] compress(input logic [ROWS-1:0][SUM_BITS-1:0] rows);
    logic [ROWS-1:0][SUM_BITS-1:0] tree;
    logic [SUM_BITS-1:0]           a;
    logic [SUM_BITS-1:0]           b;
    logic [SUM_BITS-1:0]           c;
    tree = rows;
    for (int level = 0; level < LEVELS; level++) begin
      for (int g = 0; g < ROWS / 3; g++) begin
        if (3 * g + 2 < rows_after(level)) begin
          a = tree[3 * g];
          b = tree[3 * g + 1];
          c = tree[3 * g + 2];
          tree[2 * g] = a ^ b ^ c;
          tree[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (i < rows_after(level) % 3) begin
          tree[2 * (rows_after(level) / 3) + i] = tree[3 * (rows_after(level) / 3) + i];
        end
      end
    end
    compress = {tree[1], tree[0]};
  endfunction

  // the +1 of digit k fills the empty low bits of row k+1, the constant's
  // bit 15 is clear and takes one +1 of digit 5, the other gets a row of its own
  function automatic logic [ROWS-1:0][SUM_BITS-1:0] product_rows(
      input logic signed [15:0] first, input logic signed [17:0] first_triple,
      input logic [18:0] first_bits, input logic first_negate,
      input logic signed [15:0] second, input logic signed [17:0] second_triple,
      input logic [18:0] second_bits, input logic second_negate);
    logic [ROWS-1:0][SUM_BITS-1:0] rows;
    for (int k = 0; k < 6; k++) begin
      rows[k] = partial(first, first_triple, first_bits, first_negate, k);
      rows[6 + k] = partial(second, second_triple, second_bits, second_negate, k);
      if (k > 0) begin
        rows[k] = rows[k] | carry(first_bits, first_negate, k - 1);
        rows[6 + k] = rows[6 + k] | carry(second_bits, second_negate, k - 1);
      end
    end
    rows[12] = CONSTANT | carry(first_bits, first_negate, 5);
    rows[13] = carry(second_bits, second_negate, 5);
    product_rows = rows;
  endfunction

  logic [18:0]               bits_real;
  logic [18:0]               bits_imag;
  logic                      negate_rr;
  logic                      negate_ii;
  logic                      negate_ri;
  logic                      negate_ir;
  logic [1:0][SUM_BITS-1:0]  pair_real;
  logic [1:0][SUM_BITS-1:0]  pair_imag;
  logic [LOW_BITS:0]         low_real;
  logic [LOW_BITS:0]         low_imag;
  logic [1:0][HIGH_BITS-1:0] saved_real;
  logic [1:0][HIGH_BITS-1:0] saved_imag;
  logic                      carry_real;
  logic                      carry_imag;
  logic [HIGH_BITS-1:0]      sum_real;
  logic [HIGH_BITS-1:0]      sum_imag;
  logic signed [SCALED_BITS-1:0] scaled_real;
  logic signed [SCALED_BITS-1:0] scaled_imag;

  assign bits_real = {multiplier_real, 1'b0};
  assign bits_imag = {multiplier_imag, 1'b0};
  assign negate_rr = multiplicand_real_negate ^ multiplier_real_negate;
  assign negate_ii = !(multiplicand_imag_negate ^ multiplier_imag_negate);
  assign negate_ri = multiplicand_real_negate ^ multiplier_imag_negate;
  assign negate_ir = multiplicand_imag_negate ^ multiplier_real_negate;

  assign pair_real = compress(product_rows(multiplicand_real, multiplicand_real_triple, bits_real, negate_rr,
                                           multiplicand_imag, multiplicand_imag_triple, bits_imag, negate_ii));
  assign pair_imag = compress(product_rows(multiplicand_real, multiplicand_real_triple, bits_imag, negate_ri,
                                           multiplicand_imag, multiplicand_imag_triple, bits_real, negate_ir));

  // the sums are registered in carry-save form, with the low bits already
  // reduced to their carry, and added in the next cycle
  assign low_real = {1'b0, pair_real[0][LOW_BITS-1:0]} + {1'b0, pair_real[1][LOW_BITS-1:0]};
  assign low_imag = {1'b0, pair_imag[0][LOW_BITS-1:0]} + {1'b0, pair_imag[1][LOW_BITS-1:0]};

  // the radix-2 pass skips the products but keeps the saturation
  always_ff @(posedge clk) begin
    if (bypass) begin
      saved_real <= {{HIGH_BITS{1'b0}}, HIGH_BITS'(multiplier_real) << (15 - LOW_BITS)};
      saved_imag <= {{HIGH_BITS{1'b0}}, HIGH_BITS'(multiplier_imag) << (15 - LOW_BITS)};
      carry_real <= 1'b0;
      carry_imag <= 1'b0;
    end else begin
      saved_real <= {pair_real[1][SUM_BITS-1:LOW_BITS], pair_real[0][SUM_BITS-1:LOW_BITS]};
      saved_imag <= {pair_imag[1][SUM_BITS-1:LOW_BITS], pair_imag[0][SUM_BITS-1:LOW_BITS]};
      carry_real <= low_real[LOW_BITS];
      carry_imag <= low_imag[LOW_BITS];
    end
  end

  assign sum_real = saved_real[0] + saved_real[1] + HIGH_BITS'(carry_real);
  assign sum_imag = saved_imag[0] + saved_imag[1] + HIGH_BITS'(carry_imag);
  assign scaled_real = sum_real[HIGH_BITS-1:15-LOW_BITS];
  assign scaled_imag = sum_imag[HIGH_BITS-1:15-LOW_BITS];

  always_ff @(posedge clk) begin
    if (scaled_real > 32767) out_real <= 16'sd32767;
    else if (scaled_real < -32768) out_real <= -16'sd32768;
    else out_real <= scaled_real[15:0];

    if (scaled_imag > 32767) out_imag <= 16'sd32767;
    else if (scaled_imag < -32768) out_imag <= -16'sd32768;
    else out_imag <= scaled_imag[15:0];
  end

endmodule
