// ==============================================================
//  gdr_log2.sv | base-2 logarithm of a 12-bit value in Q4.8
// ==============================================================

module gdr_log2 (
    input  logic        clk,
    input  logic [11:0] value,
    output logic [11:0] logarithm
);

    // ----------------------------------------------------------
    //  Stage 1: leading one and mantissa
    // ----------------------------------------------------------

    logic [3:0]  exponent;
    logic [11:0] normalized;
    logic [3:0]  exponent_q;
    logic [7:0]  mantissa_q;

    // A zero input gives exponent 0 and mantissa 0, which reads as L(0) = 0.
    always_comb begin
        exponent = 4'd0;
        for (int bit_index = 1; bit_index < 12; bit_index++) begin
            if (value[bit_index]) begin
                exponent = 4'(bit_index);
            end
        end
    end

    assign normalized = value << (4'd11 - exponent);

    always_ff @(posedge clk) begin
        exponent_q <= exponent;
        mantissa_q <= normalized[10:3];
    end

    // ----------------------------------------------------------
    //  Stage 2: fraction table
    // ----------------------------------------------------------

    // fraction = round(256 log2(1 + mantissa / 256))
    logic [7:0] fraction;

    always_comb begin
        case (mantissa_q)
            8'd0: fraction = 8'd0;
            8'd1: fraction = 8'd1;
            8'd2: fraction = 8'd3;
            8'd3: fraction = 8'd4;
            8'd4: fraction = 8'd6;
            8'd5: fraction = 8'd7;
            8'd6: fraction = 8'd9;
            8'd7: fraction = 8'd10;
            8'd8: fraction = 8'd11;
            8'd9: fraction = 8'd13;
            8'd10: fraction = 8'd14;
            8'd11: fraction = 8'd16;
            8'd12: fraction = 8'd17;
            8'd13: fraction = 8'd18;
            8'd14: fraction = 8'd20;
            8'd15: fraction = 8'd21;
            8'd16: fraction = 8'd22;
            8'd17: fraction = 8'd24;
            8'd18: fraction = 8'd25;
            8'd19: fraction = 8'd26;
            8'd20: fraction = 8'd28;
            8'd21: fraction = 8'd29;
            8'd22: fraction = 8'd30;
            8'd23: fraction = 8'd32;
            8'd24: fraction = 8'd33;
            8'd25: fraction = 8'd34;
            8'd26: fraction = 8'd36;
            8'd27: fraction = 8'd37;
            8'd28: fraction = 8'd38;
            8'd29: fraction = 8'd40;
            8'd30: fraction = 8'd41;
            8'd31: fraction = 8'd42;
            8'd32: fraction = 8'd44;
            8'd33: fraction = 8'd45;
            8'd34: fraction = 8'd46;
            8'd35: fraction = 8'd47;
            8'd36: fraction = 8'd49;
            8'd37: fraction = 8'd50;
            8'd38: fraction = 8'd51;
            8'd39: fraction = 8'd52;
            8'd40: fraction = 8'd54;
            8'd41: fraction = 8'd55;
            8'd42: fraction = 8'd56;
            8'd43: fraction = 8'd57;
            8'd44: fraction = 8'd59;
            8'd45: fraction = 8'd60;
            8'd46: fraction = 8'd61;
            8'd47: fraction = 8'd62;
            8'd48: fraction = 8'd63;
            8'd49: fraction = 8'd65;
            8'd50: fraction = 8'd66;
            8'd51: fraction = 8'd67;
            8'd52: fraction = 8'd68;
            8'd53: fraction = 8'd69;
            8'd54: fraction = 8'd71;
            8'd55: fraction = 8'd72;
            8'd56: fraction = 8'd73;
            8'd57: fraction = 8'd74;
            8'd58: fraction = 8'd75;
            8'd59: fraction = 8'd77;
            8'd60: fraction = 8'd78;
            8'd61: fraction = 8'd79;
            8'd62: fraction = 8'd80;
            8'd63: fraction = 8'd81;
            8'd64: fraction = 8'd82;
            8'd65: fraction = 8'd84;
            8'd66: fraction = 8'd85;
            8'd67: fraction = 8'd86;
            8'd68: fraction = 8'd87;
            8'd69: fraction = 8'd88;
            8'd70: fraction = 8'd89;
            8'd71: fraction = 8'd90;
            8'd72: fraction = 8'd92;
            8'd73: fraction = 8'd93;
            8'd74: fraction = 8'd94;
            8'd75: fraction = 8'd95;
            8'd76: fraction = 8'd96;
            8'd77: fraction = 8'd97;
            8'd78: fraction = 8'd98;
            8'd79: fraction = 8'd99;
            8'd80: fraction = 8'd100;
            8'd81: fraction = 8'd102;
            8'd82: fraction = 8'd103;
            8'd83: fraction = 8'd104;
            8'd84: fraction = 8'd105;
            8'd85: fraction = 8'd106;
            8'd86: fraction = 8'd107;
            8'd87: fraction = 8'd108;
            8'd88: fraction = 8'd109;
            8'd89: fraction = 8'd110;
            8'd90: fraction = 8'd111;
            8'd91: fraction = 8'd112;
            8'd92: fraction = 8'd113;
            8'd93: fraction = 8'd114;
            8'd94: fraction = 8'd116;
            8'd95: fraction = 8'd117;
            8'd96: fraction = 8'd118;
            8'd97: fraction = 8'd119;
            8'd98: fraction = 8'd120;
            8'd99: fraction = 8'd121;
            8'd100: fraction = 8'd122;
            8'd101: fraction = 8'd123;
            8'd102: fraction = 8'd124;
            8'd103: fraction = 8'd125;
            8'd104: fraction = 8'd126;
            8'd105: fraction = 8'd127;
            8'd106: fraction = 8'd128;
            8'd107: fraction = 8'd129;
            8'd108: fraction = 8'd130;
            8'd109: fraction = 8'd131;
            8'd110: fraction = 8'd132;
            8'd111: fraction = 8'd133;
            8'd112: fraction = 8'd134;
            8'd113: fraction = 8'd135;
            8'd114: fraction = 8'd136;
            8'd115: fraction = 8'd137;
            8'd116: fraction = 8'd138;
            8'd117: fraction = 8'd139;
            8'd118: fraction = 8'd140;
            8'd119: fraction = 8'd141;
            8'd120: fraction = 8'd142;
            8'd121: fraction = 8'd143;
            8'd122: fraction = 8'd144;
            8'd123: fraction = 8'd145;
            8'd124: fraction = 8'd146;
            8'd125: fraction = 8'd147;
            8'd126: fraction = 8'd148;
            8'd127: fraction = 8'd149;
            8'd128: fraction = 8'd150;
            8'd129: fraction = 8'd151;
            8'd130: fraction = 8'd152;
            8'd131: fraction = 8'd153;
            8'd132: fraction = 8'd154;
            8'd133: fraction = 8'd155;
            8'd134: fraction = 8'd155;
            8'd135: fraction = 8'd156;
            8'd136: fraction = 8'd157;
            8'd137: fraction = 8'd158;
            8'd138: fraction = 8'd159;
            8'd139: fraction = 8'd160;
            8'd140: fraction = 8'd161;
            8'd141: fraction = 8'd162;
            8'd142: fraction = 8'd163;
            8'd143: fraction = 8'd164;
            8'd144: fraction = 8'd165;
            8'd145: fraction = 8'd166;
            8'd146: fraction = 8'd167;
            8'd147: fraction = 8'd168;
            8'd148: fraction = 8'd169;
            8'd149: fraction = 8'd169;
            8'd150: fraction = 8'd170;
            8'd151: fraction = 8'd171;
            8'd152: fraction = 8'd172;
            8'd153: fraction = 8'd173;
            8'd154: fraction = 8'd174;
            8'd155: fraction = 8'd175;
            8'd156: fraction = 8'd176;
            8'd157: fraction = 8'd177;
            8'd158: fraction = 8'd178;
            8'd159: fraction = 8'd178;
            8'd160: fraction = 8'd179;
            8'd161: fraction = 8'd180;
            8'd162: fraction = 8'd181;
            8'd163: fraction = 8'd182;
            8'd164: fraction = 8'd183;
            8'd165: fraction = 8'd184;
            8'd166: fraction = 8'd185;
            8'd167: fraction = 8'd185;
            8'd168: fraction = 8'd186;
            8'd169: fraction = 8'd187;
            8'd170: fraction = 8'd188;
            8'd171: fraction = 8'd189;
            8'd172: fraction = 8'd190;
            8'd173: fraction = 8'd191;
            8'd174: fraction = 8'd192;
            8'd175: fraction = 8'd192;
            8'd176: fraction = 8'd193;
            8'd177: fraction = 8'd194;
            8'd178: fraction = 8'd195;
            8'd179: fraction = 8'd196;
            8'd180: fraction = 8'd197;
            8'd181: fraction = 8'd198;
            8'd182: fraction = 8'd198;
            8'd183: fraction = 8'd199;
            8'd184: fraction = 8'd200;
            8'd185: fraction = 8'd201;
            8'd186: fraction = 8'd202;
            8'd187: fraction = 8'd203;
            8'd188: fraction = 8'd203;
            8'd189: fraction = 8'd204;
            8'd190: fraction = 8'd205;
            8'd191: fraction = 8'd206;
            8'd192: fraction = 8'd207;
            8'd193: fraction = 8'd208;
            8'd194: fraction = 8'd208;
            8'd195: fraction = 8'd209;
            8'd196: fraction = 8'd210;
            8'd197: fraction = 8'd211;
            8'd198: fraction = 8'd212;
            8'd199: fraction = 8'd212;
            8'd200: fraction = 8'd213;
            8'd201: fraction = 8'd214;
            8'd202: fraction = 8'd215;
            8'd203: fraction = 8'd216;
            8'd204: fraction = 8'd216;
            8'd205: fraction = 8'd217;
            8'd206: fraction = 8'd218;
            8'd207: fraction = 8'd219;
            8'd208: fraction = 8'd220;
            8'd209: fraction = 8'd220;
            8'd210: fraction = 8'd221;
            8'd211: fraction = 8'd222;
            8'd212: fraction = 8'd223;
            8'd213: fraction = 8'd224;
            8'd214: fraction = 8'd224;
            8'd215: fraction = 8'd225;
            8'd216: fraction = 8'd226;
            8'd217: fraction = 8'd227;
            8'd218: fraction = 8'd228;
            8'd219: fraction = 8'd228;
            8'd220: fraction = 8'd229;
            8'd221: fraction = 8'd230;
            8'd222: fraction = 8'd231;
            8'd223: fraction = 8'd231;
            8'd224: fraction = 8'd232;
            8'd225: fraction = 8'd233;
            8'd226: fraction = 8'd234;
            8'd227: fraction = 8'd234;
            8'd228: fraction = 8'd235;
            8'd229: fraction = 8'd236;
            8'd230: fraction = 8'd237;
            8'd231: fraction = 8'd238;
            8'd232: fraction = 8'd238;
            8'd233: fraction = 8'd239;
            8'd234: fraction = 8'd240;
            8'd235: fraction = 8'd241;
            8'd236: fraction = 8'd241;
            8'd237: fraction = 8'd242;
            8'd238: fraction = 8'd243;
            8'd239: fraction = 8'd244;
            8'd240: fraction = 8'd244;
            8'd241: fraction = 8'd245;
            8'd242: fraction = 8'd246;
            8'd243: fraction = 8'd247;
            8'd244: fraction = 8'd247;
            8'd245: fraction = 8'd248;
            8'd246: fraction = 8'd249;
            8'd247: fraction = 8'd249;
            8'd248: fraction = 8'd250;
            8'd249: fraction = 8'd251;
            8'd250: fraction = 8'd252;
            8'd251: fraction = 8'd252;
            8'd252: fraction = 8'd253;
            8'd253: fraction = 8'd254;
            8'd254: fraction = 8'd255;
            8'd255: fraction = 8'd255;
            default: fraction = 8'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        logarithm <= {exponent_q, fraction};
    end

endmodule
