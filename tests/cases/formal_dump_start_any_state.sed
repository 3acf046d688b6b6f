/^ *case (state)$/i\
            if (start) begin\
                dump_half <= half;\
            end
