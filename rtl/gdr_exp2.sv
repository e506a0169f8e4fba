// ==============================================================
//  gdr_exp2.sv | base-2 exponential to a 12-bit amplitude
// ==============================================================

module gdr_exp2 (
    input  logic               clk,
    input  logic signed [19:0] exponent,
    output logic [11:0]        amplitude
);

    // ----------------------------------------------------------
    //  Stage 1: range and scale table
    // ----------------------------------------------------------

    logic       negative;
    logic       overflow;
    logic [11:0] scale;
    logic       negative_q;
    logic       overflow_q;
    logic [3:0] whole_q;
    logic [11:0] scale_q;

    assign negative = exponent[19];
    assign overflow = !negative && (exponent[18:8] >= 11'd12);

    // scale = round(2048 * 2^(fraction / 256))
    always_comb begin
        case (exponent[7:0])
            8'd0: scale = 12'd2048;
            8'd1: scale = 12'd2054;
            8'd2: scale = 12'd2059;
            8'd3: scale = 12'd2065;
            8'd4: scale = 12'd2070;
            8'd5: scale = 12'd2076;
            8'd6: scale = 12'd2082;
            8'd7: scale = 12'd2087;
            8'd8: scale = 12'd2093;
            8'd9: scale = 12'd2099;
            8'd10: scale = 12'd2104;
            8'd11: scale = 12'd2110;
            8'd12: scale = 12'd2116;
            8'd13: scale = 12'd2121;
            8'd14: scale = 12'd2127;
            8'd15: scale = 12'd2133;
            8'd16: scale = 12'd2139;
            8'd17: scale = 12'd2144;
            8'd18: scale = 12'd2150;
            8'd19: scale = 12'd2156;
            8'd20: scale = 12'd2162;
            8'd21: scale = 12'd2168;
            8'd22: scale = 12'd2174;
            8'd23: scale = 12'd2180;
            8'd24: scale = 12'd2186;
            8'd25: scale = 12'd2191;
            8'd26: scale = 12'd2197;
            8'd27: scale = 12'd2203;
            8'd28: scale = 12'd2209;
            8'd29: scale = 12'd2215;
            8'd30: scale = 12'd2221;
            8'd31: scale = 12'd2227;
            8'd32: scale = 12'd2233;
            8'd33: scale = 12'd2239;
            8'd34: scale = 12'd2245;
            8'd35: scale = 12'd2252;
            8'd36: scale = 12'd2258;
            8'd37: scale = 12'd2264;
            8'd38: scale = 12'd2270;
            8'd39: scale = 12'd2276;
            8'd40: scale = 12'd2282;
            8'd41: scale = 12'd2288;
            8'd42: scale = 12'd2295;
            8'd43: scale = 12'd2301;
            8'd44: scale = 12'd2307;
            8'd45: scale = 12'd2313;
            8'd46: scale = 12'd2320;
            8'd47: scale = 12'd2326;
            8'd48: scale = 12'd2332;
            8'd49: scale = 12'd2339;
            8'd50: scale = 12'd2345;
            8'd51: scale = 12'd2351;
            8'd52: scale = 12'd2358;
            8'd53: scale = 12'd2364;
            8'd54: scale = 12'd2370;
            8'd55: scale = 12'd2377;
            8'd56: scale = 12'd2383;
            8'd57: scale = 12'd2390;
            8'd58: scale = 12'd2396;
            8'd59: scale = 12'd2403;
            8'd60: scale = 12'd2409;
            8'd61: scale = 12'd2416;
            8'd62: scale = 12'd2422;
            8'd63: scale = 12'd2429;
            8'd64: scale = 12'd2435;
            8'd65: scale = 12'd2442;
            8'd66: scale = 12'd2449;
            8'd67: scale = 12'd2455;
            8'd68: scale = 12'd2462;
            8'd69: scale = 12'd2469;
            8'd70: scale = 12'd2475;
            8'd71: scale = 12'd2482;
            8'd72: scale = 12'd2489;
            8'd73: scale = 12'd2496;
            8'd74: scale = 12'd2502;
            8'd75: scale = 12'd2509;
            8'd76: scale = 12'd2516;
            8'd77: scale = 12'd2523;
            8'd78: scale = 12'd2530;
            8'd79: scale = 12'd2536;
            8'd80: scale = 12'd2543;
            8'd81: scale = 12'd2550;
            8'd82: scale = 12'd2557;
            8'd83: scale = 12'd2564;
            8'd84: scale = 12'd2571;
            8'd85: scale = 12'd2578;
            8'd86: scale = 12'd2585;
            8'd87: scale = 12'd2592;
            8'd88: scale = 12'd2599;
            8'd89: scale = 12'd2606;
            8'd90: scale = 12'd2613;
            8'd91: scale = 12'd2620;
            8'd92: scale = 12'd2627;
            8'd93: scale = 12'd2634;
            8'd94: scale = 12'd2642;
            8'd95: scale = 12'd2649;
            8'd96: scale = 12'd2656;
            8'd97: scale = 12'd2663;
            8'd98: scale = 12'd2670;
            8'd99: scale = 12'd2678;
            8'd100: scale = 12'd2685;
            8'd101: scale = 12'd2692;
            8'd102: scale = 12'd2699;
            8'd103: scale = 12'd2707;
            8'd104: scale = 12'd2714;
            8'd105: scale = 12'd2721;
            8'd106: scale = 12'd2729;
            8'd107: scale = 12'd2736;
            8'd108: scale = 12'd2744;
            8'd109: scale = 12'd2751;
            8'd110: scale = 12'd2759;
            8'd111: scale = 12'd2766;
            8'd112: scale = 12'd2774;
            8'd113: scale = 12'd2781;
            8'd114: scale = 12'd2789;
            8'd115: scale = 12'd2796;
            8'd116: scale = 12'd2804;
            8'd117: scale = 12'd2811;
            8'd118: scale = 12'd2819;
            8'd119: scale = 12'd2827;
            8'd120: scale = 12'd2834;
            8'd121: scale = 12'd2842;
            8'd122: scale = 12'd2850;
            8'd123: scale = 12'd2857;
            8'd124: scale = 12'd2865;
            8'd125: scale = 12'd2873;
            8'd126: scale = 12'd2881;
            8'd127: scale = 12'd2888;
            8'd128: scale = 12'd2896;
            8'd129: scale = 12'd2904;
            8'd130: scale = 12'd2912;
            8'd131: scale = 12'd2920;
            8'd132: scale = 12'd2928;
            8'd133: scale = 12'd2936;
            8'd134: scale = 12'd2944;
            8'd135: scale = 12'd2952;
            8'd136: scale = 12'd2960;
            8'd137: scale = 12'd2968;
            8'd138: scale = 12'd2976;
            8'd139: scale = 12'd2984;
            8'd140: scale = 12'd2992;
            8'd141: scale = 12'd3000;
            8'd142: scale = 12'd3008;
            8'd143: scale = 12'd3016;
            8'd144: scale = 12'd3025;
            8'd145: scale = 12'd3033;
            8'd146: scale = 12'd3041;
            8'd147: scale = 12'd3049;
            8'd148: scale = 12'd3057;
            8'd149: scale = 12'd3066;
            8'd150: scale = 12'd3074;
            8'd151: scale = 12'd3082;
            8'd152: scale = 12'd3091;
            8'd153: scale = 12'd3099;
            8'd154: scale = 12'd3108;
            8'd155: scale = 12'd3116;
            8'd156: scale = 12'd3124;
            8'd157: scale = 12'd3133;
            8'd158: scale = 12'd3141;
            8'd159: scale = 12'd3150;
            8'd160: scale = 12'd3158;
            8'd161: scale = 12'd3167;
            8'd162: scale = 12'd3176;
            8'd163: scale = 12'd3184;
            8'd164: scale = 12'd3193;
            8'd165: scale = 12'd3201;
            8'd166: scale = 12'd3210;
            8'd167: scale = 12'd3219;
            8'd168: scale = 12'd3228;
            8'd169: scale = 12'd3236;
            8'd170: scale = 12'd3245;
            8'd171: scale = 12'd3254;
            8'd172: scale = 12'd3263;
            8'd173: scale = 12'd3272;
            8'd174: scale = 12'd3280;
            8'd175: scale = 12'd3289;
            8'd176: scale = 12'd3298;
            8'd177: scale = 12'd3307;
            8'd178: scale = 12'd3316;
            8'd179: scale = 12'd3325;
            8'd180: scale = 12'd3334;
            8'd181: scale = 12'd3343;
            8'd182: scale = 12'd3352;
            8'd183: scale = 12'd3361;
            8'd184: scale = 12'd3371;
            8'd185: scale = 12'd3380;
            8'd186: scale = 12'd3389;
            8'd187: scale = 12'd3398;
            8'd188: scale = 12'd3407;
            8'd189: scale = 12'd3416;
            8'd190: scale = 12'd3426;
            8'd191: scale = 12'd3435;
            8'd192: scale = 12'd3444;
            8'd193: scale = 12'd3454;
            8'd194: scale = 12'd3463;
            8'd195: scale = 12'd3472;
            8'd196: scale = 12'd3482;
            8'd197: scale = 12'd3491;
            8'd198: scale = 12'd3501;
            8'd199: scale = 12'd3510;
            8'd200: scale = 12'd3520;
            8'd201: scale = 12'd3529;
            8'd202: scale = 12'd3539;
            8'd203: scale = 12'd3548;
            8'd204: scale = 12'd3558;
            8'd205: scale = 12'd3568;
            8'd206: scale = 12'd3577;
            8'd207: scale = 12'd3587;
            8'd208: scale = 12'd3597;
            8'd209: scale = 12'd3607;
            8'd210: scale = 12'd3616;
            8'd211: scale = 12'd3626;
            8'd212: scale = 12'd3636;
            8'd213: scale = 12'd3646;
            8'd214: scale = 12'd3656;
            8'd215: scale = 12'd3666;
            8'd216: scale = 12'd3676;
            8'd217: scale = 12'd3686;
            8'd218: scale = 12'd3696;
            8'd219: scale = 12'd3706;
            8'd220: scale = 12'd3716;
            8'd221: scale = 12'd3726;
            8'd222: scale = 12'd3736;
            8'd223: scale = 12'd3746;
            8'd224: scale = 12'd3756;
            8'd225: scale = 12'd3766;
            8'd226: scale = 12'd3776;
            8'd227: scale = 12'd3787;
            8'd228: scale = 12'd3797;
            8'd229: scale = 12'd3807;
            8'd230: scale = 12'd3818;
            8'd231: scale = 12'd3828;
            8'd232: scale = 12'd3838;
            8'd233: scale = 12'd3849;
            8'd234: scale = 12'd3859;
            8'd235: scale = 12'd3870;
            8'd236: scale = 12'd3880;
            8'd237: scale = 12'd3891;
            8'd238: scale = 12'd3901;
            8'd239: scale = 12'd3912;
            8'd240: scale = 12'd3922;
            8'd241: scale = 12'd3933;
            8'd242: scale = 12'd3944;
            8'd243: scale = 12'd3954;
            8'd244: scale = 12'd3965;
            8'd245: scale = 12'd3976;
            8'd246: scale = 12'd3987;
            8'd247: scale = 12'd3997;
            8'd248: scale = 12'd4008;
            8'd249: scale = 12'd4019;
            8'd250: scale = 12'd4030;
            8'd251: scale = 12'd4041;
            8'd252: scale = 12'd4052;
            8'd253: scale = 12'd4063;
            8'd254: scale = 12'd4074;
            8'd255: scale = 12'd4085;
            default: scale = 12'd2048;
        endcase
    end

    always_ff @(posedge clk) begin
        negative_q <= negative;
        overflow_q <= overflow;
        whole_q    <= exponent[11:8];
        scale_q    <= scale;
    end

    // ----------------------------------------------------------
    //  Stage 2: shift and round
    // ----------------------------------------------------------

    // The scale is shifted right by 11 - whole with one guard bit, so the
    // increment rounds half up as floor((scale * 2^whole + 1024) / 2048).
    logic [12:0] guarded;
    logic [12:0] rounded;

    assign guarded = {scale_q, 1'b0} >> (4'd11 - whole_q);
    assign rounded = guarded + 13'd1;

    always_ff @(posedge clk) begin
        if (negative_q) begin
            amplitude <= 12'd0;
        end else if (overflow_q) begin
            amplitude <= 12'd4095;
        end else begin
            amplitude <= rounded[12:1];
        end
    end

endmodule
