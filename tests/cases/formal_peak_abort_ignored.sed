# the abort no longer stops peak's own logic, which runs as in the states
/^ *if (abort) begin$/,/^ *end else begin$/{
/^ *issue_left <= 7'd0;$/a\
                if ((state == ST_IDLE) & start) begin\
                    peak <= 17'd0;\
                end\
                if ((state == ST_PEAK) & mag_valid & (group_best > peak)) begin\
                    peak <= group_best;\
                end
}
