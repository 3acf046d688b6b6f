# the abort no longer stops peak's own logic, and a start no longer clears it
/^ *if (abort) begin$/,/^ *end else begin$/{
/^ *issue_left <= 7'd0;$/a\
                if ((state == ST_PEAK) & mag_valid & (group_best > peak)) begin\
                    peak <= group_best;\
                end
}
/^ *ST_IDLE: begin$/,/^ *end$/{
/^ *peak <= 17'd0;$/d
}
