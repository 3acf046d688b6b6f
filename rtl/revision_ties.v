module revision_ties #(
    parameter [3:0] METAL_REVISION = 4'd0
) (
    output wire [3:0] metal_revision
);

    // Each bit has a tie-high and a tie-low cell, and its net is joined to
    // one of them, so that a metal revision moves the bit in vias and metal
    // alone. The other cell stays placed with its output open.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bit
            wire high;
            wire low;

            sg13g2_tiehi u_high (
                .L_HI(high)
            );

            sg13g2_tielo u_low (
                .L_LO(low)
            );

            assign metal_revision[k] = METAL_REVISION[k] ? high : low;
        end
    endgenerate

endmodule
