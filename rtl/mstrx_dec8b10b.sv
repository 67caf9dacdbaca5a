// 8b/10b decoder for one code group, with code and disparity checks.
module mstrx_dec8b10b (
  input  logic [9:0] code_group,      // bit 0 is a
  input  logic       disparity_in,    // 1 positive, 0 negative
  output logic [7:0] data,            // bit 0 is A
  output logic       control,
  output logic       code_error,
  output logic       disparity_error,
  output logic       disparity_out
);

  localparam logic [1:0] NEGATIVE = 2'b10;
  localparam logic [1:0] POSITIVE = 2'b01;
  localparam logic [1:0] BOTH     = 2'b11;
  localparam logic [1:0] NEITHER  = 2'b00;

  // SUB-BLOCKS IN TABLE ORDER
  logic [5:0] six;   // abcdei
  logic [3:0] four;  // fghj
  logic [9:0] group; // abcdei fghj

  assign six = {code_group[0], code_group[1], code_group[2], code_group[3], code_group[4], code_group[5]};
  assign four = {code_group[6], code_group[7], code_group[8], code_group[9]};
  assign group = {six, four};

  // 5B/6B TABLE
  logic [6:0] six_entry; // EDCBA, column RD-, column RD+

  always_comb begin
    case (six)
      6'b100111: six_entry = {5'd0, NEGATIVE};
      6'b011000: six_entry = {5'd0, POSITIVE};
      6'b011101: six_entry = {5'd1, NEGATIVE};
      6'b100010: six_entry = {5'd1, POSITIVE};
      6'b101101: six_entry = {5'd2, NEGATIVE};
      6'b010010: six_entry = {5'd2, POSITIVE};
      6'b110001: six_entry = {5'd3, BOTH};
      6'b110101: six_entry = {5'd4, NEGATIVE};
      6'b001010: six_entry = {5'd4, POSITIVE};
      6'b101001: six_entry = {5'd5, BOTH};
      6'b011001: six_entry = {5'd6, BOTH};
      6'b111000: six_entry = {5'd7, NEGATIVE};
      6'b000111: six_entry = {5'd7, POSITIVE};
      6'b111001: six_entry = {5'd8, NEGATIVE};
      6'b000110: six_entry = {5'd8, POSITIVE};
      6'b100101: six_entry = {5'd9, BOTH};
      6'b010101: six_entry = {5'd10, BOTH};
      6'b110100: six_entry = {5'd11, BOTH};
      6'b001101: six_entry = {5'd12, BOTH};
      6'b101100: six_entry = {5'd13, BOTH};
      6'b011100: six_entry = {5'd14, BOTH};
      6'b010111: six_entry = {5'd15, NEGATIVE};
      6'b101000: six_entry = {5'd15, POSITIVE};
      6'b011011: six_entry = {5'd16, NEGATIVE};
      6'b100100: six_entry = {5'd16, POSITIVE};
      6'b100011: six_entry = {5'd17, BOTH};
      6'b010011: six_entry = {5'd18, BOTH};
      6'b110010: six_entry = {5'd19, BOTH};
      6'b001011: six_entry = {5'd20, BOTH};
      6'b101010: six_entry = {5'd21, BOTH};
      6'b011010: six_entry = {5'd22, BOTH};
      6'b111010: six_entry = {5'd23, NEGATIVE};
      6'b000101: six_entry = {5'd23, POSITIVE};
      6'b110011: six_entry = {5'd24, NEGATIVE};
      6'b001100: six_entry = {5'd24, POSITIVE};
      6'b100110: six_entry = {5'd25, BOTH};
      6'b010110: six_entry = {5'd26, BOTH};
      6'b110110: six_entry = {5'd27, NEGATIVE};
      6'b001001: six_entry = {5'd27, POSITIVE};
      6'b001110: six_entry = {5'd28, BOTH};
      6'b101110: six_entry = {5'd29, NEGATIVE};
      6'b010001: six_entry = {5'd29, POSITIVE};
      6'b011110: six_entry = {5'd30, NEGATIVE};
      6'b100001: six_entry = {5'd30, POSITIVE};
      6'b101011: six_entry = {5'd31, NEGATIVE};
      6'b010100: six_entry = {5'd31, POSITIVE};
      default:   six_entry = {5'd0, NEITHER};
    endcase
  end

  // 3B/4B TABLE
  logic [5:0] four_entry; // HGF, alternate D.x.7, column RD-, column RD+

  always_comb begin
    case (four)
      4'b1011: four_entry = {3'd0, 1'b0, NEGATIVE};
      4'b0100: four_entry = {3'd0, 1'b0, POSITIVE};
      4'b1001: four_entry = {3'd1, 1'b0, BOTH};
      4'b0101: four_entry = {3'd2, 1'b0, BOTH};
      4'b1100: four_entry = {3'd3, 1'b0, NEGATIVE};
      4'b0011: four_entry = {3'd3, 1'b0, POSITIVE};
      4'b1101: four_entry = {3'd4, 1'b0, NEGATIVE};
      4'b0010: four_entry = {3'd4, 1'b0, POSITIVE};
      4'b1010: four_entry = {3'd5, 1'b0, BOTH};
      4'b0110: four_entry = {3'd6, 1'b0, BOTH};
      4'b1110: four_entry = {3'd7, 1'b0, NEGATIVE};
      4'b0001: four_entry = {3'd7, 1'b0, POSITIVE};
      4'b0111: four_entry = {3'd7, 1'b1, NEGATIVE};
      4'b1000: four_entry = {3'd7, 1'b1, POSITIVE};
      default: four_entry = {3'd0, 1'b0, NEITHER};
    endcase
  end

  // CONTROL CODES
  logic [9:0] control_entry; // byte, column RD-, column RD+

  always_comb begin
    case (group)
      10'b001111_0100: control_entry = {8'h1C, NEGATIVE};
      10'b110000_1011: control_entry = {8'h1C, POSITIVE};
      10'b001111_1001: control_entry = {8'h3C, NEGATIVE};
      10'b110000_0110: control_entry = {8'h3C, POSITIVE};
      10'b001111_0101: control_entry = {8'h5C, NEGATIVE};
      10'b110000_1010: control_entry = {8'h5C, POSITIVE};
      10'b001111_0011: control_entry = {8'h7C, NEGATIVE};
      10'b110000_1100: control_entry = {8'h7C, POSITIVE};
      10'b001111_0010: control_entry = {8'h9C, NEGATIVE};
      10'b110000_1101: control_entry = {8'h9C, POSITIVE};
      10'b001111_1010: control_entry = {8'hBC, NEGATIVE};
      10'b110000_0101: control_entry = {8'hBC, POSITIVE};
      10'b001111_0110: control_entry = {8'hDC, NEGATIVE};
      10'b110000_1001: control_entry = {8'hDC, POSITIVE};
      10'b001111_1000: control_entry = {8'hFC, NEGATIVE};
      10'b110000_0111: control_entry = {8'hFC, POSITIVE};
      10'b111010_1000: control_entry = {8'hF7, NEGATIVE};
      10'b000101_0111: control_entry = {8'hF7, POSITIVE};
      10'b110110_1000: control_entry = {8'hFB, NEGATIVE};
      10'b001001_0111: control_entry = {8'hFB, POSITIVE};
      10'b101110_1000: control_entry = {8'hFD, NEGATIVE};
      10'b010001_0111: control_entry = {8'hFD, POSITIVE};
      10'b011110_1000: control_entry = {8'hFE, NEGATIVE};
      10'b100001_0111: control_entry = {8'hFE, POSITIVE};
      default:         control_entry = {8'h00, NEITHER};
    endcase
  end

  // RUNNING DISPARITY
  // The disparity after each sub-block follows from its own bits, whether or
  // not the group is valid.
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       six_balanced;
  logic       disparity_middle;

  assign six_ones = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
  assign four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);
  assign six_balanced = (six_ones == 3'd3);

  always_comb begin
    if (six_ones > 3'd3) begin
      disparity_middle = 1'b1;
    end else if (six_ones < 3'd3) begin
      disparity_middle = 1'b0;
    end else if (six == 6'b000111) begin
      disparity_middle = 1'b1;
    end else if (six == 6'b111000) begin
      disparity_middle = 1'b0;
    end else begin
      disparity_middle = disparity_in;
    end
  end

  always_comb begin
    if (four_ones > 3'd2) begin
      disparity_out = 1'b1;
    end else if (four_ones < 3'd2) begin
      disparity_out = 1'b0;
    end else if (four == 4'b0011) begin
      disparity_out = 1'b1;
    end else if (four == 4'b1100) begin
      disparity_out = 1'b0;
    end else begin
      disparity_out = disparity_middle;
    end
  end

  // DATA CODE COLUMNS
  // D.x.7 takes the alternate 4b code only after x = 17, 18, 20 at RD- and
  // x = 11, 13, 14 at RD+, and any other use of it is not a data code.
  logic [4:0] six_value;
  logic [2:0] four_value;
  logic       four_alternate;
  logic       alternate_negative;
  logic       alternate_positive;
  logic       four_fits_negative;
  logic       four_fits_positive;
  logic       data_negative;
  logic       data_positive;

  assign six_value = six_entry[6:2];
  assign four_value = four_entry[5:3];
  assign four_alternate = four_entry[2];
  assign alternate_negative = (six_value == 5'd17) || (six_value == 5'd18) || (six_value == 5'd20);
  assign alternate_positive = (six_value == 5'd11) || (six_value == 5'd13) || (six_value == 5'd14);
  assign four_fits_negative = four_entry[1] && (four_value != 3'd7 || four_alternate == alternate_negative);
  assign four_fits_positive = four_entry[0] && (four_value != 3'd7 || four_alternate == alternate_positive);

  // A balanced 6b block keeps the column's disparity for the 4b block, an unbalanced one flips it
  assign data_negative = six_entry[1] && (six_balanced ? four_fits_negative : four_fits_positive);
  assign data_positive = six_entry[0] && (six_balanced ? four_fits_positive : four_fits_negative);

  // RESULT
  logic in_negative;
  logic in_positive;
  logic in_column;
  logic in_other_column;

  assign in_negative = data_negative || control_entry[1];
  assign in_positive = data_positive || control_entry[0];
  assign in_column = disparity_in ? in_positive : in_negative;
  assign in_other_column = disparity_in ? in_negative : in_positive;
  assign code_error = !in_column && !in_other_column;
  assign disparity_error = !in_column && in_other_column;
  assign control = |control_entry[1:0];

  always_comb begin
    if (control) begin
      data = control_entry[9:2];
    end else if (code_error) begin
      data = 8'h00;
    end else begin
      data = {four_value, six_value};
    end
  end

endmodule
