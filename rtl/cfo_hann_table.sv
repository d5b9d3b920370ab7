// Hann window weight of FFT point n, folded onto 0..128 by symmetry

module cfo_hann_table (
  input  logic [7:0]  point,
  output logic [15:0] weight
);

  logic [7:0] index;

  always_comb begin
    index = point[7] ? 8'(-point) : point;
  end

  // round(32768 * 0.5 * (1 - cos(2*pi*n/256))), from the specification's formula
  always_comb begin
    case (index)
      8'd0: weight = 16'd0;
      8'd1: weight = 16'd5;
      8'd2: weight = 16'd20;
      8'd3: weight = 16'd44;
      8'd4: weight = 16'd79;
      8'd5: weight = 16'd123;
      8'd6: weight = 16'd177;
      8'd7: weight = 16'd241;
      8'd8: weight = 16'd315;
      8'd9: weight = 16'd398;
      8'd10: weight = 16'd491;
      8'd11: weight = 16'd593;
      8'd12: weight = 16'd705;
      8'd13: weight = 16'd827;
      8'd14: weight = 16'd958;
      8'd15: weight = 16'd1098;
      8'd16: weight = 16'd1247;
      8'd17: weight = 16'd1406;
      8'd18: weight = 16'd1573;
      8'd19: weight = 16'd1749;
      8'd20: weight = 16'd1935;
      8'd21: weight = 16'd2128;
      8'd22: weight = 16'd2331;
      8'd23: weight = 16'd2542;
      8'd24: weight = 16'd2761;
      8'd25: weight = 16'd2989;
      8'd26: weight = 16'd3224;
      8'd27: weight = 16'd3468;
      8'd28: weight = 16'd3719;
      8'd29: weight = 16'd3978;
      8'd30: weight = 16'd4244;
      8'd31: weight = 16'd4518;
      8'd32: weight = 16'd4799;
      8'd33: weight = 16'd5087;
      8'd34: weight = 16'd5381;
      8'd35: weight = 16'd5682;
      8'd36: weight = 16'd5990;
      8'd37: weight = 16'd6304;
      8'd38: weight = 16'd6624;
      8'd39: weight = 16'd6950;
      8'd40: weight = 16'd7282;
      8'd41: weight = 16'd7619;
      8'd42: weight = 16'd7961;
      8'd43: weight = 16'd8308;
      8'd44: weight = 16'd8661;
      8'd45: weight = 16'd9018;
      8'd46: weight = 16'd9379;
      8'd47: weight = 16'd9745;
      8'd48: weight = 16'd10114;
      8'd49: weight = 16'd10487;
      8'd50: weight = 16'd10864;
      8'd51: weight = 16'd11245;
      8'd52: weight = 16'd11628;
      8'd53: weight = 16'd12014;
      8'd54: weight = 16'd12403;
      8'd55: weight = 16'd12794;
      8'd56: weight = 16'd13188;
      8'd57: weight = 16'd13583;
      8'd58: weight = 16'd13980;
      8'd59: weight = 16'd14378;
      8'd60: weight = 16'd14778;
      8'd61: weight = 16'd15179;
      8'd62: weight = 16'd15580;
      8'd63: weight = 16'd15982;
      8'd64: weight = 16'd16384;
      8'd65: weight = 16'd16786;
      8'd66: weight = 16'd17188;
      8'd67: weight = 16'd17589;
      8'd68: weight = 16'd17990;
      8'd69: weight = 16'd18390;
      8'd70: weight = 16'd18788;
      8'd71: weight = 16'd19185;
      8'd72: weight = 16'd19580;
      8'd73: weight = 16'd19974;
      8'd74: weight = 16'd20365;
      8'd75: weight = 16'd20754;
      8'd76: weight = 16'd21140;
      8'd77: weight = 16'd21523;
      8'd78: weight = 16'd21904;
      8'd79: weight = 16'd22281;
      8'd80: weight = 16'd22654;
      8'd81: weight = 16'd23023;
      8'd82: weight = 16'd23389;
      8'd83: weight = 16'd23750;
      8'd84: weight = 16'd24107;
      8'd85: weight = 16'd24460;
      8'd86: weight = 16'd24807;
      8'd87: weight = 16'd25149;
      8'd88: weight = 16'd25486;
      8'd89: weight = 16'd25818;
      8'd90: weight = 16'd26144;
      8'd91: weight = 16'd26464;
      8'd92: weight = 16'd26778;
      8'd93: weight = 16'd27086;
      8'd94: weight = 16'd27387;
      8'd95: weight = 16'd27681;
      8'd96: weight = 16'd27969;
      8'd97: weight = 16'd28250;
      8'd98: weight = 16'd28524;
      8'd99: weight = 16'd28790;
      8'd100: weight = 16'd29049;
      8'd101: weight = 16'd29300;
      8'd102: weight = 16'd29544;
      8'd103: weight = 16'd29779;
      8'd104: weight = 16'd30007;
      8'd105: weight = 16'd30226;
      8'd106: weight = 16'd30437;
      8'd107: weight = 16'd30640;
      8'd108: weight = 16'd30833;
      8'd109: weight = 16'd31019;
      8'd110: weight = 16'd31195;
      8'd111: weight = 16'd31362;
      8'd112: weight = 16'd31521;
      8'd113: weight = 16'd31670;
      8'd114: weight = 16'd31810;
      8'd115: weight = 16'd31941;
      8'd116: weight = 16'd32063;
      8'd117: weight = 16'd32175;
      8'd118: weight = 16'd32277;
      8'd119: weight = 16'd32370;
      8'd120: weight = 16'd32453;
      8'd121: weight = 16'd32527;
      8'd122: weight = 16'd32591;
      8'd123: weight = 16'd32645;
      8'd124: weight = 16'd32689;
      8'd125: weight = 16'd32724;
      8'd126: weight = 16'd32748;
      8'd127: weight = 16'd32763;
      default: weight = 16'd32768;  // n = 128, the only index left
    endcase
  end

endmodule
