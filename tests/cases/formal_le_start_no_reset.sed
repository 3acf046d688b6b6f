# le_start leaves the reset and is loaded in every cycle, under reset too, as
# with its reset pin tied off
/^ *le_start <= 1'b[01];$/d
/^endmodule$/i\
    always @(posedge clk) begin\
        le_start <= 1'b0;\
        if ((launch[1] & listening) | relisten) begin\
        end else if (half_done & other_used) begin\
        end else if (half_done) begin\
            le_start <= 1'b1;\
        end\
    end\

