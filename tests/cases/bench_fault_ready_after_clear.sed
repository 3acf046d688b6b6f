# file: rtl/host_rx.v
# run: +test=resets +seed=7
# period: 6.25
# expect: host reset after a partial write: first byte taken 129.9 ns after the release, bound 120.0 ns
# host_rx_ready waits one host edge more after the host half is cleared, so the port opens a host period late after every reset
/^    reg        core_clear_seen;$/a\
    reg        clear_late;\
\
    always @(posedge host_clk or negedge port_rst_n) begin\
        if (!port_rst_n) begin\
            clear_late <= 1'b1;\
        end else begin\
            clear_late <= host_clear;\
        end\
    end
s/host_rx_ready <= host_open & ~host_clear & ~core_hold & ~fill\[3\];/host_rx_ready <= host_open \& ~host_clear \& ~clear_late \& ~core_hold \& ~fill[3];/
