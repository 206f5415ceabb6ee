// 8b/10b symbol decoder

module decoder_8b10b (
  input  logic [9:0] symbol,
  input  logic       disparity_in,
  output logic [7:0] octet,
  output logic       is_control,
  output logic       code_error,
  output logic       disparity_error,
  output logic       disparity_out
);

  // Symbol bit 0 is code bit a, the first sent. The sub-blocks are
  // reordered here as abcdei and fghj, bit a leftmost, to match the code
  // tables. A disparity of 1 is positive.
  logic [5:0] six;
  logic [3:0] four;

  assign six  = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign four = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // Classify the 6b sub-block
  logic [4:0] low_value;
  logic       six_known;
  logic       six_k28;
  logic       six_k_x7;
  logic       six_a7_negative;
  logic       six_a7_positive;

  always_comb begin
    low_value       = 5'd0;
    six_known       = 1'b1;
    six_k28         = 1'b0;
    six_k_x7        = 1'b0;
    six_a7_negative = 1'b0;
    six_a7_positive = 1'b0;
    case (six)
      6'b100111, 6'b011000: low_value = 5'd0;
      6'b011101, 6'b100010: low_value = 5'd1;
      6'b101101, 6'b010010: low_value = 5'd2;
      6'b110001:            low_value = 5'd3;
      6'b110101, 6'b001010: low_value = 5'd4;
      6'b101001:            low_value = 5'd5;
      6'b011001:            low_value = 5'd6;
      6'b111000, 6'b000111: low_value = 5'd7;
      6'b111001, 6'b000110: low_value = 5'd8;
      6'b100101:            low_value = 5'd9;
      6'b010101:            low_value = 5'd10;
      6'b110100: begin
        low_value       = 5'd11;
        six_a7_positive = 1'b1;
      end
      6'b001101:            low_value = 5'd12;
      6'b101100: begin
        low_value       = 5'd13;
        six_a7_positive = 1'b1;
      end
      6'b011100: begin
        low_value       = 5'd14;
        six_a7_positive = 1'b1;
      end
      6'b010111, 6'b101000: low_value = 5'd15;
      6'b011011, 6'b100100: low_value = 5'd16;
      6'b100011: begin
        low_value       = 5'd17;
        six_a7_negative = 1'b1;
      end
      6'b010011: begin
        low_value       = 5'd18;
        six_a7_negative = 1'b1;
      end
      6'b110010:            low_value = 5'd19;
      6'b001011: begin
        low_value       = 5'd20;
        six_a7_negative = 1'b1;
      end
      6'b101010:            low_value = 5'd21;
      6'b011010:            low_value = 5'd22;
      6'b111010, 6'b000101: begin
        low_value = 5'd23;
        six_k_x7  = 1'b1;
      end
      6'b110011, 6'b001100: low_value = 5'd24;
      6'b100110:            low_value = 5'd25;
      6'b010110:            low_value = 5'd26;
      6'b110110, 6'b001001: begin
        low_value = 5'd27;
        six_k_x7  = 1'b1;
      end
      6'b001110:            low_value = 5'd28;
      6'b001111, 6'b110000: begin
        low_value = 5'd28;
        six_k28   = 1'b1;
      end
      6'b101110, 6'b010001: begin
        low_value = 5'd29;
        six_k_x7  = 1'b1;
      end
      6'b011110, 6'b100001: begin
        low_value = 5'd30;
        six_k_x7  = 1'b1;
      end
      6'b101011, 6'b010100: low_value = 5'd31;
      default:              six_known = 1'b0;
    endcase
  end

  // Find the disparity each 6b code needs and leaves
  logic [2:0] six_ones;
  logic       six_needs_negative;
  logic       six_needs_positive;
  logic       six_leaves_positive;
  logic       six_leaves_negative;

  assign six_ones            = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
  assign six_needs_negative  = (six_ones == 3'd4) || (six == 6'b111000);
  assign six_needs_positive  = (six_ones == 3'd2) || (six == 6'b000111);
  assign six_leaves_positive = (six_ones > 3'd3) || (six == 6'b000111);
  assign six_leaves_negative = (six_ones < 3'd3) || (six == 6'b111000);

  // Classify the 4b sub-block
  logic [2:0] high_value;
  logic       four_known;
  logic       four_primary7;
  logic       four_alternate7;
  logic       four_balanced;

  always_comb begin
    high_value      = 3'd0;
    four_known      = 1'b1;
    four_primary7   = 1'b0;
    four_alternate7 = 1'b0;
    four_balanced   = 1'b0;
    case (four)
      4'b1011, 4'b0100: high_value = 3'd0;
      4'b1001: begin
        high_value    = 3'd1;
        four_balanced = 1'b1;
      end
      4'b0101: begin
        high_value    = 3'd2;
        four_balanced = 1'b1;
      end
      4'b1100, 4'b0011: high_value = 3'd3;
      4'b1101, 4'b0010: high_value = 3'd4;
      4'b1010: begin
        high_value    = 3'd5;
        four_balanced = 1'b1;
      end
      4'b0110: begin
        high_value    = 3'd6;
        four_balanced = 1'b1;
      end
      4'b1110, 4'b0001: begin
        high_value    = 3'd7;
        four_primary7 = 1'b1;
      end
      4'b0111, 4'b1000: begin
        high_value      = 3'd7;
        four_alternate7 = 1'b1;
      end
      default: four_known = 1'b0;
    endcase
  end

  // Find the disparity each 4b code needs and leaves
  logic [2:0] four_ones;
  logic       four_needs_negative;
  logic       four_needs_positive;
  logic       four_leaves_positive;
  logic       four_leaves_negative;

  assign four_ones            = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);
  assign four_needs_negative  = (four_ones == 3'd3) || (four == 4'b1100);
  assign four_needs_positive  = (four_ones == 3'd1) || (four == 4'b0011);
  assign four_leaves_positive = (four_ones > 3'd2) || (four == 4'b0011);
  assign four_leaves_negative = (four_ones < 3'd2) || (four == 4'b1100);

  // Follow the received sub-blocks, valid or not
  logic middle_disparity;

  always_comb begin
    middle_disparity = disparity_in;
    if (six_leaves_positive) begin
      middle_disparity = 1'b1;
    end else if (six_leaves_negative) begin
      middle_disparity = 1'b0;
    end
    disparity_out = middle_disparity;
    if (four_leaves_positive) begin
      disparity_out = 1'b1;
    end else if (four_leaves_negative) begin
      disparity_out = 1'b0;
    end
  end

  // K28.y sent from positive disparity swaps the meaning of the balanced 4b
  // codes (1 with 6, 2 with 5), since the whole symbol is complemented.
  logic       k28_positive;
  logic [2:0] k28_value;

  assign k28_positive = six_k28 && (six == 6'b110000);

  always_comb begin
    k28_value = high_value;
    if (k28_positive && four_balanced) begin
      k28_value = 3'd7 - high_value;
    end
  end

  assign is_control = six_k28 || (four_alternate7 && six_k_x7);
  assign octet      = {six_k28 ? k28_value : high_value, low_value};

  // Check the symbol against each start disparity
  logic [1:0] valid_from;

  for (genvar start = 0; start < 2; start++) begin : g_start
    logic middle;
    logic sub_blocks_fit;
    logic a7_allowed;
    logic pairing_valid;

    assign middle         = six_leaves_positive ? 1'b1 : six_leaves_negative ? 1'b0 : 1'(start);
    assign sub_blocks_fit = !(start == 1 ? six_needs_negative : six_needs_positive)
                         && !(middle ? four_needs_negative : four_needs_positive);
    assign a7_allowed     = middle ? six_a7_positive : six_a7_negative;

    // K28 takes only the alternate .7. Other 6b codes take it as K.x.7 or
    // where the tables use D.x.A7, and the primary .7 everywhere else.
    always_comb begin
      if (six_k28) begin
        pairing_valid = !four_primary7;
      end else if (four_alternate7) begin
        pairing_valid = six_k_x7 || a7_allowed;
      end else if (four_primary7) begin
        pairing_valid = !a7_allowed;
      end else begin
        pairing_valid = 1'b1;
      end
    end

    assign valid_from[start] = six_known && four_known && sub_blocks_fit && pairing_valid;
  end

  assign code_error      = !valid_from[0] && !valid_from[1];
  assign disparity_error = !valid_from[disparity_in] && valid_from[!disparity_in];

endmodule
