// FFT twiddle W[e] = C[e] - jS[e] for e = 0..127

module cfo_twiddle_table (
  input  logic [6:0]         exponent,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [31:0] entry;

  // {C, S} = {round(16384 * cos(2*pi*e/256)), round(16384 * sin(2*pi*e/256))},
  // from the specification's formula
  always_comb begin
    case (exponent)
      7'd0: entry = {16'sd16384, 16'sd0};
      7'd1: entry = {16'sd16379, 16'sd402};
      7'd2: entry = {16'sd16364, 16'sd804};
      7'd3: entry = {16'sd16340, 16'sd1205};
      7'd4: entry = {16'sd16305, 16'sd1606};
      7'd5: entry = {16'sd16261, 16'sd2006};
      7'd6: entry = {16'sd16207, 16'sd2404};
      7'd7: entry = {16'sd16143, 16'sd2801};
      7'd8: entry = {16'sd16069, 16'sd3196};
      7'd9: entry = {16'sd15986, 16'sd3590};
      7'd10: entry = {16'sd15893, 16'sd3981};
      7'd11: entry = {16'sd15791, 16'sd4370};
      7'd12: entry = {16'sd15679, 16'sd4756};
      7'd13: entry = {16'sd15557, 16'sd5139};
      7'd14: entry = {16'sd15426, 16'sd5520};
      7'd15: entry = {16'sd15286, 16'sd5897};
      7'd16: entry = {16'sd15137, 16'sd6270};
      7'd17: entry = {16'sd14978, 16'sd6639};
      7'd18: entry = {16'sd14811, 16'sd7005};
      7'd19: entry = {16'sd14635, 16'sd7366};
      7'd20: entry = {16'sd14449, 16'sd7723};
      7'd21: entry = {16'sd14256, 16'sd8076};
      7'd22: entry = {16'sd14053, 16'sd8423};
      7'd23: entry = {16'sd13842, 16'sd8765};
      7'd24: entry = {16'sd13623, 16'sd9102};
      7'd25: entry = {16'sd13395, 16'sd9434};
      7'd26: entry = {16'sd13160, 16'sd9760};
      7'd27: entry = {16'sd12916, 16'sd10080};
      7'd28: entry = {16'sd12665, 16'sd10394};
      7'd29: entry = {16'sd12406, 16'sd10702};
      7'd30: entry = {16'sd12140, 16'sd11003};
      7'd31: entry = {16'sd11866, 16'sd11297};
      7'd32: entry = {16'sd11585, 16'sd11585};
      7'd33: entry = {16'sd11297, 16'sd11866};
      7'd34: entry = {16'sd11003, 16'sd12140};
      7'd35: entry = {16'sd10702, 16'sd12406};
      7'd36: entry = {16'sd10394, 16'sd12665};
      7'd37: entry = {16'sd10080, 16'sd12916};
      7'd38: entry = {16'sd9760, 16'sd13160};
      7'd39: entry = {16'sd9434, 16'sd13395};
      7'd40: entry = {16'sd9102, 16'sd13623};
      7'd41: entry = {16'sd8765, 16'sd13842};
      7'd42: entry = {16'sd8423, 16'sd14053};
      7'd43: entry = {16'sd8076, 16'sd14256};
      7'd44: entry = {16'sd7723, 16'sd14449};
      7'd45: entry = {16'sd7366, 16'sd14635};
      7'd46: entry = {16'sd7005, 16'sd14811};
      7'd47: entry = {16'sd6639, 16'sd14978};
      7'd48: entry = {16'sd6270, 16'sd15137};
      7'd49: entry = {16'sd5897, 16'sd15286};
      7'd50: entry = {16'sd5520, 16'sd15426};
      7'd51: entry = {16'sd5139, 16'sd15557};
      7'd52: entry = {16'sd4756, 16'sd15679};
      7'd53: entry = {16'sd4370, 16'sd15791};
      7'd54: entry = {16'sd3981, 16'sd15893};
      7'd55: entry = {16'sd3590, 16'sd15986};
      7'd56: entry = {16'sd3196, 16'sd16069};
      7'd57: entry = {16'sd2801, 16'sd16143};
      7'd58: entry = {16'sd2404, 16'sd16207};
      7'd59: entry = {16'sd2006, 16'sd16261};
      7'd60: entry = {16'sd1606, 16'sd16305};
      7'd61: entry = {16'sd1205, 16'sd16340};
      7'd62: entry = {16'sd804, 16'sd16364};
      7'd63: entry = {16'sd402, 16'sd16379};
      7'd64: entry = {16'sd0, 16'sd16384};
      7'd65: entry = {-16'sd402, 16'sd16379};
      7'd66: entry = {-16'sd804, 16'sd16364};
      7'd67: entry = {-16'sd1205, 16'sd16340};
      7'd68: entry = {-16'sd1606, 16'sd16305};
      7'd69: entry = {-16'sd2006, 16'sd16261};
      7'd70: entry = {-16'sd2404, 16'sd16207};
      7'd71: entry = {-16'sd2801, 16'sd16143};
      7'd72: entry = {-16'sd3196, 16'sd16069};
      7'd73: entry = {-16'sd3590, 16'sd15986};
      7'd74: entry = {-16'sd3981, 16'sd15893};
      7'd75: entry = {-16'sd4370, 16'sd15791};
      7'd76: entry = {-16'sd4756, 16'sd15679};
      7'd77: entry = {-16'sd5139, 16'sd15557};
      7'd78: entry = {-16'sd5520, 16'sd15426};
      7'd79: entry = {-16'sd5897, 16'sd15286};
      7'd80: entry = {-16'sd6270, 16'sd15137};
      7'd81: entry = {-16'sd6639, 16'sd14978};
      7'd82: entry = {-16'sd7005, 16'sd14811};
      7'd83: entry = {-16'sd7366, 16'sd14635};
      7'd84: entry = {-16'sd7723, 16'sd14449};
      7'd85: entry = {-16'sd8076, 16'sd14256};
      7'd86: entry = {-16'sd8423, 16'sd14053};
      7'd87: entry = {-16'sd8765, 16'sd13842};
      7'd88: entry = {-16'sd9102, 16'sd13623};
      7'd89: entry = {-16'sd9434, 16'sd13395};
      7'd90: entry = {-16'sd9760, 16'sd13160};
      7'd91: entry = {-16'sd10080, 16'sd12916};
      7'd92: entry = {-16'sd10394, 16'sd12665};
      7'd93: entry = {-16'sd10702, 16'sd12406};
      7'd94: entry = {-16'sd11003, 16'sd12140};
      7'd95: entry = {-16'sd11297, 16'sd11866};
      7'd96: entry = {-16'sd11585, 16'sd11585};
      7'd97: entry = {-16'sd11866, 16'sd11297};
      7'd98: entry = {-16'sd12140, 16'sd11003};
      7'd99: entry = {-16'sd12406, 16'sd10702};
      7'd100: entry = {-16'sd12665, 16'sd10394};
      7'd101: entry = {-16'sd12916, 16'sd10080};
      7'd102: entry = {-16'sd13160, 16'sd9760};
      7'd103: entry = {-16'sd13395, 16'sd9434};
      7'd104: entry = {-16'sd13623, 16'sd9102};
      7'd105: entry = {-16'sd13842, 16'sd8765};
      7'd106: entry = {-16'sd14053, 16'sd8423};
      7'd107: entry = {-16'sd14256, 16'sd8076};
      7'd108: entry = {-16'sd14449, 16'sd7723};
      7'd109: entry = {-16'sd14635, 16'sd7366};
      7'd110: entry = {-16'sd14811, 16'sd7005};
      7'd111: entry = {-16'sd14978, 16'sd6639};
      7'd112: entry = {-16'sd15137, 16'sd6270};
      7'd113: entry = {-16'sd15286, 16'sd5897};
      7'd114: entry = {-16'sd15426, 16'sd5520};
      7'd115: entry = {-16'sd15557, 16'sd5139};
      7'd116: entry = {-16'sd15679, 16'sd4756};
      7'd117: entry = {-16'sd15791, 16'sd4370};
      7'd118: entry = {-16'sd15893, 16'sd3981};
      7'd119: entry = {-16'sd15986, 16'sd3590};
      7'd120: entry = {-16'sd16069, 16'sd3196};
      7'd121: entry = {-16'sd16143, 16'sd2801};
      7'd122: entry = {-16'sd16207, 16'sd2404};
      7'd123: entry = {-16'sd16261, 16'sd2006};
      7'd124: entry = {-16'sd16305, 16'sd1606};
      7'd125: entry = {-16'sd16340, 16'sd1205};
      7'd126: entry = {-16'sd16364, 16'sd804};
      7'd127: entry = {-16'sd16379, 16'sd402};
    endcase
  end

  always_comb begin
    cosine = entry[31:16];
    sine = entry[15:0];
  end

endmodule
