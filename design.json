{
  "top": "uwbrx_chip",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/reset_bridge.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/sram_2p_256x16.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_2p_256x32.v",
    "rtl/sample_capture.v",
    "rtl/sample_fifo.v",
    "rtl/gearbox.v",
    "rtl/delay_line.v",
    "rtl/matched_filter.v",
    "rtl/accumulator.v",
    "rtl/leading_edge.v",
    "rtl/sfd_detect.v",
    "rtl/dll.v",
    "rtl/despreader.v",
    "rtl/template_unit.v",
    "rtl/rx_control.v",
    "rtl/revision_ties.v",
    "rtl/config_regs.v",
    "rtl/host_rx.v",
    "rtl/packet_parser.v",
    "rtl/cir_dump.v",
    "rtl/out_buffer.v",
    "rtl/host_tx.v",
    "rtl/uwbrx_core.v",
    "rtl/uwbrx_chip.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "clk_sample", "period_ns": 10.016, "target_ns": 10.016},
    {"port": "clk_host", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_sample_n", "active": "low", "sync": false},
    {"port": "rst_host_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_uwbrx",
    "files": ["tb/uwbrx_model.sv", "tb/uwbrx_tb_pkg.sv", "tb/tb_uwbrx.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1",
                 "+test=capacity +seed=2",
                 "+test=frames +seed=3",
                 "+test=edges +seed=4",
                 "+test=impairments +seed=5",
                 "+test=timing +seed=6",
                 "+test=resets +seed=7",
                 "+test=config +seed=8",
                 "+test=defaults +seed=9",
                 "+test=data +seed=10"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/uwbrx_model.sv",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/uwbrx_func.sdc"]},
  "goal": {"figure": "bench_sample_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
