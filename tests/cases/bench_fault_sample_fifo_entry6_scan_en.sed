# file: rtl/sample_fifo.v
# run: +test=resets +seed=7
# expect: test mode: full sample FIFO with time_sync marks from word 0, rewritten with scan_en at 1: bytes sent after the core reset, where no word keeps a mark: expected 0
# the clock gate of sample FIFO entry 6 with its scan enable held at 0 (sign-off's mutant 23 of release 2.0)
/u_clock_gate (/,/gated_clk/ s/\.scan_en(scan_en)/.scan_en((entry == 6) ? 1'b0 : scan_en)/
