// twiddle_rom with cosine entry 10 corrupted; model/check_twiddle_rom.sh must fail on it
module twiddle_rom (
  input  logic [7:0]  exponent,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  logic [6:0]  residue;
  logic        mirror;
  logic [6:0]  index;
  logic [15:0] cos_octant;
  logic [15:0] sin_octant;
  logic [15:0] first;
  logic [15:0] second;

  // fold onto the first octant
  assign residue = exponent[6:0];
  assign mirror = residue[6] & (residue[5:0] != 6'd0);
  assign index = mirror ? 7'd0 - residue : residue;

  always_comb begin
    case (index)
      7'd0: cos_octant = 16'd16384;
      7'd1: cos_octant = 16'd16383;
      7'd2: cos_octant = 16'd16379;
      7'd3: cos_octant = 16'd16373;
      7'd4: cos_octant = 16'd16364;
      7'd5: cos_octant = 16'd16353;
      7'd6: cos_octant = 16'd16340;
      7'd7: cos_octant = 16'd16324;
      7'd8: cos_octant = 16'd16305;
      7'd9: cos_octant = 16'd16284;
      7'd10: cos_octant = 16'd16000;
      7'd11: cos_octant = 16'd16235;
      7'd12: cos_octant = 16'd16207;
      7'd13: cos_octant = 16'd16176;
      7'd14: cos_octant = 16'd16143;
      7'd15: cos_octant = 16'd16107;
      7'd16: cos_octant = 16'd16069;
      7'd17: cos_octant = 16'd16029;
      7'd18: cos_octant = 16'd15986;
      7'd19: cos_octant = 16'd15941;
      7'd20: cos_octant = 16'd15893;
      7'd21: cos_octant = 16'd15843;
      7'd22: cos_octant = 16'd15791;
      7'd23: cos_octant = 16'd15736;
      7'd24: cos_octant = 16'd15679;
      7'd25: cos_octant = 16'd15619;
      7'd26: cos_octant = 16'd15557;
      7'd27: cos_octant = 16'd15493;
      7'd28: cos_octant = 16'd15426;
      7'd29: cos_octant = 16'd15357;
      7'd30: cos_octant = 16'd15286;
      7'd31: cos_octant = 16'd15213;
      7'd32: cos_octant = 16'd15137;
      7'd33: cos_octant = 16'd15059;
      7'd34: cos_octant = 16'd14978;
      7'd35: cos_octant = 16'd14896;
      7'd36: cos_octant = 16'd14811;
      7'd37: cos_octant = 16'd14724;
      7'd38: cos_octant = 16'd14635;
      7'd39: cos_octant = 16'd14543;
      7'd40: cos_octant = 16'd14449;
      7'd41: cos_octant = 16'd14354;
      7'd42: cos_octant = 16'd14256;
      7'd43: cos_octant = 16'd14155;
      7'd44: cos_octant = 16'd14053;
      7'd45: cos_octant = 16'd13949;
      7'd46: cos_octant = 16'd13842;
      7'd47: cos_octant = 16'd13733;
      7'd48: cos_octant = 16'd13623;
      7'd49: cos_octant = 16'd13510;
      7'd50: cos_octant = 16'd13395;
      7'd51: cos_octant = 16'd13279;
      7'd52: cos_octant = 16'd13160;
      7'd53: cos_octant = 16'd13039;
      7'd54: cos_octant = 16'd12916;
      7'd55: cos_octant = 16'd12792;
      7'd56: cos_octant = 16'd12665;
      7'd57: cos_octant = 16'd12537;
      7'd58: cos_octant = 16'd12406;
      7'd59: cos_octant = 16'd12274;
      7'd60: cos_octant = 16'd12140;
      7'd61: cos_octant = 16'd12004;
      7'd62: cos_octant = 16'd11866;
      7'd63: cos_octant = 16'd11727;
      7'd64: cos_octant = 16'd11585;
      default: cos_octant = 16'd0;
    endcase
  end

  always_comb begin
    case (index)
      7'd0: sin_octant = 16'd0;
      7'd1: sin_octant = 16'd201;
      7'd2: sin_octant = 16'd402;
      7'd3: sin_octant = 16'd603;
      7'd4: sin_octant = 16'd804;
      7'd5: sin_octant = 16'd1005;
      7'd6: sin_octant = 16'd1205;
      7'd7: sin_octant = 16'd1406;
      7'd8: sin_octant = 16'd1606;
      7'd9: sin_octant = 16'd1806;
      7'd10: sin_octant = 16'd2006;
      7'd11: sin_octant = 16'd2205;
      7'd12: sin_octant = 16'd2404;
      7'd13: sin_octant = 16'd2603;
      7'd14: sin_octant = 16'd2801;
      7'd15: sin_octant = 16'd2999;
      7'd16: sin_octant = 16'd3196;
      7'd17: sin_octant = 16'd3393;
      7'd18: sin_octant = 16'd3590;
      7'd19: sin_octant = 16'd3786;
      7'd20: sin_octant = 16'd3981;
      7'd21: sin_octant = 16'd4176;
      7'd22: sin_octant = 16'd4370;
      7'd23: sin_octant = 16'd4563;
      7'd24: sin_octant = 16'd4756;
      7'd25: sin_octant = 16'd4948;
      7'd26: sin_octant = 16'd5139;
      7'd27: sin_octant = 16'd5330;
      7'd28: sin_octant = 16'd5520;
      7'd29: sin_octant = 16'd5708;
      7'd30: sin_octant = 16'd5897;
      7'd31: sin_octant = 16'd6084;
      7'd32: sin_octant = 16'd6270;
      7'd33: sin_octant = 16'd6455;
      7'd34: sin_octant = 16'd6639;
      7'd35: sin_octant = 16'd6823;
      7'd36: sin_octant = 16'd7005;
      7'd37: sin_octant = 16'd7186;
      7'd38: sin_octant = 16'd7366;
      7'd39: sin_octant = 16'd7545;
      7'd40: sin_octant = 16'd7723;
      7'd41: sin_octant = 16'd7900;
      7'd42: sin_octant = 16'd8076;
      7'd43: sin_octant = 16'd8250;
      7'd44: sin_octant = 16'd8423;
      7'd45: sin_octant = 16'd8595;
      7'd46: sin_octant = 16'd8765;
      7'd47: sin_octant = 16'd8935;
      7'd48: sin_octant = 16'd9102;
      7'd49: sin_octant = 16'd9269;
      7'd50: sin_octant = 16'd9434;
      7'd51: sin_octant = 16'd9598;
      7'd52: sin_octant = 16'd9760;
      7'd53: sin_octant = 16'd9921;
      7'd54: sin_octant = 16'd10080;
      7'd55: sin_octant = 16'd10238;
      7'd56: sin_octant = 16'd10394;
      7'd57: sin_octant = 16'd10549;
      7'd58: sin_octant = 16'd10702;
      7'd59: sin_octant = 16'd10853;
      7'd60: sin_octant = 16'd11003;
      7'd61: sin_octant = 16'd11151;
      7'd62: sin_octant = 16'd11297;
      7'd63: sin_octant = 16'd11442;
      7'd64: sin_octant = 16'd11585;
      default: sin_octant = 16'd0;
    endcase
  end

  // swap past 64, rotate by -j past 128
  assign first = mirror ? sin_octant : cos_octant;
  assign second = mirror ? cos_octant : sin_octant;
  assign cosine = exponent[7] ? 16'd0 - second : first;
  assign sine = exponent[7] ? first : second;

endmodule
