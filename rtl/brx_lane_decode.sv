module brx_lane_decode (
  input  logic [9:0] code,
  input  logic       disparity,
  output logic [7:0] octet,
  output logic       control,
  output logic       code_error,
  output logic       disparity_error,
  output logic       next_disparity
);

  // sub-blocks in line order, a and f in the top bits
  logic [5:0] six;
  logic [3:0] four;

  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // sub-block disparity
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       six_positive;
  logic       six_negative;
  logic       four_positive;
  logic       four_negative;

  assign six_ones = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
  assign four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);
  assign six_positive = six_ones > 3'd3;
  assign six_negative = six_ones < 3'd3;
  assign four_positive = four_ones > 3'd2;
  assign four_negative = four_ones < 3'd2;

  // 000111 and 111000, 0011 and 1100 set the disparity although balanced
  logic six_allows_minus;
  logic six_allows_plus;
  logic four_allows_minus;
  logic four_allows_plus;
  logic middle_from_minus;
  logic middle_from_plus;

  assign six_allows_minus = !six_negative && six != 6'b000111;
  assign six_allows_plus = !six_positive && six != 6'b111000;
  assign four_allows_minus = !four_negative && four != 4'b0011;
  assign four_allows_plus = !four_positive && four != 4'b1100;
  assign middle_from_minus = six_positive || six == 6'b000111;
  assign middle_from_plus = !(six_negative || six == 6'b111000);

  // 5b/6b
  logic [4:0] low;
  logic       six_data;

  always_comb begin
    six_data = 1'b1;
    case (six)
      6'b100111, 6'b011000: low = 5'd0;
      6'b011101, 6'b100010: low = 5'd1;
      6'b101101, 6'b010010: low = 5'd2;
      6'b110001:            low = 5'd3;
      6'b110101, 6'b001010: low = 5'd4;
      6'b101001:            low = 5'd5;
      6'b011001:            low = 5'd6;
      6'b111000, 6'b000111: low = 5'd7;
      6'b111001, 6'b000110: low = 5'd8;
      6'b100101:            low = 5'd9;
      6'b010101:            low = 5'd10;
      6'b110100:            low = 5'd11;
      6'b001101:            low = 5'd12;
      6'b101100:            low = 5'd13;
      6'b011100:            low = 5'd14;
      6'b010111, 6'b101000: low = 5'd15;
      6'b011011, 6'b100100: low = 5'd16;
      6'b100011:            low = 5'd17;
      6'b010011:            low = 5'd18;
      6'b110010:            low = 5'd19;
      6'b001011:            low = 5'd20;
      6'b101010:            low = 5'd21;
      6'b011010:            low = 5'd22;
      6'b111010, 6'b000101: low = 5'd23;
      6'b110011, 6'b001100: low = 5'd24;
      6'b100110:            low = 5'd25;
      6'b010110:            low = 5'd26;
      6'b110110, 6'b001001: low = 5'd27;
      6'b001110:            low = 5'd28;
      6'b101110, 6'b010001: low = 5'd29;
      6'b011110, 6'b100001: low = 5'd30;
      6'b101011, 6'b010100: low = 5'd31;
      default: begin
        low = 5'd28;
        six_data = 1'b0;
      end
    endcase
  end

  // 3b/4b of data
  logic [2:0] high;
  logic       four_data;
  logic       primary_7;
  logic       alternate_7;

  always_comb begin
    four_data = 1'b1;
    case (four)
      4'b1011, 4'b0100: high = 3'd0;
      4'b1001:          high = 3'd1;
      4'b0101:          high = 3'd2;
      4'b1100, 4'b0011: high = 3'd3;
      4'b1101, 4'b0010: high = 3'd4;
      4'b1010:          high = 3'd5;
      4'b0110:          high = 3'd6;
      4'b1110, 4'b0001: high = 3'd7;
      4'b0111, 4'b1000: high = 3'd7;
      default: begin
        high = 3'd0;
        four_data = 1'b0;
      end
    endcase
  end

  assign primary_7 = four == 4'b1110 || four == 4'b0001;
  assign alternate_7 = four == 4'b0111 || four == 4'b1000;

  // D.x.A7 avoids a run of five after x = 17, 18, 20 with RD- and 11, 13, 14 with RD+
  logic alternate_low_minus;
  logic alternate_low_plus;
  logic seven_minus;
  logic seven_plus;

  assign alternate_low_minus = low == 5'd17 || low == 5'd18 || low == 5'd20;
  assign alternate_low_plus = low == 5'd11 || low == 5'd13 || low == 5'd14;
  assign seven_minus = alternate_7 ? alternate_low_minus : (primary_7 ? !alternate_low_minus : 1'b1);
  assign seven_plus = alternate_7 ? alternate_low_plus : (primary_7 ? !alternate_low_plus : 1'b1);

  logic data_from_minus;
  logic data_from_plus;

  assign data_from_minus = six_data && four_data && six_allows_minus && (middle_from_minus ? four_allows_plus && seven_plus : four_allows_minus && seven_minus);
  assign data_from_plus = six_data && four_data && six_allows_plus && (middle_from_plus ? four_allows_plus && seven_plus : four_allows_minus && seven_minus);

  // K28.y, the RD+ form is the complement of the RD- form
  logic [3:0] k28_four;
  logic [2:0] k28_high;
  logic       k28_four_valid;

  assign k28_four = six == 6'b110000 ? ~four : four;

  always_comb begin
    k28_four_valid = 1'b1;
    case (k28_four)
      4'b0100: k28_high = 3'd0;
      4'b1001: k28_high = 3'd1;
      4'b0101: k28_high = 3'd2;
      4'b0011: k28_high = 3'd3;
      4'b0010: k28_high = 3'd4;
      4'b1010: k28_high = 3'd5;
      4'b0110: k28_high = 3'd6;
      4'b1000: k28_high = 3'd7;
      default: begin
        k28_high = 3'd0;
        k28_four_valid = 1'b0;
      end
    endcase
  end

  logic k28_from_minus;
  logic k28_from_plus;

  assign k28_from_minus = six == 6'b001111 && k28_four_valid;
  assign k28_from_plus = six == 6'b110000 && k28_four_valid;

  // K23.7, K27.7, K29.7, K30.7
  logic k7_from_minus;
  logic k7_from_plus;

  assign k7_from_minus = four == 4'b1000 && (six == 6'b111010 || six == 6'b110110 || six == 6'b101110 || six == 6'b011110);
  assign k7_from_plus = four == 4'b0111 && (six == 6'b000101 || six == 6'b001001 || six == 6'b010001 || six == 6'b100001);

  // result
  logic valid_minus;
  logic valid_plus;
  logic k28;
  logic middle;

  assign valid_minus = data_from_minus || k28_from_minus || k7_from_minus;
  assign valid_plus = data_from_plus || k28_from_plus || k7_from_plus;
  assign k28 = k28_from_minus || k28_from_plus;

  assign control = k28 || k7_from_minus || k7_from_plus;
  assign octet = k28 ? {k28_high, 5'd28} : {high, low};
  assign code_error = !valid_minus && !valid_plus;
  assign disparity_error = disparity ? !valid_plus && valid_minus : !valid_minus && valid_plus;

  assign middle = disparity ? middle_from_plus : middle_from_minus;
  assign next_disparity = middle ? !(four_negative || four == 4'b1100) : four_positive || four == 4'b0011;

endmodule
