{
  "top": "gorse_pac",
  "files": [
    "rtl/gpac_pkg.sv",
    "rtl/gpac_reset_sync.sv",
    "rtl/gpac_sync.sv",
    "rtl/gpac_clock_gate.sv",
    "rtl/gpac_station.sv",
    "rtl/gpac_sram_256x34.sv",
    "rtl/gpac_sram_256x64.sv",
    "rtl/gpac_sram_256x128.sv",
    "rtl/gpac_sram_256x32.sv",
    "rtl/gpac_feedthrough.sv",
    "rtl/gpac_cpl_ingest.sv",
    "rtl/gpac_delay_filter.sv",
    "rtl/gpac_rate_ctrl.sv",
    "rtl/gpac_pacer.sv",
    "rtl/gpac_elig_list.sv",
    "rtl/gpac_wfq_sched.sv",
    "rtl/gpac_req_queue.sv",
    "rtl/gpac_ahb_bridge.sv",
    "rtl/gpac_regs.sv",
    "rtl/gorse_pac.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.205, "target_ns": 1.205},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gorse_pac_tb",
    "files": ["tb/gorse_pac_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=feedthrough",
      "+test=core_reset,handover",
      "+test=ahb_reset",
      "+test=registers",
      "+test=fairness,bank_rate,slot_gap",
      "+test=rate",
      "+test=random,skew_burst +seed=1",
      "+test=senders1024,starve",
      "+test=timeout,one_pull",
      "+test=calendar,wrap,push_order,grant_bursts"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gpac_model.py",
  "macros": ["fakeram7_256x34", "fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/gorse_pac/setup.tcl", "sdc": ["constraints/gorse_pac_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
