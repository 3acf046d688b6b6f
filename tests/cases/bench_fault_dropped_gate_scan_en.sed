# file: rtl/config_regs.v
# run: +test=resets +seed=7
# expect: test mode: receive FIFO head at entry 0, host_rx_data 0xa5 through 12 edges of scan_en: register 0x11 reads 0x00000c0c, expected 0x000c0c0c
# the clock gate of the ERRORS.dropped counter with its scan enable held at 0
/u_dropped_gate (/,/gated_clk/ s/\.scan_en(scan_en)/.scan_en(1'b0)/
