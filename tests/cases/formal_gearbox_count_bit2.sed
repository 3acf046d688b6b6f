s/assign kept = emit ? count - 4'd4 : count;/assign kept = emit ? {count[3], 1'b0, count[1:0]} - 4'd4 : count;/
