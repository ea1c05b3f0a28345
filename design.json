{
  "top": "rigel",
  "files": [
    "rtl/rigel_pkg.sv",
    "rtl/rigel.sv",
    "rtl/rigel_agu.sv",
    "rtl/rigel_aligner.sv",
    "rtl/rigel_apb_regs.sv",
    "rtl/rigel_bank_port.sv",
    "rtl/rigel_clock_gate.sv",
    "rtl/rigel_clock_mux.sv",
    "rtl/rigel_command_crossing.sv",
    "rtl/rigel_conflict.sv",
    "rtl/rigel_control.sv",
    "rtl/rigel_core_control.sv",
    "rtl/rigel_core_reset.sv",
    "rtl/rigel_decode.sv",
    "rtl/rigel_execute.sv",
    "rtl/rigel_fetch.sv",
    "rtl/rigel_fill_port.sv",
    "rtl/rigel_frontend.sv",
    "rtl/rigel_line_queue.sv",
    "rtl/rigel_load_queue.sv",
    "rtl/rigel_loop_unit.sv",
    "rtl/rigel_ls_request.sv",
    "rtl/rigel_ls_result.sv",
    "rtl/rigel_mac_lane.sv",
    "rtl/rigel_mac_slot.sv",
    "rtl/rigel_memory.sv",
    "rtl/rigel_multiplier.sv",
    "rtl/rigel_predicates.sv",
    "rtl/rigel_prefix_adder.sv",
    "rtl/rigel_regfile.sv",
    "rtl/rigel_reset_sync.sv",
    "rtl/rigel_sram_256x32.sv",
    "rtl/rigel_sram_256x64.sv",
    "rtl/rigel_sync.sv",
    "rtl/rigel_tie_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rigel_tb",
    "files": [
      "tb/rigel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=loops",
      "+test=fill",
      "+test=bypass",
      "+test=predicates",
      "+test=arith",
      "+test=agu",
      "+test=apb",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rigel_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rigel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
