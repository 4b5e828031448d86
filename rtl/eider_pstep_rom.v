// Pose step program ROM

module eider_pstep_rom (
    input      [7:0]  address,
    output reg [31:0] word
);

    always @(*) begin
        case (address)
            8'd0: word = 32'h04971c01;  // n = s9
            8'd1: word = 32'h04671c01;  // c0 = s6
            8'd2: word = 32'h04771c05;  // c1 = s7
            8'd4: word = 32'h04871c15;  // c2 = s8
            8'd5: word = 32'h04071c09;  // X0 = s0
            8'd6: word = 32'h04171c0d;  // X1 = s1
            8'd7: word = 32'h01c00032;  // inv_n = 1/n, floor n
            8'd8: word = 32'h01c00011;  // q0 = c0*c0
            8'd9: word = 32'h01c04119;  // q1 = c1*c1
            8'd10: word = 32'h01c0400d;  // P01 = c0*c1
            8'd11: word = 32'h01c14011;  // P02 = c0*c2
            8'd12: word = 32'h00414509;  // P11 = q0 + c2*c2
            8'd13: word = 32'h00614525;  // P00 = q1 + c2*c2
            8'd14: word = 32'h00404129;  // P22 = q0 + c1*c1
            8'd15: word = 32'h01c1412d;  // P12 = c1*c2
            8'd16: word = 32'h04274319;  // D0 = s2 + X1*one
            8'd17: word = 32'h0427421d;  // D1 = s2 + X0*one
            8'd18: word = 32'h04174221;  // D2 = s1 + X0*one
            8'd23: word = 32'h0cd71c35;  // yt0 = -s13
            8'd24: word = 32'h0ce71c39;  // yt1 = -s14
            8'd25: word = 32'h0cf71c3d;  // yt2 = -s15
            8'd26: word = 32'h10630901;  // S00 = D0 - P00*inv_n
            8'd27: word = 32'h10730205;  // S11 = D1 - P11*inv_n
            8'd28: word = 32'h10830a09;  // S22 = D2 - P22*inv_n
            8'd29: word = 32'h0c530b0d;  // S12 = -s5 + P12*inv_n
            8'd30: word = 32'h0c430411;  // S02 = -s4 + P02*inv_n
            8'd31: word = 32'h0c330315;  // S01 = -s3 + P01*inv_n
            8'd32: word = 32'h01c30041;  // m0 = c0*inv_n
            8'd33: word = 32'h01c30145;  // m1 = c1*inv_n
            8'd34: word = 32'h01c04003;  // S00 < S11
            8'd35: word = 32'h01c08007;  // S00 < S22
            8'd36: word = 32'h01c0810b;  // S11 < S22
            8'd37: word = 32'h01c30549;  // m2 = c2*inv_n
            8'd38: word = 32'h01c82852;  // inv3 = 1/V00, floor Dv0
            8'd39: word = 32'h01c92425;  // C0a = V21*V21
            8'd40: word = 32'h01c9a625;  // M2a = V10*V10
            8'd41: word = 32'h01c96425;  // C1a = V21*V20
            8'd42: word = 32'h01c82925;  // ref4 = Dv1*V00
            8'd43: word = 32'h0898a129;  // C0 = -C0a + V11*V22
            8'd44: word = 32'h0898604d;  // M2 = -M2a + V00*V11
            8'd45: word = 32'h0898a629;  // C1 = -C1a + V10*V22
            8'd46: word = 32'h01c9612d;  // C2a = V11*V20
            8'd47: word = 32'h0ca39219;  // Y0a = -s10 + m2*yt1
            8'd48: word = 32'h0cb3d01d;  // Y1a = -s11 + m0*yt2
            8'd49: word = 32'h0cc35121;  // Y2a = -s12 + m1*yt0
            8'd51: word = 32'h01c2a019;  // M3a = V00*C0
            8'd52: word = 32'h08b92619;  // C2 = -C2a + V10*V21
            8'd53: word = 32'h01c4ea19;  // ref5 = Dv2*M2
            8'd54: word = 32'h1063d125;  // Y0 = Y0a - m1*yt2
            8'd55: word = 32'h1062a61d;  // M3b = M3a - V10*C1
            8'd56: word = 32'h01c4c91a;  // iM2 = 1/M2, floor ref4
            8'd57: word = 32'h01c5251d;  // L20 = V20*inv3
            8'd58: word = 32'h10735229;  // Y1 = Y1a - m2*yt0
            8'd59: word = 32'h0071a521;  // M3 = M3b + V20*C2
            8'd60: word = 32'h1083902d;  // Y2 = Y2a - m0*yt1
            8'd61: word = 32'h01c5260d;  // L10 = V10*inv3
            8'd64: word = 32'h12498711;  // E21 = V21 - L20*V10
            8'd67: word = 32'h12eb0715;  // y5a = Yv2 - L20*Yv0
            8'd69: word = 32'h12db0301;  // y4 = Yv1 - L10*Yv0
            8'd70: word = 32'h01c52c05;  // z3 = Yv0*inv3
            8'd72: word = 32'h01c30d09;  // zt0 = yt0*inv_n
            8'd73: word = 32'h01c30e19;  // zt1 = yt1*inv_n
            8'd74: word = 32'h01c20616;  // iM3 = 1/M3, floor ref5
            8'd75: word = 32'h01c1a021;  // inv4 = V00*iM2
            8'd76: word = 32'h01c30f11;  // zt2 = yt2*inv_n
            8'd82: word = 32'h01c20421;  // L21 = E21*inv4
            8'd83: word = 32'h01c20001;  // z4 = y4*inv4
            8'd89: word = 32'h10500815;  // y5 = y5a - L21*y4
            8'd93: word = 32'h01c15325;  // inv5 = M2*iM3
            8'd100: word = 32'h01c245c9;  // Wv2 = y5*inv5
            8'd107: word = 32'h100c88c5;  // Wv1 = z4 - L21*Wv2
            8'd108: word = 32'h101c8701;  // Wv0a = z3 - L20*Wv2
            8'd111: word = 32'h05371c01;  // R10 = r10
            8'd112: word = 32'h05471c05;  // R11 = r11
            8'd113: word = 32'h05571c0d;  // R12 = r12
            8'd114: word = 32'h100c43c1;  // Wv0 = Wv0a - L10*Wv1
            8'd115: word = 32'h05671c15;  // R20 = r20
            8'd116: word = 32'h05771c1d;  // R21 = r21
            8'd117: word = 32'h05871c21;  // R22 = r22
            8'd118: word = 32'h05071c09;  // R00 = r00
            8'd119: word = 32'h05171c19;  // R01 = r01
            8'd120: word = 32'h05271c11;  // R02 = r02
            8'd121: word = 32'h00239125;  // dt0a = zt0 + m1*w2
            8'd122: word = 32'h00631225;  // dt1a = zt1 + m2*w0
            8'd123: word = 32'h00435025;  // dt2a = zt2 + m0*w1
            8'd124: word = 32'h15000e25;  // Q00a = r00 - w2*R10
            8'd125: word = 32'h90935201;  // out t0 = dt0a - m2*w1
            8'd126: word = 32'hb0939001;  // out t1 = dt1a - m0*w2
            8'd127: word = 32'hd0931101;  // out t2 = dt2a - m1*w0
            8'd128: word = 32'h15104e15;  // Q01a = r01 - w2*R11
            8'd129: word = 32'h1520ce15;  // Q02a = r02 - w2*R12
            8'd130: word = 32'h00914d1d;  // Q00 = Q00a + w1*R20
            8'd131: word = 32'h15314c09;  // Q10a = r10 - w0*R20
            8'd132: word = 32'h0051cd15;  // Q01 = Q01a + w1*R21
            8'd133: word = 32'h1541cc09;  // Q11a = r11 - w0*R21
            8'd134: word = 32'h00520d19;  // Q02 = Q02a + w1*R22
            8'd135: word = 32'h15520c09;  // Q12a = r12 - w0*R22
            8'd136: word = 32'h00208e11;  // Q10 = Q10a + w2*R00
            8'd137: word = 32'h15608d09;  // Q20a = r20 - w1*R00
            8'd138: word = 32'h00218e21;  // Q11 = Q11a + w2*R01
            8'd139: word = 32'h15718d01;  // Q21a = r21 - w1*R01
            8'd140: word = 32'h00210e05;  // Q12 = Q12a + w2*R02
            8'd141: word = 32'h15810d0d;  // Q22a = r22 - w1*R02
            8'd142: word = 32'h01c1c709;  // G00a = Q00*Q00
            8'd143: word = 32'h01c14701;  // G01a = Q00*Q01
            8'd144: word = 32'h01c1870d;  // G02a = Q00*Q02
            8'd145: word = 32'h00200c09;  // Q20 = Q20a + w0*R10
            8'd146: word = 32'h00004c01;  // Q21 = Q21a + w0*R11
            8'd147: word = 32'h0030cc0d;  // Q22 = Q22a + w0*R12
            8'd148: word = 32'h00210425;  // G00b = G00a + Q10*Q10
            8'd149: word = 32'h00020429;  // G01b = G01a + Q10*Q11
            8'd150: word = 32'h00304425;  // G02b = G02a + Q10*Q12
            8'd151: word = 32'h01c14529;  // G11a = Q01*Q01
            8'd152: word = 32'h01c18525;  // G12a = Q01*Q02
            8'd153: word = 32'h00908229;  // G00 = G00b + Q20*Q20
            8'd154: word = 32'h00a00225;  // G01 = G01b + Q20*Q21
            8'd155: word = 32'h0090c22d;  // G02 = G02b + Q20*Q22
            8'd156: word = 32'h00a20831;  // G11b = G11a + Q11*Q11
            8'd157: word = 32'h00904829;  // G12b = G12a + Q11*Q12
            8'd158: word = 32'h01c18625;  // G22a = Q02*Q02
            8'd160: word = 32'h00c00025;  // G11 = G11b + Q21*Q21
            8'd161: word = 32'h00a0c025;  // G12 = G12b + Q21*Q22
            8'd162: word = 32'h00904125;  // G22b = G22a + Q12*Q12
            8'd163: word = 32'h01e29f25;  // U00 = half + nhalf*G00
            8'd164: word = 32'h01c25f29;  // U01 = nhalf*G01
            8'd165: word = 32'h01c2df2d;  // U02 = nhalf*G02
            8'd166: word = 32'h0090c331;  // G22 = G22b + Q22*Q22
            8'd167: word = 32'h01e25f1d;  // U11 = half + nhalf*G11
            8'd168: word = 32'h01c25f35;  // U12 = nhalf*G12
            8'd170: word = 32'h00724711;  // H00a = Q00 + Q00*U00
            8'd171: word = 32'h00528725;  // H01a = Q01 + Q00*U01
            8'd172: word = 32'h0062c739;  // H02a = Q02 + Q00*U02
            8'd173: word = 32'h00424409;  // H10a = Q10 + Q10*U00
            8'd174: word = 32'h00828431;  // H11a = Q11 + Q10*U01
            8'd175: word = 32'h0012c43d;  // H12a = Q12 + Q10*U02
            8'd176: word = 32'h00224215;  // H20a = Q20 + Q20*U00
            8'd177: word = 32'h00028211;  // H21a = Q21 + Q20*U01
            8'd178: word = 32'h0032c225;  // H22a = Q22 + Q20*U02
            8'd179: word = 32'h01e31f21;  // U22 = half + nhalf*G22
            8'd180: word = 32'h00428509;  // H00b = H00a + Q01*U01
            8'd181: word = 32'h0091c51d;  // H01b = H01a + Q01*U11
            8'd182: word = 32'h00e34501;  // H02b = H02a + Q01*U12
            8'd183: word = 32'h00228815;  // H10b = H10a + Q11*U01
            8'd184: word = 32'h00c1c811;  // H11b = H11a + Q11*U11
            8'd185: word = 32'h00f34819;  // H12b = H12a + Q11*U12
            8'd186: word = 32'h00528009;  // H20b = H20a + Q21*U01
            8'd187: word = 32'h0041c01d;  // H21b = H21a + Q21*U11
            8'd188: word = 32'h00934001;  // H22b = H22a + Q21*U12
            8'd189: word = 32'h2022c601;  // out r00 = H00b + Q02*U02
            8'd190: word = 32'h20734601;  // out r01 = H01b + Q02*U12
            8'd191: word = 32'h20020601;  // out r02 = H02b + Q02*U22
            8'd192: word = 32'h2052c101;  // out r10 = H10b + Q12*U02
            8'd193: word = 32'h20434101;  // out r11 = H11b + Q12*U12
            8'd194: word = 32'h20620101;  // out r12 = H12b + Q12*U22
            8'd195: word = 32'h2022c301;  // out r20 = H20b + Q22*U02
            8'd196: word = 32'h20734301;  // out r21 = H21b + Q22*U12
            8'd197: word = 32'h20020301;  // out r22 = H22b + Q22*U22
            default: word = 32'h00000000;
        endcase
    end

endmodule
