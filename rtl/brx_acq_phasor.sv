module brx_acq_phasor (
  input  logic [8:0]  angle,
  output logic [14:0] real_magnitude,
  output logic        real_negative,
  output logic [14:0] imag_magnitude,
  output logic        imag_negative
);

  logic [7:0]  direct_index;
  logic [7:0]  mirror_index;
  logic [14:0] direct;
  logic [14:0] mirror;

  assign direct_index = {1'b0, angle[6:0]};
  assign mirror_index = 8'd128 - direct_index;

  brx_acq_sine_rom u_direct (
    .index (direct_index),
    .value (direct)
  );

  brx_acq_sine_rom u_mirror (
    .index (mirror_index),
    .value (mirror)
  );

  // exp(-j*2*pi*angle/512) from the quarter wave, as sign and magnitude
  assign real_magnitude = angle[7] ? direct : mirror;
  assign real_negative = angle[8] ^ angle[7];
  assign imag_magnitude = angle[7] ? mirror : direct;
  assign imag_negative = !angle[8];

endmodule
