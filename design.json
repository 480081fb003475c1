{
  "top": "roir",
  "files": [
    "rtl/bank.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/l1a_port.sv",
    "rtl/channel_index.sv",
    "rtl/ingest_channel.sv",
    "rtl/bank_writer.sv",
    "rtl/trigger_table.sv",
    "rtl/read_crossbar.sv",
    "rtl/gather_engine.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/roir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.26,
      "target_ns": 9.26
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "roir_tb",
    "files": [
      "tb/roir_tb_pkg.sv",
      "tb/roir_ingest_source.sv",
      "tb/roir_reg_master.sv",
      "tb/roir_scoreboard.sv",
      "tb/roir_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=late_fragment",
      "+test=moving_region",
      "+test=match",
      "+test=flow",
      "+test=enable",
      "+test=storage",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/roir_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/roir_func.sdc"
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
