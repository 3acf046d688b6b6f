# file: rtl/host_rx.v
# run: +test=resets +seed=7
# expect: test mode: receive FIFO head at entry 3, host_rx_data 0x96 through 111 edges of scan_en: register 0x01 reads 0x00000000, expected 0x16969696
# the clock gate of host receive FIFO entry 3 with its scan enable held at 0
/u_clock_gate (/,/gated_clk/ s/\.scan_en(scan_en)/.scan_en((entry == 3) ? 1'b0 : scan_en)/
