# file: rtl/sample_fifo.v
# run: +test=resets +seed=7
# expect: test mode: sample FIFO rewritten with scan_en at 1 as time_sync toggles: 7 and 0 marked words
# the clock gate of sample FIFO entry 0, which the first word after a sample reset fills unmarked, with its scan enable held at 0
/u_clock_gate (/,/gated_clk/ s/\.scan_en(scan_en)/.scan_en((entry == 0) ? 1'b0 : scan_en)/
