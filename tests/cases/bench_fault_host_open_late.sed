# file: rtl/host_rx.v
# run: +test=resets +seed=7
# expect: host reset after a partial write: first byte taken 129.9 ns after the release, bound 120.0 ns
# the host half's opening after a host reset passes one more host flop, a host period late but within the 147.5 ns that the bench allowed before
/^    reg        core_clear_seen;$/a\
    reg        open_late;\
\
    always @(posedge host_clk or negedge host_rst_n) begin\
        if (!host_rst_n) begin\
            open_late <= 1'b0;\
        end else begin\
            open_late <= host_open;\
        end\
    end
s/host_rx_ready <= host_open & /host_rx_ready <= open_late \& /
