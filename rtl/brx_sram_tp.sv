module brx_sram_tp #(
  parameter int WORDS = 512,
  parameter int BITS = 32
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [BITS-1:0]          read_data,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0]          write_data
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic [BITS-1:0] macro_dout;
  logic [BITS-1:0] unused_dout;

  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  // the macro has no conflict handling between its ports
  always_ff @(posedge clk) begin
    assert (!(read_enable && write_enable && read_address == write_address))
      else $error("brx_sram_tp: read and write of address %0d in one cycle", read_address);
  end

  generate
    if (WORDS == 256 && BITS == 32) begin : g_256x32
      RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (read_address),
        .A_DIN       ({BITS{1'b0}}),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({BITS{1'b0}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
        .A_BIST_DIN  ({BITS{1'b0}}),
        .A_BIST_BM   ({BITS{1'b0}}),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_dout),
        .B_BM        ({BITS{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
        .B_BIST_DIN  ({BITS{1'b0}}),
        .B_BIST_BM   ({BITS{1'b0}})
      );
    end else if (WORDS == 512 && BITS == 32) begin : g_512x32
      RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (read_address),
        .A_DIN       ({BITS{1'b0}}),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({BITS{1'b0}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
        .A_BIST_DIN  ({BITS{1'b0}}),
        .A_BIST_BM   ({BITS{1'b0}}),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_dout),
        .B_BM        ({BITS{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
        .B_BIST_DIN  ({BITS{1'b0}}),
        .B_BIST_BM   ({BITS{1'b0}})
      );
    end else begin : g_unsupported
      $error("brx_sram_tp: no macro of %0d x %0d", WORDS, BITS);
    end
  endgenerate

endmodule
