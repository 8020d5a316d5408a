{
  "top": "yotei_eq",
  "files": [
    "rtl/common/yotei_clock_gate.sv",
    "rtl/common/yotei_sram_256x48.sv",
    "rtl/common/yotei_mbist_engine.sv",
    "rtl/eq/yotei_eq_cfg.sv",
    "rtl/eq/yotei_eq_coeff.sv",
    "rtl/eq/yotei_eq_fir.sv",
    "rtl/eq/yotei_eq_interp.sv",
    "rtl/eq/yotei_eq_reorder.sv",
    "rtl/eq/yotei_eq_slicer.sv",
    "rtl/eq/yotei_eq_timing.sv",
    "rtl/eq/yotei_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "yotei_tb",
    "files": [
      "rtl/common/yotei_clock_mux.sv",
      "rtl/common/yotei_sync.sv",
      "rtl/common/yotei_reset_sync.sv",
      "rtl/common/yotei_sram_256x64.sv",
      "rtl/top/yotei_axi_slave.sv",
      "rtl/top/yotei_delay_line.sv",
      "rtl/top/yotei_mbist_control.sv",
      "rtl/top/yotei_mse_monitor.sv",
      "rtl/top/yotei_offset_bins.sv",
      "rtl/top/yotei_register_file.sv",
      "rtl/top/yotei_tap.sv",
      "rtl/top/yotei_top.sv",
      "tb/yotei_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_eq0",
    "plusargs": [
      "+test=workload",
      "+test=converge +also=rowswitch",
      "+test=offsets",
      "+test=delays",
      "+test=gaps",
      "+test=rowswap",
      "+test=resets",
      "+test=window +also=axi_reset",
      "+test=mbist +also=oddgaps",
      "+test=shift",
      "+test=tap",
      "+test=arbitration +also=core_reset_port"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/yotei_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/yotei_eq_func.sdc"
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
