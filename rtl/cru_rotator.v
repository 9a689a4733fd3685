module cru_rotator (
  input clk,
  input [63:0] symbol,
  input [7:0] coarse_early,
  input [7:0] coarse_late,
  input [15:0] corrected_early,
  input [15:0] corrected_late,
  input [15:0] corrected_early_copy,
  input [15:0] corrected_late_copy,
  output [63:0] rotated
);

  localparam LATENCY = 5;

  // fine sine at index
  function [16:0] sine_below;
    input [6:0] index;
    begin
      case (index)
        7'd0: sine_below = 17'd0;
        7'd1: sine_below = 17'd402;
        7'd2: sine_below = 17'd804;
        7'd3: sine_below = 17'd1206;
        7'd4: sine_below = 17'd1608;
        7'd5: sine_below = 17'd2009;
        7'd6: sine_below = 17'd2411;
        7'd7: sine_below = 17'd2811;
        7'd8: sine_below = 17'd3212;
        7'd9: sine_below = 17'd3612;
        7'd10: sine_below = 17'd4011;
        7'd11: sine_below = 17'd4410;
        7'd12: sine_below = 17'd4808;
        7'd13: sine_below = 17'd5205;
        7'd14: sine_below = 17'd5602;
        7'd15: sine_below = 17'd5998;
        7'd16: sine_below = 17'd6393;
        7'd17: sine_below = 17'd6787;
        7'd18: sine_below = 17'd7180;
        7'd19: sine_below = 17'd7571;
        7'd20: sine_below = 17'd7962;
        7'd21: sine_below = 17'd8351;
        7'd22: sine_below = 17'd8740;
        7'd23: sine_below = 17'd9127;
        7'd24: sine_below = 17'd9512;
        7'd25: sine_below = 17'd9896;
        7'd26: sine_below = 17'd10279;
        7'd27: sine_below = 17'd10660;
        7'd28: sine_below = 17'd11039;
        7'd29: sine_below = 17'd11417;
        7'd30: sine_below = 17'd11793;
        7'd31: sine_below = 17'd12167;
        7'd32: sine_below = 17'd12540;
        7'd33: sine_below = 17'd12910;
        7'd34: sine_below = 17'd13279;
        7'd35: sine_below = 17'd13646;
        7'd36: sine_below = 17'd14010;
        7'd37: sine_below = 17'd14373;
        7'd38: sine_below = 17'd14733;
        7'd39: sine_below = 17'd15091;
        7'd40: sine_below = 17'd15447;
        7'd41: sine_below = 17'd15800;
        7'd42: sine_below = 17'd16151;
        7'd43: sine_below = 17'd16500;
        7'd44: sine_below = 17'd16846;
        7'd45: sine_below = 17'd17190;
        7'd46: sine_below = 17'd17531;
        7'd47: sine_below = 17'd17869;
        7'd48: sine_below = 17'd18205;
        7'd49: sine_below = 17'd18538;
        7'd50: sine_below = 17'd18868;
        7'd51: sine_below = 17'd19195;
        7'd52: sine_below = 17'd19520;
        7'd53: sine_below = 17'd19841;
        7'd54: sine_below = 17'd20160;
        7'd55: sine_below = 17'd20475;
        7'd56: sine_below = 17'd20788;
        7'd57: sine_below = 17'd21097;
        7'd58: sine_below = 17'd21403;
        7'd59: sine_below = 17'd21706;
        7'd60: sine_below = 17'd22006;
        7'd61: sine_below = 17'd22302;
        7'd62: sine_below = 17'd22595;
        7'd63: sine_below = 17'd22884;
        7'd64: sine_below = 17'd23170;
        7'd65: sine_below = 17'd23453;
        7'd66: sine_below = 17'd23732;
        7'd67: sine_below = 17'd24008;
        7'd68: sine_below = 17'd24279;
        7'd69: sine_below = 17'd24548;
        7'd70: sine_below = 17'd24812;
        7'd71: sine_below = 17'd25073;
        7'd72: sine_below = 17'd25330;
        7'd73: sine_below = 17'd25583;
        7'd74: sine_below = 17'd25833;
        7'd75: sine_below = 17'd26078;
        7'd76: sine_below = 17'd26320;
        7'd77: sine_below = 17'd26557;
        7'd78: sine_below = 17'd26791;
        7'd79: sine_below = 17'd27020;
        7'd80: sine_below = 17'd27246;
        7'd81: sine_below = 17'd27467;
        7'd82: sine_below = 17'd27684;
        7'd83: sine_below = 17'd27897;
        7'd84: sine_below = 17'd28106;
        7'd85: sine_below = 17'd28311;
        7'd86: sine_below = 17'd28511;
        7'd87: sine_below = 17'd28707;
        7'd88: sine_below = 17'd28899;
        7'd89: sine_below = 17'd29086;
        7'd90: sine_below = 17'd29269;
        7'd91: sine_below = 17'd29448;
        7'd92: sine_below = 17'd29622;
        7'd93: sine_below = 17'd29792;
        7'd94: sine_below = 17'd29957;
        7'd95: sine_below = 17'd30118;
        7'd96: sine_below = 17'd30274;
        7'd97: sine_below = 17'd30425;
        7'd98: sine_below = 17'd30572;
        7'd99: sine_below = 17'd30715;
        7'd100: sine_below = 17'd30853;
        7'd101: sine_below = 17'd30986;
        7'd102: sine_below = 17'd31114;
        7'd103: sine_below = 17'd31238;
        7'd104: sine_below = 17'd31357;
        7'd105: sine_below = 17'd31471;
        7'd106: sine_below = 17'd31581;
        7'd107: sine_below = 17'd31686;
        7'd108: sine_below = 17'd31786;
        7'd109: sine_below = 17'd31881;
        7'd110: sine_below = 17'd31972;
        7'd111: sine_below = 17'd32058;
        7'd112: sine_below = 17'd32138;
        7'd113: sine_below = 17'd32214;
        7'd114: sine_below = 17'd32286;
        7'd115: sine_below = 17'd32352;
        7'd116: sine_below = 17'd32413;
        7'd117: sine_below = 17'd32470;
        7'd118: sine_below = 17'd32522;
        7'd119: sine_below = 17'd32568;
        7'd120: sine_below = 17'd32610;
        7'd121: sine_below = 17'd32647;
        7'd122: sine_below = 17'd32679;
        7'd123: sine_below = 17'd32706;
        7'd124: sine_below = 17'd32729;
        7'd125: sine_below = 17'd32746;
        7'd126: sine_below = 17'd32758;
        7'd127: sine_below = 17'd32766;
        default: sine_below = 17'd0;
      endcase
    end
  endfunction

  // fine sine one index up
  function [16:0] sine_above;
    input [6:0] index;
    begin
      case (index)
        7'd0: sine_above = 17'd402;
        7'd1: sine_above = 17'd804;
        7'd2: sine_above = 17'd1206;
        7'd3: sine_above = 17'd1608;
        7'd4: sine_above = 17'd2009;
        7'd5: sine_above = 17'd2411;
        7'd6: sine_above = 17'd2811;
        7'd7: sine_above = 17'd3212;
        7'd8: sine_above = 17'd3612;
        7'd9: sine_above = 17'd4011;
        7'd10: sine_above = 17'd4410;
        7'd11: sine_above = 17'd4808;
        7'd12: sine_above = 17'd5205;
        7'd13: sine_above = 17'd5602;
        7'd14: sine_above = 17'd5998;
        7'd15: sine_above = 17'd6393;
        7'd16: sine_above = 17'd6787;
        7'd17: sine_above = 17'd7180;
        7'd18: sine_above = 17'd7571;
        7'd19: sine_above = 17'd7962;
        7'd20: sine_above = 17'd8351;
        7'd21: sine_above = 17'd8740;
        7'd22: sine_above = 17'd9127;
        7'd23: sine_above = 17'd9512;
        7'd24: sine_above = 17'd9896;
        7'd25: sine_above = 17'd10279;
        7'd26: sine_above = 17'd10660;
        7'd27: sine_above = 17'd11039;
        7'd28: sine_above = 17'd11417;
        7'd29: sine_above = 17'd11793;
        7'd30: sine_above = 17'd12167;
        7'd31: sine_above = 17'd12540;
        7'd32: sine_above = 17'd12910;
        7'd33: sine_above = 17'd13279;
        7'd34: sine_above = 17'd13646;
        7'd35: sine_above = 17'd14010;
        7'd36: sine_above = 17'd14373;
        7'd37: sine_above = 17'd14733;
        7'd38: sine_above = 17'd15091;
        7'd39: sine_above = 17'd15447;
        7'd40: sine_above = 17'd15800;
        7'd41: sine_above = 17'd16151;
        7'd42: sine_above = 17'd16500;
        7'd43: sine_above = 17'd16846;
        7'd44: sine_above = 17'd17190;
        7'd45: sine_above = 17'd17531;
        7'd46: sine_above = 17'd17869;
        7'd47: sine_above = 17'd18205;
        7'd48: sine_above = 17'd18538;
        7'd49: sine_above = 17'd18868;
        7'd50: sine_above = 17'd19195;
        7'd51: sine_above = 17'd19520;
        7'd52: sine_above = 17'd19841;
        7'd53: sine_above = 17'd20160;
        7'd54: sine_above = 17'd20475;
        7'd55: sine_above = 17'd20788;
        7'd56: sine_above = 17'd21097;
        7'd57: sine_above = 17'd21403;
        7'd58: sine_above = 17'd21706;
        7'd59: sine_above = 17'd22006;
        7'd60: sine_above = 17'd22302;
        7'd61: sine_above = 17'd22595;
        7'd62: sine_above = 17'd22884;
        7'd63: sine_above = 17'd23170;
        7'd64: sine_above = 17'd23453;
        7'd65: sine_above = 17'd23732;
        7'd66: sine_above = 17'd24008;
        7'd67: sine_above = 17'd24279;
        7'd68: sine_above = 17'd24548;
        7'd69: sine_above = 17'd24812;
        7'd70: sine_above = 17'd25073;
        7'd71: sine_above = 17'd25330;
        7'd72: sine_above = 17'd25583;
        7'd73: sine_above = 17'd25833;
        7'd74: sine_above = 17'd26078;
        7'd75: sine_above = 17'd26320;
        7'd76: sine_above = 17'd26557;
        7'd77: sine_above = 17'd26791;
        7'd78: sine_above = 17'd27020;
        7'd79: sine_above = 17'd27246;
        7'd80: sine_above = 17'd27467;
        7'd81: sine_above = 17'd27684;
        7'd82: sine_above = 17'd27897;
        7'd83: sine_above = 17'd28106;
        7'd84: sine_above = 17'd28311;
        7'd85: sine_above = 17'd28511;
        7'd86: sine_above = 17'd28707;
        7'd87: sine_above = 17'd28899;
        7'd88: sine_above = 17'd29086;
        7'd89: sine_above = 17'd29269;
        7'd90: sine_above = 17'd29448;
        7'd91: sine_above = 17'd29622;
        7'd92: sine_above = 17'd29792;
        7'd93: sine_above = 17'd29957;
        7'd94: sine_above = 17'd30118;
        7'd95: sine_above = 17'd30274;
        7'd96: sine_above = 17'd30425;
        7'd97: sine_above = 17'd30572;
        7'd98: sine_above = 17'd30715;
        7'd99: sine_above = 17'd30853;
        7'd100: sine_above = 17'd30986;
        7'd101: sine_above = 17'd31114;
        7'd102: sine_above = 17'd31238;
        7'd103: sine_above = 17'd31357;
        7'd104: sine_above = 17'd31471;
        7'd105: sine_above = 17'd31581;
        7'd106: sine_above = 17'd31686;
        7'd107: sine_above = 17'd31786;
        7'd108: sine_above = 17'd31881;
        7'd109: sine_above = 17'd31972;
        7'd110: sine_above = 17'd32058;
        7'd111: sine_above = 17'd32138;
        7'd112: sine_above = 17'd32214;
        7'd113: sine_above = 17'd32286;
        7'd114: sine_above = 17'd32352;
        7'd115: sine_above = 17'd32413;
        7'd116: sine_above = 17'd32470;
        7'd117: sine_above = 17'd32522;
        7'd118: sine_above = 17'd32568;
        7'd119: sine_above = 17'd32610;
        7'd120: sine_above = 17'd32647;
        7'd121: sine_above = 17'd32679;
        7'd122: sine_above = 17'd32706;
        7'd123: sine_above = 17'd32729;
        7'd124: sine_above = 17'd32746;
        7'd125: sine_above = 17'd32758;
        7'd126: sine_above = 17'd32766;
        7'd127: sine_above = 17'd32768;
        default: sine_above = 17'd0;
      endcase
    end
  endfunction

  // difference to the next index
  function [8:0] sine_slope;
    input [6:0] index;
    begin
      case (index)
        7'd0: sine_slope = 9'd402;
        7'd1: sine_slope = 9'd402;
        7'd2: sine_slope = 9'd402;
        7'd3: sine_slope = 9'd402;
        7'd4: sine_slope = 9'd401;
        7'd5: sine_slope = 9'd402;
        7'd6: sine_slope = 9'd400;
        7'd7: sine_slope = 9'd401;
        7'd8: sine_slope = 9'd400;
        7'd9: sine_slope = 9'd399;
        7'd10: sine_slope = 9'd399;
        7'd11: sine_slope = 9'd398;
        7'd12: sine_slope = 9'd397;
        7'd13: sine_slope = 9'd397;
        7'd14: sine_slope = 9'd396;
        7'd15: sine_slope = 9'd395;
        7'd16: sine_slope = 9'd394;
        7'd17: sine_slope = 9'd393;
        7'd18: sine_slope = 9'd391;
        7'd19: sine_slope = 9'd391;
        7'd20: sine_slope = 9'd389;
        7'd21: sine_slope = 9'd389;
        7'd22: sine_slope = 9'd387;
        7'd23: sine_slope = 9'd385;
        7'd24: sine_slope = 9'd384;
        7'd25: sine_slope = 9'd383;
        7'd26: sine_slope = 9'd381;
        7'd27: sine_slope = 9'd379;
        7'd28: sine_slope = 9'd378;
        7'd29: sine_slope = 9'd376;
        7'd30: sine_slope = 9'd374;
        7'd31: sine_slope = 9'd373;
        7'd32: sine_slope = 9'd370;
        7'd33: sine_slope = 9'd369;
        7'd34: sine_slope = 9'd367;
        7'd35: sine_slope = 9'd364;
        7'd36: sine_slope = 9'd363;
        7'd37: sine_slope = 9'd360;
        7'd38: sine_slope = 9'd358;
        7'd39: sine_slope = 9'd356;
        7'd40: sine_slope = 9'd353;
        7'd41: sine_slope = 9'd351;
        7'd42: sine_slope = 9'd349;
        7'd43: sine_slope = 9'd346;
        7'd44: sine_slope = 9'd344;
        7'd45: sine_slope = 9'd341;
        7'd46: sine_slope = 9'd338;
        7'd47: sine_slope = 9'd336;
        7'd48: sine_slope = 9'd333;
        7'd49: sine_slope = 9'd330;
        7'd50: sine_slope = 9'd327;
        7'd51: sine_slope = 9'd325;
        7'd52: sine_slope = 9'd321;
        7'd53: sine_slope = 9'd319;
        7'd54: sine_slope = 9'd315;
        7'd55: sine_slope = 9'd313;
        7'd56: sine_slope = 9'd309;
        7'd57: sine_slope = 9'd306;
        7'd58: sine_slope = 9'd303;
        7'd59: sine_slope = 9'd300;
        7'd60: sine_slope = 9'd296;
        7'd61: sine_slope = 9'd293;
        7'd62: sine_slope = 9'd289;
        7'd63: sine_slope = 9'd286;
        7'd64: sine_slope = 9'd283;
        7'd65: sine_slope = 9'd279;
        7'd66: sine_slope = 9'd276;
        7'd67: sine_slope = 9'd271;
        7'd68: sine_slope = 9'd269;
        7'd69: sine_slope = 9'd264;
        7'd70: sine_slope = 9'd261;
        7'd71: sine_slope = 9'd257;
        7'd72: sine_slope = 9'd253;
        7'd73: sine_slope = 9'd250;
        7'd74: sine_slope = 9'd245;
        7'd75: sine_slope = 9'd242;
        7'd76: sine_slope = 9'd237;
        7'd77: sine_slope = 9'd234;
        7'd78: sine_slope = 9'd229;
        7'd79: sine_slope = 9'd226;
        7'd80: sine_slope = 9'd221;
        7'd81: sine_slope = 9'd217;
        7'd82: sine_slope = 9'd213;
        7'd83: sine_slope = 9'd209;
        7'd84: sine_slope = 9'd205;
        7'd85: sine_slope = 9'd200;
        7'd86: sine_slope = 9'd196;
        7'd87: sine_slope = 9'd192;
        7'd88: sine_slope = 9'd187;
        7'd89: sine_slope = 9'd183;
        7'd90: sine_slope = 9'd179;
        7'd91: sine_slope = 9'd174;
        7'd92: sine_slope = 9'd170;
        7'd93: sine_slope = 9'd165;
        7'd94: sine_slope = 9'd161;
        7'd95: sine_slope = 9'd156;
        7'd96: sine_slope = 9'd151;
        7'd97: sine_slope = 9'd147;
        7'd98: sine_slope = 9'd143;
        7'd99: sine_slope = 9'd138;
        7'd100: sine_slope = 9'd133;
        7'd101: sine_slope = 9'd128;
        7'd102: sine_slope = 9'd124;
        7'd103: sine_slope = 9'd119;
        7'd104: sine_slope = 9'd114;
        7'd105: sine_slope = 9'd110;
        7'd106: sine_slope = 9'd105;
        7'd107: sine_slope = 9'd100;
        7'd108: sine_slope = 9'd95;
        7'd109: sine_slope = 9'd91;
        7'd110: sine_slope = 9'd86;
        7'd111: sine_slope = 9'd80;
        7'd112: sine_slope = 9'd76;
        7'd113: sine_slope = 9'd72;
        7'd114: sine_slope = 9'd66;
        7'd115: sine_slope = 9'd61;
        7'd116: sine_slope = 9'd57;
        7'd117: sine_slope = 9'd52;
        7'd118: sine_slope = 9'd46;
        7'd119: sine_slope = 9'd42;
        7'd120: sine_slope = 9'd37;
        7'd121: sine_slope = 9'd32;
        7'd122: sine_slope = 9'd27;
        7'd123: sine_slope = 9'd23;
        7'd124: sine_slope = 9'd17;
        7'd125: sine_slope = 9'd12;
        7'd126: sine_slope = 9'd8;
        7'd127: sine_slope = 9'd2;
        default: sine_slope = 9'd0;
      endcase
    end
  endfunction

  function [15:0] round_saturate;
    input [33:0] value;
    reg [33:0] biased;
    begin
      biased = value + 34'd16384 - {33'd0, value[33]};
      if (!biased[33] && biased[32:30] != 3'd0)
        round_saturate = 16'h7fff;
      else if (biased[33] && biased[32:30] != 3'b111)
        round_saturate = 16'h8000;
      else
        round_saturate = biased[30:15];
    end
  endfunction

  // Each operand copy meets one half of the other operand, so that every
  // register bit feeds a quarter of the multiplier.
  function signed [32:0] split_product;
    input [15:0] symbol_by_low;
    input [15:0] symbol_by_high;
    input [16:0] coefficient_by_low;
    input [16:0] coefficient_by_high;
    reg signed [32:0] low_low;
    reg signed [32:0] high_low;
    reg signed [32:0] low_high;
    reg signed [32:0] high_high;
    begin
      low_low = $signed({1'b0, symbol_by_low[7:0]}) * $signed({1'b0, coefficient_by_low[7:0]});
      high_low = $signed(symbol_by_low[15:8]) * $signed({1'b0, coefficient_by_high[7:0]});
      low_high = $signed({1'b0, symbol_by_high[7:0]}) * $signed(coefficient_by_low[16:8]);
      high_high = $signed(symbol_by_high[15:8]) * $signed(coefficient_by_high[16:8]);
      split_product = low_low + (high_low <<< 8) + (low_high <<< 8) + (high_high <<< 16);
    end
  endfunction

  // symbol pipeline
  reg [63:0] symbol_1;
  reg [63:0] symbol_2;

  always @(posedge clk) begin
    symbol_1 <= symbol;
    symbol_2 <= symbol_1;
  end

  genvar part;
  generate
    for (part = 0; part < 2; part = part + 1) begin : lane
      wire [7:0] coarse = (part == 0) ? coarse_early : coarse_late;
      wire [15:0] corrected = (part == 0) ? corrected_early : corrected_late;

      // total phase and slopes
      wire [15:0] phase = {coarse + corrected[15:8], corrected[7:0]};
      wire [6:0] index = phase[13:7];

      // the sine slices and the cosine slope take their index from the second
      // copy of the residual
      wire [15:0] corrected_copy = (part == 0) ? corrected_early_copy : corrected_late_copy;
      wire [15:0] phase_copy = {coarse + corrected_copy[15:8], corrected_copy[7:0]};
      wire [6:0] index_copy = phase_copy[13:7];

      // index and swap copies, one for each table slice of each base register
      reg [6:0] index_for_cosine_below [0:2];
      reg [6:0] index_for_cosine_above [0:2];
      reg [6:0] index_for_sine_below [0:2];
      reg [6:0] index_for_sine_above [0:2];
      reg [2:0] swap_for_cosine;
      reg [2:0] swap_for_sine;
      reg [8:0] sine_step_1;
      reg [8:0] cosine_step_1;
      reg [6:0] fraction_1;
      reg [6:0] fraction_1_copy;
      reg [1:0] quadrant_1;
      integer k;

      always @(posedge clk) begin
        for (k = 0; k < 3; k = k + 1) begin
          index_for_cosine_below[k] <= index;
          index_for_cosine_above[k] <= index;
          index_for_sine_below[k] <= index_copy;
          index_for_sine_above[k] <= index_copy;
        end
        swap_for_cosine <= {3{phase[14]}};
        swap_for_sine <= {3{phase[14]}};
        sine_step_1 <= sine_slope(index);
        cosine_step_1 <= sine_slope(~index_copy);
        fraction_1 <= phase[6:0];
        fraction_1_copy <= phase[6:0];
        quadrant_1 <= phase[15:14];
      end

      // interpolation, bases read beside it and picked by quadrant
      wire [15:0] sine_product = sine_step_1 * fraction_1 + 16'd64;
      wire [15:0] cosine_product = cosine_step_1 * fraction_1_copy + 16'd64;
      wire [16:0] cosine_below_0 = sine_below(index_for_cosine_below[0]);
      wire [16:0] cosine_below_1 = sine_below(index_for_cosine_below[1]);
      wire [16:0] cosine_below_2 = sine_below(index_for_cosine_below[2]);
      wire [16:0] cosine_above_0 = sine_above(~index_for_cosine_above[0]);
      wire [16:0] cosine_above_1 = sine_above(~index_for_cosine_above[1]);
      wire [16:0] cosine_above_2 = sine_above(~index_for_cosine_above[2]);
      wire [16:0] sine_below_0 = sine_below(index_for_sine_below[0]);
      wire [16:0] sine_below_1 = sine_below(index_for_sine_below[1]);
      wire [16:0] sine_below_2 = sine_below(index_for_sine_below[2]);
      wire [16:0] sine_above_0 = sine_above(~index_for_sine_above[0]);
      wire [16:0] sine_above_1 = sine_above(~index_for_sine_above[1]);
      wire [16:0] sine_above_2 = sine_above(~index_for_sine_above[2]);

      reg [16:0] cosine_base_2;
      reg [16:0] sine_base_2;
      reg [8:0] sine_offset_2;
      reg [8:0] cosine_offset_2;
      reg [1:0] quadrant_for_cosine;
      reg [1:0] quadrant_for_sine;
      reg sine_flip_for_base;

      always @(posedge clk) begin
        cosine_base_2[5:0] <= swap_for_cosine[0] ? cosine_below_0[5:0] : cosine_above_0[5:0];
        cosine_base_2[11:6] <= swap_for_cosine[1] ? cosine_below_1[11:6] : cosine_above_1[11:6];
        cosine_base_2[16:12] <= swap_for_cosine[2] ? cosine_below_2[16:12] : cosine_above_2[16:12];
        sine_base_2[5:0] <= swap_for_sine[0] ? sine_above_0[5:0] : sine_below_0[5:0];
        sine_base_2[11:6] <= swap_for_sine[1] ? sine_above_1[11:6] : sine_below_1[11:6];
        sine_base_2[16:12] <= swap_for_sine[2] ? sine_above_2[16:12] : sine_below_2[16:12];
        sine_offset_2 <= sine_product[15:7];
        cosine_offset_2 <= cosine_product[15:7];
        quadrant_for_cosine <= quadrant_1;
        quadrant_for_sine <= quadrant_1;
        sine_flip_for_base <= quadrant_1[1];
      end

      // cosine and sine, each one sum with the sign folded in
      // the cosine table side subtracts its offset as ~offset + 1
      wire cosine_flip = quadrant_for_cosine[1] ^ quadrant_for_cosine[0];
      wire cosine_down = ~quadrant_for_cosine[0];
      wire [16:0] cosine_offset = cosine_down ? {8'hff, ~cosine_offset_2} : {8'd0, sine_offset_2};
      wire [1:0] cosine_carry = cosine_flip ? (2'd2 - {1'b0, cosine_down}) : {1'b0, cosine_down};
      wire [16:0] cosine = (cosine_base_2 ^ {17{cosine_flip}}) + (cosine_offset ^ {17{cosine_flip}}) + {15'd0, cosine_carry};

      wire sine_flip = quadrant_for_sine[1];
      wire sine_down = quadrant_for_sine[0];
      wire [16:0] sine_offset = sine_down ? {8'hff, ~cosine_offset_2} : {8'd0, sine_offset_2};
      wire [1:0] sine_carry = sine_flip ? (2'd2 - {1'b0, sine_down}) : {1'b0, sine_down};
      wire [16:0] sine = (sine_base_2 ^ {17{sine_flip_for_base}}) + (sine_offset ^ {17{sine_flip}}) + {15'd0, sine_carry};

      // operand copies, two for each product, the copy for the high half of the other operand
      reg signed [16:0] cosine_for_i;
      reg signed [16:0] cosine_for_q;
      reg signed [16:0] sine_for_i;
      reg signed [16:0] sine_for_q;
      reg signed [15:0] in_i_for_cosine;
      reg signed [15:0] in_i_for_sine;
      reg signed [15:0] in_q_for_cosine;
      reg signed [15:0] in_q_for_sine;
      reg [16:0] cosine_for_i_copy;
      reg [16:0] cosine_for_q_copy;
      reg [16:0] sine_for_i_copy;
      reg [16:0] sine_for_q_copy;
      reg [15:0] in_i_for_cosine_copy;
      reg [15:0] in_i_for_sine_copy;
      reg [15:0] in_q_for_cosine_copy;
      reg [15:0] in_q_for_sine_copy;

      always @(posedge clk) begin
        cosine_for_i <= cosine;
        cosine_for_q <= cosine;
        sine_for_i <= sine;
        sine_for_q <= sine;
        in_i_for_cosine <= symbol_2[part*32 +: 16];
        in_i_for_sine <= symbol_2[part*32 +: 16];
        in_q_for_cosine <= symbol_2[part*32+16 +: 16];
        in_q_for_sine <= symbol_2[part*32+16 +: 16];
        cosine_for_i_copy <= cosine;
        cosine_for_q_copy <= cosine;
        sine_for_i_copy <= sine;
        sine_for_q_copy <= sine;
        in_i_for_cosine_copy <= symbol_2[part*32 +: 16];
        in_i_for_sine_copy <= symbol_2[part*32 +: 16];
        in_q_for_cosine_copy <= symbol_2[part*32+16 +: 16];
        in_q_for_sine_copy <= symbol_2[part*32+16 +: 16];
      end

      // products
      reg signed [32:0] i_cosine;
      reg signed [32:0] q_sine;
      reg signed [32:0] q_cosine;
      reg signed [32:0] i_sine;

      always @(posedge clk) begin
        i_cosine <= split_product(in_i_for_cosine, in_i_for_cosine_copy, cosine_for_i, cosine_for_i_copy);
        q_sine <= split_product(in_q_for_sine, in_q_for_sine_copy, sine_for_i, sine_for_i_copy);
        q_cosine <= split_product(in_q_for_cosine, in_q_for_cosine_copy, cosine_for_q, cosine_for_q_copy);
        i_sine <= split_product(in_i_for_sine, in_i_for_sine_copy, sine_for_q, sine_for_q_copy);
      end

      // sums, rounding and saturation
      wire [33:0] sum_i = {i_cosine[32], i_cosine} + {q_sine[32], q_sine};
      wire [33:0] sum_q = {q_cosine[32], q_cosine} - {i_sine[32], i_sine};

      reg [31:0] result;

      always @(posedge clk)
        result <= {round_saturate(sum_q), round_saturate(sum_i)};

      assign rotated[part*32 +: 32] = result;
    end
  endgenerate

endmodule
