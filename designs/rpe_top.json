{
  "top": "rpe_top",
  "files": [
    "rtl/rpe_sync.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/rpe_sram_256x64.sv",
    "rtl/part_ports.sv",
    "rtl/part_seq.sv",
    "rtl/part_depth_port.sv",
    "rtl/part_scatter.sv",
    "rtl/part_median.sv",
    "rtl/part_fetch.sv",
    "rtl/part_color.sv",
    "rtl/rpe_part.sv",
    "rtl/rpe_test_gate.sv",
    "rtl/top_reset.sv",
    "rtl/top_idle.sv",
    "rtl/top_cdc.sv",
    "rtl/top_ahb.sv",
    "rtl/top_counter.sv",
    "rtl/top_counters.sv",
    "rtl/top_station.sv",
    "rtl/top_input.sv",
    "rtl/top_output.sv",
    "rtl/top_gather.sv",
    "rtl/rpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rpe_tb",
    "files": [
      "models/fakeram_256x64.sv",
      "tb/rpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=core_reset +verilator+seed+3 +next=core_live",
      "+test=fabric_reset +next=snapshot_reset",
      "+test=config +next=snapshot_merge",
      "+test=frames +next=core_pulse",
      "+test=flat +next=fabric_write_reset",
      "+test=depth +next=bank_reads",
      "+test=padded +verilator+seed+9 +next=snapshot_phase",
      "+test=mixed +seed=10",
      "+test=counters",
      "+test=test_mode +next=transfer_reset"
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/plan.rst",
  "model": "model/rpe_model.py",
  "macros": [
    "fakeram_256x64",
    "rpe_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpe_top/config.mk",
    "sdc": [
      "constraints/rpe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_view_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}