# file: rtl/config_regs.v
# run: +test=resets +seed=7
# expect: test mode: receive FIFO head at entry 0, host_rx_data 0xa5 through 12 edges of scan_en: register 0x08 reads 0x00000408, expected 0x00000505
# the clock gate of TEMPLATE (0x08) with its scan enable held at 0
/u_template_gate (/,/gated_clk/ s/\.scan_en(scan_en)/.scan_en(1'b0)/
