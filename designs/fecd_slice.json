{
  "top": "fecd_slice",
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
    "rtl/fecd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fecd_tb",
    "files": [
      "rtl/fecd_control.sv",
      "rtl/fecd_deint.sv",
      "rtl/fecd_regs.sv",
      "rtl/fecd_reset_sync.sv",
      "rtl/fecd_sync.sv",
      "rtl/fecd.sv",
      "tb/fecd_tb_wishbone_monitor.sv",
      "tb/fecd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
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
    ],
    "instance": "dut.g_lane[0].u_slice"
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fecd_slice/config.mk",
    "sdc": [
      "constraints/fecd_slice_func.sdc"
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
