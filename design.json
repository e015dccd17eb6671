{
  "top": "fujairah_its",
  "files": [
    "rtl/its_pkg.sv",
    "rtl/fujairah_its.sv",
    "rtl/its_axi_slave.sv",
    "rtl/its_clock_gate.sv",
    "rtl/its_command.sv",
    "rtl/its_dev_cache.sv",
    "rtl/its_forward.sv",
    "rtl/its_ingress.sv",
    "rtl/its_lookup.sv",
    "rtl/its_mbist.sv",
    "rtl/its_mem_port.sv",
    "rtl/its_pending.sv",
    "rtl/its_regs.sv",
    "rtl/its_res_cache.sv",
    "rtl/its_reset_sync.sv",
    "rtl/its_slots.sv",
    "rtl/its_sram_128x64.sv",
    "rtl/its_sram_256x64.sv",
    "rtl/its_sram_64x256.sv",
    "rtl/its_sync.sv",
    "rtl/its_tap.sv",
    "rtl/its_trans_cache.sv",
    "rtl/its_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tap_tck",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "its_tb",
    "files": [
      "tb/its_ref_model.sv",
      "tb/its_scoreboard.sv",
      "tb/its_mem_stop.sv",
      "tb/its_redist.sv",
      "tb/its_root_complex.sv",
      "tb/its_axi_master.sv",
      "tb/its_tap_driver.sv",
      "tb/its_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=mixed",
      "+test=invalidate",
      "+test=residency",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=tap_reset",
      "+test=bist",
      "+test=bist_fail +sram_fail=u_macro +sram_fail_bit=5",
      "+test=errors",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/its_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_translations_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
