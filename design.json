{
  "top": "punakha_iwb",
  "files": [
    "rtl/iwb_sync.sv",
    "rtl/iwb_reset_sync.sv",
    "rtl/iwb_clock_gate.sv",
    "rtl/iwb_rf_64x64.sv",
    "rtl/iwb_rf_128x64.sv",
    "rtl/iwb_ingress.sv",
    "rtl/iwb_chain_lookup.sv",
    "rtl/iwb_entry_store.sv",
    "rtl/iwb_drain_sched.sv",
    "rtl/iwb_axi_master.sv",
    "rtl/iwb_ahb_regs.sv",
    "rtl/iwb_mbist.sv",
    "rtl/iwb_tap.sv",
    "rtl/punakha_iwb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "punakha_iwb_tb",
    "files": [
      "tb/iwb_ref_model.sv",
      "tb/iwb_stimulus.sv",
      "tb/punakha_iwb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering +seed=1 +rounds=2",
      "+test=store_full",
      "+test=same_set",
      "+test=axi_stalls",
      "+test=resets",
      "+test=registers",
      "+test=strict",
      "+test=tap",
      "+test=bist",
      "+test=bist_fault +stuck_inst=u_data5 +stuck_bit=17 +stuck_value=1"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/iwb_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
