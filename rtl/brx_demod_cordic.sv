module brx_demod_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] real_in,
  input  logic [15:0] imag_in,
  input  logic [15:0] phase,
  output logic        busy,
  output logic [18:0] x,
  output logic [18:0] y
);

  logic        active;
  logic [3:0]  step;
  logic [15:0] angle;
  logic [15:0] turned;
  logic [18:0] real_wide;
  logic [18:0] imag_wide;
  logic [15:0] atan;

  // quarter turns are exact, the residue lies in [-8192, 8191]
  assign turned = phase + 16'd8192;
  assign real_wide = 19'(signed'(real_in));
  assign imag_wide = 19'(signed'(imag_in));

  always_comb begin
    case (step)
      4'd0: atan = 16'd8192;
      4'd1: atan = 16'd4836;
      4'd2: atan = 16'd2555;
      4'd3: atan = 16'd1297;
      4'd4: atan = 16'd651;
      4'd5: atan = 16'd326;
      4'd6: atan = 16'd163;
      4'd7: atan = 16'd81;
      4'd8: atan = 16'd41;
      4'd9: atan = 16'd20;
      4'd10: atan = 16'd10;
      default: atan = 16'd5;
    endcase
  end

  logic [18:0] x_shifted;
  logic [18:0] y_shifted;

  assign x_shifted = 19'(signed'(x) >>> step);
  assign y_shifted = 19'(signed'(y) >>> step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      angle <= '0;
      x <= '0;
      y <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= '0;
      angle <= {2'b00, turned[13:0]} - 16'd8192;
      case (turned[15:14])
        2'd0: begin
          x <= real_wide;
          y <= imag_wide;
        end
        2'd1: begin
          x <= imag_wide;
          y <= -real_wide;
        end
        2'd2: begin
          x <= -real_wide;
          y <= -imag_wide;
        end
        default: begin
          x <= -imag_wide;
          y <= real_wide;
        end
      endcase
    end else if (active) begin
      if (!angle[15]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        angle <= angle - atan;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        angle <= angle + atan;
      end
      step <= step + 4'd1;
      active <= (step != 4'd11);
    end
  end

  assign busy = active;

endmodule
