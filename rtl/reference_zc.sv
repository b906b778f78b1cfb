// Reference values M = C - jS of the Zadoff-Chu sequence, one carrier at a
// time. Two cursors follow the sequence index upwards, the upper one from
// i = 750 and the lower one from i = 0, each keeping u = 137 i (i + 1) / 2
// mod 1,499 and its increment by modular additions. As a cursor moves on,
// the phase index f of its carrier is registered, and at the issue the
// quarter-wave sine table gives C and S from it.
module reference_zc (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       start,
  input  logic       emit,
  input  logic       lower_select,
  output logic [9:0] reference_re,
  output logic [9:0] reference_im
);

  import bdc_pkg::*;

  localparam logic [10:0] UPPER_PHASE = 11'((ZC_ROOT * (HALF_BAND + 1) * (HALF_BAND + 2) / 2) % ZC_LENGTH);
  localparam logic [10:0] UPPER_INCREMENT = 11'((ZC_ROOT * (HALF_BAND + 2)) % ZC_LENGTH);
  localparam logic [10:0] LOWER_INCREMENT = 11'(ZC_ROOT);

  logic [10:0] upper_phase;
  logic [10:0] upper_increment;
  logic [10:0] lower_phase;
  logic [10:0] lower_increment;
  logic [10:0] phase;
  logic [10:0] increment;
  logic [10:0] phase_next;
  logic [10:0] increment_next;
  logic [9:0]  index;
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic        swap;
  logic [7:0]  near;
  logic [7:0]  far;
  logic [8:0]  low;
  logic [8:0]  high;
  logic [8:0]  rising;
  logic [8:0]  falling;
  logic        lower_clk;
  logic        upper_clk;
  logic        index_clk;

  function automatic logic [10:0] add_modulo(input logic [10:0] a, input logic [10:0] b);
    logic [11:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    add_modulo = (sum >= 12'(ZC_LENGTH)) ? 11'(sum - 12'(ZC_LENGTH)) : sum[10:0];
  endfunction

  // T(q) = round(256 sin(2 pi q / 1024))
  function automatic logic [8:0] sine(input logic [7:0] q);
    case (q)
      8'd0: sine = 9'd0;
      8'd1: sine = 9'd2;
      8'd2: sine = 9'd3;
      8'd3: sine = 9'd5;
      8'd4: sine = 9'd6;
      8'd5: sine = 9'd8;
      8'd6: sine = 9'd9;
      8'd7: sine = 9'd11;
      8'd8: sine = 9'd13;
      8'd9: sine = 9'd14;
      8'd10: sine = 9'd16;
      8'd11: sine = 9'd17;
      8'd12: sine = 9'd19;
      8'd13: sine = 9'd20;
      8'd14: sine = 9'd22;
      8'd15: sine = 9'd24;
      8'd16: sine = 9'd25;
      8'd17: sine = 9'd27;
      8'd18: sine = 9'd28;
      8'd19: sine = 9'd30;
      8'd20: sine = 9'd31;
      8'd21: sine = 9'd33;
      8'd22: sine = 9'd34;
      8'd23: sine = 9'd36;
      8'd24: sine = 9'd38;
      8'd25: sine = 9'd39;
      8'd26: sine = 9'd41;
      8'd27: sine = 9'd42;
      8'd28: sine = 9'd44;
      8'd29: sine = 9'd45;
      8'd30: sine = 9'd47;
      8'd31: sine = 9'd48;
      8'd32: sine = 9'd50;
      8'd33: sine = 9'd51;
      8'd34: sine = 9'd53;
      8'd35: sine = 9'd55;
      8'd36: sine = 9'd56;
      8'd37: sine = 9'd58;
      8'd38: sine = 9'd59;
      8'd39: sine = 9'd61;
      8'd40: sine = 9'd62;
      8'd41: sine = 9'd64;
      8'd42: sine = 9'd65;
      8'd43: sine = 9'd67;
      8'd44: sine = 9'd68;
      8'd45: sine = 9'd70;
      8'd46: sine = 9'd71;
      8'd47: sine = 9'd73;
      8'd48: sine = 9'd74;
      8'd49: sine = 9'd76;
      8'd50: sine = 9'd77;
      8'd51: sine = 9'd79;
      8'd52: sine = 9'd80;
      8'd53: sine = 9'd82;
      8'd54: sine = 9'd83;
      8'd55: sine = 9'd85;
      8'd56: sine = 9'd86;
      8'd57: sine = 9'd88;
      8'd58: sine = 9'd89;
      8'd59: sine = 9'd91;
      8'd60: sine = 9'd92;
      8'd61: sine = 9'd94;
      8'd62: sine = 9'd95;
      8'd63: sine = 9'd97;
      8'd64: sine = 9'd98;
      8'd65: sine = 9'd99;
      8'd66: sine = 9'd101;
      8'd67: sine = 9'd102;
      8'd68: sine = 9'd104;
      8'd69: sine = 9'd105;
      8'd70: sine = 9'd107;
      8'd71: sine = 9'd108;
      8'd72: sine = 9'd109;
      8'd73: sine = 9'd111;
      8'd74: sine = 9'd112;
      8'd75: sine = 9'd114;
      8'd76: sine = 9'd115;
      8'd77: sine = 9'd117;
      8'd78: sine = 9'd118;
      8'd79: sine = 9'd119;
      8'd80: sine = 9'd121;
      8'd81: sine = 9'd122;
      8'd82: sine = 9'd123;
      8'd83: sine = 9'd125;
      8'd84: sine = 9'd126;
      8'd85: sine = 9'd128;
      8'd86: sine = 9'd129;
      8'd87: sine = 9'd130;
      8'd88: sine = 9'd132;
      8'd89: sine = 9'd133;
      8'd90: sine = 9'd134;
      8'd91: sine = 9'd136;
      8'd92: sine = 9'd137;
      8'd93: sine = 9'd138;
      8'd94: sine = 9'd140;
      8'd95: sine = 9'd141;
      8'd96: sine = 9'd142;
      8'd97: sine = 9'd144;
      8'd98: sine = 9'd145;
      8'd99: sine = 9'd146;
      8'd100: sine = 9'd147;
      8'd101: sine = 9'd149;
      8'd102: sine = 9'd150;
      8'd103: sine = 9'd151;
      8'd104: sine = 9'd152;
      8'd105: sine = 9'd154;
      8'd106: sine = 9'd155;
      8'd107: sine = 9'd156;
      8'd108: sine = 9'd157;
      8'd109: sine = 9'd159;
      8'd110: sine = 9'd160;
      8'd111: sine = 9'd161;
      8'd112: sine = 9'd162;
      8'd113: sine = 9'd164;
      8'd114: sine = 9'd165;
      8'd115: sine = 9'd166;
      8'd116: sine = 9'd167;
      8'd117: sine = 9'd168;
      8'd118: sine = 9'd170;
      8'd119: sine = 9'd171;
      8'd120: sine = 9'd172;
      8'd121: sine = 9'd173;
      8'd122: sine = 9'd174;
      8'd123: sine = 9'd175;
      8'd124: sine = 9'd177;
      8'd125: sine = 9'd178;
      8'd126: sine = 9'd179;
      8'd127: sine = 9'd180;
      8'd128: sine = 9'd181;
      8'd129: sine = 9'd182;
      8'd130: sine = 9'd183;
      8'd131: sine = 9'd184;
      8'd132: sine = 9'd185;
      8'd133: sine = 9'd186;
      8'd134: sine = 9'd188;
      8'd135: sine = 9'd189;
      8'd136: sine = 9'd190;
      8'd137: sine = 9'd191;
      8'd138: sine = 9'd192;
      8'd139: sine = 9'd193;
      8'd140: sine = 9'd194;
      8'd141: sine = 9'd195;
      8'd142: sine = 9'd196;
      8'd143: sine = 9'd197;
      8'd144: sine = 9'd198;
      8'd145: sine = 9'd199;
      8'd146: sine = 9'd200;
      8'd147: sine = 9'd201;
      8'd148: sine = 9'd202;
      8'd149: sine = 9'd203;
      8'd150: sine = 9'd204;
      8'd151: sine = 9'd205;
      8'd152: sine = 9'd206;
      8'd153: sine = 9'd207;
      8'd154: sine = 9'd207;
      8'd155: sine = 9'd208;
      8'd156: sine = 9'd209;
      8'd157: sine = 9'd210;
      8'd158: sine = 9'd211;
      8'd159: sine = 9'd212;
      8'd160: sine = 9'd213;
      8'd161: sine = 9'd214;
      8'd162: sine = 9'd215;
      8'd163: sine = 9'd215;
      8'd164: sine = 9'd216;
      8'd165: sine = 9'd217;
      8'd166: sine = 9'd218;
      8'd167: sine = 9'd219;
      8'd168: sine = 9'd220;
      8'd169: sine = 9'd220;
      8'd170: sine = 9'd221;
      8'd171: sine = 9'd222;
      8'd172: sine = 9'd223;
      8'd173: sine = 9'd224;
      8'd174: sine = 9'd224;
      8'd175: sine = 9'd225;
      8'd176: sine = 9'd226;
      8'd177: sine = 9'd227;
      8'd178: sine = 9'd227;
      8'd179: sine = 9'd228;
      8'd180: sine = 9'd229;
      8'd181: sine = 9'd229;
      8'd182: sine = 9'd230;
      8'd183: sine = 9'd231;
      8'd184: sine = 9'd231;
      8'd185: sine = 9'd232;
      8'd186: sine = 9'd233;
      8'd187: sine = 9'd233;
      8'd188: sine = 9'd234;
      8'd189: sine = 9'd235;
      8'd190: sine = 9'd235;
      8'd191: sine = 9'd236;
      8'd192: sine = 9'd237;
      8'd193: sine = 9'd237;
      8'd194: sine = 9'd238;
      8'd195: sine = 9'd238;
      8'd196: sine = 9'd239;
      8'd197: sine = 9'd239;
      8'd198: sine = 9'd240;
      8'd199: sine = 9'd241;
      8'd200: sine = 9'd241;
      8'd201: sine = 9'd242;
      8'd202: sine = 9'd242;
      8'd203: sine = 9'd243;
      8'd204: sine = 9'd243;
      8'd205: sine = 9'd244;
      8'd206: sine = 9'd244;
      8'd207: sine = 9'd245;
      8'd208: sine = 9'd245;
      8'd209: sine = 9'd245;
      8'd210: sine = 9'd246;
      8'd211: sine = 9'd246;
      8'd212: sine = 9'd247;
      8'd213: sine = 9'd247;
      8'd214: sine = 9'd248;
      8'd215: sine = 9'd248;
      8'd216: sine = 9'd248;
      8'd217: sine = 9'd249;
      8'd218: sine = 9'd249;
      8'd219: sine = 9'd249;
      8'd220: sine = 9'd250;
      8'd221: sine = 9'd250;
      8'd222: sine = 9'd250;
      8'd223: sine = 9'd251;
      8'd224: sine = 9'd251;
      8'd225: sine = 9'd251;
      8'd226: sine = 9'd252;
      8'd227: sine = 9'd252;
      8'd228: sine = 9'd252;
      8'd229: sine = 9'd252;
      8'd230: sine = 9'd253;
      8'd231: sine = 9'd253;
      8'd232: sine = 9'd253;
      8'd233: sine = 9'd253;
      8'd234: sine = 9'd254;
      8'd235: sine = 9'd254;
      8'd236: sine = 9'd254;
      8'd237: sine = 9'd254;
      8'd238: sine = 9'd254;
      8'd239: sine = 9'd255;
      8'd240: sine = 9'd255;
      8'd241: sine = 9'd255;
      8'd242: sine = 9'd255;
      8'd243: sine = 9'd255;
      8'd244: sine = 9'd255;
      8'd245: sine = 9'd255;
      8'd246: sine = 9'd256;
      8'd247: sine = 9'd256;
      8'd248: sine = 9'd256;
      8'd249: sine = 9'd256;
      8'd250: sine = 9'd256;
      8'd251: sine = 9'd256;
      8'd252: sine = 9'd256;
      8'd253: sine = 9'd256;
      8'd254: sine = 9'd256;
      8'd255: sine = 9'd256;
    endcase
  endfunction

  // cursor of the carrier and its next step
  assign phase = lower_select ? lower_phase : upper_phase;
  assign increment = lower_select ? lower_increment : upper_increment;
  assign phase_next = add_modulo(phase, increment);
  assign increment_next = add_modulo(increment, 11'(ZC_ROOT));

  clock_gate u_lower_gate (
    .clk(clk),
    .enable(start | (emit & lower_select)),
    .test_enable(scan_en),
    .gated_clk(lower_clk)
  );

  clock_gate u_upper_gate (
    .clk(clk),
    .enable(start | (emit & ~lower_select)),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    if (start) begin
      lower_phase <= 11'd0;
      lower_increment <= LOWER_INCREMENT;
    end else begin
      lower_phase <= phase_next;
      lower_increment <= increment_next;
    end
  end

  always_ff @(posedge upper_clk) begin
    if (start) begin
      upper_phase <= UPPER_PHASE;
      upper_increment <= UPPER_INCREMENT;
    end else begin
      upper_phase <= phase_next;
      upper_increment <= increment_next;
    end
  end

  // phase index f of the carrier
  clock_gate u_index_gate (
    .clk(clk),
    .enable(emit),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    index <= 10'((22'(phase) * 22'd2798 + 22'd2048) >> 12);
  end

  // Quarter-wave lookup. Within a quadrant the sine reads T(o) and the cosine
  // T(256 - o); one of the two lies in T(0) to T(128) and the other in T(128)
  // to T(256), so each half of the table is read once a carrier. T(256) is
  // not in the table and equals T(255), which is 256 after rounding.
  assign quadrant = index[9:8];
  assign offset = index[7:0];
  assign swap = offset > 8'd128;
  assign near = swap ? 8'(-offset) : offset;
  assign far = 8'd128 - near;
  assign low = near[7] ? sine(8'd128) : sine({1'b0, near[6:0]});
  assign high = far[7] ? sine(8'd255) : sine({1'b1, far[6:0]});
  assign rising = swap ? high : low;
  assign falling = swap ? low : high;

  // quadrant fold
  always_comb begin
    case (quadrant)
      2'd0: begin
        reference_re = {1'b0, falling};
        reference_im = -{1'b0, rising};
      end
      2'd1: begin
        reference_re = -{1'b0, rising};
        reference_im = -{1'b0, falling};
      end
      2'd2: begin
        reference_re = -{1'b0, falling};
        reference_im = {1'b0, rising};
      end
      default: begin
        reference_re = {1'b0, rising};
        reference_im = {1'b0, falling};
      end
    endcase
  end

endmodule
