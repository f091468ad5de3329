{
  "top": "fecd_revb",
  "files": [
    "rtl/fecd_window_pkg.sv",
    "rtl/fecd_arbiter.sv",
    "rtl/fecd_bank_writes.sv",
    "rtl/fecd_block_port.sv",
    "rtl/fecd_clock_gate.sv",
    "rtl/fecd_complete_bank.sv",
    "rtl/fecd_decoder.sv",
    "rtl/fecd_drain.sv",
    "rtl/fecd_events.sv",
    "rtl/fecd_flip_queue.sv",
    "rtl/fecd_load.sv",
    "rtl/fecd_slice_control.sv",
    "rtl/fecd_sram.sv",
    "rtl/fecd_state_bank.sv",
    "rtl/fecd_window.sv",
    "rtl/fecd_slice.sv",
    "rtl/fecd_control.sv",
    "rtl/fecd_deint.sv",
    "rtl/fecd_regs.sv",
    "rtl/fecd_reset_sync.sv",
    "rtl/fecd_sync.sv",
    "rtl/fecd.sv",
    "rtl/fecd_revb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "wb_clk_i",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "wb_rst_i",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "fecd_tb",
    "files": [
      "tb/fecd_tb_wishbone_monitor.sv",
      "tb/fecd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "defines": {
      "FECD_DUT": "fecd_revb"
    },
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=gaps +seed=3",
      "+test=sparse +seed=1",
      "+test=directed",
      "+test=core_reset",
      "+test=register_reset",
      "+test=power_on +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=power_on +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=power_on +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=registers",
      "+test=misplaced"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fecd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fecd_revb/config.mk",
    "sdc": [
      "constraints/fecd_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
