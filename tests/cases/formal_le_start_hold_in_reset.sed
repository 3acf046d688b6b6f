# le_start keeps its value through a reset
/if (!rst_n) begin/,/end else begin/{
/le_start <= 1'b0;/d
}
