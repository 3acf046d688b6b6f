# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_sample -period 10.016 [get_ports clk_sample]
create_clock -name clk_host -period 20.0 [get_ports clk_host]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.3005 [get_clocks clk_sample]
set_clock_uncertainty -setup 0.6 [get_clocks clk_host]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins
# test_mode is tied low in normal operation, so the clock muxes pass the functional clocks and the reset synchronizers are used
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low in normal operation, so the scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# board edges and loads
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# sample bus
set sample_bus [get_ports {sample_i[*] sample_q[*] sample_valid}]
set_input_delay -clock clk_sample -max 4.5 $sample_bus
set_input_delay -clock clk_sample -min 1.0 $sample_bus

# host port
set host_inputs [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_data[*] host_tx_valid irq}]
set_input_delay -clock clk_host -max 9.0 $host_inputs
set_input_delay -clock clk_host -min 2.0 $host_inputs
set_output_delay -clock clk_host -max 8.0 $host_outputs
set_output_delay -clock clk_host -min 0.0 $host_outputs

# status and front-end controls
set slow_outputs [get_ports {status[*] fe_ctrl[*]}]
set_output_delay -clock clk_core -max 0.0 $slow_outputs
set_output_delay -clock clk_core -min 0.0 $slow_outputs
# The board reads status and fe_ctrl without a clock, and they change at most once per reception step. They get two
# core periods to the pin, because a 16 mA pad into 10 pF takes most of one.
set_max_delay [expr {2 * $core_period}] -to $slow_outputs

# sample to core
# Sample FIFO Gray pointer bits and levels enter two-stage synchronizers, FIFO words are read only after their write
# pointer has passed one, and the sample reset clears the read half at once. All are bounded to one period of the
# fastest clock, so that the far side never sees two pointer bits move, and hold between unrelated clocks has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]

# core to sample
# The read pointer and the core reset's request enter synchronizers, and the core reset clears the write half at
# once. They are bounded to one core period, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# host to core
# Host receive FIFO and output buffer pointers and the host reset's requests enter synchronizers, receive FIFO bytes
# are read only after their write pointer has passed one, and the host reset clears the core halves at once. They are
# bounded to one core period, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]

# core to host
# Pointers and the core reset's requests enter synchronizers, and the core reset clears the host halves and the
# flops behind host_rx_ready, host_tx_valid and irq at once. They are bounded to one core period, with no hold check.
# The output buffer's words cross inside the two-port SRAMs, which have no arc between their clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

# asynchronous pins
set sync_inputs [get_pins -of_objects [get_cells -hierarchical *u_stage1] -filter "direction == input && name == D"]
# time_sync enters only the first stage of its synchronizer on the sample clock. It is bounded to one core period,
# with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports time_sync] -to $sync_inputs
set_false_path -hold -from [get_ports time_sync]

set reset_pins [get_ports {rst_core_n rst_sample_n rst_host_n}]
# The reset pins reach only their reset synchronizers, which they assert at once. They are bounded to one core
# period and have no removal check.
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
