// ----------------------------------------------------------------------
// dfc_feature_log.sv
// Fixed-point base-2 logarithm of a 12-bit value
// ----------------------------------------------------------------------

module dfc_feature_log (
  input  logic [11:0] value,
  output logic [11:0] logarithm
);

  logic [11:0] leading;
  logic [15:0] padded;
  logic [3:0]  position;
  logic [3:0]  mantissa;
  logic [7:0]  fraction;

  // Leading one
  always_comb begin
    logic higher;
    higher = 1'b0;
    for (int bit_index = 11; bit_index >= 0; bit_index--) begin
      leading[bit_index] = value[bit_index] & ~higher;
      higher = higher | value[bit_index];
    end
  end

  // Position and mantissa
  // Both are one-hot AND-OR selects on the leading one, so no shifter or
  // wide multiplexer is built. The four bits below the leading one are
  // zero-filled where the value is shorter than five bits.
  assign padded = {value, 4'b0000};

  always_comb begin
    position = 4'd0;
    mantissa = 4'd0;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      position = position | ({4{leading[bit_index]}} & 4'(bit_index));
      mantissa = mantissa | ({4{leading[bit_index]}} & padded[bit_index +: 4]);
    end
  end

  // Mantissa table
  always_comb begin
    case (mantissa)
      4'd0:    fraction = 8'd0;
      4'd1:    fraction = 8'd22;
      4'd2:    fraction = 8'd44;
      4'd3:    fraction = 8'd63;
      4'd4:    fraction = 8'd82;
      4'd5:    fraction = 8'd100;
      4'd6:    fraction = 8'd118;
      4'd7:    fraction = 8'd134;
      4'd8:    fraction = 8'd150;
      4'd9:    fraction = 8'd165;
      4'd10:   fraction = 8'd179;
      4'd11:   fraction = 8'd193;
      4'd12:   fraction = 8'd207;
      4'd13:   fraction = 8'd220;
      4'd14:   fraction = 8'd232;
      default: fraction = 8'd244;
    endcase
  end

  assign logarithm = {position, fraction};

endmodule
