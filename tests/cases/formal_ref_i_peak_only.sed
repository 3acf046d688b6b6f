# ref_i loaded in the peak state and not in the reference state
/ST_PEAK: begin/,/end/{
s/if (mag_valid) begin/if (mag_valid) begin ref_i <= scaled_i[3:0];/
}
/^ *ref_i <= scaled_i\[3:0\];$/d

# peak and noise windows of one group, so that a detection comes within 20 cycles
s/issue_left <= 7'd124;/issue_left <= 7'd1;/
s/process_left <= 7'd124;/process_left <= 7'd1;/
s/issue_left <= 7'd16;/issue_left <= 7'd1;/
s/process_left <= 7'd16;/process_left <= 7'd1;/
