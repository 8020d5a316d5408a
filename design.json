{
  "top": "yotei_top",
  "files": [
    "rtl/common/yotei_clock_gate.sv",
    "rtl/common/yotei_clock_mux.sv",
    "rtl/common/yotei_sync.sv",
    "rtl/common/yotei_reset_sync.sv",
    "rtl/common/yotei_sram_256x48.sv",
    "rtl/common/yotei_sram_256x64.sv",
    "rtl/common/yotei_mbist_engine.sv",
    "rtl/eq/yotei_eq_cfg.sv",
    "rtl/eq/yotei_eq_coeff.sv",
    "rtl/eq/yotei_eq_fir.sv",
    "rtl/eq/yotei_eq_interp.sv",
    "rtl/eq/yotei_eq_reorder.sv",
    "rtl/eq/yotei_eq_slicer.sv",
    "rtl/eq/yotei_eq_timing.sv",
    "rtl/eq/yotei_eq.sv",
    "rtl/top/yotei_axi_slave.sv",
    "rtl/top/yotei_delay_line.sv",
    "rtl/top/yotei_mbist_control.sv",
    "rtl/top/yotei_mse_monitor.sv",
    "rtl/top/yotei_offset_bins.sv",
    "rtl/top/yotei_register_file.sv",
    "rtl/top/yotei_tap.sv",
    "rtl/top/yotei_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "aclk",
      "period_ns": 14.544,
      "target_ns": 14.544
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "scan_clk_top",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk_eq0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk_eq1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk_eq2",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk_eq3",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yotei_tb",
    "files": [
      "tb/yotei_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge +also=rowswitch",
      "+test=offsets +alarm=wide +limit=65535",
      "+test=delays +alarm=thresholds",
      "+test=gaps +alarm=wide +limit=1",
      "+test=rowswap +alarm=edges",
      "+test=resets +alarm=resets",
      "+test=window +also=axi_reset",
      "+test=mbist +also=oddgaps",
      "+test=shift",
      "+test=tap +alarm=wide +limit=96",
      "+test=arbitration +also=core_reset_port"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/yotei_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "yotei_eq"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/yotei_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drive_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
