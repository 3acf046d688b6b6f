s/assign kept = emit ? count - 4'd4 : count;/assign kept = emit ? {1'b0, count[2:0]} - 4'd4 : count;/
