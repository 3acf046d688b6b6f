/if (!rst_n) begin/,/end else begin/{
/noise_sum <= 23'd0;/d
}
