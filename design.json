{
  "top": "fpc",
  "files": [
    "rtl/fpc_clock_gate.sv",
    "rtl/fpc_sync.sv",
    "rtl/fpc_reset_sync.sv",
    "rtl/fpc_mbist_pattern.sv",
    "rtl/fpc_sram.sv",
    "rtl/fpc_stream_in.sv",
    "rtl/fpc_bank_ctrl.sv",
    "rtl/fpc_window_loader.sv",
    "rtl/fpc_lag_shifter.sv",
    "rtl/fpc_lane.sv",
    "rtl/fpc_reduce.sv",
    "rtl/fpc_peak.sv",
    "rtl/fpc_interp.sv",
    "rtl/fpc_compare.sv",
    "rtl/fpc_seq.sv",
    "rtl/fpc_apb.sv",
    "rtl/fpc_mbist.sv",
    "rtl/fpc_mbist_stage.sv",
    "rtl/fpc_cdc.sv",
    "rtl/fpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpc_tb",
    "files": ["tb/fpc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=3",
      "+test=apb +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_apb +seed=6",
      "+test=reset_both +seed=7",
      "+test=edge +seed=8",
      "+test=attack +seed=9",
      "+test=random +seed=10",
      "+test=mbist +seed=11",
      "+test=mbist_fault +seed=12 +mem_fault_first +mem_fault_0=ipt_ram0,cfid,200,9,100,22,1,1 +mem_fault_1=ipt_ram1,cfst,90,0,90,16,1,1 +mem_fault_2=sts_ram0,sa1,77,25 +mem_fault_3=sts_ram1,tfu,255,31"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/fpc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
