include = "signoff/uwbrx_160.limits.toml"
design = "design_160.json"

[files]
synth = "build/synth/uwbrx_chip.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# the views that the layout is made with: the kit's technology, cells and pad library, and the cells' CDL
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

# cell Liberty from the kit's own library, the revision that synthesis, the layout and the hand-off read;
# pad Liberty characterized with 3.0, 3.3 and 3.6 V on the I/O supply
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/uwbrx_func_160.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uwbrx_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/uwbrx_capture.sdc"]

# outputs outside the host port, into the same board load
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10000.0

[[timing.port]]
name = "status*"
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 10000.0

[[timing.port]]
name = "fe_ctrl*"
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 10000.0

# tester cycle of 40 ns, as derived in the test-mode constraints
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [8.0, 12.0]
output_ns = [0.0, 5.0]
load_ff = 10000.0

[[timing.macro_pin]]
name = ["u_pad_host_rx_ready/pad", "u_pad_host_tx_data_*/pad", "u_pad_host_tx_valid/pad", "u_pad_irq/pad", "u_pad_status_*/pad", "u_pad_fe_ctrl_*/pad"]
reason = "every output pad drives the 10 pF board load, above the 2.1 pF Liberty limit of sg13g2_IOPadOut16mA at the slow corner, and its delay tables reach 15 pF"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches in the scan chains at each change of clock domain, whose trees are balanced separately"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["sample_i[0]", "sample_i[1]", "sample_i[2]", "sample_i[3]", "sample_i[4]", "sample_i[5]", "sample_i[6]", "sample_i[7]", "host_tx_data"]
stage = "layout"
reason = "eight scan chains are stitched after placement from sample_i[7:0] to host_tx_data[7:0], replacing the tie cells on scan_out"

# normal operation
[[crossing]]
scheme = "synchroniser"
from = ["*wr_gray*", "*rd_gray*", "*write_gray*", "*read_gray*", "*publish_gray*", "u_core.u_out_buffer.publish[9]",
    "u_core.u_out_buffer.read_bin[9]"]
reason = "Gray pointers of the sample FIFO, the host receive FIFO and the output buffer; the output buffer's two pointers send their top bit from the binary pointer's own register, since a Gray code's top bit equals the binary one"

[[crossing]]
scheme = "synchroniser"
from = ["*request_n*", "*lost_flag*", "*lost_toggle*"]
reason = "single-bit levels: reset requests between FIFO and port halves, and the sample FIFO's lost flag and lost-word toggle"

[[crossing]]
scheme = "synchroniser"
from = ["time_sync"]
modes = ["func"]
reason = "an outside pin with no clock in normal operation; in test modes the tester drives it on clk_core"

[[crossing]]
scheme = "qualified"
from = ["*g_entry*word*", "*fifo_mem*"]
reason = "sample FIFO words and host receive FIFO bytes, read only where the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sample_n", "rst_host_n"]
modes = ["func"]
reason = "each reset pin is asserted at once and released through a reset synchronizer in its domain"

[[crossing]]
scheme = "other"
from = ["*_rst_sync.u_sync.u_stage2"]
to = ["*.request_n", "*.core_hold", "*.host_rx_ready", "*.host_tx_valid", "*.irq"]
modes = ["func"]
reason = "a domain's synchronized reset sets the far halves' request and hold flops and clears the flops behind host_rx_ready, host_tx_valid and irq at once; their release is masked by the far half's clear, which follows the request through a two-stage synchronizer"

# test modes
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sample_n", "rst_host_n"]
modes = ["shift", "capture"]
reason = "the reset synchronizers are bypassed and the reset pins drive every asynchronous reset directly, timed against clk_core"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "tied low in normal operation and held by case analysis in every mode"

[power]
workload = "test=workload,seed=1,period_ns=6.25"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
