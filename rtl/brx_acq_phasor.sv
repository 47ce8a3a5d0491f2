module brx_acq_phasor (
  input  logic [8:0]         angle,
  output logic signed [15:0] real_part,
  output logic signed [15:0] imag_part
);

  logic [7:0]         direct_index;
  logic [7:0]         mirror_index;
  logic [14:0]        direct_value;
  logic [14:0]        mirror_value;
  logic signed [15:0] direct;
  logic signed [15:0] mirror;

  assign direct_index = {1'b0, angle[6:0]};
  assign mirror_index = 8'd128 - direct_index;

  brx_acq_sine_rom u_direct (
    .index (direct_index),
    .value (direct_value)
  );

  brx_acq_sine_rom u_mirror (
    .index (mirror_index),
    .value (mirror_value)
  );

  assign direct = {1'b0, direct_value};
  assign mirror = {1'b0, mirror_value};

  // exp(-j*2*pi*angle/512) from the quarter wave
  always_comb begin
    case (angle[8:7])
      2'd0: begin
        real_part = mirror;
        imag_part = -direct;
      end
      2'd1: begin
        real_part = -direct;
        imag_part = -mirror;
      end
      2'd2: begin
        real_part = -mirror;
        imag_part = direct;
      end
      default: begin
        real_part = direct;
        imag_part = mirror;
      end
    endcase
  end

endmodule
