{
  "top": "seamount",
  "files": [
    "rtl/seamount_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/first_set.sv",
    "rtl/upd_ingress.sv",
    "rtl/ladder_banks.sv",
    "rtl/spread_scheduler.sv",
    "rtl/def_table.sv",
    "rtl/leg_fetch.sv",
    "rtl/leg_crossbar.sv",
    "rtl/lot_divider.sv",
    "rtl/term_sum.sv",
    "rtl/level_file.sv",
    "rtl/lot_allocator.sv",
    "rtl/price_rounder.sv",
    "rtl/pricing_lane.sv",
    "rtl/book_writer.sv",
    "rtl/quote_out.sv",
    "rtl/snapshot_engine.sv",
    "rtl/host_port.sv",
    "rtl/cfg_engine.sv",
    "rtl/seamount.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.149,
      "target_ns": 1.149
    },
    {
      "port": "host_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seamount_tb",
    "files": [
      "tb/seamount_tb_if.sv",
      "tb/seamount_tb_pkg.sv",
      "tb/seamount_tb_tests.sv",
      "tb/seamount_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=conflicts",
      "+test=config",
      "+test=core_reset",
      "+test=host_reset",
      "+test=xfer_resets",
      "+test=both_resets",
      "+test=snapshot",
      "+test=order"
    ],
    "defines": {
      "SEAMOUNT_PRICING_LANES": "2"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/seamount_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/seamount2.mk",
    "sdc": [
      "constraints/seamount_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "SEAMOUNT_PRICING_LANES": "2"
  }
}
