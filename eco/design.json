{
  "top": "uwbrx_chip",
  "files": [
    "build/eco1/src/rtl/sync_2ff.v",
    "build/eco1/src/rtl/reset_sync.v",
    "build/eco1/src/rtl/reset_bridge.v",
    "build/eco1/src/rtl/clock_mux.v",
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/sram_2p_256x16.v",
    "build/eco1/src/rtl/sram_1p_256x32.v",
    "build/eco1/src/rtl/sram_2p_256x32.v",
    "build/eco1/src/rtl/sample_capture.v",
    "build/eco1/src/rtl/sample_fifo.v",
    "build/eco1/src/rtl/gearbox.v",
    "build/eco1/src/rtl/delay_line.v",
    "build/eco1/src/rtl/matched_filter.v",
    "build/eco1/src/rtl/accumulator.v",
    "build/eco1/src/rtl/leading_edge.v",
    "build/eco1/src/rtl/sfd_detect.v",
    "build/eco1/src/rtl/dll.v",
    "build/eco1/src/rtl/despreader.v",
    "build/eco1/src/rtl/template_unit.v",
    "build/eco1/src/rtl/rx_control.v",
    "build/eco1/src/rtl/config_regs.v",
    "build/eco1/src/rtl/host_rx.v",
    "build/eco1/src/rtl/packet_parser.v",
    "build/eco1/src/rtl/cir_dump.v",
    "build/eco1/src/rtl/out_buffer.v",
    "build/eco1/src/rtl/host_tx.v",
    "build/eco1/src/rtl/uwbrx_core.v",
    "build/eco1/src/rtl/uwbrx_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_sample",
      "period_ns": 10.016,
      "target_ns": 10.016
    },
    {
      "port": "clk_host",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_uwbrx",
    "files": [
      "build/eco1/src/tb/uwbrx_model.sv",
      "build/eco1/src/tb/uwbrx_tb_pkg.sv",
      "build/eco1/src/tb/tb_uwbrx.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=capacity +seed=2",
      "+test=frames +seed=3",
      "+test=edges +seed=4",
      "+test=impairments +seed=5",
      "+test=timing +seed=6",
      "+test=resets +seed=7",
      "+test=config +seed=8",
      "+test=defaults +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/uwbrx_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/uwbrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
