{
  "top": "correlator",
  "files": [
    "rtl/correlator.v",
    "rtl/correlator_bin.v",
    "rtl/bin_slicer.v",
    "rtl/bin_delay_line.v",
    "rtl/sync_correlation.v",
    "rtl/local_best.v",
    "rtl/clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sync_bank_tb",
    "files": [
      "rtl/clock_reset_control.v",
      "rtl/core_commands.v",
      "rtl/core_events.v",
      "rtl/history_controller.v",
      "rtl/history_ram.v",
      "rtl/input_station.v",
      "rtl/island_handover.v",
      "rtl/island_queue.v",
      "rtl/island_resampler.v",
      "rtl/register_axi_slave.v",
      "rtl/register_block.v",
      "rtl/resampler_island.v",
      "rtl/reset_synchronizer.v",
      "rtl/rewind_engine.v",
      "rtl/sync_bank.v",
      "rtl/winner_select.v",
      "tb/sync_bank_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "instance": "dut.u_correlator_0",
    "plusargs": [
      "+test=workload",
      "+test=live",
      "+test=replay",
      "+test=rewind",
      "+test=reset",
      "+test=overrun",
      "+test=window",
      "+test=axi"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sync_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/correlator/setup.tcl",
    "sdc": [
      "constraints/correlator_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
