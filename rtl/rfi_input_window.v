// ============================================================================
// rfi_input_window.v  square-root Hann window table
// ============================================================================

module rfi_input_window (
    input  wire [7:0]  sample_index,
    output wire [15:0] weight
);

    wire [7:0] folded;
    reg  [14:0] half_weight;

    // The window is symmetric about sample 128, so one half is stored
    assign folded = sample_index[7] ? (8'd0 - sample_index) : sample_index;
    assign weight = folded[7] ? 16'd32768 : {1'b0, half_weight};

    always @(*) begin
        case (folded[6:0])
            7'd0:   half_weight = 15'd0;
            7'd1:   half_weight = 15'd402;
            7'd2:   half_weight = 15'd804;
            7'd3:   half_weight = 15'd1206;
            7'd4:   half_weight = 15'd1608;
            7'd5:   half_weight = 15'd2009;
            7'd6:   half_weight = 15'd2411;
            7'd7:   half_weight = 15'd2811;
            7'd8:   half_weight = 15'd3212;
            7'd9:   half_weight = 15'd3612;
            7'd10:  half_weight = 15'd4011;
            7'd11:  half_weight = 15'd4410;
            7'd12:  half_weight = 15'd4808;
            7'd13:  half_weight = 15'd5205;
            7'd14:  half_weight = 15'd5602;
            7'd15:  half_weight = 15'd5998;
            7'd16:  half_weight = 15'd6393;
            7'd17:  half_weight = 15'd6787;
            7'd18:  half_weight = 15'd7180;
            7'd19:  half_weight = 15'd7571;
            7'd20:  half_weight = 15'd7962;
            7'd21:  half_weight = 15'd8351;
            7'd22:  half_weight = 15'd8740;
            7'd23:  half_weight = 15'd9127;
            7'd24:  half_weight = 15'd9512;
            7'd25:  half_weight = 15'd9896;
            7'd26:  half_weight = 15'd10279;
            7'd27:  half_weight = 15'd10660;
            7'd28:  half_weight = 15'd11039;
            7'd29:  half_weight = 15'd11417;
            7'd30:  half_weight = 15'd11793;
            7'd31:  half_weight = 15'd12167;
            7'd32:  half_weight = 15'd12540;
            7'd33:  half_weight = 15'd12910;
            7'd34:  half_weight = 15'd13279;
            7'd35:  half_weight = 15'd13646;
            7'd36:  half_weight = 15'd14010;
            7'd37:  half_weight = 15'd14373;
            7'd38:  half_weight = 15'd14733;
            7'd39:  half_weight = 15'd15091;
            7'd40:  half_weight = 15'd15447;
            7'd41:  half_weight = 15'd15800;
            7'd42:  half_weight = 15'd16151;
            7'd43:  half_weight = 15'd16500;
            7'd44:  half_weight = 15'd16846;
            7'd45:  half_weight = 15'd17190;
            7'd46:  half_weight = 15'd17531;
            7'd47:  half_weight = 15'd17869;
            7'd48:  half_weight = 15'd18205;
            7'd49:  half_weight = 15'd18538;
            7'd50:  half_weight = 15'd18868;
            7'd51:  half_weight = 15'd19195;
            7'd52:  half_weight = 15'd19520;
            7'd53:  half_weight = 15'd19841;
            7'd54:  half_weight = 15'd20160;
            7'd55:  half_weight = 15'd20475;
            7'd56:  half_weight = 15'd20788;
            7'd57:  half_weight = 15'd21097;
            7'd58:  half_weight = 15'd21403;
            7'd59:  half_weight = 15'd21706;
            7'd60:  half_weight = 15'd22006;
            7'd61:  half_weight = 15'd22302;
            7'd62:  half_weight = 15'd22595;
            7'd63:  half_weight = 15'd22884;
            7'd64:  half_weight = 15'd23170;
            7'd65:  half_weight = 15'd23453;
            7'd66:  half_weight = 15'd23732;
            7'd67:  half_weight = 15'd24008;
            7'd68:  half_weight = 15'd24279;
            7'd69:  half_weight = 15'd24548;
            7'd70:  half_weight = 15'd24812;
            7'd71:  half_weight = 15'd25073;
            7'd72:  half_weight = 15'd25330;
            7'd73:  half_weight = 15'd25583;
            7'd74:  half_weight = 15'd25833;
            7'd75:  half_weight = 15'd26078;
            7'd76:  half_weight = 15'd26320;
            7'd77:  half_weight = 15'd26557;
            7'd78:  half_weight = 15'd26791;
            7'd79:  half_weight = 15'd27020;
            7'd80:  half_weight = 15'd27246;
            7'd81:  half_weight = 15'd27467;
            7'd82:  half_weight = 15'd27684;
            7'd83:  half_weight = 15'd27897;
            7'd84:  half_weight = 15'd28106;
            7'd85:  half_weight = 15'd28311;
            7'd86:  half_weight = 15'd28511;
            7'd87:  half_weight = 15'd28707;
            7'd88:  half_weight = 15'd28899;
            7'd89:  half_weight = 15'd29086;
            7'd90:  half_weight = 15'd29269;
            7'd91:  half_weight = 15'd29448;
            7'd92:  half_weight = 15'd29622;
            7'd93:  half_weight = 15'd29792;
            7'd94:  half_weight = 15'd29957;
            7'd95:  half_weight = 15'd30118;
            7'd96:  half_weight = 15'd30274;
            7'd97:  half_weight = 15'd30425;
            7'd98:  half_weight = 15'd30572;
            7'd99:  half_weight = 15'd30715;
            7'd100: half_weight = 15'd30853;
            7'd101: half_weight = 15'd30986;
            7'd102: half_weight = 15'd31114;
            7'd103: half_weight = 15'd31238;
            7'd104: half_weight = 15'd31357;
            7'd105: half_weight = 15'd31471;
            7'd106: half_weight = 15'd31581;
            7'd107: half_weight = 15'd31686;
            7'd108: half_weight = 15'd31786;
            7'd109: half_weight = 15'd31881;
            7'd110: half_weight = 15'd31972;
            7'd111: half_weight = 15'd32058;
            7'd112: half_weight = 15'd32138;
            7'd113: half_weight = 15'd32214;
            7'd114: half_weight = 15'd32286;
            7'd115: half_weight = 15'd32352;
            7'd116: half_weight = 15'd32413;
            7'd117: half_weight = 15'd32470;
            7'd118: half_weight = 15'd32522;
            7'd119: half_weight = 15'd32568;
            7'd120: half_weight = 15'd32610;
            7'd121: half_weight = 15'd32647;
            7'd122: half_weight = 15'd32679;
            7'd123: half_weight = 15'd32706;
            7'd124: half_weight = 15'd32729;
            7'd125: half_weight = 15'd32746;
            7'd126: half_weight = 15'd32758;
            7'd127: half_weight = 15'd32766;
        endcase
    end

endmodule
