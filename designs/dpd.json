{
  "top": "dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x21.sv",
    "rtl/carry_save_adder.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/lane_preactivation.sv",
    "rtl/lane_tables.sv",
    "rtl/lane_config.sv",
    "rtl/lane_datapath.sv",
    "rtl/lane.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/ahb_slave.sv",
    "rtl/config_engine.sv",
    "rtl/dpd_input.sv",
    "rtl/dpd_output.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "HCLK",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "HRESETn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "model/dpd_model.sv",
      "tb/ahb_manager.sv",
      "tb/dpd_scoreboard.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bypass +seed=1",
      "+test=loads +seed=1",
      "+test=loads +seed=2",
      "+test=loads +seed=3 +hclk_ns=0.5",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3 +hclk_ns=0.5",
      "+test=extremes +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.sv",
  "macros": [
    "lane",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd/config.mk",
    "sdc": [
      "constraints/dpd.sdc"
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