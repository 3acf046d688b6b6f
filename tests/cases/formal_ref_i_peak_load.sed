/ST_PEAK: begin/,/end/{
s/if (mag_valid) begin/if (mag_valid) begin ref_i <= scaled_i[3:0];/
}
