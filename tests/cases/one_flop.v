module one_flop (clk, q);
    input clk;
    output q;
    wire low;
    wire high;

    sg13g2_tielo tie_low (.L_LO(low));
    sg13g2_tiehi tie_high (.L_HI(high));
    sg13g2_sdfrbpq_1 flop (.CLK(clk), .D(low), .Q(q), .RESET_B(high), .SCD(low), .SCE(low));
endmodule
