module brx_sram_sp #(
  parameter int WORDS = 512,
  parameter int BITS = 32
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic [BITS-1:0] macro_dout;

  // the macro's clock-to-output is 5.2 to 6.7 ns at the slow corner, so DOUT
  // goes straight into this register and is used one cycle later
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  generate
    if (WORDS == 512 && BITS == 32) begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({BITS{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
        .A_BIST_DIN  ({BITS{1'b0}}),
        .A_BIST_BM   ({BITS{1'b0}})
      );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({BITS{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
        .A_BIST_DIN  ({BITS{1'b0}}),
        .A_BIST_BM   ({BITS{1'b0}})
      );
    end else begin : g_unsupported
      $error("brx_sram_sp: no macro of %0d x %0d", WORDS, BITS);
    end
  endgenerate

endmodule
