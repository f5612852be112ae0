{
  "top": "frgw",
  "files": [
    "rtl/frgw_pkg.sv",
    "rtl/frgw_clock_mux.sv",
    "rtl/frgw_clock_gate.sv",
    "rtl/frgw_sync.sv",
    "rtl/frgw_reset_sync.sv",
    "rtl/frgw_sram_512x32.sv",
    "rtl/frgw_sram_256x32.sv",
    "rtl/frgw_sram_256x64.sv",
    "rtl/frgw_bank_arb.sv",
    "rtl/frgw_async_fifo.sv",
    "rtl/frgw_cfg_xfer.sv",
    "rtl/frgw_time_xfer.sv",
    "rtl/frgw_tmr_reg.sv",
    "rtl/frgw_poc.sv",
    "rtl/frgw_timebase.sv",
    "rtl/frgw_crc11.sv",
    "rtl/frgw_crc24.sv",
    "rtl/frgw_bit_strobe.sv",
    "rtl/frgw_codec.sv",
    "rtl/frgw_pe.sv",
    "rtl/frgw_rx_writer.sv",
    "rtl/frgw_route.sv",
    "rtl/frgw_copy.sv",
    "rtl/frgw_deadline.sv",
    "rtl/frgw_tx_sched.sv",
    "rtl/frgw_fab_in.sv",
    "rtl/frgw_fab_out.sv",
    "rtl/frgw_host_bridge.sv",
    "rtl/frgw_axi.sv",
    "rtl/frgw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "clk_pe",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frgw_tb",
    "files": [
      "tb/frgw_tb_pkg.sv",
      "tb/frgw_tb_channel.sv",
      "tb/frgw_tb_fabric.sv",
      "tb/frgw_tb_cluster.sv",
      "tb/frgw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=host",
      "+test=routing",
      "+test=fabric",
      "+test=deadline",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_pe",
      "+test=startup"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/frgw_ref.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/frgw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_to_tx_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
