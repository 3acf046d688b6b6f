# a data packet goes ahead of a time-sync packet that fits
s/^\( *if ((time_count != 2'd0) & fits_3\)) begin/\1 \& ~data_req) begin/
